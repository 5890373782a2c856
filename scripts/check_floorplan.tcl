# ------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, pin, layer and scan targets
# ------------------------------------------------------------------

# Usage: openroad -exit scripts/check_floorplan.tcl, with RESULTS_DIR,
# NOCTULE_ROOT and the outline's CORE_UTILIZATION set (the flow's
# environment). CHECK_ODB names another placed database.

set results   $::env(RESULTS_DIR)
set odb       [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_place.odb"}]
set config    $::env(NOCTULE_ROOT)/flow/config.mk
set outline   [expr {[info exists ::env(NOCTULE_OUTLINE)] ? $::env(NOCTULE_OUTLINE) : "base"}]

set target_utilization $::env(CORE_UTILIZATION)
set utilization_slack  1.0
set aspect_range       {5.5 6.5}
set flush_slack        0.1
set halo_x             $::env(MACRO_ROWS_HALO_X)
set halo_y             $::env(MACRO_ROWS_HALO_Y)
set channel_min        [expr {[info exists ::env(NOCTULE_CHANNEL_MIN)] ? $::env(NOCTULE_CHANNEL_MIN) : 4.0}]
set top_layer          M7
set chain_count        8

puts "Outline $outline, [file tail $odb]"

set failures 0
proc verdict {ok item detail} {
  global failures
  puts [format "%-5s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set um2   [expr {double($dbu) * $dbu}]

# ==================================================================
# Utilization and outline
# ==================================================================

# The core was sized from the synthesized netlist, so the basis is read
# from that database, not from the grown placed one.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $results/1_synth.odb
set basis 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set basis [expr {$basis + [$master getWidth] * double([$master getHeight]) / $um2}]
}
set core_area   [expr {[$core dx] * double([$core dy]) / $um2}]
set utilization [expr {100 * $basis / $core_area}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_slack}] "utilization at floorplan" \
  [format "%.1f%% (%.0f of %.0f um2)" $utilization $basis $core_area]

set aspect [expr {[$core dx] / double([$core dy])}]
verdict [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] "aspect ratio" \
  [format "%.2f:1 (%.1f x %.1f um)" $aspect [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# ==================================================================
# Macros
# ==================================================================

# Upright only: R0 and MY keep the pins on M4 along a long side of the
# macro, and a FinFET process allows no 90-degree rotation.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name   [$inst getName]
  set orient [$inst getOrient]
  verdict [expr {$orient in {R0 MY}}] "macro orientation" "$name $orient"

  set box   [$inst getBBox]
  set north [expr {abs([$core yMax] - [$box yMax]) / double($dbu)}]
  set south [expr {abs([$box yMin] - [$core yMin]) / double($dbu)}]
  verdict [expr {min($north, $south) <= $flush_slack}] "macro flush with long edge" \
    [format "%s gap north %.3f south %.3f um" $name $north $south]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro fixed" \
    "$name [$inst getPlacementStatus]"
}
verdict [expr {[llength $macros] == 10}] "macro count" "[llength $macros]"

# Each macro on an x range of its own
set shared {}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
      lappend shared "[$first getName]/[$second getName]"
    }
  }
}
verdict [expr {![llength $shared]}] "macro x ranges apart" "[llength $shared] overlapping [lrange $shared 0 3]"

# ==================================================================
# Channel between the memory groups
# ==================================================================

proc group_span {macros pattern} {
  set x0 {}
  set x1 {}
  foreach inst $macros {
    if {[regexp $pattern [$inst getName]]} {
      lappend x0 [[$inst getBBox] xMin]
      lappend x1 [[$inst getBBox] xMax]
    }
  }
  if {[llength $x0] != 4} {
    error "expected four macros matching '$pattern', found [llength $x0]"
  }
  return [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::max {*}$x1]]
}

lassign [group_span $macros {hist[01][./]u_}] history_x0 history_x1
lassign [group_span $macros {cov[01][./]u_}]  covariance_x0 covariance_x1
set channel [expr {max($covariance_x0 - $history_x1, $history_x0 - $covariance_x1) / double($dbu)}]
verdict [expr {$channel >= $channel_min}] "channel between groups" \
  [format "%.2f um between history and covariance (at least %.2f)" $channel $channel_min]

# ==================================================================
# Keep-outs
# ==================================================================

# No row, and on a legalized database no cell, inside the halo of a macro.
proc bloated {inst} {
  global halo_x halo_y dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
               [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}

set halos [lmap inst $macros {bloated $inst}]
set row_hits 0
set row_ys {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_ys [$box yMin] 1
  foreach halo $halos {
    if {[overlaps $halo [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr row_hits
    }
  }
}
verdict [expr {$row_hits == 0}] "rows outside macro halos" \
  [format "%d row segments inside a halo of %.1f x %.1f um" $row_hits $halo_x $halo_y]

set off_row 0
set cell_hits {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $row_ys [$box yMin]]} {
    incr off_row
  }
  foreach halo $halos {
    if {[overlaps $halo [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend cell_hits [$inst getName]
    }
  }
}
if {$off_row} {
  puts "      $off_row cells off the rows: not legalized, cell keep-outs not judged"
} else {
  verdict [expr {![llength $cell_hits]}] "cells outside macro halos" \
    "[llength $cell_hits] inside [lrange $cell_hits 0 3]"
}

# ==================================================================
# Pin edges
# ==================================================================

proc expected_edge {name} {
  if {[string match srs_* $name]} {
    return north
  }
  if {[string match req_* $name] || [string match pred_* $name]} {
    return south
  }
  return west
}

set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      if {[$box yMax] >= [$die yMax]} {
        set edge north
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
      } else {
        set edge east
      }
      if {$edge ne [expected_edge [$bterm getName]]} {
        lappend misplaced "[$bterm getName]:$edge"
      }
    }
  }
}
verdict [expr {$pins > 0 && ![llength $misplaced]}] "pin edges" \
  "$pins pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# ==================================================================
# Routing layers
# ==================================================================

set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
# Global-route guides bound the layers that detailed routing may use.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
verdict [expr {![llength $high]}] "signals up to $top_layer" "[llength $high] above [lrange $high 0 4]"

set fh [open $config]
set settings [read $fh]
close $fh
verdict [regexp -line "^export MAX_ROUTING_LAYER\\s*=\\s*$top_layer\\s*$" $settings] "flow top layer" \
  "MAX_ROUTING_LAYER in [file tail $config]"

# ==================================================================
# Scan chains
# ==================================================================

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Scan inputs and scan_out ports reached from a net through buffers.
proc scan_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
      lappend sinks [list flop $inst]
    } elseif {[is_buffer $inst] && [$iterm getIoType] eq "INPUT"} {
      foreach term [$inst getITerms] {
        if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$term getNet]]
        }
      }
    }
  }
  return $sinks
}

# Port that a net is driven from, back through repeaters and clock gates.
proc driving_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [driving_port [[$inst findITerm CLK] getNet]]
    }
    if {[is_repeater $inst] || [string match CLK* [[$inst getMaster] getName]]} {
      return [driving_port [[$inst findITerm A] getNet]]
    }
    return "[$inst getName]"
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

if {![llength $flops]} {
  verdict 1 "scan chains" "no scan flops yet"
} else {
  set seen 0
  set chain_problems {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set ended 0
    while {!$ended} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        lappend chain_problems "chain $index breaks after $length flops ([llength $sinks] scan loads)"
        break
      }
      lassign [lindex $sinks 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$index\]"} {
          lappend chain_problems "chain $index ends at $target"
        }
        set ended 1
        continue
      }
      if {[info exists visited($target)]} {
        lappend chain_problems "chain $index loops at [$target getName]"
        break
      }
      set visited($target) $index
      lappend clocks [driving_port [[$target findITerm CLK] getNet]]
      if {[driving_port [[$target findITerm SE] getNet]] ne "scan_en"} {
        lappend chain_problems "[$target getName] SE is not on scan_en"
      }
      incr length
      set net [[$target findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
      lappend chain_problems "chain $index spans clocks $clocks"
    }
    puts [format "      chain %d: %5d flops on %s" $index $length $clocks]
    incr seen $length
  }
  verdict [expr {![llength $chain_problems] && $seen == [llength $flops]}] "scan chains" \
    "$seen of [llength $flops] flops on $chain_count chains [lrange $chain_problems 0 3]"
}

# ==================================================================
# Verdict
# ==================================================================

if {$failures} {
  puts "FAIL: $failures floorplan check(s)"
  exit 1
}
puts "PASS: floorplan checks"
