# ------------------------------------------------------------------
# rscp.toml : sign-off configuration of the RSCP block, revision A0
# ------------------------------------------------------------------

include = "signoff/rscp.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/rscp.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rscp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rscp_shift.sdc"]

# ------------------------------------------------------------------
# Port budgets that the locked limits leave to the specification
# ------------------------------------------------------------------

# Scan ports get a quarter of their clock's period on each side, in both
# modes; in shift mode every other port is held to the same quarter.
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 25]
output_pct = [0, 25]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in layout; the RTL ties scan_out low"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# Over 10,000 cells a release runs the kit's main rules only; the extra
# rules take over an hour on this die, so every run matches the release.
[decks]
extra_rules = false

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"
