# ------------------------------------------------------------------
# rscp.toml : sign-off configuration of the RSCP block, revision A0
# ------------------------------------------------------------------

include  = ["signoff/rscp.limits.toml", "signoff/rscp_common.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/synth/rscp.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"
