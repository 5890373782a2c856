# ----------------------------------------------------------------------------
# noctule_wcp.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = ["signoff/noctule_wcp.limits.toml", "signoff/noctule_wcp.common.toml", "signoff/noctule_wcp.power.toml"]

# -D results=FOLDER judges a copy of the flow's results kept elsewhere.
[vars]
results = "build/flow/results/asap7/noctule_wcp/base"
