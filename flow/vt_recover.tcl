# ------------------------------------------------------------------
# vt_recover.tcl  Choose the final flavour of each cell by slack
# ------------------------------------------------------------------

# Cells on paths under a small setup target first go to SLVT, and the
# others then return to RVT where their slack allows.

# Runs on the filled database in a session of its own and writes the
# chosen swaps to vt_swaps.tcl, which the final stage applies (vt_apply.tcl)
# before it writes the final database, netlist and GDS. Extraction drops
# the router's patches from the database in memory, so this session never
# writes a database.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
read_db $results/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(NOCTULE_SDC)
source $::env(NOCTULE_FLOW)/layer_rc.tcl

set block [ord::get_db_block]

# ==================================================================
# Fresh extraction
# ==================================================================

# Drivers whose net has no load (dummy loads of the tree, unread inputs
# and SRAM outputs) carry no parasitics and are left out of the count.
proc loaded {name} {
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {[llength $net] == 0 || $net eq "NULL" || [catch {get_full_name $net} net_name]} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -filter "direction == output" $net_name]
  return [expr {[llength $loads] + [llength $ports] > 0}]
}

proc extract_and_annotate {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    utl::error FLW 961 "Unreadable annotation report: $text"
  }
  set missing 0
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> kind]} {
      set section [expr {$kind eq "" ? "none" : "part"}]
      continue
    }
    set name [string trim $line]
    if {$section eq "none" && $name ne "" && [loaded $name]} {
      incr missing
      utl::warn FLW 960 "No parasitics on the loaded net of $name."
    }
  }
  if {$missing > 0 || $partial > 0} {
    utl::error FLW 962 "$missing loaded drivers unannotated and $partial partly annotated after extraction."
  }
  utl::info FLW 963 "Every loaded driver is annotated from $spef ($listed drivers without a load have no parasitics)."
}

extract_and_annotate $results/6_vt_before.spef

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read (at_mean_arrival). Read before the
# extraction, it picked a register far from the mean on the extracted
# parasitics, and in run F5 this stage read -31.5 ps on a scan input where
# the ECO, which reads the SDC again, read +7.0 ps. Sign-off reads its SDC
# after its parasitics, and so does this stage.
read_sdc $::env(NOCTULE_SDC)

# ==================================================================
# Candidates
# ==================================================================

# Cells on a clock net (flops, clock gates, tree buffers) keep their
# flavour, so the tree's latencies and skew stay as built.
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The pins whose slew a swap changes: the cell's outputs and the inputs
# that they drive.
proc slew_pins {outputs} {
  set pins {}
  foreach name $outputs {
    set pin [get_pins $name]
    lappend pins $pin
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend pins $load
      }
    }
  }
  return $pins
}

set db [ord::get_db]

proc cell_slack {outputs} {
  set worst 1e30
  foreach name $outputs {
    set slack [get_property [get_pins $name] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slew in ps over the given pins and both corners.
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Worst slack in ps, as the cell slacks and the margins are, from the
# worst path of each group. On run F20's block, sta::worst_slack_cmd read
# -956.7 ps after eight cells had gone to SLVT, while the worst path of
# every group read +9.1 ps or more, so the figure is taken from the paths.
proc worst_ps {side} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst == 1e30} {
    utl::error FLW 994 "No constrained $side path to read the worst slack from."
  }
  return $worst
}

# The routed flavour of every cell, against which the swap list is written.
set routed_master {}
foreach inst [$block getInsts] {
  dict set routed_master [$inst getName] [[$inst getMaster] getName]
}

# ==================================================================
# SLVT on paths under the target
# ==================================================================

# Each whole detailed route of the ECO moves single paths by up to 23 ps
# (runs F18c and F20), so that its last pass can end a few ps under zero
# on a path that its own repair had met: in run F20, -2.3 ps on
# u_cov_update.g_mac[3].u_cmac.re_rows[0][8], through an RVT XOR2x2. The
# SLVT twin of a cell has its footprint and pin shapes, so that a swap
# needs no new wire. In rounds, every cell on the worst path of each
# endpoint under the target goes to SLVT, other than cells on a clock net,
# which keep the tree as built. A swapped cell whose outputs then read
# hold under the hold guard, and lower than before the swap, goes back,
# and a round that leaves the worst setup lower than before it, or the
# worst hold lower than both the guard and its figure before the round,
# is undone whole. Paths are read first, since a path object lasts only
# until the timer runs again. Times are in ps.
set speed_target [expr {[info exists ::env(VT_SPEED_TARGET)] ? $::env(VT_SPEED_TARGET) : 10.0}]
set hold_guard   [expr {[info exists ::env(VT_HOLD_GUARD)] ? $::env(VT_HOLD_GUARD) : 5.0}]

proc cell_hold {outputs} {
  set worst 1e30
  foreach name $outputs {
    set slack [get_property [get_pins $name] slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc output_pins {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $outputs
}

set setup_start [worst_ps max]
set hold_start  [worst_ps min]
set sped 0
for {set round 1} {$round <= 6} {incr round} {
  set setup_round [worst_ps max]
  set hold_round  [worst_ps min]
  if {$setup_round >= $speed_target} {
    break
  }
  set paths 0
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $speed_target] {
    incr paths
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      set slash [string last / $pin_name]
      if {$slash > 0} {
        dict set names [string range $pin_name 0 [expr {$slash - 1}]] 1
      }
    }
  }
  set round_cells {}
  foreach name [dict keys $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set master [$inst getMaster]
    if {![regexp {^(.+)_ASAP7_75t_(L|R)$} [$master getName] -> base flavour]} {
      continue
    }
    set fast [$db findMaster ${base}_ASAP7_75t_SL]
    if {$fast eq "NULL" || [on_clock $inst]} {
      continue
    }
    set outputs [output_pins $inst]
    lappend round_cells [list $inst $master $fast $outputs [cell_hold $outputs]]
  }
  if {[llength $round_cells] == 0} {
    utl::info FLW 991 [format "SLVT round %d: %d paths under %.1f ps, no cell on them can go to SLVT." $round $paths $speed_target]
    break
  }
  foreach cell $round_cells {
    lassign $cell inst master fast
    $inst swapMaster $fast
  }
  set returned 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set before $returned
    foreach cell $round_cells {
      lassign $cell inst master fast outputs hold_cell
      if {[$inst getMaster] eq $fast} {
        set hold_now [cell_hold $outputs]
        if {$hold_now < $hold_guard && $hold_now < $hold_cell} {
          $inst swapMaster $master
          incr returned
        }
      }
    }
    if {$returned == $before} {
      break
    }
  }
  set setup_now [worst_ps max]
  set hold_now  [worst_ps min]
  utl::info FLW 991 [format "SLVT round %d: %d paths under %.1f ps, %d cells to SLVT, %d returned, setup %.1f ps, hold %.1f ps." \
    $round $paths $speed_target [llength $round_cells] $returned $setup_now $hold_now]
  if {$setup_now < $setup_round || $hold_now < min($hold_round, $hold_guard)} {
    foreach cell $round_cells {
      lassign $cell inst master
      $inst swapMaster $master
    }
    utl::warn FLW 992 "SLVT round $round undone: setup or hold fell."
    break
  }
  incr sped [expr {[llength $round_cells] - $returned}]
}
utl::info FLW 993 [format "SLVT on failing paths: %d cells, setup %.1f ps (from %.1f), hold %.1f ps (from %.1f)." \
  $sped [worst_ps max] $setup_start [worst_ps min] $hold_start]

# The recovery's candidates are read after the SLVT rounds, with the
# flavour that those left them.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    continue
  }
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour]} {
    continue
  }
  set regular [$db findMaster ${base}_ASAP7_75t_R]
  if {$regular eq "NULL" || [on_clock $inst]} {
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  lappend candidates [list $inst $master $regular $outputs [slew_pins $outputs]]
}
utl::info FLW 964 "[llength $candidates] LVT and SLVT cells can return to RVT."

# ==================================================================
# Swap by slack
# ==================================================================

# Cells go over in rounds of falling slack, and only cells whose paths
# keep the margin take part. After each round a cell that was swapped in
# it and now sits on a path below the margin goes back, which restores
# that path as it was before the round. A round stands only if the worst
# slack stays at or above the floor: the margin, or the worst slack before
# recovery if that is lower.
set setup_before [worst_ps max]
set hold_before  [worst_ps min]
# Sign-off read output paths 13 ps worse than the flow in run F4, so the
# recovery keeps 15 ps.
set margin       [expr {[info exists ::env(VT_SETUP_MARGIN)] ? $::env(VT_SETUP_MARGIN) : 15.0}]
# An RVT cell drives a slower edge. Run F2 ended with 115 pins over the
# 320 ps slew limit at SS after the recovery, so a swapped cell goes back
# when a pin that it drives passes this guard.
set slew_guard   [expr {[info exists ::env(VT_SLEW_GUARD)] ? $::env(VT_SLEW_GUARD) : 290.0}]
set floor        [expr {min($margin, $setup_before)}]
utl::info FLW 965 [format "Before recovery: setup %.1f ps, hold %.1f ps, floor %.1f ps, slew guard %.0f ps, %d pins over the slew limit." \
  $setup_before $hold_before $floor $slew_guard [sta::max_slew_violation_count]]

set swapped 0
foreach threshold {400 200 120 80 50} {
  set round {}
  foreach candidate $candidates {
    lassign $candidate inst master regular outputs
    if {[$inst getMaster] eq $regular} {
      continue
    }
    if {[cell_slack $outputs] >= $margin + $threshold} {
      $inst swapMaster $regular
      lappend round $candidate
    }
  }

  set returned 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set before $returned
    foreach candidate $round {
      lassign $candidate inst master regular outputs pins
      if {[$inst getMaster] eq $regular &&
          ([cell_slack $outputs] < $margin || [worst_slew $pins] > $slew_guard)} {
        $inst swapMaster $master
        incr returned
      }
    }
    if {$returned == $before} {
      break
    }
  }
  set kept [expr {[llength $round] - $returned}]
  incr swapped $kept
  utl::info FLW 966 [format "Round at %3d ps: %6d swapped, %5d returned, setup %.1f ps." $threshold [llength $round] $returned [worst_ps max]]
  if {[worst_ps max] < $floor} {
    foreach candidate $round {
      lassign $candidate inst master regular outputs
      $inst swapMaster $master
    }
    incr swapped -$kept
    utl::warn FLW 967 "Round at $threshold ps undone: setup stayed below the floor."
  }
}

# ==================================================================
# Result on a fresh extraction
# ==================================================================

extract_and_annotate $results/6_vt_after.spef
set setup_after [worst_ps max]
set hold_after  [worst_ps min]

set count(L) 0
set count(R) 0
set count(SL) 0
set total 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  }
  incr total
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    incr count($flavour)
  }
}
utl::info FLW 968 [format "After recovery: %d cells swapped, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of %d cells." $swapped \
  [expr {100.0 * $count(R) / $total}] [expr {100.0 * $count(L) / $total}] [expr {100.0 * $count(SL) / $total}] $total]
utl::info FLW 969 [format "After recovery: setup %.1f ps (before %.1f), hold %.1f ps (before %.1f), %d pins over the slew limit." \
  $setup_after $setup_before $hold_after $hold_before [sta::max_slew_violation_count]]

# ==================================================================
# Swap list
# ==================================================================

set list [open $results/vt_swaps.tcl w]
puts $list "# Cells whose flavour changes (SLVT on failing paths, RVT by slack),"
puts $list "# each with its routed and its final master, written by flow/vt_recover.tcl."
foreach inst [$block getInsts] {
  set name [$inst getName]
  set final [[$inst getMaster] getName]
  if {[dict exists $routed_master $name] && [dict get $routed_master $name] ne $final} {
    puts $list [list $name [dict get $routed_master $name] $final]
  }
}
close $list

if {$setup_after < $floor || $hold_after < min(0.0, $hold_before)} {
  utl::error FLW 970 "Recovery left setup or hold below where it started."
}
