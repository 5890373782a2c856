# ------------------------------------------------------------------
# scan_stitch.tcl  Eight scan chains by clock domain and location
# ------------------------------------------------------------------

# The flow sources this file inside a procedure.
global column_um clock_of_net

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set chain_count 8
set column_um   12.0

# ==================================================================
# Clock domain of each scan flop
# ==================================================================

# Walks from a clock pin back through clock gates, buffers and inverters
# to the block port that drives it.
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set source [clock_source [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set source [clock_source [[$driver findITerm A] getNet]]
      } else {
        utl::error FLW 921 "Clock net [$net getName] is driven by [$driver getName] ($master)."
      }
    }
  }
  set clock_of_net($net) $source
  return $source
}

set flops(clk)      {}
set flops(axil_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![info exists flops($clock)]} {
    utl::error FLW 922 "[$inst getName] is clocked from '$clock'."
  }
  set box [$inst getBBox]
  set gate [[[$inst findITerm CLK] getNet] getName]
  lappend flops($clock) [list $inst [expr {(([$box xMin] + [$box xMax]) / 2.0) / double($dbu)}] [expr {(([$box yMin] + [$box yMax]) / 2.0) / double($dbu)}] $gate]
}

set total [expr {[llength $flops(clk)] + [llength $flops(axil_clk)]}]
set chains(axil_clk) [expr {max(1, round($chain_count * [llength $flops(axil_clk)] / double($total)))}]
set chains(clk)      [expr {$chain_count - $chains(axil_clk)}]

# ==================================================================
# Order by location
# ==================================================================

# Each domain is cut along x into slices of equal length, one a chain.
# Inside a slice the flops of one clock gate follow each other, because
# the trees below two gates are balanced only coarsely, and a shift path
# between them needs hold buffers. Each gate's flops run in columns, up
# one column and down the next, so neighbours in the chain are neighbours
# on the die.
proc order_slice {members} {
  global column_um
  set gates {}
  foreach member $members {
    dict lappend gates [lindex $member 3] $member
  }
  set centres {}
  dict for {gate group} $gates {
    set sum 0.0
    foreach member $group {
      set sum [expr {$sum + [lindex $member 1]}]
    }
    lappend centres [list $gate [expr {$sum / [llength $group]}]]
  }
  set ordered {}
  foreach centre [lsort -real -index 1 $centres] {
    set columns {}
    foreach member [dict get $gates [lindex $centre 0]] {
      dict lappend columns [expr {int(floor([lindex $member 1] / $column_um))}] $member
    }
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
      set sorted [lsort -real -index 2 [dict get $columns $column]]
      if {!$upward} {
        set sorted [lreverse $sorted]
      }
      lappend ordered {*}$sorted
      set upward [expr {!$upward}]
    }
  }
  return $ordered
}

set chain_list {}
foreach clock {axil_clk clk} {
  set sorted [lsort -real -index 1 $flops($clock)]
  set count  [llength $sorted]
  for {set slice 0} {$slice < $chains($clock)} {incr slice} {
    set first [expr {$slice * $count / $chains($clock)}]
    set last  [expr {($slice + 1) * $count / $chains($clock) - 1}]
    set ordered [order_slice [lrange $sorted $first $last]]

    # The first stage of the reset pipeline never ends a chain.
    set tail [lindex $ordered end 0]
    if {[regexp {rst_meta} [$tail getName]] && [llength $ordered] > 1} {
      set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
    }
    lappend chain_list [list $clock [lmap member $ordered {lindex $member 0}]]
  }
}

# ==================================================================
# Stitching
# ==================================================================

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position clock instance (every SDFH stage inverts: SI to QN)"

set index 0
foreach chain $chain_list {
  lassign $chain clock members
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
    puts $chain_file "$index $position $clock [$inst getName]"
    incr position
  }

  # scan_out is tied low in the RTL. Its tie cell goes once it drives
  # nothing else.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }

  utl::info FLW 923 [format "Chain %d on %-8s %5d flops" $index $clock [llength $members]]
  incr index
}
close $chain_file
