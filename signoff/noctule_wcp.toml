# ----------------------------------------------------------------------------
# noctule_wcp.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = ["signoff/noctule_wcp.limits.toml", "signoff/noctule_wcp.power.toml"]
design = "design.json"
patience = 4

# -D results=FOLDER judges a copy of the flow's results kept elsewhere.
[vars]
results = "build/flow/results/asap7/noctule_wcp/base"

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
