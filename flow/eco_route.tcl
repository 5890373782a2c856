# ------------------------------------------------------------------
# eco_route.tcl  Setup and hold repair on the routed block
# ------------------------------------------------------------------

# Reads the routed database with the parasitics that a session of its own
# extracted (ECO_SPEF), because extraction drops the router's patches from
# the database in memory. Repairs setup, then hold, legalizes, and routes
# the block again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(NOCTULE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SPEF)
set_dont_use $::env(DONT_USE_CELLS)

# The second pass of the ECO (flow.mk) names its new cells and nets
# apart from the first pass's.
set ::eco_prefix [expr {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) > 1 ? "eco$::env(ECO_PASS)" : "eco"}]

# Nets that the repair makes or changes are estimated from placement; the
# others keep the extraction. Without a source, new nets had no wire at
# all: in the ECO trial on run R3 the hold repair strung buffers on
# srs_tdata across 25 um hops that it could not see, and setup fell from
# -166 to -597 ps on the routed result.
::est::set_parasitics_src placement

report_worst_slack -max
report_worst_slack -min
report_tns
set setup_in [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_in  [expr {1e12 * [sta::worst_slack_cmd min]}]

# The port pins crowd the north and west edges, and in run R4 the ECO's
# incremental route, which accepts congestion, rerouted srs_tuser[1]
# with 37.6 fF where it had a few. The nets on the block's ports are
# left as they are.
set kept_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_ports $net
  }
}
utl::info FLW 983 "[llength $kept_ports] port nets left untouched."

# ==================================================================
# Repair
# ==================================================================

# Each instance's master, place and nets before the repair, so that the
# wires of every net whose pins change or move can be taken off after it.
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

# Legalizing with every cell free moved thousands of neighbours of the
# new buffers in run R4 (3,010 nets touched), and each moved cell's nets
# were routed again. Cells that the repair left as they were are locked
# while the new and resized ones are legalized.
proc legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 984 "[llength $locked] unchanged cells held in place while legalizing."
}

remove_fillers
set before [snapshot]
global_route -start_incremental
source $::env(NOCTULE_FLOW)/eco_clock.tcl

# A first pass that split clock nets hands its result to the second pass
# whatever its figures, since the second pass sets the split groups'
# delays on the routed tree (eco_clock.tcl). Its starting figures are
# then the reference of the second pass's verdict, which judges the two
# passes together against the routed block that the first one started
# from. A third pass (flow.mk) judges against its own start.
set reference $results/eco_reference.txt
set carried 0
if {$::eco_prefix eq "eco"} {
  set carried [expr {[dict size $::eco_split_targets] > 0}]
  file delete $reference
  if {$carried} {
    set handle [open $reference w]
    puts $handle [format "%.3f %.3f %.3f" $setup_in $hold_in $::eco_spread_in]
    close $handle
  }
} elseif {$::eco_prefix eq "eco2" && [file exists $reference]} {
  set handle [open $reference r]
  set figures [read $handle]
  close $handle
  if {[llength $figures] != 3 || ![string is double -strict [lindex $figures 0]] ||
      ![string is double -strict [lindex $figures 1]] || ![string is double -strict [lindex $figures 2]]} {
    utl::error FLW 915 "Unreadable reference figures in $reference: $figures"
  }
  lassign $figures setup_in hold_in ::eco_spread_in
  utl::info FLW 916 [format "Judged against the first pass's start: setup %.1f ps, hold %.1f ps, port spread %.1f ps." \
    $setup_in $hold_in $::eco_spread_in]
}

# Slew on the routed wires first: run F1 had 92 pins over the limit
# before the Vt recovery.
repair_design -slew_margin 10 -verbose

# ==================================================================
# Wire-limited fanout
# ==================================================================

# In run F4 a select net of 88 loads within 14 x 11 um (net17582) read
# 319 ps at SS, 326 ps at TT and 345 ps at FF against the 320 ps limit,
# while its driver's edge was 44 ps: the slew was the wire's, which
# resizing cannot mend, and sign-off's TT and FF views read it higher
# than the flow's. Nets of 32 loads or more whose worst load slew passes
# 240 ps are split by x into groups of at most 24 loads, each behind a
# buffer of its own. In run F9 two smaller nets far from their drivers
# stayed over the limit at every corner, since the repair judges slew on
# estimates: net9926 (24 loads, 40 um from its BUFx6f, 337.7 ps at SS)
# and net7724 (one load, 111 um from its BUFx3, 327.8 ps). A net of
# fewer loads whose worst load slew passes 290 ps is split likewise, and
# its buffers stand halfway between the driver and their loads.
set split_nets 0
set ::eco_splits 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2 || [$net isDoNotTouch]} {
    continue
  }
  set many [expr {[llength [$net getITerms]] >= 33}]
  set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
  if {[llength $sta_net] != 1} {
    continue
  }
  set loads {}
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $pin]
  }
  if {$worst <= ($many ? 240.0 : 290.0)} {
    continue
  }
  set driver_xy ""
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == output"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set driver_xy [list $x $y]
  }
  if {!$many && $driver_xy eq ""} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / 24.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
      lappend pins [lindex $load 2]
    }
    # Without -buffer_name, insert_buffer crashed (signal 11 in makeNewInstName).
    set name ${::eco_prefix}_split_[incr ::eco_splits]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $sta_net -load_pins $pins \
      -buffer_name $name -net_name ${name}_net
    # The buffer's name gets a number appended, so it is found as the
    # driver of the first load's new net.
    set buffer ""
    foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne "BUFx6f_ASAP7_75t_L"} {
      utl::error FLW 978 "insert_buffer made no buffer on [$net getName]."
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {!$many} {
      lassign $driver_xy driver_x driver_y
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  incr split_nets
  utl::info FLW 977 [format "%s: %d loads, worst slew %.1f ps, split into %d groups." [$net getName] [llength $loads] $worst $groups]
}
utl::info FLW 977 "$split_nets nets split by their loads."

# ==================================================================
# Long wires on failing paths
# ==================================================================

# In run F18 the worst setup paths of the ingest (count[2], srs_tready)
# ran through net7970, whose driver stands 138 um from both of its loads
# and which every route put on M2: 126.9 ps to its load's output in the
# second pass and 149.7 ps in the third, so that each whole route moved
# those paths by up to 23 ps while every other stage stayed within
# 2.5 ps. A net on a path under the setup margin whose wire takes more
# than 50 ps, with every load more than 60 um from its driver, gets a
# BUFx12f halfway between its driver and its loads' centre. The paths
# are read first, since a path object lasts only until the timer runs
# again. Times are in the timer's unit, ps.
set long_wires {}
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -slack_max 15.0] {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "input"} {
      lassign $previous from from_arrival
      if {[get_property $from direction] eq "output"} {
        set wire_ps [expr {$arrival - $from_arrival}]
        set net [get_nets -quiet -of_objects $pin]
        if {$wire_ps > 50.0 && [llength $net] == 1} {
          set name [get_full_name $net]
          if {![dict exists $long_wires $name] || [dict get $long_wires $name] < $wire_ps} {
            dict set long_wires $name $wire_ps
          }
        }
      }
    }
    set previous [list $pin $arrival]
  }
}
set repeaters 0
dict for {name wire_ps} $long_wires {
  set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  set db_net  [[ord::get_db_block] findNet $name]
  if {[llength $sta_net] != 1 || $db_net eq "NULL" || [$db_net isDoNotTouch] || [$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver_xy ""
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == output"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set driver_xy [list $x $y]
  }
  set pins [get_pins -quiet -of_objects $sta_net -filter "direction == input"]
  if {$driver_xy eq "" || [llength $pins] == 0} {
    continue
  }
  lassign $driver_xy driver_x driver_y
  set sum_x 0
  set sum_y 0
  set nearest 1e9
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    set nearest [expr {min($nearest, (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu))}]
  }
  set load_x [expr {$sum_x / [llength $pins]}]
  set load_y [expr {$sum_y / [llength $pins]}]
  set distance $nearest
  if {$distance <= 60.0} {
    continue
  }
  set repeater ${::eco_prefix}_repeat_[incr repeaters]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $sta_net -load_pins $pins \
    -buffer_name $repeater -net_name ${repeater}_net
  set buffer ""
  foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [[$buffer getMaster] getName] ne "BUFx12f_ASAP7_75t_SL"} {
    utl::error FLW 927 "insert_buffer made no repeater on $name."
  }
  $buffer setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
  $buffer setPlacementStatus PLACED
  foreach net [list $db_net [[$buffer findITerm Y] getNet]] {
    ::est::estimate_parasitic_net [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
  }
  utl::info FLW 928 [format "%s: wire %.1f ps, %d loads %.1f um and more from its driver, a repeater halfway." $name $wire_ps [llength $pins] $distance]
}
utl::info FLW 928 "$repeaters long wires on failing paths repeated."

# Buffer removal crashed in the resizer on the routed database
# (stitchTrees from UnbufferMove, signal 11), so it is left out here.
# Sign-off's extraction read output paths up to 13 ps and hold up to
# 3.4 ps worse than the flow's in run F4, so setup keeps 15 ps and hold
# 12 ps here.
# In run F14b the second pass's setup repair stopped in RSZ-0074 on a net
# whose global route it could not rebuild (u_srs_ingest.read_ptr[1]).
# The stage then goes on with the changes made so far, and its verdict
# judges the routed result.
proc setup_repair {iterations} {
  if {[catch {repair_timing -setup -setup_margin 15 -repair_tns 100 -max_iterations $iterations \
                -skip_buffer_removal -verbose} message]} {
    utl::warn FLW 935 "Setup repair stopped: $message; the stage goes on."
  }
}
setup_repair 2000
repair_timing -hold -hold_margin 12 -max_iterations 1000 -verbose
legalize $before

# The nets of every instance that is new, gone, resized or moved.
proc touched_nets {before after} {
  set touched {}
  dict for {name entry} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $entry 0 2]} {
      foreach net [lindex $entry 3] {
        dict set touched $net 1
      }
    }
  }
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      foreach net [lindex $entry 3] {
        dict set touched $net 1
      }
    }
  }
  return $touched
}

# Legalizing moves new buffers off the places that the repair assumed, so
# the nets of moved cells are estimated again on the legal places, and a
# second setup pass mends what legalizing broke before anything is routed.
set estimated 0
foreach name [dict keys [touched_nets $before [snapshot]]] {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $net] == 1} {
    ::est::estimate_parasitic_net $net
    incr estimated
  }
}
utl::info FLW 982 "$estimated nets estimated again on the legal places."
report_worst_slack -max
report_worst_slack -min
setup_repair 1000
legalize $before
check_placement -verbose

set touched [touched_nets $before [snapshot]]
foreach name $::eco_clock_nets {
  dict set touched $name 1
}
utl::info FLW 981 "[dict size $touched] nets touched by the repair."
# The incremental route reported overflow after the first ECO try
# (GRT-0116) with only 2,172 nets touched. The detailed router resolves a
# few overflowing edges, so the ECO goes on and its DRC count decides.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Every net's wire comes off, and the detailed router routes the whole
# block again along the global routes. In runs F14 and F14b the route of
# the touched nets alone (734 wires off) stayed at 411 markers from its
# fourth iteration on: shorts of the new cells' nets with wires that the
# route kept, and spacing of the clock nets' pins to the rails. A whole
# route from the same guides converged in the routed block (0 markers
# after 8 iterations in F14). The nets keep their global routes, so the
# wires follow the paths that the extraction of the routed block saw.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 934 "$cleared wires taken off; the block is routed again in detail."

# ==================================================================
# Route the changes
# ==================================================================

# The router can stop on a pin without access point on a net that the
# repair did not touch (run F14, DRT-1231 on a scan input beside new hold
# buffers). The wires of that cell's signal nets come off too, and the
# route runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt > 5 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
    utl::error FLW 948 "ECO detailed route failed: $message"
  }
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst      [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 948 "ECO detailed route failed on $pin_name, an instance not in the block."
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::warn FLW 947 "ECO detailed route stopped on $pin_name; the wires of its instance's signal nets come off and the route runs again."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach net $kept_ports {
  $net setDoNotTouch 0
}
write_db $results/5_route_eco.odb

# ==================================================================
# Judge the result
# ==================================================================

# The database is written, so extraction may now drop the router's
# patches in memory. The ECO stands only if setup and hold on a fresh
# extraction are no worse than on the routed block it started from, and
# its port registers' spread is within the window or no wider than
# before; otherwise the stage keeps that block (flow.mk reads the
# verdict).
source $::env(NOCTULE_FLOW)/layer_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_route_eco.spef
read_spef $results/5_route_eco.spef
set setup_out [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_out  [expr {1e12 * [sta::worst_slack_cmd min]}]

# The port registers' spread about the clk mean, on the same extraction.
# In run F11 the second pass's clock step read 60.7 ps after adding one
# delay buffer (window 47.05 ps), on arrivals that rest on estimates. A
# result whose spread passes the window, and is wider than at the start,
# is not kept.
lassign [port_spread $::eco_ports] mean spread_out count
set window_ps [expr {0.05 * 1e12 * [[sta::find_clock clk] period]}]
set spread_ok [expr {$spread_out <= max($window_ps, $::eco_spread_in)}]
utl::info FLW 989 [format "Port registers up to %.1f ps from the clk mean (from %.1f, window %.2f)." \
  $spread_out $::eco_spread_in $window_ps]

# A route that leaves markers fails sign-off's DRC whatever its timing. In
# run F14b the route of the changes stayed at 411 markers, and the stage
# kept it on its timing alone.
set counts [regexp -all -inline {Number of violations = (\d+)} $output]
if {[llength $counts] == 0} {
  utl::error FLW 940 "No violation count in the ECO's detailed route."
}
set markers [lindex $counts end]
utl::info FLW 939 "ECO route: $markers DRC markers."

set verdict [open $results/eco_verdict.txt w]
if {$carried} {
  puts $verdict "carried"
  utl::info FLW 917 [format "ECO first pass carried to the second: setup %.1f ps (from %.1f), hold %.1f ps (from %.1f), port spread %.1f ps, %d DRC markers." $setup_out $setup_in $hold_out $hold_in $spread_out $markers]
} elseif {$setup_out >= min(0.0, $setup_in) && $hold_out >= min(0.0, $hold_in) && $spread_ok && $markers == 0} {
  puts $verdict "kept"
  utl::info FLW 985 [format "ECO kept: setup %.1f ps (from %.1f), hold %.1f ps (from %.1f)." $setup_out $setup_in $hold_out $hold_in]
} else {
  puts $verdict "rejected"
  utl::warn FLW 986 [format "ECO rejected: setup %.1f ps (from %.1f), hold %.1f ps (from %.1f), port spread %.1f ps, %d DRC markers; the routed block stays." $setup_out $setup_in $hold_out $hold_in $spread_out $markers]
}
close $verdict

# A second pass (flow.mk) runs on this result only where its margin is
# thin. Sign-off read hold 1.3 and 1.7 ps below the ECO's own extraction
# in runs F9 and F8 (setup within 0.4 ps), and 6.6 ps above it in run
# F11 (3.5 ps here, 4.7 ps after the Vt recovery, 10.1 ps at FF in
# sign-off); a margin of 3 ps on both covers the worst of these. Each
# pass costs about an hour of detailed routing.
set margin [open $results/eco_margin.txt w]
puts $margin [expr {$setup_out < 3.0 || $hold_out < 3.0 ? "thin" : "enough"}]
close $margin
