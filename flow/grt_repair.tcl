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

repair_design -verbose
repair_timing -setup -repair_tns 20 -max_iterations 1500 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 3000 -verbose
detailed_placement
check_placement -verbose

# Run R1 added 3,700 buffers here, and the incremental route that
# followed ended in local overflow. The whole block is routed again
# instead, with the stock congestion iterations.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
  -congestion_iterations 30 -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
