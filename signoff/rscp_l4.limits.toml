# ------------------------------------------------------------------
# rscp_l4.limits.toml : sign-off limits of the RSCP engine, derivative L4
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Twice the planned 92,000 placed cells of the four-lane derivative,
# because synthesis settings alone move the count by half. This is a
# ceiling, not the planned size, which the specification derives per unit.
cells = 184000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 7.2338
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

# Scan shift drives both clock ports at 25 MHz.
[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.30]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Sample bus from the adjoining decimator
[[timing.port]]
name     = "smp_*"
modes    = ["func"]
input_ns = [0.0, 2.9]

# Result stream and interrupt to the DSP across the die
[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 4.0]

# AHB-Lite slave
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 4.5]

# Drivers and loads
[[timing.port]]
name    = "clk_*"
driver  = "sg13g2_buf_8"
load_ff = 20

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# Estimation of one eight-cell set on all four streams, in the workload
# run and in every run, the sets whose cells reload their slices included
[[goal]]
figure = "bench_set_cycles"
max    = 26000

[[goal]]
figure = "bench_max_set_cycles"
max    = 26000

# Whole set, from its start command to its last record
[[goal]]
figure = "bench_max_set_total_cycles"
max    = 120000

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# 53% utilization of 1,464,000 um2 of planned routed cell area, with the
# 16 macros and the keep-out, as a 4:3 outline; the ceiling still meets
# the utilization window at a cell area 5% over the plan.
[[goal]]
figure = "die_area_um2"
max    = 4250000

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Power of the workload run at the typical corner, within the budget
# of revision B0
[[goal]]
figure = "power_mw"
max    = 36.0
