# ------------------------------------------------------------------
# post_cts.tcl  SRAM clocks on the tree, port budgets, repair
# ------------------------------------------------------------------

set block [ord::get_db_block]

# ==================================================================
# Leaf spans
# ==================================================================

# The tree builder can give one leaf buffer registers far apart: in runs
# F8 and F9 the leaf clknet_leaf_26_u_srs_ingest.gclk drove 19 registers
# spread over 158 um along the north edge, and 14 of its clock pins read
# 112.5 ps of slew at TT against a limit of 60 ps. Each leaf whose
# registers span more than leaf_span_um (half perimeter of their box) is
# split here: its registers are cut in two at the median of the longer
# side of their box until each group fits, and every group but the one
# nearest the old buffer gets a buffer of the same cell, fed from the
# same net, in its middle. The old buffer moves to the middle of its own
# group. The tree keeps its depth, so the groups stay on one level.
set leaf_span_um 45.0

proc leaf_registers {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Half perimeter of the box of the pins, in um.
proc pins_span {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {(([lindex $xs end] - [lindex $xs 0]) + ([lindex $ys end] - [lindex $ys 0])) / double($dbu)}]
}

proc split_group {iterms limit} {
  if {[llength $iterms] < 2 || [pins_span $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set sorted_x [lsort -integer $xs]
  set sorted_y [lsort -integer $ys]
  set axis [expr {([lindex $sorted_x end] - [lindex $sorted_x 0]) >= ([lindex $sorted_y end] - [lindex $sorted_y 0]) ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [pin_centre $iterm] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half  [expr {[llength $keyed] / 2}]
  set lower {}
  set upper {}
  foreach pair [lrange $keyed 0 [expr {$half - 1}]] {
    lappend lower [lindex $pair 1]
  }
  foreach pair [lrange $keyed $half end] {
    lappend upper [lindex $pair 1]
  }
  return [concat [split_group $lower $limit] [split_group $upper $limit]]
}

proc group_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A buffer, inverter or clock gate that drives a net further down. The
# tree builder's dummy loads (inverters with no output net) are loads.
proc tree_cell {inst} {
  if {![regexp {^(BUF|INV|CLK|HB|ICG)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Leaf nets: clock nets driven by a buffer or inverter with no buffer,
# inverter or clock gate among their loads. Nets that drive those belong
# to the trunk and its delay chains, and are left as the tree builder
# made them, since a second buffer there would change the balance of
# whole subtrees.
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [leaf_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CLK|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set sinks [leaf_registers $net]
    set all   [expr {[llength $sinks] > 0}]
    foreach iterm $sinks {
      if {[tree_cell [$iterm getInst]]} {
        set all 0
        break
      }
    }
    if {$all} {
      lappend leaves $net
    }
  }
  return $leaves
}

set split_count 0
foreach net [leaf_nets] {
  set sinks [leaf_registers $net]
  set span  [pins_span $sinks]
  if {$span <= $leaf_span_um} {
    continue
  }
  set driver [leaf_driver $net]
  set feed   [[$driver findITerm A] getNet]
  set groups [split_group $sinks $leaf_span_um]
  lassign [pin_centre [$driver findITerm A]] driver_x driver_y
  set keep  0
  set best  1e30
  set index 0
  foreach group $groups {
    lassign [group_centre $group] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < $best} {
      set best $distance
      set keep $index
    }
    incr index
  }
  set index 0
  foreach group $groups {
    lassign [group_centre $group] x y
    if {$index == $keep} {
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
    } else {
      set name   "[$net getName]_split_$index"
      set branch [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $branch
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr split_count
    }
    incr index
  }
  set spans {}
  foreach group $groups {
    lappend spans [format %.1f [pins_span $group]]
  }
  utl::info FLW 960 [format "%-44s %3d registers over %6.1f um split into %d leaves (%s um)." \
    [$net getName] [llength $sinks] $span [llength $groups] [join $spans ", "]]
}
utl::info FLW 961 "$split_count leaf buffers added for leaves over $leaf_span_um um."

# ==================================================================
# SRAM clock pins
# ==================================================================

# Each SRAM clock pin gets a buffer of its own beside the pin, driven from
# the net that feeds the leaf buffer of the nearest register below the same
# clock gate, so that it sits one stage below the same branch as those
# registers. In run F4 the history SRAMs' pins hung on register leaves up
# to 29 um away, and one such leaf, 70 um long, had 238 ps of clock slew
# at TT against a limit of 60 ps.
proc gate_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {^(BUF|INV|CLK|HB)} [[$driver getMaster] getName]]} {
      return [gate_output [[$driver findITerm A] getNet]]
    }
    return $net
  }
  return $net
}

set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
dict for {name net_name} $::sram_clock_nets {
  set macro [$block findInst $name]
  set root  [$block findNet $net_name]
  set pin   [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best  ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {[gate_output $leaf] ne $root} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs((([$box xMin] + [$box xMax]) / 2.0) - $pin_x) + abs((([$box yMin] + [$box yMax]) / 2.0) - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "No register below $net_name for $name."
  }
  set feed $best
  foreach iterm [$best getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getInst] findITerm A] ne "NULL"} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set base   [string map {. _} $name]
  set net    [odb::dbNet_create $block ${base}_clock]
  set buffer [odb::dbInst_create $block $sram_buffer ${base}_clock_buffer]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net
  $net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 953 [format "%-28s on a buffer of its own from %s (nearest register %.1f um away)" $name [$feed getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement

# ==================================================================
# Constraints on the built tree
# ==================================================================

# Port budgets count from the mean arrival at the registers, which only
# exists now.
# The SDC picks the register nearest the mean arrival as the reference of
# the port budgets when it is read, so the wires are estimated first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(NOCTULE_SDC)

# ==================================================================
# Delay chains
# ==================================================================

# Inserts count buffers in front of a clock pin and returns the pin that
# now sits where the old one was, so that a chain can grow later.
proc add_delay_buffers {iterm count} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set number [incr ::delay_buffers]
    set net    [$iterm getNet]
    set link   [odb::dbNet_create $block clock_delay_$number]
    set buffer [odb::dbInst_create $block $master clock_delay_buffer_$number]
    $iterm disconnect
    $iterm connect $link
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $link
    $link setSigType CLOCK
    $buffer setLocation [expr {$x - 1080 * ($index + 1)}] $y
    $buffer setPlacementStatus PLACED
    set iterm [$buffer findITerm A]
  }
  return $iterm
}
set ::delay_buffers 0

# Mean slow-corner latency of each group of registers: the clock gate
# above them, or the clock name where no gate is on the way.
proc gate_above {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    if {[$driver findITerm A] ne "NULL" && [[$driver findITerm A] getNet] ne "NULL"} {
      return [gate_above [[$driver findITerm A] getNet]]
    }
  }
  return ""
}

proc group_means {} {
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set gate [gate_above [[sta::sta_to_db_pin $pin] getNet]]
      set key [expr {$gate eq "" ? $clock : $gate}]
      if {![dict exists $sums $key]} {
        dict set sums   $key 0.0
        dict set counts $key 0
      }
      dict set sums   $key [expr {[dict get $sums $key] + 1e12 * [dict get $corners slow]}]
      dict incr counts $key
    }
  }
  set means {}
  dict for {key sum} $sums {
    dict set means $key [expr {$sum / [dict get $counts $key]}]
  }
  return $means
}

# ==================================================================
# Gated trees against each other
# ==================================================================

# The tree builder balances the trees below the unit clock gates only
# coarsely, and their means lay 85 ps apart in the first built tree.
# Every path between units and every scan link between two trees lost
# that difference, and the port registers of two units fell outside
# their window. A delay chain in front of each early gate brings its mean
# to the latest one. The chain also moves the gate's own clock later,
# which helps its enable.
set step_ps 18.0
set means   [group_means]
set target  0.0
dict for {key mean} $means {
  if {$key ne "axil_clk"} {
    set target [expr {max($target, $mean)}]
  }
}
# The registers on the free clock hang on branches of the trunk. Each
# branch gets its chain in front of the highest buffer whose subtree
# holds no clock gate.
proc only_free {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && ![only_free [$output getNet]]} {
      return 0
    }
  }
  return 1
}

proc free_branch {iterm} {
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return $iterm
    }
    if {![only_free [[$driver findITerm A] getNet]]} {
      return [$driver findITerm A]
    }
    set iterm [$driver findITerm A]
  }
}

dict for {key mean} $means {
  set inst [$block findInst $key]
  set pins {}
  if {$key eq "clk"} {
    dict for {register corners} [dict get [::clock_arrival::latencies] clk] {
      set iterm [sta::sta_to_db_pin $register]
      if {[gate_above [$iterm getNet]] eq ""} {
        set branch [free_branch $iterm]
        dict set pins "[[$branch getInst] getName]/[[$branch getMTerm] getName]" $branch
      }
    }
  } elseif {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
    dict set pins $key [$inst findITerm CLK]
  } else {
    continue
  }
  set count [expr {int(round(($target - $mean) / $step_ps))}]
  utl::info FLW 957 [format "%-32s mean %.1f ps, %d delay buffers to %.1f ps on %d branches." $key $mean $count $target [dict size $pins]]
  if {$count > 0} {
    dict for {name pin} $pins {
      add_delay_buffers $pin $count
    }
  }
}
global_connect
estimate_parasitics -placement
dict for {key mean} [group_means] {
  utl::info FLW 958 [format "%-32s mean %.1f ps after the chains." $key $mean]
}

# ==================================================================
# AXI4-Lite clock against the core clock
# ==================================================================

# The AXI4-Lite tree is small and shallow, so its registers are clocked
# ahead of the core registers, and every path from the core domain into
# the register file loses the difference. Delay buffers in front of its
# trunk buffer bring its mean arrival to that of the core clock. The first
# measurement gives the count at an estimated 18 ps a buffer, the second
# the delay that one buffer really adds and a correction.
proc mean_latency {clock} {
  set sum   0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set sum [expr {$sum + [dict get $corners slow]}]
    incr count
  }
  return [expr {1e12 * $sum / $count}]
}

set behind_ps [expr {[mean_latency clk] - [mean_latency axil_clk]}]
utl::info FLW 955 [format "AXI4-Lite clock %.1f ps ahead of the core clock." $behind_ps]
set first [expr {max(0, int(round($behind_ps / $step_ps)))}]
if {$first > 0} {
  set chain_end [add_delay_buffers [[$block findInst axil_clk_trunk_buffer] findITerm A] $first]
  global_connect
  estimate_parasitics -placement
  set now_ps [expr {[mean_latency clk] - [mean_latency axil_clk]}]
  set step_ps [expr {max(5.0, ($behind_ps - $now_ps) / $first)}]
  utl::info FLW 955 [format "AXI4-Lite clock %.1f ps ahead after %d delay buffers, %.1f ps each." $now_ps $first $step_ps]
  set more [expr {int(round($now_ps / $step_ps))}]
  if {$more > 0} {
    add_delay_buffers $chain_end $more
    global_connect
    estimate_parasitics -placement
    utl::info FLW 955 [format "AXI4-Lite clock %.1f ps ahead after %d delay buffers." [expr {[mean_latency clk] - [mean_latency axil_clk]}] [expr {$first + $more}]]
  }
}
detailed_placement
estimate_parasitics -placement

# ==================================================================
# Scan chains by clock arrival
# ==================================================================

source $::env(NOCTULE_FLOW)/scan_reorder.tcl
estimate_parasitics -placement

# ==================================================================
# Repair
# ==================================================================

set_dont_use $::env(DONT_USE_CELLS)

# Setup stalls within a few hundred moves on the clock gate enables that
# the tree makes short, so setup gets a bound and hold runs after it.
repair_timing -setup -repair_tns 20 -max_iterations 400 -skip_buffer_removal -verbose

# In the compact outline hold waits for global route. Repaired here on
# placement estimates, it took 3,845 and 3,888 buffers in runs K1 and K2,
# whose legalization in rows two thirds full moved cells up to 41 um.
if {![info exists ::env(NOCTULE_CTS_HOLD)] || $::env(NOCTULE_CTS_HOLD)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 3000 -verbose
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ==================================================================
# Tree report: leaf spans of every tree
# ==================================================================

# For each tree (the clock gate above it, or the clock port where no gate
# is on the way), the number of leaves and the widest leaf: its registers,
# the half perimeter of their box and that of the box with its buffer.
proc tree_root {net} {
  set driver [leaf_driver $net]
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    return "?"
  }
  if {[string match ICG* [[$driver getMaster] getName]]} {
    return [$driver getName]
  }
  set input [$driver findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return "?"
  }
  return [tree_root [$input getNet]]
}

# Every clock net that clocks a register is read, leaves and trunk nets
# alike; the span counts the registers only (with the tree builder's
# dummy loads).
proc register_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [leaf_driver $net] eq ""} {
      continue
    }
    set registers {}
    foreach iterm [leaf_registers $net] {
      if {![tree_cell [$iterm getInst]]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] > 0} {
      lappend nets [list $net $registers]
    }
  }
  return $nets
}

set trees {}
foreach pair [register_nets] {
  lassign $pair net sinks
  set root   [tree_root $net]
  set span   [pins_span $sinks]
  set output ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set output $iterm
    }
  }
  set whole  [pins_span [concat $sinks [list $output]]]
  if {![dict exists $trees $root]} {
    dict set trees $root [list 0 "" 0 -1.0 0.0]
  }
  lassign [dict get $trees $root] leaves widest count widest_span widest_whole
  incr leaves
  if {$span > $widest_span} {
    set widest [$net getName]
    set count [llength $sinks]
    set widest_span $span
    set widest_whole $whole
  }
  dict set trees $root [list $leaves $widest $count $widest_span $widest_whole]
}
set report [open $::env(REPORTS_DIR)/cts_leaf_spans.rpt w]
puts $report [format "%-36s %6s  %-52s %5s %9s %9s" tree leaves "widest leaf" regs span_um with_buf]
set worst 0.0
dict for {root fields} $trees {
  lassign $fields leaves widest count span whole
  puts $report [format "%-36s %6d  %-52s %5d %9.1f %9.1f" $root $leaves $widest $count $span $whole]
  set worst [expr {max($worst, $span)}]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/cts_leaf_spans.rpt]
utl::info FLW 962 [format "Widest leaf after the tree step: %.1f um (limit %.1f um)." $worst $leaf_span_um]
