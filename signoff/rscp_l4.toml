# ------------------------------------------------------------------
# rscp_l4.toml : sign-off configuration of derivative L4
# ------------------------------------------------------------------

include  = ["signoff/rscp_l4.limits.toml", "signoff/rscp_common.toml"]
design   = "l4/design_l4.json"
patience = 4

[files]
synth = "build/l4/synth/rscp.v"
def   = "build/l4/flow/final.def"
gds   = "build/l4/flow/final.gds"
