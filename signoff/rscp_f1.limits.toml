# ------------------------------------------------------------------
# rscp_f1.limits.toml : sign-off limits of the RSCP engine, speed grade F1
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"

# Twice the planned 71,500 placed cells of speed grade F1, because
# synthesis settings alone move the count by half. This is a ceiling, not
# the planned size, which the specification derives per unit.
cells = 143000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Data edges at most 1.0 ns in every mode and corner, set in the SDC
[timing]
max_slew_ns = 1.0

# 163.84 MHz, 128 times the chip rate
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 6.1035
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

# Estimation of one eight-cell set on all four streams
[[goal]]
figure = "bench_set_cycles"
max    = 26000

# Whole set, from its start command to its last record
[[goal]]
figure = "bench_set_total_cycles"
max    = 120000

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# F1 takes B0's place on the chip, so it keeps A0's and B0's
# 2,056.32 x 1,542.24 um outline.
[[goal]]
figure = "die_area_um2"
max    = 3171400

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Power of the workload run at the typical corner, within the engine's
# 36.0 mW budget at 163.84 MHz
[[goal]]
figure = "power_mw"
max    = 36.0
