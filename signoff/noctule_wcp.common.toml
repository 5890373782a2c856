# ----------------------------------------------------------------------------
# noctule_wcp.common.toml  Sign-off settings shared by both outlines
# ----------------------------------------------------------------------------

design = "design.json"
patience = 4

# axil_clk is clk divided by two outside the block, with its rising edges
# on every second rising edge of clk, so the two keep a fixed phase and
# their paths are timed as ordinary paths.
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched into eight chains after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[retimed]]
registers = ["u_solver.u_rsqrt.seed_q[16]"]
reason = "every entry of the seed table has bit 16 set (65,794 to 130,060), so synthesis ties the bit to 1; the register has no reset and differs from the RTL only before its first load"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp", "s_axil_rdata[23]", "s_axil_rdata[31]"]
reason = "every response is OKAY, and bits 23 and 31 read 0 in every register of the map, the ID value 0x57435031 included"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot", "s_axil_wstrb", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "address bits 1:0, the protection bits and the strobes are ignored, whole words are written, and no writable register has a bit above 15 (interface, AXI4-Lite and register map)"
