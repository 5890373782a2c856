# Noctule-WCP limits, from the specification

kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each 256x128 memory is built from two upright 256x64 halves (3.0 mW
# each by the specification), and the factor store is one 256x64 at
# 3.5 mW. The entry is per macro, so every 256x64 carries the larger one.
[power.macro_mw]
fakeram7_64x256 = 5.0
fakeram_256x64 = 3.5

# Clocks

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets

[[timing.port]]
name = ["srs_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.329]
output_ns = [0.0, 0.329]

[[timing.port]]
name = ["pred_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["s_axil_*", "axil_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput

[[goal]]
figure = "bench_refresh_cycles"
max = 7000

[[goal]]
figure = "bench_refresh_all_cycles"
max = 28000

# One lane after trial synthesis: ceil(64 / 1) cycles a group
[[goal]]
figure = "bench_predict_group_cycles"
max = 64

# Outline

# The strip at 52% utilization of the frozen netlist (443.0 x 73.7 um core)
[[goal]]
figure = "die_area_um2"
max = 34100
