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
# Routed layout
# ------------------------------------------------------------------

# Planned standard cells of the routed layout without fill, and the share
# by which the count may stray either way
set planned_cells          70100
set planned_cells_tolerance 0.04

# ------------------------------------------------------------------
# Tool hooks
# ------------------------------------------------------------------

if {[info exists ::env(RSCP_TOOL_HOOKS)] && $::env(RSCP_TOOL_HOOKS) ne ""} {
    source $::env(RSCP_TOOL_HOOKS)
}
