# ------------------------------------------------------------------
# rscp_f1.toml : sign-off configuration of speed grade F1
# ------------------------------------------------------------------

# F1 is B0 closed at 163.84 MHz. The settings below are those that A0, A1,
# B0 and L4 share (rscp_common.toml), with F1's own constraints in both
# modes, which set the core period and the design slew limit.
include  = ["signoff/rscp_f1.limits.toml"]
design   = "f1/design_f1.json"
patience = 3

[files]
synth = "build/f1/synth/rscp.v"
def   = "build/f1/flow/final.def"
gds   = "build/f1/flow/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/f1/rscp_f1_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/f1/rscp_f1_shift.sdc"]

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
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req", "u_bridge.ack", "u_bridge.core_ready"]
reason = "request, acknowledge and core-ready of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.req_write", "u_ahb.req_wdata", "u_ahb.req_size_ok", "u_ahb.req_addr"]
to     = ["u_bridge.bus_write", "u_bridge.bus_wdata", "u_bridge.bus_size_ok", "u_bridge.bus_addr"]
reason = "held request payload, taken by the core only once the synchronized request is high, and unchanged until the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.ack_err", "u_bridge.ack_rdata"]
to     = ["u_ahb.ahb_hrdata", "u_ahb.ahb_hreadyout", "u_ahb.ahb_hresp"]
reason = "held response, taken by the slave only once the synchronized acknowledge is high, and unchanged until the request falls"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave takes a transfer on htrans[1] alone and answers SEQ and NONSEQ alike, so bit 0 has no use"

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
