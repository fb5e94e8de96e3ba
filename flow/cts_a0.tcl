# ------------------------------------------------------------------
# cts_a0.tcl : A0 clock trees with clock nets held to fanout
# ------------------------------------------------------------------

# The SRAM tap step can hang a tap on a leaf that the tree builder filled
# to the fanout limit (clkbuf_leaf_0_clk_core drove 9 pins once the pins
# of release 1.0 were held), so A0 takes B0's clock stage, which splits
# such a net behind new buffers.
set clock_gate_cells       {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_split_cell       sg13g2_buf_8

source [file join [file dirname [info script]] b0 cts.tcl]
