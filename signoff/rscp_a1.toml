# ------------------------------------------------------------------
# rscp_a1.toml : sign-off configuration of the RSCP block, revision A1
# ------------------------------------------------------------------

include  = ["signoff/rscp.limits.toml", "signoff/rscp_common.toml"]
design   = "eco/design_a1.json"
patience = 3

[files]
synth = "build/a1/synth/rscp.v"
def   = "build/a1/flow/final.def"
gds   = "build/a1/flow/final.gds"

# ------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------

# A1 rewires spare cells of A0's routed layout, so every cell keeps its
# place, the layers below Metal1 stay as they are, the clock tree keeps
# its cells and sinks, and the ports, pins and outline are unchanged.
[frozen]
start  = "build/flow/final.def"
keep   = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "revision A1 is a metal-only change of A0's routed layout, made from its spare cells"
