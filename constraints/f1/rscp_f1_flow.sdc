# ------------------------------------------------------------------
# rscp_f1_flow.sdc : F1's functional constraints for the layout stages
# ------------------------------------------------------------------

# The layout stages time F1's functional constraints with one change that
# sign-off does not read: the clock pins of the SRAMs take 0.10 ns of hold
# uncertainty instead of the clock's 0.05 ns. Hold repair before the
# detailed route aims 0.05 ns past the uncertainty (hold_margin in
# flow/f1/settings.tcl), so the SRAM inputs keep the 0.10 ns above
# sign-off's uncertainty that they need to survive extraction, while the
# scan connections between neighbouring flops, which took 1,455 of the
# first layout's 1,827 hold buffers (make f1-spend on a7b23b1), are padded
# only to 0.05 ns.
source [file join [file dirname [info script]] rscp_f1_func.sdc]

set_clock_uncertainty -hold 0.10 [get_pins -hierarchical {*u_macro/A_CLK *u_macro/B_CLK}]
