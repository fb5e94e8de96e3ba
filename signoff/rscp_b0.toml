# ------------------------------------------------------------------
# rscp_b0.toml : sign-off configuration of the RSCP block, revision B0
# ------------------------------------------------------------------

include  = ["signoff/rscp_b0.limits.toml", "signoff/rscp_common.toml"]
design   = "b0/design_b0.json"
patience = 3

[files]
synth = "build/b0/synth/rscp.v"
def   = "build/b0/flow/final.def"
gds   = "build/b0/flow/final.gds"
