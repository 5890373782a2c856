# ------------------------------------------------------------------
# noctule_wcp.sdc  Flow constraints of the block, in ps and fF
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

# Core clock
create_clock -name clk -period 941 -waveform {0 470.5} [get_ports clk]

# AXI4-Lite clock, divided by two outside with rising edges aligned to clk.
# Both are ideal sources at the ports, so crossings are timed as ordinary
# paths between related clocks.
create_clock -name axil_clk -period 1882 -waveform {0 941} [get_ports axil_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ==================================================================
# Variation
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist at the typical corner only, so they carry twice the
# derate of the characterised cells at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ==================================================================
# Port environment
# ==================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set axil_side [at_mean_arrival axil_clk]

# ==================================================================
# SRS stream (clk)
# ==================================================================

set srs_inputs  [get_ports {srs_tvalid srs_tdata[*] srs_tuser[*] srs_tlast}]
set srs_outputs [get_ports srs_tready]

set_input_delay  {*}$core_side -max 376 $srs_inputs
set_input_delay  {*}$core_side -min 0   $srs_inputs
set_output_delay {*}$core_side -max 376 $srs_outputs
set_output_delay {*}$core_side -min 0   $srs_outputs

# ==================================================================
# Request (clk)
# ==================================================================

set req_inputs  [get_ports {req_valid req_user[*]}]
set req_outputs [get_ports req_ready]

set_input_delay  {*}$core_side -max 329 $req_inputs
set_input_delay  {*}$core_side -min 0   $req_inputs
set_output_delay {*}$core_side -max 329 $req_outputs
set_output_delay {*}$core_side -min 0   $req_outputs

# ==================================================================
# Prediction stream (clk)
# ==================================================================

set pred_inputs  [get_ports pred_tready]
set pred_outputs [get_ports {pred_tvalid pred_tdata[*] pred_tuser[*] pred_tlast}]

set_input_delay  {*}$core_side -max 376 $pred_inputs
set_input_delay  {*}$core_side -min 0   $pred_inputs
set_output_delay {*}$core_side -max 376 $pred_outputs
set_output_delay {*}$core_side -min 0   $pred_outputs

# ==================================================================
# AXI4-Lite and its reset (axil_clk)
# ==================================================================

set axil_inputs  [get_ports {s_axil_* axil_rst_n} -filter "direction == input"]
set axil_outputs [get_ports {s_axil_*} -filter "direction == output"]

set_input_delay  {*}$axil_side -max 941 $axil_inputs
set_input_delay  {*}$axil_side -min 0   $axil_inputs
set_output_delay {*}$axil_side -max 941 $axil_outputs
set_output_delay {*}$axil_side -min 0   $axil_outputs

# ==================================================================
# Core reset and scan (clk)
# ==================================================================

# scan_en has no case analysis here, so that the flow repairs the shift
# paths too. Sign-off's func mode holds it at 0, and shift leaves it free.
set misc_inputs  [get_ports {rst_n scan_en scan_in[*]}]
set misc_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_side -max 470 $misc_inputs
set_input_delay  {*}$core_side -min 0   $misc_inputs
set_output_delay {*}$core_side -max 470 $misc_outputs
set_output_delay {*}$core_side -min 0   $misc_outputs

# ==================================================================
# Flow only
# ==================================================================

# scan_en changes only in shift mode, at 10 ns. Left free here for the
# hold repair of the shift paths, its setup paths to SE pins would carry
# the functional budget, which the SE pins of the clock gates, clocked at
# the root of their trees, can never meet. The flow gives them ten cycles
# of the capturing clock, and the hold check stays on its edge (-end, since
# the launch clock is clk and some SE pins are on axil_clk). Sign-off reads
# its modes with SIGNOFF_MODE set and never sees this exception; its shift
# mode leaves scan_en free and times the same paths at 10 ns, setup with
# 3.0 ns of input budget (7 ns left, tighter than the 8.9 ns that the
# flow allows here) and hold on the same edge with the same minimum input
# delay of 0, so the shift mode shows every check that this exception
# changes.
if {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)]} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold  9  -end -from [get_ports scan_en]
}
