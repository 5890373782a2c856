# ------------------------------------------------------------------
# handoff_view.tcl  Timing view and abstract of the final block
# ------------------------------------------------------------------

# One session a corner (CORNERS holds one name), so that no view mixes the
# delays of two corners.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The views are written without the driving cell, which
# write_timing_model would count into every arc from an input. A copy of
# the functional constraints without it is read instead.
set source [open $::env(NOCTULE_ROOT)/constraints/noctule_wcp.sdc]
set copy   [open $::env(NOCTULE_HANDOFF)/view.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
puts $copy "set_case_analysis 0 \[get_ports scan_en\]"
close $source
close $copy

set ::clock_tree_built 1
read_sdc $::env(NOCTULE_HANDOFF)/view.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model carries the clock's latency inside the block only.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(NOCTULE_HANDOFF)/noctule_wcp_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(NOCTULE_HANDOFF)/noctule_wcp.lef
}
