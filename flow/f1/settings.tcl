# ------------------------------------------------------------------
# settings.tcl : speed grade F1 settings over B0's
# ------------------------------------------------------------------

# setup.tcl reads this file in the place of the tool hook file, after
# A0's settings. B0's settings come first, since F1 is B0 at 163.84 MHz
# in B0's place, and they read the tool hooks at their end; the values
# below replace both.
source [file join [file dirname [file normalize [info script]]] .. b0 settings.tcl]

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Clearance beside each north and south pin in which no cell of the
# outermost row may stand (flow/f1/floorplan.tcl): one Metal2 track
set f1_pin_clearance       0.48

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Port buffers stand at their pins before the spare step (flow/f1/place.tcl),
# but for the scan ports, which the scan stitch and the tree stage change
set f1_port_buffers_early  1
set f1_port_buffers_late   {^(scan_|test_mode$)}

# res_ready selects the next word of all 34 result registers, and its paths
# from the pin are F1's tightest: +0.49 ns against the port budget read
# over the extracted wires (trial eco1), of which the port step's buf_1
# takes 0.162 ns into the fanout tree behind it
set f1_port_buffer_sizes   {res_ready sg13g2_buf_4}

# Spare groups cover the logic within A0's 95 um. The first layout took
# 91 um because cells that later steps place at the north edge lay up to
# 102.8 um from a group with 95 um: rst_core_n's second buffer, which
# placement moves to its pin after the spare step, and eleven ahb_hrdata
# port buffers that the tree stage puts there (make f1-spare-reach on the
# first layout and on the trial r95). With the port buffers at their pins
# before the spare step, the groups cover them: trial s95 ends with the
# farthest logic cell 91.5 um from a group on the routed layout, with 167
# groups against the first layout's 189.
set spare_cover_radius     95.0

# Outputs whose registers stand beside their pins (flow/f1/place.tcl)
set f1_port_register_ports {^(res_valid|res_data\[[0-9]+\]|irq)$}

# Each such register drives its pin through one port buffer, the cell
# that the port step gives every other output, and its other loads
# through a branch buffer that repair may size (flow/f1/port_branch.tcl)
set f1_port_buffer_cell    sg13g2_buf_1
set f1_port_branch_cell    sg13g2_buf_2

# The SRAM lead bands of the unrepaired placement (flow/f1/classes.tcl)
# are bounded by what the tree can offer: B0's mean insertion at the slow
# corner (1.856 ns, sign-off of B0 at 9c39800) less the root buffer's own
# output, 0.37 to 0.42 ns on the one tree measured level by level (L4's,
# runs/l4_clock.rst), and the tap buffer.
set f1_tree_insertion      1.856
set f1_root_output         0.42

# Endpoints read for the class table, worst first
set f1_class_endpoints     4000

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Each macro's band with 0.5 ns in hand comes from its read and write
# paths on F1's unrepaired placement (make f1-classes): the reads ask for
# 0.49 to 0.76 ns, spec1's write side allows at most 1.11 ns, and the tree
# offers at most 1.29 ns. A lead of 0.90 ns, the middle of that band,
# left lane 0's banks at 0.505 ns, with no tree net early enough within
# 900 um of them; at 0.80 ns with a reach of 1,200 um every macro lands
# inside its own band (0.62 to 1.00 ns routed).
set sram_clock_lead        0.80
set sram_tap_reach         1200.0

# Each SRAM branch buffer loads the tree net it hangs on, and B0's buf_8
# made those nets late against the rest. On F1's layout with B0's cells
# the routed skew was 0.312 ns and the SRAM leads 0.51 to 0.97 ns; with
# buf_4 and smaller sizes, 0.265 ns and 0.58 to 1.03 ns, at 0.7 points
# less utilization (make f1-final, trial of the tap cells).
set sram_clock_cell        sg13g2_buf_4
set sram_clock_sizes       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Clock edge at the macros' clock pins at the tree stage, at most: their
# own limit is 0.595 ns, and sign-off's maximum wire capacitance (1.12
# times nominal) and the routing add up to 0.07 ns to the tree stage's
# estimate (spec1 on the candidate of 32fb74f: 0.646 ns at the tree stage,
# 0.635 ns at sign-off)
set f1_sram_clock_slew     0.40

# Scan enable tree with buf_4 leaves. Case analysis holds scan_en, so
# timing repair leaves the tree alone, and B0's buf_2 leaves drove their
# eight scan-enable pins with edges up to 1.333 ns, over F1's 1.0 ns
# limit (sign-off of F1's layout before this change, 9 pins).
set scan_tree_cells        {sg13g2_buf_4 sg13g2_buf_8}

# The slew limit under which the tree builder works (flow/f1/cts.tcl):
# the cell library's default maximum transition
set f1_tree_max_transition 2.5074

# Targets of the clock report (flow/l4/clock_report.tcl, make f1-clock):
# A0's insertion and skew at the slow corner over the register clock pins,
# the result and interrupt registers within the same insertion, and the
# SRAM leads within 0.50 to 1.10 ns, which every macro's own band holds
# but for the lower ends of bank0 to bank2 and cap_mid0 (0.61 to 0.76 ns),
# which the routed leads are read against in the layout record
set clock_skew_target      0.183
set clock_insertion_target 1.788
set port_flop_ports        {res_* irq}
set port_flop_clock        clk_core
set port_flop_insertion    1.788
set sram_lead_tolerance    0.30

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Hold repair before the detailed route aims 0.05 ns past the clock's hold
# uncertainty, not A0's 0.10 ns. The SRAM inputs keep their 0.10 ns through
# the repair stages' constraints (constraints/f1/rscp_f1_flow.sdc); the
# scan connections between neighbouring flops, most of which read 0.10 to
# 0.20 ns of hold slack after the tree (trial s95b: 421 of 8,823 scan
# inputs under 0.10 ns, 26 under 0.05 ns), were padded to A0's margin in
# the first layout: 1,455 of its 1,827 hold buffers (make f1-spend).
set hold_margin            0.05

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

# Repair on extracted wires keeps the setup slack that a metal-only
# change needs. L4's flow found sign-off's slow corner 0.09 ns below the
# flow's own final slack (1.12 times the wire capacitance), so the route
# stage repairs to 0.65 ns as L4's does.
set route_setup_margin     0.65

# The repair round on the routed layout (flow/f1/route.tcl) reads the
# port budgets against the extracted wires, as sign-off does, and aims
# 0.1 ns past the 0.5 ns in hand.
set f1_eco_setup_margin    0.60
set f1_eco_size_steps      400
set f1_eco_hold_keep       0.10

# ------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------

# Planned standard cells of the routed layout without fill: the 66,914
# placed by F1's first placement with setup repair (make f1-place on F1's
# netlist of 676d1c1), and the 3,658 that B0's flow adds after placement
# (tree, hold and route repair: 64,740 placed and 68,398 routed, make
# b0-final), and the share by which the count may stray either way
set planned_cells          70600
set planned_cells_tolerance 0.04
