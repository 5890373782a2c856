# ------------------------------------------------------------------
# grt_repair.tcl  Repair on global-route parasitics, bounded
# ------------------------------------------------------------------

# The stock repair after global routing has no bound, and paths that no
# move can mend (clock gate enables behind the tree) keep it busy for
# hours at this size. This repair stops after a fixed number of moves.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Only the nets that the repair changes are routed again, so that the
# clock nets keep the routes on which the tree was judged.
global_route -start_incremental
proc grt_repair_moves {} {
  repair_design -verbose
  repair_timing -setup -repair_tns 20 -max_iterations 1500 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 3000 -verbose
}

# The incremental router can lose count of an edge's usage while the
# repair changes nets (run F14, GRT-0229 with a usage of 65535). The
# repair then goes on without incremental routing, on the routes that it
# had, and the whole block is routed again below.
set incremental 1
if {[catch grt_repair_moves message]} {
  utl::warn FLW 949 "Repair stopped in the incremental global route ($message); it goes on without it."
  catch {global_route -end_incremental}
  set incremental 0
  grt_repair_moves
}
detailed_placement
check_placement -verbose

# In the compact outline the legalization of the hold buffers moves
# their neighbours far enough to lose the setup repair (run K1: -46.1 ps
# after repair, -241.7 ps after legalization). Swaps between masters of
# one footprint take part of it back without moving a cell.
if {[info exists ::env(NOCTULE_GRT_RECOVER)] && $::env(NOCTULE_GRT_RECOVER)} {
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 20 -max_iterations 600 -match_cell_footprint \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_size_down -verbose
}

# Run R1 added 3,700 buffers here, and the incremental route that
# followed ended in local overflow; the hold buffers are now added at the
# clock tree, and a few hundred remain for this repair. Should the
# incremental route still end in overflow, the whole block is routed
# again, with the stock congestion iterations.
if {!$incremental || [catch {global_route -end_incremental \
              -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt} message]} {
  utl::warn FLW 980 "Incremental global route failed ($message); routing the whole block again."
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
    -congestion_iterations 30 -verbose
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
