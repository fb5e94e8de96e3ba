# ------------------------------------------------------------------
# settings.tcl : derivative L4 settings over B0's
# ------------------------------------------------------------------

# setup.tcl reads this file in the place of the tool hook file, after
# A0's settings. B0's settings come first, since L4 is B0 at four lanes,
# and they read the tool hooks at their end; the values below replace
# both.
source [file join [file dirname [file normalize [info script]]] .. b0 settings.tcl]

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# A 4:3 outline on the 10.08 x 7.56 um step grid. Steps and the figures
# behind them are derived in runs/l4_floorplan.rst.
set die_steps              236
set die_width              [expr {$die_steps * 10.08}]
set die_aspect             0.75

# Growth of the counted cell area from placement to the routed layout:
# 1,409,961 um2 placed and 1,530,218 um2 routed on L4's netlist of commit
# 307104c with the flow of 83b958c, more than B0's 5.6 %, because of the
# tree of buf_8 and buf_16 and the repair to +0.65 ns after the route
set area_growth            0.085

# Macro rows from south to north, each with its macros west to east, the
# x of each macro's west edge (um) and the side its pins face. The bank
# walls of the inner rows and the capture rows stand on gcell edges.
set macro_rows {
    {S1  {bank0   spec0    bank2}   {103.57 942.98 1676.05}   north}
    {S2  {bank1   bank3}            {103.57 1676.05}          south}
    {A   {cap_dw0 cap_mid0 spec1}   {107.44 713.92 1778.40}   north}
    {B   {cap_dw1 cap_mid1 spec2}   {107.44 713.92 1778.40}   south}
    {N2  {bank5   bank7}            {211.57 1676.05}          north}
    {N1  {bank4   spec3    bank6}   {211.57 996.98 1676.05}   south}
}
set street_height          230.0
set blocked_west_gaps      {A B}
set slit_width             20.0
set slit_layers            {Metal2 Metal4}

# clk_core leaves the host group for the east gap of row N1, between
# spec3 and bank6, which lines up with the N2 corridor and the gap of the
# capture rows, so that its trunk runs straight into the band.
set pin_groups {
    {samples  west   {smp_*}}
    {results  east   {res_* irq}}
    {host     north  {ahb_* clk_fabric rst_core_n}}
    {clock    north  {clk_core}}
    {test     south  {scan_* test_mode}}
}
set pin_gaps               {clock {spec3 bank6}}

# Pins on the north and south edges stay this far from a TopMetal1 strap
set pin_strap_clearance    1.0

# Process-monitor window in the keep-out, on gcell edges between the
# TopMetal1 straps at x 785 (VDD) and x 830 (VSS)
set window_box             {792.0 878.4 820.8 907.2}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# Repair on extracted wires keeps the setup slack that a metal-only change
# needs. With a margin of 0.55 ns the flow's final slack of +0.577 ns came
# to +0.485 ns at sign-off, whose slow corner takes 1.12 times the wire
# capacitance.
set route_setup_margin     0.65

# Leaf buffers of the routed tree whose registers lead the latest by more
# than clock_leaf_window take a smaller cell from clock_leaf_cells. The
# window keeps 0.04 ns of the 0.20 ns skew target for the gap between
# the route's own extraction and the reports after it.
set clock_leaf_window      0.16
set clock_leaf_cells       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------

# Planned standard cells of the routed layout without fill: L4's 76,538
# synthesized cells times B0's 1.244 placed cells per synthesized cell
set planned_cells          95200
set planned_cells_tolerance 0.04

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The tree is built of buf_8 and buf_16, with a buf_16 at its root. From
# one placement, B0's cells from buf_1 up gave a mean register latency of
# 2.51 ns after the SRAM taps and these 2.29 ns, since the SRAM taps then
# hang on strong nets only.
set clock_tree_cells       {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_cell        sg13g2_buf_16
set clock_root_port        clk_core
lset tool_options(clock_tree_synthesis) [expr {[lsearch -exact $tool_options(clock_tree_synthesis) -buf_list] + 1}] $clock_tree_cells
lappend tool_options(clock_tree_synthesis) -root_buf $clock_root_cell

# No wider spacing on the tree's upper levels: routed with it, the
# registers far from the pin came up to 0.055 ns earlier against their
# estimate than those near it, which the tree builder cannot balance.
lappend tool_options(clock_tree_synthesis) -apply_ndr none

# Targets of the routed tree at the slow corner, over register clock pins.
# The flops that launch the result and interrupt outputs keep A0's
# insertion delay, so that their output budget keeps the 0.5 ns headroom.
set clock_skew_target      0.20
set clock_insertion_target 2.0
set port_flop_ports        {res_* irq}
set port_flop_clock        clk_core
set port_flop_insertion    1.788

# The result and interrupt registers are clocked at about the registers'
# mean: the outputs' minimum delay of 0.0 ns is counted from that mean,
# so a register that leads it needs as much path to its pin at the fast
# corner (in release 1.4 a lead of about 0.06 ns put delay cells on all
# 34 paths). Where the tree builder leaves them off the mean by
# more than port_flop_tolerance, a branch of buffers of port_flop_cell
# takes them, in groups that span at most port_flop_span (width plus
# height, um).
set port_flop_lead         0.0
set port_flop_tolerance    0.05
set port_flop_cell         sg13g2_buf_8
set port_flop_span         300.0

# The branch buffer's sizes, and the delay buffers that may go ahead of
# it where the nearest tree net is a level too early
set port_flop_sizes        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set port_delay_cell        sg13g2_buf_2
set port_delay_limit       4

# Hung buffers (SRAM leads, port registers) stand this share of the way
# from their net's driver to their loads
set clock_hang_share       0.2

# A0's released layout holds its SRAM leads within 0.595 to 0.947 ns.
set sram_lead_tolerance    0.25

# lane 3's bank_a (bank6, by the clock pin) lies 990 um from the nearest
# net of the tree early enough for its lead, since the tree's early
# levels run from the die's centre
set sram_tap_reach         1000.0

# Each SRAM branch starts with this buffer at its tap. Its input loads
# the tree about as much as two registers do; a buf_2 there drove the
# sized buffer too slowly for the banks farthest from early nets.
set sram_tap_cell          sg13g2_buf_4

# A branch still early after sizing gets up to sram_delay_limit of these
set sram_delay_cell        sg13g2_buf_2
set sram_delay_limit       4

# A clock gate drives registers of one region only: one whose registers
# spread wider than this (width plus height of their box, um) is split
set gate_span_limit        600.0
