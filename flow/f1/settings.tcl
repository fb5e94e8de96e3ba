# ------------------------------------------------------------------
# settings.tcl : speed grade F1 settings over B0's
# ------------------------------------------------------------------

# setup.tcl reads this file in the place of the tool hook file, after
# A0's settings. B0's settings come first, since F1 is B0 at 163.84 MHz
# in B0's place, and they read the tool hooks at their end; the values
# below replace both.
source [file join [file dirname [file normalize [info script]]] .. b0 settings.tcl]

# ------------------------------------------------------------------
# Path classes of the unrepaired placement
# ------------------------------------------------------------------

# The SRAM lead bands are bounded by what the tree can offer: B0's mean
# insertion at the slow corner (1.856 ns, sign-off of B0 at 9c39800) less
# the root buffer's own output, 0.37 to 0.42 ns on the one tree measured
# level by level (L4's, runs/l4_clock.rst), and the tap buffer.
set f1_tree_insertion      1.856
set f1_root_output         0.42

# Endpoints read for the class table, worst first
set f1_class_endpoints     4000

# ------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------

# Each macro's band with 0.5 ns in hand, from its read and write paths on
# F1's unrepaired placement (make f1-classes on F1's netlist of commit
# 676d1c1): the read paths ask for 0.48 to 0.61 ns, the write side of
# spec0 allows at most 1.20 ns, and the tree offers at most 1.29 ns. The
# lead is the middle of the band that all twelve macros share.
set sram_clock_lead        0.90

# ------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------

# Planned standard cells of the routed layout without fill: F1's
# synthesized 56,067 cells and the 13,407 that B0's layout added to its
# netlist (54,991 synthesized, 68,398 placed at the sign-off of B0 at
# 9c39800), and the share by which the count may stray either way
set planned_cells          69500
set planned_cells_tolerance 0.04

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The slew limit under which the tree builder works (flow/f1/cts.tcl):
# the cell library's default maximum transition
set f1_tree_max_transition 2.5074

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Clearance beside each north and south pin in which no cell of the
# outermost row may stand (flow/f1/floorplan.tcl): one Metal2 track
set f1_pin_clearance       0.48

# Outputs whose registers stand beside their pins (flow/f1/place.tcl)
set f1_port_register_ports {^(res_valid|res_data\[[0-9]+\]|irq)$}
