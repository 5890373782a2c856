# ------------------------------------------------------------------
# post_cts.tcl  SRAM clocks on the tree, port budgets, repair
# ------------------------------------------------------------------

set block [ord::get_db_block]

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
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 3000 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
