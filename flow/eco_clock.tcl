# ------------------------------------------------------------------
# eco_clock.tcl  Clock arrivals set on the routed tree
# ------------------------------------------------------------------

# Sourced by eco_route.tcl once the routed parasitics are read. The delay
# chains of the clock tree step balance placement estimates, and in run
# F4 the routed tree left the free-clock registers 29 ps before the port
# registers' mean (port skew 52.7 ps against 47.05), the AXI4-Lite
# registers 38 ps after the clk registers that feed them. Every net that
# changes here is listed in ::eco_clock_nets, so that its wire is taken
# off and routed again with the repair's nets.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::eco_clock_nets {}
set ::eco_estimate   {}
set_wire_rc -clock -layer M5

proc clock_net_changed {net {new 0}} {
  lappend ::eco_clock_nets [$net getName]
  if {$new} {
    lappend ::eco_estimate [$net getName]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# New nets get placement estimates, as the repair's do. A changed net
# keeps its extracted parasitics, which are better than an estimate: the
# pin that it gains sits within a micron of the pin that it lost.
proc estimate_changed {} {
  foreach name [lsort -unique $::eco_estimate] {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $net] == 1} {
      ::est::estimate_parasitic_net $net
    }
  }
  set ::eco_estimate {}
}

# ==================================================================
# Arrivals
# ==================================================================

# Registers that capture from an input port or launch to an output port
# in functional mode, counted as clock_check.tcl counts them. Run F5 left
# out the chains' last registers, which drive scan_out and which sign-off
# counts, and one of them was the register over the limit.
proc port_registers {} {
  set_case_analysis 0 [get_ports scan_en]
  set inputs  [get_ports -filter "direction == input" {s_axil_* axil_rst_n rst_n srs_* req_* pred_* scan_in*}]
  set outputs [get_ports -filter "direction == output" {s_axil_* srs_* req_* pred_* scan_out*}]
  set found {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 200 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  unset_case_analysis [get_ports scan_en]
  return $found
}

# The clk registers that launch into the AXI4-Lite registers or capture
# from them.
proc crossing_registers {} {
  set found {}
  foreach path [find_timing_paths -from [get_clocks clk] -to [get_clocks axil_clk] -path_delay max -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -from [get_clocks axil_clk] -to [get_clocks clk] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $found
}

# Slow-corner latency in ps of each register of a clock, by register name.
proc arrivals {clock} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    dict set found [get_full_name [$pin instance]] [expr {1e12 * [dict get $corners slow]}]
  }
  return $found
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Mean of all clk registers, as sign-off takes it, and the largest
# distance of a port register from it.
proc port_spread {ports} {
  set all {}
  set values {}
  dict for {name value} [arrivals clk] {
    lappend all $value
    if {[dict exists $ports $name]} {
      lappend values $value
    }
  }
  set mean [mean_of $all]
  set spread 0.0
  foreach value $values {
    set spread [expr {max($spread, abs($value - $mean))}]
  }
  return [list $mean $spread [llength $values]]
}

estimate_changed
set ports    [port_registers]
set crossing [crossing_registers]
lassign [port_spread $ports] mean spread count
utl::info FLW 972 [format "Routed tree: clk mean %.1f ps, %d port registers up to %.1f ps from it." $mean $count $spread]

# The ECO's verdict (eco_route.tcl) measures the spread again on the
# fresh extraction of its result, since the arrivals read after the steps
# below rest on estimates.
set ::eco_ports     $ports
set ::eco_spread_in $spread

# ==================================================================
# Free-clock leaves
# ==================================================================

# Inserts count delay buffers in front of a clock pin and returns the pin
# that now sits where the old one was, so that a chain can grow later.
proc add_delay_buffers {iterm count {estimate 1}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set number [incr ::eco_delay_buffers]
    set net    [$iterm getNet]
    set link   [odb::dbNet_create $block ${::eco_prefix}_clock_delay_$number]
    set buffer [odb::dbInst_create $block $master ${::eco_prefix}_clock_delay_buffer_$number]
    $iterm disconnect
    $iterm connect $link
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $link
    $link setSigType CLOCK
    $buffer setLocation [expr {$x - 1080 * ($index + 1)}] $y
    $buffer setPlacementStatus PLACED
    clock_net_changed $net
    clock_net_changed $link $estimate
    set iterm [$buffer findITerm A]
  }
  return $iterm
}
set ::eco_delay_buffers 0

# The free-clock leaf buffer above a register's clock net, if any. The
# tree builder may have buffered a leaf further.
proc free_leaf_above {net} {
  set driver [driver_of $net]
  while {$driver ne ""} {
    if {[string match clk_free_leaf_buffer_* [$driver getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver [driver_of [$input getNet]]
  }
  return ""
}

# Each free-clock leaf whose port registers' mean lies more than half a
# buffer before the mean of all clk registers gets delay buffers in
# front of its leaf buffer. Two rounds, each on fresh arrivals; the
# second corrects the first's estimate of a buffer's delay (16 ps).
set step_ps 16.0
set chain_end {}
for {set round 1} {$round <= 2} {incr round} {
  set by_leaf {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    if {![dict exists $ports [get_full_name [$pin instance]]]} {
      continue
    }
    set leaf [free_leaf_above [[sta::sta_to_db_pin $pin] getNet]]
    if {$leaf ne ""} {
      dict lappend by_leaf [$leaf getName] [expr {1e12 * [dict get $corners slow]}]
    }
  }
  set added 0
  dict for {leaf values} $by_leaf {
    set inst [$block findInst $leaf]
    set early [expr {$mean - [mean_of $values]}]
    set buffers [expr {int(round($early / $step_ps))}]
    if {$buffers < 1} {
      continue
    }
    set pin [expr {[dict exists $chain_end [$inst getName]] ? [dict get $chain_end [$inst getName]] : [$inst findITerm A]}]
    dict set chain_end [$inst getName] [add_delay_buffers $pin $buffers]
    incr added $buffers
    utl::info FLW 973 [format "Round %d: %-26s %2d port registers %.1f ps early, %d delay buffers." $round [$inst getName] [llength $values] $early $buffers]
  }
  estimate_changed
  lassign [port_spread $ports] mean spread count
  utl::info FLW 972 [format "After round %d (%d buffers): clk mean %.1f ps, port registers up to %.1f ps from it." $round $added $mean $spread]
  if {$added == 0} {
    break
  }
}

# ==================================================================
# Other early leaves
# ==================================================================

# In run F5 two port registers of the covariance store, on a gated leaf,
# stayed 51.4 ps before the mean (limit 47.05 ps). A leaf buffer that
# drives a port register more than 39 ps early gets a delay buffer in
# front of it, unless that would take one of its port registers past 39
# ps late. The arrivals reported after it read low: the feed net keeps no
# extracted node for the moved pin (run F6).
set period_ps [expr {1e12 * [[sta::find_clock clk] period]}]
set guard_ps  [expr {0.05 * $period_ps - 8.0}]
set by_leaf {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  if {![dict exists $ports [get_full_name [$pin instance]]]} {
    continue
  }
  set leaf [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  if {$leaf ne "" && [$leaf findITerm A] ne "NULL"} {
    dict lappend by_leaf [$leaf getName] [expr {1e12 * [dict get $corners slow]}]
  }
}
set added 0
dict for {leaf values} $by_leaf {
  set earliest [tcl::mathfunc::min {*}$values]
  set latest   [tcl::mathfunc::max {*}$values]
  if {$mean - $earliest > $guard_ps && $latest + $step_ps - $mean < $guard_ps} {
    set inst [$block findInst $leaf]
    set pin [expr {[dict exists $chain_end $leaf] ? [dict get $chain_end $leaf] : [$inst findITerm A]}]
    dict set chain_end $leaf [add_delay_buffers $pin 1]
    incr added
    utl::info FLW 979 [format "%-32s port registers %.1f to %.1f ps, one delay buffer." $leaf $earliest $latest]
  }
}
estimate_changed
lassign [port_spread $ports] mean spread count
utl::info FLW 972 [format "After the other leaves (%d buffers): clk mean %.1f ps, port registers up to %.1f ps from it." $added $mean $spread]

# ==================================================================
# Late port registers
# ==================================================================

# In run F8 the free-clock port registers of two leaves (srs_tready,
# in_valid, req_ready and accepted) lay 57 to 67 ps after the mean on the
# routed tree (limit 47.05 ps), behind the tree builder's delay buffers,
# which the steps above can only lengthen. While a port register lies
# more than the guard after the mean, the delay buffer nearest above it
# comes out of the tree, provided that no port register below that
# buffer then lies more than the guard before the mean, and that every
# setup check below it keeps its slack positive. Each buffer counts with
# its routed delay.
#
# In run F14 the second condition was missing: the step took out two
# delay buffers (58.3 ps) above the late registers that were also above
# u_srs_ingest.srs_tready, whose setup went from +19.5 ps to -38.8 ps
# after the repair. Where no buffer can come out, the late register
# alone moves up its own branch to the input net of a clock buffer above
# it. A trial of the step on F14's routed block took one buffer out
# (18.1 ps) and then found every delay buffer above
# u_predictor.accepted_user[1], still 51.8 ps after the mean, above
# srs_tready's setup check (3.7 ps); the ungated tree's other leaves lie
# 90 um or more away from that register. srs_tready itself, 51.9 ps
# after the mean, had 3.9 ps of setup and 6.9 ps of hold, with three hold
# buffers (85 ps) before its data pin on its worst path from the ingest's
# gated tree. In a trial, one level up (24.8 ps) and one hold buffer out
# left it 27 ps after the mean with +8.6 ps of setup and +11.0 ps of
# hold.
proc clk_pin_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]}]
}

proc is_delay_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match delaybuf_* $name] || [string match clock_delay_buffer_* $name] ||
                [string match eco*_clock_delay_buffer_* $name]}]
}

# The clock buffers above a register, nearest first.
proc buffers_above {net} {
  set above {}
  set driver [driver_of $net]
  while {$driver ne "" && [$driver findITerm A] ne "NULL" && [[$driver findITerm A] getNet] ne "NULL"} {
    lappend above $driver
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  return $above
}

# The setup checks whose capture clock runs through a clock pin: the
# data pins of every register and macro below it and the enables of the
# clock gates below it, through clock buffers, inverters and gates. The
# worst slack in ps, as the timer reads it now. The walk uses the
# timer's objects, not names, since odb and the timer escape brackets
# differently.
proc is_clock_repeater {ref} {
  return [regexp {^(BUF|INV|CKINV|HB)} $ref]
}

proc inst_setup {inst skip} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {$pin eq $skip} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Each pass reads the slacks afresh; within a pass every net is walked
# once (a walk from the root reads about 40,000 pins).
set ::setup_below {}
proc worst_setup_below {driver} {
  set key [get_full_name $driver]
  if {[dict exists $::setup_below $key]} {
    return [dict get $::setup_below $key]
  }
  set worst 1e30
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set inst [$load instance]
    if {$inst eq "NULL"} {
      continue
    }
    set ref  [get_property $inst ref_name]
    set gate [string match ICG* $ref]
    if {[is_clock_repeater $ref] || $gate} {
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {[llength [get_nets -quiet -of_objects $output]] == 1} {
          set worst [expr {min($worst, [worst_setup_below $output])}]
        }
      }
      if {!$gate} {
        continue
      }
    }
    set worst [expr {min($worst, [inst_setup $inst $load])}]
  }
  dict set ::setup_below $key $worst
  return $worst
}

# The register's data pin with the least setup slack, that slack and
# the pin's hold slack.
proc worst_data_pin {inst skip} {
  set worst_pin ""
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {$pin eq $skip} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  set hold [expr {$worst_pin eq "" ? 0.0 : [get_property $worst_pin slack_min]}]
  if {$hold eq "" || $hold eq "INF"} {
    set hold 0.0
  }
  return [list $worst_pin $worst $hold]
}

# The hold buffers (repair's hold* buffers, one load each) that drive a
# pin in a chain, nearest first, each with its slow delay on the late
# path and its fast delay on the early path, in ps.
proc hold_chain {pin} {
  set chain {}
  set load $pin
  while {$load ne ""} {
    set net [get_nets -quiet -of_objects $load]
    if {[llength $net] != 1} {
      break
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads   [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] != 1 || [llength $loads] != 1} {
      break
    }
    set driver [lindex $drivers 0]
    set inst   [$driver instance]
    if {$inst eq "NULL" || ![string match hold* [get_full_name $inst]] ||
        ![string match BUF* [get_property $inst ref_name]]} {
      break
    }
    set input [get_pins -of_objects $inst -filter "direction == input"]
    if {[catch {
      set slow [expr {max([get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise],
                          [get_property $driver arrival_max_fall] - [get_property $input arrival_max_fall])}]
      set fast [expr {max([get_property $driver arrival_min_rise] - [get_property $input arrival_min_rise],
                          [get_property $driver arrival_min_fall] - [get_property $input arrival_min_fall])}]
    }]} {
      break
    }
    lappend chain [list [get_full_name $inst] $slow $fast]
    set load $input
  }
  return $chain
}

# Takes a buffer out: its loads move to its input net, which keeps its
# extraction (estimating it crashed the estimator in a trial, as for the
# clock nets below); a hold buffer stands beside the pin that it drives.
proc remove_hold_buffer {name} {
  set block  [ord::get_db_block]
  set buffer [$block findInst $name]
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  utl::info FLW 936 "Hold buffer $name taken out."
}

# Clock nets over the slew limit, before the late port registers are
# read.
# In run F15 the final block had 25 pins over the 320 ps slew limit at
# SS, every one the input of a leaf buffer of the ingest's gated tree
# (up to 467.7 ps): the tree step drove 24 leaf buffers from x = 35 to
# 255 um over one net of 74 fF from x = 128.7 um, and 16 more over one
# net from 50 to 90 um away; sign-off failed its electrical check on
# them, at FF with 28 pins up to 510.4 ps, 9% above the flow's reading.
# A clock net of the tree whose loads see more than 260 ps is split: its
# loads, by x, form groups at gaps of more than 30 um, of at most 8 loads
# each, and each group gets a BUFx12f at its centre on a new net from the
# old driver. The split makes the loads'
# edges faster, so each group then gets BUFx4f delay buffers in front of
# its buffer, one for each 16 ps by which its loads' outputs come earlier
# than before, so that the registers keep their arrivals. The old net,
# which carries the extraction, is replaced by a new one, since the
# estimator crashed on nets that carry it. This file is sourced at the
# top level of eco_route.tcl, so its variables must not take that
# script's names: the first form of this step kept its arrivals in
# 'before', the ECO's snapshot of the placement, and the legalization
# after the repair then held no cell in place (run F16b).

# The arrival that a load passes on: a buffer's output, or the pin itself.
proc output_arrival {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      return [clk_pin_arrival $name/Y]
    }
  }
  return [clk_pin_arrival $name/[[$iterm getMTerm] getName]]
}

set slew_guard_ps 260.0
set split_count 0
set ::eco_split_targets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set output [$driver findITerm Y]
  if {$output eq "NULL" || [$output getNet] ne $net} {
    continue
  }
  set loads {}
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet [$driver getName]/Y]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  if {$worst <= $slew_guard_ps || [llength $loads] < 2} {
    continue
  }
  sta::worst_slack_cmd max
  if {[catch {
    set split_before {}
    foreach load $loads {
      dict set split_before [lindex $load 2] [output_arrival [lindex $load 2]]
    }
  }]} {
    continue
  }
  # Groups by x.
  set groups {}
  set group {}
  set last_x ""
  foreach load [lsort -integer -index 0 $loads] {
    if {$last_x ne "" && ([lindex $load 0] - $last_x > 30 * $dbu || [llength $group] >= 8)} {
      lappend groups $group
      set group {}
    }
    lappend group $load
    set last_x [lindex $load 0]
  }
  lappend groups $group
  # The driver moves to a new net, and the old one goes.
  set number [incr split_count]
  set root [odb::dbNet_create $block ${::eco_prefix}_clock_split_root_$number]
  $root setSigType CLOCK
  $output disconnect
  $output connect $root
  clock_net_changed $root 1
  set buffers {}
  set index 0
  foreach group $groups {
    set name ${::eco_prefix}_clock_split_${number}_[incr index]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    set link   [odb::dbNet_create $block ${name}_net]
    $link setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $link
    set sum_x 0
    set sum_y 0
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $link
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    clock_net_changed $link 1
    lappend buffers [list $buffer $group]
  }
  set old_name [$net getName]
  odb::dbNet_destroy $net
  lappend ::eco_clock_nets $old_name
  estimate_changed
  # The arrivals are read from the timer, which is brought up to date
  # first (clk_pin_arrival reads the vertices as they stand).
  sta::worst_slack_cmd max
  # Delay buffers bring each group back to its loads' old arrivals.
  set added 0
  foreach entry $buffers {
    lassign $entry buffer group
    set old {}
    set new {}
    foreach load $group {
      lappend old [dict get $split_before [lindex $load 2]]
      lappend new [output_arrival [lindex $load 2]]
    }
    set gain [expr {[mean_of $old] - [mean_of $new]}]
    dict set ::eco_split_targets [$buffer getName] [mean_of $old]
    set count [expr {max(0, int(round($gain / $step_ps)))}]
    if {$count > 0} {
      add_delay_buffers [$buffer findITerm A] $count
      incr added $count
    }
    utl::info FLW 937 [format "%s: %d loads, their outputs %.1f ps earlier after the split, %d delay buffers." \
      [$buffer getName] [llength $group] $gain $count]
  }
  estimate_changed
  sta::worst_slack_cmd max
  set worst_after 0.0
  set drift 0.0
  foreach entry $buffers {
    lassign $entry buffer group
    set pin [get_pins -quiet [$buffer getName]/A]
    if {[llength $pin] == 1} {
      set worst_after [expr {max($worst_after, [get_property $pin slew_max])}]
    }
    foreach load $group {
      set iterm [lindex $load 2]
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] == 1} {
        set worst_after [expr {max($worst_after, [get_property $pin slew_max])}]
      }
      set drift [expr {max($drift, abs([output_arrival $iterm] - [dict get $split_before $iterm]))}]
    }
  }
  utl::info FLW 938 [format "Clock net %s split: %d loads, worst slew %.1f -> %.1f ps, %d groups, %d delay buffers, arrivals within %.1f ps of before." \
    $old_name [llength $loads] $worst $worst_after [llength $groups] $added $drift]
}

# The split's delay buffers are counted on placement estimates of its new
# nets. In run F16 every group of the ingest's gated tree came out 16 to
# 50 ps later once routed than its estimate (41 ps on the mean of 925
# registers): the new root nets, up to 120 um from their driver, were
# routed on M2 to M4, where the estimate takes M5. Setup then read -76.9 ps
# on srs_tready and the ingest's count registers, and the verdict rejected
# the result. The first pass therefore records, for each group buffer of a
# split, the mean arrival that its loads passed on before the split
# (eco_clock_split.txt), and a result with a split goes through the second
# pass whatever its figures (eco_route.tcl). There, on the routed
# extraction, each group's delay buffers are taken out or added, one for
# each routed delay of a chain buffer by which the group's loads lie late
# or early of that mean. A buffer taken out leaves its loads on its input
# net, which keeps its extraction (estimating such nets crashed the
# estimator); an added buffer's net, about a micron long, is not
# estimated either.
set split_file $::env(RESULTS_DIR)/eco_clock_split.txt
if {$::eco_prefix eq "eco"} {
  set handle [open $split_file w]
  dict for {name target} $::eco_split_targets {
    puts $handle [format "%s %.3f" $name $target]
  }
  close $handle
} elseif {[file exists $split_file]} {
  set handle [open $split_file r]
  set split_targets {}
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      dict set split_targets [lindex $line 0] [lindex $line 1]
    } elseif {[llength $line] != 0} {
      utl::error FLW 905 "Unreadable line in $split_file: $line"
    }
  }
  close $handle

  # The delay buffers in front of a group buffer, nearest first.
  proc split_chain {buffer} {
    set chain {}
    set driver [driver_of [[$buffer findITerm A] getNet]]
    while {$driver ne "" && [string match eco*_clock_delay_buffer_* [$driver getName]]} {
      lappend chain $driver
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    return $chain
  }
  proc group_mean {buffer} {
    set values {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend values [output_arrival $iterm]
      }
    }
    return [mean_of $values]
  }
  # Takes count delay buffers out of the chain in front of a group buffer,
  # nearest first, or adds -count of them next to the group buffer, and
  # returns how many it took out (negative: added). The chain's head and
  # the root net that drives it stay as the first pass routed them: in
  # run F17 this pass took a one-buffer chain's head off the ingest's root
  # net and put another in its place, the root net was routed again, and
  # the heads of the other groups on it then read up to 18.3 ps later than
  # on the first pass's route. A group without a chain is not changed.
  proc group_shift {buffer count} {
    set chain [split_chain $buffer]
    if {$count > 0} {
      set count [expr {min($count, [llength $chain] - 1)}]
      foreach link [lrange $chain 0 [expr {$count - 1}]] {
        set input  [[$link findITerm A] getNet]
        set output [[$link findITerm Y] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm getIoType] eq "INPUT"} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        clock_net_changed $input
        odb::dbInst_destroy $link
        odb::dbNet_destroy $output
      }
      return [expr {max($count, 0)}]
    } elseif {$count < 0 && [llength $chain] > 0} {
      add_delay_buffers [$buffer findITerm A] [expr {-$count}] 0
      return $count
    }
    return 0
  }
  # A chain buffer's routed delay, as the mean over every split chain.
  sta::worst_slack_cmd max
  set delays {}
  dict for {name target} $split_targets {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      utl::error FLW 906 "Group buffer $name of the first pass's split is not in the block."
    }
    foreach link [split_chain $buffer] {
      lappend delays [expr {[clk_pin_arrival [$link getName]/Y] - [clk_pin_arrival [$link getName]/A]}]
    }
  }
  set link_ps [expr {[llength $delays] ? [mean_of $delays] : $step_ps}]
  utl::info FLW 907 [format "Split groups: %d, a chain buffer %.1f ps on the routed tree (%d buffers)." \
    [dict size $split_targets] $link_ps [llength $delays]]
  for {set round 1} {$round <= 2} {incr round} {
    set changed 0
    dict for {name target} $split_targets {
      set buffer [$block findInst $name]
      set late   [expr {[group_mean $buffer] - $target}]
      set count  [expr {int(round($late / $link_ps))}]
      set length [llength [split_chain $buffer]]
      set done   [group_shift $buffer $count]
      if {$done != $count} {
        utl::warn FLW 908 [format "%s: %.1f ps off, and its chain of %d buffers keeps its head: %+d delay buffers, not %+d." \
          $name $late $length [expr {-$done}] [expr {-$count}]]
      }
      set count $done
      if {$count != 0} {
        incr changed
      }
      utl::info FLW 909 [format "Round %d: %s %+.1f ps from its loads' arrival before the split, %+d delay buffers." \
        $round $name $late [expr {-$count}]]
    }
    sta::worst_slack_cmd max
    if {$changed == 0} {
      break
    }
  }
  set worst 0.0
  dict for {name target} $split_targets {
    set worst [expr {max($worst, abs([group_mean [$block findInst $name]] - $target))}]
  }
  utl::info FLW 910 [format "Split groups within %.1f ps of their loads' arrival before the split." $worst]

  # Each group keeps only the mean of its loads' old arrivals, and within a
  # group the loads' old arrivals spread by up to 28 ps. In a trial of this
  # pass on run F16's first pass, u_srs_ingest.count[2] then read -39.6 ps
  # of setup from read_ptr[0] (group eco_clock_split_3_4, 7.0 ps late of its
  # mean) into a register of eco_clock_split_3_3 (6.1 ps early), and the
  # repair that follows left it at -16.9 ps. While the worst setup path
  # starts or ends below a group, that group moves by one chain buffer:
  # the capturing group later or the launching group earlier, whichever
  # gives the better worst setup slack on the routed tree, provided that
  # the worst hold slack stays within 10 ps of where it was (or above
  # zero), since the hold repair follows, and that the port registers stay
  # within the guard or no further out than before.
  proc group_of {pin} {
    upvar #0 split_targets targets
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} {
      return ""
    }
    set clock [[$iterm getInst] findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      return ""
    }
    set driver [driver_of [$clock getNet]]
    for {set depth 0} {$depth < 4 && $driver ne ""} {incr depth} {
      if {[dict exists $targets [$driver getName]]} {
        return $driver
      }
      if {![string match BUF* [[$driver getMaster] getName]]} {
        return ""
      }
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    return ""
  }
  proc skew_figures {} {
    return [list [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
  }
  lassign [skew_figures] setup hold
  lassign [port_spread $ports] mean spread_start count
  set hold_floor [expr {min($hold, 0.0) - 10.0}]
  utl::info FLW 918 [format "Split groups set: setup %.1f ps, hold %.1f ps, port registers up to %.1f ps from the mean." $setup $hold $spread_start]
  for {set move 1} {$move <= 8 && $setup < 15.0} {incr move} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      break
    }
    # The path object lasts only until the timer runs again.
    set candidates {}
    set endpoint [get_full_name [get_property $path endpoint]]
    set launch   [group_of [get_property $path startpoint]]
    set capture  [group_of [get_property $path endpoint]]
    if {$capture ne "" && [llength [split_chain $capture]] > 0} {
      lappend candidates [list $capture -1]
    }
    if {$launch ne "" && $launch ne $capture && [llength [split_chain $launch]] > 1} {
      lappend candidates [list $launch 1]
    }
    set best ""
    set best_setup $setup
    foreach candidate $candidates {
      lassign $candidate buffer count
      group_shift $buffer $count
      lassign [skew_figures] new_setup new_hold
      lassign [port_spread $ports] mean new_spread count_ports
      group_shift $buffer [expr {-$count}]
      if {$new_setup >= $best_setup + 2.0 && $new_hold >= min($hold_floor, $hold) &&
          $new_spread <= max($guard_ps, $spread_start)} {
        set best $candidate
        set best_setup $new_setup
      }
    }
    if {$best eq ""} {
      utl::info FLW 919 [format "Worst setup path to %s: no group move gains 2 ps." $endpoint]
      break
    }
    lassign $best buffer count
    group_shift $buffer $count
    lassign [skew_figures] setup hold
    utl::info FLW 920 [format "Group %s %s by one chain buffer for %s: setup %.1f ps, hold %.1f ps." \
      [$buffer getName] [expr {$count > 0 ? "earlier" : "later"}] $endpoint $setup $hold]
  }
}

# A register's clock pin may see at most 60 ps at TT in sign-off. In run
# F15 one pin read 64.9 ps there (68.9 ps in the flow):
# u_solver.magnitude_or[0], clocked from a repair buffer on the clock's
# feed (wire10397) 116 um away. A clock pin over 45 ps gets a delay buffer
# beside it, which drives it with a short net.
set sharpened 0
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 45.0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  # The new net, under a micron long, is not estimated: estimating it
  # stopped run F16 in the estimator (signal 11).
  add_delay_buffers $iterm 1 0
  incr sharpened
  utl::info FLW 990 [format "%s: clock pin slew %.1f ps, one buffer beside it." [get_full_name $pin] $slew]
}
estimate_changed

set taken 0
set moved 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set ::setup_below {}
  lassign [port_spread $ports] mean spread count
  set arrival   {}
  set above     {}
  set clock_pin {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set name [get_full_name [$pin instance]]
    if {![dict exists $ports $name]} {
      continue
    }
    dict set arrival $name [expr {1e12 * [dict get $corners slow]}]
    dict set above   $name [buffers_above [[sta::sta_to_db_pin $pin] getNet]]
    dict set clock_pin $name $pin
  }
  set latest ""
  dict for {name value} $arrival {
    if {$value - $mean > $guard_ps && ($latest eq "" || $value > [dict get $arrival $latest])} {
      set latest $name
    }
  }
  if {$latest eq ""} {
    break
  }
  set chosen ""
  foreach buffer [dict get $above $latest] {
    if {![is_delay_buffer $buffer]} {
      continue
    }
    set delay [expr {[clk_pin_arrival [$buffer getName]/Y] - [clk_pin_arrival [$buffer getName]/A]}]
    set earliest 1e9
    dict for {name buffers} $above {
      if {[lsearch -exact $buffers $buffer] >= 0} {
        set earliest [expr {min($earliest, [dict get $arrival $name])}]
      }
    }
    if {$mean - ($earliest - $delay) >= $guard_ps} {
      continue
    }
    set setup [worst_setup_below [get_pins [$buffer getName]/Y]]
    if {$setup - $delay < 0.0} {
      utl::info FLW 932 [format "Delay buffer %s (%.1f ps) stays: a setup check below it has %.1f ps." \
        [$buffer getName] $delay $setup]
      continue
    }
    set chosen $buffer
    break
  }
  if {$chosen eq ""} {
    # The late register alone moves up the tree, to the input net of the
    # nearest clock buffer above it (non-inverting buffers all the way)
    # at which it lies within the guard less 12 ps about the mean, within
    # 30 um of it. Its capture moves earlier by the gain, which its worst
    # data pin's setup slack must cover, with the hold buffers in front
    # of that pin that the gain in hold pays for taken out.
    set pin   [dict get $clock_pin $latest]
    set clock [sta::sta_to_db_pin $pin]
    set target ""
    if {$clock ne "NULL"} {
      lassign [worst_data_pin [$pin instance] $pin] data_pin own hold
      set chain [hold_chain $data_pin]
      lassign [$clock getAvgXY] found x y
      foreach buffer [dict get $above $latest] {
        if {![string match BUF* [[$buffer getMaster] getName]]} {
          break
        }
        set new_arrival [clk_pin_arrival [$buffer getName]/A]
        set gain [expr {[dict get $arrival $latest] - $new_arrival}]
        lassign [$buffer getLocation] bx by
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
        if {abs($new_arrival - $mean) >= $guard_ps - 12.0 || $distance > 30.0} {
          continue
        }
        set removed   {}
        set recovered 0.0
        set spent     0.0
        foreach link $chain {
          lassign $link name slow fast
          if {$own - $gain + $recovered >= 0.0 || $hold + $gain - $spent - $fast < 3.0} {
            break
          }
          lappend removed $name
          set recovered [expr {$recovered + $slow}]
          set spent     [expr {$spent + $fast}]
        }
        if {$own - $gain + $recovered >= 0.0} {
          set target $buffer
        }
        break
      }
    }
    if {$target eq ""} {
      utl::info FLW 988 [format "%s %.1f ps after the mean: no delay buffer above it can come out, and it cannot move up the tree." \
        $latest [expr {[dict get $arrival $latest] - $mean}]]
      break
    }
    foreach name $removed {
      remove_hold_buffer $name
    }
    set from [$clock getNet]
    set to   [[$target findITerm A] getNet]
    $clock disconnect
    $clock connect $to
    # The net that the register joins keeps its extraction: estimating a
    # root net with its non-default rule crashed the estimator in a trial
    # (signal 11 in computeAverageCutResistance). The register's arrival
    # then reads without the new wire, and the verdict measures it again
    # once routed.
    clock_net_changed $from
    clock_net_changed $to
    incr moved
    utl::info FLW 933 [format "%s (%.1f ps after the mean) moved to the input net of %s, %.1f um away (%.1f ps earlier), %d hold buffers out before its data pin (setup %.1f ps, hold %.1f ps before)." \
      $latest [expr {[dict get $arrival $latest] - $mean}] [$target getName] $distance $gain [llength $removed] $own $hold]
    continue
  }
  set input  [[$chosen findITerm A] getNet]
  set output [[$chosen findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  clock_net_changed $input
  utl::info FLW 987 [format "Delay buffer %s (%.1f ps) taken out above %s, %.1f ps after the mean." \
    [$chosen getName] $delay $latest [expr {[dict get $arrival $latest] - $mean}]]
  odb::dbInst_destroy $chosen
  odb::dbNet_destroy $output
  incr taken
}
lassign [port_spread $ports] mean spread count
utl::info FLW 972 [format "After the late leaves (%d buffers out, %d registers moved): clk mean %.1f ps, port registers up to %.1f ps from it." $taken $moved $mean $spread]

# ==================================================================
# AXI4-Lite chain
# ==================================================================

# The clock tree step's chain in front of the AXI4-Lite trunk buffer
# balanced placement estimates. Buffers come out of it from the port
# side while that brings the offset to the clk registers that meet the
# AXI4-Lite registers nearer to zero. Each buffer counts with its delay
# on the routed tree, since a placement estimate of the long net from
# the port read some 40 ps off in a trial.
proc axil_offset {crossing} {
  set values {}
  dict for {name value} [arrivals clk] {
    if {[dict exists $crossing $name]} {
      lappend values $value
    }
  }
  return [expr {[mean_of [dict values [arrivals axil_clk]]] - [mean_of $values]}]
}

proc pin_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] axil_clk slow]}]
}

set offset [axil_offset $crossing]
utl::info FLW 974 [format "AXI4-Lite registers %+.1f ps from the clk registers that meet them." $offset]
set chain {}
set driver [driver_of [[[$block findInst axil_clk_trunk_buffer] findITerm A] getNet]]
while {$driver ne "" && [string match clock_delay_buffer_* [$driver getName]]} {
  set chain  [linsert $chain 0 [list $driver [expr {[pin_arrival [$driver getName]/Y] - [pin_arrival [$driver getName]/A]}]]]
  set driver [driver_of [[$driver findITerm A] getNet]]
}
foreach entry $chain {
  lassign $entry buffer delay
  if {abs($offset - $delay) >= abs($offset)} {
    break
  }
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  clock_net_changed $input
  utl::info FLW 976 [format "Delay buffer %s (%.1f ps) taken out of the AXI4-Lite chain." [$buffer getName] $delay]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  set offset [expr {$offset - $delay}]
}
utl::info FLW 974 [format "AXI4-Lite registers %+.1f ps from the clk registers that meet them, by the routed delays." $offset]

# Port budgets count from the mean arrival, which has moved.
read_sdc $::env(NOCTULE_SDC)
lassign [port_spread $ports] mean spread count
utl::info FLW 972 [format "Clock ECO done: clk mean %.1f ps, port registers up to %.1f ps from it, %d clock nets changed." \
  $mean $spread [llength [lsort -unique $::eco_clock_nets]]]
