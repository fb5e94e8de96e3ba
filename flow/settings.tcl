# ------------------------------------------------------------------
# settings.tcl : layout settings of the rscp block by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Sign-off reads the layout with the open flow platform's technology and
# cell views, and the kit's own view of a macro that the platform lacks, so
# the layout is built on the same views.
set kit_dir                $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir           $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef               $platform_dir/lef/sg13g2_tech.lef
set cell_lef               $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters          {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set slow_corner            slow_1p08V_125C
set cell_lib_slow          $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$slow_corner.lib
set layer_rc_file          $platform_dir/setRC.tcl
set rcx_rules              $platform_dir/IHP_rcx_patterns.rules
set site_name              CoreSite
set dont_use_cells         {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set thread_count           4

# Corners of the stages after the clock tree, each with the corners of its
# cell and macro libraries. The SRAMs' fast view is characterized at -55 C.
set timing_corners {
    slow  {slow_1p08V_125C  slow_1p08V_125C}
    fast  {fast_1p32V_m40C  fast_1p32V_m55C}
}
set backend_thread_count   8

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The die follows from the cell area. The plan's budget of 0.78 mm2 gave
# 1,806 x 1,354.5 um. The routed layout of the 55,898-cell netlist holds
# 1.158 mm2 of counted cells, which at 53 % needs 2.185 mm2 of free core.
# The twelve macros take 8 x 70,850 + 4 x 96,267 = 951,866 um2 and the
# keep-out 22,500 um2, so the core is 3.160 mm2, a 4:3 outline of about
# 2,052.6 x 1,539.4 um. A 4:3 outline falls on whole sites and rows only
# in steps of 10.08 x 7.56 um (21 sites, 2 rows), and 204 steps give
# 2,056.32 x 1,542.24 um, which projects 52.7 %.
set target_utilization     0.53
set utilization_slack      0.01
set die_width              2056.32
set die_aspect             0.75

# Area that the clock tree, hold cells, port buffers, repair and antenna
# diodes add after placement, as measured on the routed layout of the same
# netlist on the 2,080 x 1,560 um die: 1,086,357 um2 placed and 1,158,277
# um2 routed. The checks scale a placed, unclocked layout by this share.
set area_growth            0.066

# Planned standard cells of the routed layout without fill, the synthesized
# netlist together with the cells that the layout adds
set planned_cells          70100

# Process-monitor keep-out, as fractions of the die and a size in um
set keepout_x_fraction     0.35
set keepout_y_fraction     0.50
set keepout_size           150.0
set keepout_layers         {Metal1 Metal2 Metal3}

# Macro rows from south to north. Each row lists its macros west to east,
# where they stand and the side that the pins face. Rows with pins north
# are flipped (FS). The outer rows stand flush with the east edge. The
# inner rows keep a west and an east gap (widths in um) and leave the
# space between their two macros as a corridor, which carries the traffic
# between the centre band and the streets. The gaps let the corner regions
# and the lanes reach the band without crossing that corridor.
set macro_rows {
    {S1  {spec0   bank0}     east       north}
    {S2  {spec1   bank1}     {100 200}  south}
    {A   {cap_dw0 cap_mid0}  {100 200}  north}
    {B   {cap_dw1 cap_mid1}  {100 200}  south}
    {N2  {spec2   bank2}     {100 200}  north}
    {N1  {spec3   bank3}     east       south}
}

# Streets S and N lie between S1 and S2 and between N2 and N1; the centre
# band takes the height that is left between A and B. The two macros of an
# outer row stand macro_channel apart. The macro corners on the open side
# of an inner row hold no cells for corner_clearance um each way.
set street_height          140.0
set macro_spacing          10.0
set macro_channel          40.0
set macro_halo             5.0
set corner_clearance       30.0
set max_region_utilization 0.60
set region_slack           0.02

# Track pitches on the cell grid, Metal1 to Metal5
set track_pitch_x          0.48
set track_pitch_y          0.42
set signal_layers          Metal2-Metal5
set clock_layers           Metal2-Metal5
set pin_layers_horizontal  {Metal3 Metal5}
set pin_layers_vertical    {Metal2 Metal4}

# Ports by edge. Patterns match port names; the edge and the macro rows
# beside them fix each stretch.
set pin_groups {
    {samples  west   {smp_*}}
    {results  east   {res_* irq}}
    {host     north  {ahb_* clk_core clk_fabric rst_core_n}}
    {test     south  {scan_* test_mode}}
}
set pin_edge_margin        10.0

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set power_net              VDD
set ground_net             VSS
set rail_width             0.44
set top_strap_width        4.0
set top_strap_pitch        90.0
set top_strap_offset       20.0
set macro_strap_width      2.0
set macro_strap_pitch      20.0
set macro_strap_offset     5.0

# Each rail meets a TopMetal1 strap through a via stack two cuts wide.
# Stacks as wide as the strap, at every row, closed most of the Metal2 and
# Metal4 tracks under the straps, one column in every 45 um.
set rail_via_columns       2

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Plain flop -> scan flop with the same outputs, reset and drive
set scan_cell_map {
    sg13g2_dfrbp_1    sg13g2_sdfrbp_1
    sg13g2_dfrbp_2    sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}
set scan_enable_port       scan_en
set scan_core_chains       8
set scan_core_clock        clk_core
set scan_fabric_clock      clk_fabric
set scan_balance           0.05
set scan_stripe_height     60.0
set sync_first_stage       stage1

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Target density is the planned utilization plus room for the tree and
# repair cells that come later, held at the region limit. Cells swell
# where global routing demand passes place_route_target of the capacity.
set place_density          0.60
set place_route_target     0.9
set place_seed             1

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

set spare_group {
    sg13g2_nand2_1    2
    sg13g2_nor2_1     2
    sg13g2_inv_1      2
    sg13g2_mux2_1     1
    sg13g2_xor2_1     1
    sg13g2_a22oi_1    1
    sg13g2_sdfrbpq_1  2
}
set spare_tie_cell         {sg13g2_tielo L_LO}
set spare_share            0.03
set spare_share_slack      0.005
set spare_reach            100.0
set spare_cover_radius     95.0
set spare_grid             10.0
# The raw core reset may reach only its synchronizer, so spare flops never
# take it from a neighbour.
set spare_raw_resets       {rst_core_n}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on clock nets too, so a leaf buffer
# drives 8 registers at most. No distance between tree buffers is given:
# limits of 160, 300 and 600 um stretched the core tree to a latency of
# 4.9, 3.2 and 2.2 ns against 1.7 ns without one, because every branch
# is then padded to the repeated trunk from the north edge.
set clock_leaf_fanout      8
set clock_skew_limit       0.10

# SRAM clock pins are driven by a buffer of their own, hung on a tree net
# so that they arrive this much ahead of the mean register clock, for the
# read path and the hold of the macro inputs. The macros hold their inputs
# 0.38 ns past the clock at the fast corner, where a lead shrinks to less
# than half, so a lead of 0.40 ns left 616 hold buffers on those inputs
# and 0.80 ns leaves about 200. The lanes' banks find taps that early only
# within 900 um. The buffer's delay is a first guess, measured in later
# rounds, and the wire delay per um is that of a buffered clock wire at
# the slow corner.
set sram_clock_lead        0.80
set sram_clock_pins        {A_CLK B_CLK}
set sram_clock_cell        sg13g2_buf_8
set sram_clock_sizes       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_tap_reach         900.0
set sram_tap_delay         0.15
set sram_wire_delay        0.0003
set sram_tap_rounds        4
set sram_tap_tolerance     0.05

# Both synchronized resets, the core's and the port registers', rebuilt
# as balanced buffer trees with leaf and upper-level cells
set reset_sync_trees       {u_reset_sync.stage4 reset_tree u_reset_sync.stage2 reset_tree_port}
set reset_tree_cells       {sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_fanout      8

# Scan enable, rebuilt the same way, since case analysis holds it in
# every mode and only the fanout limit binds
set scan_tree_cells        {sg13g2_buf_2 sg13g2_buf_8}
set scan_tree_fanout       8

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Repair before the detailed route sizes all cells together for slack and
# area, and gives back any slack above the setup margin. With no margin it
# took the cells that placement repair had sized up back down, and setup
# fell from +0.39 to +0.15 ns on the way to the detailed route.
# Hold into the SRAM inputs needs 0.1 ns of margin to survive extraction.
# Nets that cross a macro row detour through the channels between the
# macros, and extraction found up to 45 % more wire on them than the
# global route, so slew and load are repaired with about that much in
# hand.
set setup_margin           0.5
set hold_margin            0.10
set hold_buffer_share      40
set slew_margin            30
set cap_margin             30

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

set route_adjustments {
    Metal2  0.65
    Metal3  0.50
    Metal4  0.15
    Metal5  0.15
}

# The global router's gcells are 15 Metal2 tracks square from the die
# origin; the floorplan puts the corridor walls on their edges.
set route_gcell            7.2

# Overflow counts tracks over the adjusted capacity. The router stops
# once every gcell edge has free tracks, which leaves 2 to 6 tracks over
# the adjusted capacity at macro corners, depending on the placement; the
# detailed route closes them. More than 10 marks a crowded corner of the
# floorplan, and the detailed route does not start.
set route_overflow_limit   10
set route_setup_limit      -0.10

# ------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------

# Signals stay below TopMetal1, which carries only the grid and the
# supply pins.
set route_bottom_layer     Metal2
set route_top_layer        Metal5
set route_iterations       64

# Repair on extracted wires. Sign-off extracts the slow corner with
# maximum and the fast corner with minimum wire capacitance, about 11 %
# from the nominal rules used here, so some slack is kept in hand.
set route_setup_margin     0.05
set route_hold_margin      0.05
set route_slew_margin      10
set route_cap_margin       10
set antenna_cell           sg13g2_antennanp
set antenna_margin         10
set antenna_rounds         3

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fill only, because the decap cells break rule M1.b
set filler_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
