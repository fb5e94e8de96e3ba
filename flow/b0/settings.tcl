# ------------------------------------------------------------------
# settings.tcl : revision B0 settings over A0's
# ------------------------------------------------------------------

# setup.tcl reads this file in the place of the tool hook file, after
# A0's settings, so the values below replace A0's in every stage script.
# The tool hooks are read at the end.

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# B0 replaces A0 in the same place on the chip, so every signal pin stands
# where release 1.0's abstract has it.
set pin_table              [file join [file dirname [file normalize [info script]]] pins_a0.tsv]

# Process-monitor window in the keep-out, on the global router's gcell
# edges (7.2 um) between the TopMetal1 straps at x 693 (VDD) and x 738
# (VSS), so that the monitor can rise through the block to TopMetal2.
set window_box             {705.6 756.0 734.4 784.8}
set window_layers          {Metal4 Metal5 TopMetal1}
set window_cut_layers      {Via3 Via4 TopVia1}
set window_least_size      20.0

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set clock_gate_cells       {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_tree_cells       {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The tree builder keeps about 0.2 ns of its skew limit back for what
# routing may add, and asks for a limit of about 0.25 ns. With A0's
# 0.10 ns it balanced B0's gated tree to a mean insertion of 2.04 ns and
# 0.25 ns of skew in the routed layout, and with 0.25 ns to 1.75 ns and
# 0.21 ns, for 1.3 mW less.
set clock_skew_limit       0.25

# A clock net over the fanout limit (clock_leaf_fanout) gets one of these
# for each group of its loads.
set clock_split_cell       sg13g2_buf_8

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# B0's netlists left 6 to 13 tracks over the adjusted capacity after the
# repair on global routes, one or two at each gcell edge, scattered along
# the macro rows' ends, and the detailed route closed 27 such tracks with
# no marker. A crowded floorplan still stops the route at 20.
set route_overflow_limit   20

# ------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------

# Planned standard cells of the routed layout without fill: B0's
# synthesized 54,991 cells and the 13,748 that A0's layout added to its
# netlist (tree, hold, port and repair buffers, spares and ties), and the
# share by which the count may stray either way
set planned_cells          68700
set planned_cells_tolerance 0.04

# ------------------------------------------------------------------
# Tool hooks
# ------------------------------------------------------------------

if {[info exists ::env(RSCP_TOOL_HOOKS)] && $::env(RSCP_TOOL_HOOKS) ne ""} {
    source $::env(RSCP_TOOL_HOOKS)
}

# The tree is built of buffers only. Behind the clock gates the tree
# builder chose inverters too, and the SRAM taps of A0's tree stage time
# every net of the tree on the rising edge.
lappend tool_options(clock_tree_synthesis) -buf_list $clock_tree_cells
