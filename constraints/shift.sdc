# ------------------------------------------------------------------
# shift.sdc  Scan shift mode for sign-off, in ps and fF
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

# Both clocks run at the 100 MHz shift rate with aligned edges.
create_clock -name clk      -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axil_clk -period 10000 -waveform {0 5000} [get_ports axil_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is left free in this mode: it switches between shift and
# capture at the shift rate, so its paths to the SE pin of every scan
# flip-flop and to the test enable of every clock gate are timed here,
# setup and hold, under the port budget below (3.0 ns of 10 ns). With the
# enable free, the capture paths are timed at the shift rate too.

# ==================================================================
# Variation
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Typical-only SRAM views carry twice the derate.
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
# Core ports (clk)
# ==================================================================

set core_inputs  [get_ports {srs_* req_* pred_* rst_n scan_en scan_in[*]} -filter "direction == input"]
set core_outputs [get_ports {srs_* req_* pred_* scan_out[*]} -filter "direction == output"]

set_input_delay  {*}$core_side -max 3000 $core_inputs
set_input_delay  {*}$core_side -min 0    $core_inputs
set_output_delay {*}$core_side -max 3000 $core_outputs
set_output_delay {*}$core_side -min 0    $core_outputs

# ==================================================================
# AXI4-Lite ports (axil_clk)
# ==================================================================

set axil_inputs  [get_ports {s_axil_* axil_rst_n} -filter "direction == input"]
set axil_outputs [get_ports {s_axil_*} -filter "direction == output"]

set_input_delay  {*}$axil_side -max 3000 $axil_inputs
set_input_delay  {*}$axil_side -min 0    $axil_inputs
set_output_delay {*}$axil_side -max 3000 $axil_outputs
set_output_delay {*}$axil_side -min 0    $axil_outputs
