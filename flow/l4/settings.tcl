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
set die_steps              234
set die_width              [expr {$die_steps * 10.08}]
set die_aspect             0.75

# Growth of the counted cell area from placement to the routed layout,
# as B0 measured it (1,081,872 placed, 1,142,784 um2 routed)
set area_growth            0.056

# Macro rows from south to north, each with its macros west to east, the
# x of each macro's west edge (um) and the side its pins face. The bank
# walls of the inner rows and the capture rows stand on gcell edges.
set macro_rows {
    {S1  {bank0   spec0    bank2}   {103.57 932.90 1655.89}   north}
    {S2  {bank1   bank3}            {103.57 1655.89}          south}
    {A   {cap_dw0 cap_mid0 spec1}   {107.44 713.92 1756.80}   north}
    {B   {cap_dw1 cap_mid1 spec2}   {107.44 713.92 1756.80}   south}
    {N2  {bank5   bank7}            {211.57 1655.89}          north}
    {N1  {bank4   spec3    bank6}   {211.57 986.90 1655.89}   south}
}
set street_height          230.0
set blocked_west_gaps      {A B}
set slit_width             20.0
set slit_layers            {Metal2 Metal4}

# Process-monitor window in the keep-out, on gcell edges between the
# TopMetal1 straps at x 785 (VDD) and x 830 (VSS)
set window_box             {792.0 871.2 820.8 900.0}

# ------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------

# Planned standard cells of the routed layout without fill
set planned_cells          92000
set planned_cells_tolerance 0.04

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Targets of the routed tree at the slow corner, over register clock pins.
# The flops that launch the result and interrupt outputs keep A0's
# insertion delay, so that their output budget keeps the 0.5 ns headroom.
set clock_skew_target      0.20
set clock_insertion_target 2.0
set port_flop_ports        {res_* irq}
set port_flop_clock        clk_core
set port_flop_insertion    1.788

# Latency at placement that the port flops' branch aims at. The routed
# tree of B0 came about 0.16 ns earlier than its estimate at placement,
# and sign-off holds registers on port paths within 0.3 ns of the mean.
set port_flop_target       1.80
set port_flop_cell         sg13g2_buf_4
set sram_lead_tolerance    0.20
