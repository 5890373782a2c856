# ----------------------------------------------------------------------------
# noctule_wcp_compact.toml  Sign-off configuration of the compact outline
# ----------------------------------------------------------------------------

include = ["signoff/noctule_wcp.limits.toml", "signoff/noctule_wcp.common.toml", "signoff/noctule_wcp_compact.power.toml"]
name = "noctule_wcp-compact"

# -D results=FOLDER judges a copy of the flow's results kept elsewhere.
[vars]
results = "build/flow/results/asap7/noctule_wcp/compact"

# The derivative's own outline: 20% below the base's die
[[goal]]
figure = "die_area_um2"
max = 27000
