# ------------------------------------------------------------------
# ir_floorplan.tcl  Static drop of the floorplan grid at planned power
# ------------------------------------------------------------------

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set limits  $::env(NOCTULE_ROOT)/signoff/noctule_wcp.limits.toml

read_db $results/2_floorplan.odb

# Only the planned figures below may draw current, so no view of a cell in
# the design is read. An unused SRAM view sets the units (kohm) that the
# layer resistances are given in.
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_512x8.lib
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(NOCTULE_ROOT)/flow/layer_rc.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set supply 0.7
set limit_pct 3.0

# ==================================================================
# Planned power
# ==================================================================

# SRAM power per instance comes from the limits file. The
# logic estimate is spread over the cells by area, once a quick global
# placement has put them where the flow will.
set logic_mw 50.0

set fh [open $limits]
set text [read $fh]
close $fh
regexp {\[power\.macro_mw\]([^\[]*)} $text -> macro_table
foreach {-> master mw} [regexp -all -inline {(\S+)\s*=\s*([0-9.]+)} $macro_table] {
  set macro_mw($master) $mw
}

global_placement -skip_io -density 0.60
detailed_placement

set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lappend cells [list [$inst getName] $area]
  set cell_area [expr {$cell_area + $area}]
}

set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![info exists macro_mw($master)]} {
    utl::error FLW 941 "No planned power for $master in $limits."
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw($master) * 1e-3}]
  set macro_total [expr {$macro_total + $macro_mw($master)}]
}
foreach cell $cells {
  lassign $cell name area
  set_pdnsim_inst_power -inst $name -power [expr {$logic_mw * 1e-3 * $area / $cell_area}]
}
utl::info FLW 942 [format "Planned power: SRAMs %.1f mW, logic %.1f mW over %d cells" \
  $macro_total $logic_mw [llength $cells]]

# ==================================================================
# Bump map
# ==================================================================

# The assumed bumps of flow/bumps.tcl, each a 16 um pad at the supply.
source $::env(NOCTULE_ROOT)/flow/bumps.tcl

set bumps [bump_map $block]
foreach net {VDD VSS} {
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set vsrc [open $reports/ir_floorplan_$net.vsrc w]
  foreach bump [dict get $bumps $net] {
    lassign $bump x y
    puts $vsrc [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad_size $voltage]
  }
  close $vsrc
}

# ==================================================================
# Analysis
# ==================================================================

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set summary [open $reports/ir_floorplan.rpt w]
puts $summary [format "%-4s %8s %8s %8s %6s" net worst_mv limit_mv pct result]
set failed 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $reports/ir_floorplan_$net.vsrc \
    -voltage_file $reports/ir_floorplan_$net.voltage.csv

  # Worst drop from the node voltages, against the rail's own level.
  set nominal [expr {$net eq "VDD" ? $supply : 0.0}]
  set worst 0.0
  set fh [open $reports/ir_floorplan_$net.voltage.csv]
  while {[gets $fh line] >= 0} {
    set fields [split $line ,]
    set value [string trim [lindex $fields end]]
    if {![string is double -strict $value]} {
      continue
    }
    set worst [expr {max($worst, abs($value - $nominal))}]
  }
  close $fh

  set worst_mv [expr {$worst * 1000}]
  set limit_mv [expr {$supply * $limit_pct * 10}]
  set result [expr {$worst_mv <= $limit_mv ? "pass" : "FAIL"}]
  if {$result eq "FAIL"} {
    set failed 1
  }
  puts $summary [format "%-4s %8.2f %8.2f %8.2f %6s" $net $worst_mv $limit_mv [expr {100 * $worst / $supply}] $result]
}
close $summary
puts [exec cat $reports/ir_floorplan.rpt]

if {$failed} {
  utl::error FLW 943 "Static drop on the floorplan grid exceeds $limit_pct% of the supply."
}
