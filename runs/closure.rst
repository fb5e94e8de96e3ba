Closure of the routed layout of revision A0
===========================================

1. Layout
---------

The RSCP block is placed and routed on the 2,056.32 x 1,542.24 um die of
the refined floorplan, with twelve SRAMs in six rows and clk_core at
7.2338 ns. Commit ``94381b3`` added setup repair at placement, which took
the placed WNS from -0.76 to 0.00 ns, but the routed setup slack at
sign-off fell from +0.528 ns (commit ``c5ce33f``, run full4) to +0.208 ns
(run full5). Commit ``d7cdbe5`` restores the margin and takes needless
cells out of the layout. It changes ``flow/settings.tcl`` and
``flow/cts.tcl`` only, and the placement up to ``3_place`` is unchanged.

Each layout below was built with ``make final gds FLOW_OUT=build/flow_NAME``
in a folder of its own, from the synthesized netlist ``build/synth/rscp.v``
(SHA-256 ``8fc2e48d...``), which did not change. Sign-off figures come from
``signoff run`` with a scratch copy of ``signoff/rscp.toml`` that names the
layout, and the flow's own figures from the stage logs.

2. Worst paths before the fix
-----------------------------

The following table gives the five worst setup path groups of sign-off run
full5 (commit ``94381b3``, func, slow corner). A group holds the endpoints
of one register bus that start from the same register bus or macro. The
stage counts, loads and distances were read from the flow's timing of the
same layout (``build/flow_x``, byte-identical to the layout of full5).

===================================================  =====  ======  ===========================================
Group (start to end)                                 Ends   Slack   Limiting cause
===================================================  =====  ======  ===========================================
lane 0 ``bank_a.rd_data`` to ``u_cmul.ir_high``      18     +0.208  cell chain, 31 stages over 550 um of
                                                                    street S; an inverter pair drives 75 fF
                                                                    with an inv_1 (0.38 ns)
lane 0 ``mode_q`` to ``wr_data_a``                   32     +0.399  cell chain, 29 stages through the residual
                                                                    subtractor, 530 um
``cap_dw1`` ``A_DOUT`` to ``rdata``                  48     +0.404  SRAM read, 5.55 ns access, then 600 um of
                                                                    wire to the register
lane 0 ``swap_upper_q`` to ``u_cmul.ir_low``         17     +0.414  cell chain, 35 stages from a select flop
                                                                    with four loads over 40 fF (0.93 ns)
lane 0 ``butterfly_im_q`` to ``u_cmul.ir_low``       5      +0.462  cell chain in the same multiplier cone
===================================================  =====  ======  ===========================================

No path among the worst crosses a macro row. The first port group
(``res_ready`` to ``u_result.res_data``) follows at +0.496 ns.

The following table gives the five worst hold endpoints of run full5, all
at the fast corner.

=========================================================  ======  ================================
Start to end                                               Slack   Limiting cause
=========================================================  ======  ================================
``u_bridge.bus_wdata[7]`` to ``spec2`` ``A_DIN[31]``       +0.096  SRAM input hold
``u_capture.dw1_data[35]`` to ``cap_dw1`` ``A_DIN[35]``    +0.098  SRAM input hold
``u_capture.dw0_data[25]`` to ``cap_dw0`` ``A_DIN[25]``    +0.099  SRAM input hold
``u_capture.dw0_data[29]`` to ``cap_dw0`` ``A_DIN[29]``    +0.101  SRAM input hold
``u_bridge.bus_wdata[15]`` to ``spec2`` ``A_DIN[39]``      +0.101  SRAM input hold
=========================================================  ======  ================================

The SRAMs hold their inputs 0.38 ns past the clock at the fast corner,
where the clock lead of 0.05 to 0.20 ns covered only part of it. Hold
buffers brought these ends to the repair's margin of 0.10 ns.

3. Cause of the lost margin
---------------------------

Repair before the detailed route sizes all cells together for slack and
area, and keeps only its setup margin in hand, which was 0. At
``94381b3`` placement repair had sized 7,184 cells up for ideal clocks.
The repair on global routes then sized 1,142 cells down (800 up), and
setup fell from +0.387 to +0.154 ns. At ``c5ce33f`` the same step sized
176 cells down (841 up) and setup rose. The following table gives the
flow's slow-corner WNS in ns after each stage for both commits
(``make final`` into ``build/flow_y`` from a work tree of ``c5ce33f``, and
into ``build/flow_x`` from ``94381b3``'s flow).

=========================  =======  =======
Stage                      c5ce33f  94381b3
=========================  =======  =======
placed (``3_place``)       -0.76    0.00
tree and repair            +0.391   +0.449
global route               +0.287   +0.387
repair on global routes    +0.418   +0.154
routed (``final``)         +0.548   +0.121
sign-off (full4, full5)    +0.528   +0.208
=========================  =======  =======

On the worst path of full5, 16 of the 31 stages were sized down at
global route (``5_cts`` against ``6_1_groute``). The launch flop went from
sdfrbpq_2 to sdfrbpq_1, eight a21oi_2 to a21oi_1, and the second inverter
of the pair ``rebuffer21932``/``rebuffer21933`` from inv_8 to inv_1, which
alone costs 0.38 ns on its 75 fF. The detailed route repairs
only with a margin of 0.05 ns, so it left the path as it was.

4. Fix
------

``setup_margin`` is now 0.5 ns. It applies to the repair after the tree
and the repair on global routes, and not to placement repair, so the
placed WNS stays 0.00 ns. The following table gives the trials, each
built from ``94381b3``'s flow with the change named. Figures are the
flow's own, in ns at the slow corner for setup and the fast corner for
hold.

=====================================  =======  ========  =======  =====  ========  ===========
Change                                 Global   Repaired  Final    Hold   Overflow  Utilization
=====================================  =======  ========  =======  =====  ========  ===========
none (``94381b3``)                     +0.387   +0.154    +0.121   0.098  2         52.6%
no cell sized down at global route     +0.387   +0.449    +0.435   0.096  2         52.8%
setup margin 0.3                       +0.439   +0.649    +0.599   0.097  3         52.9%
setup margin 0.3, no size down         +0.439   +0.638    +0.769   0.097  3         53.3%
setup margin 0.5                       +0.555   +0.747    +0.775   0.097  3         53.0%
margin 0.5, placer keeps no repair     +0.210   +0.793    n/a      n/a    13        n/a
margin 0.5, SRAM lead 0.80             +0.641   +0.733    +0.794   0.097  3         52.8%
margin 0.5, lead 0.80 within 900 um    +0.647   +0.756    +0.608   0.093  4         52.9%
margin 0.5, lead 0.80, scan_en tree    +0.682   +0.652    +0.625   0.097  1         53.2%
all three (``d7cdbe5``)                +0.604   +0.748    +0.663   0.094  3         52.9%
all three, setup margin 0.7            +0.821   +0.816    +0.818   0.098  1         53.4%
=====================================  =======  ========  =======  =====  ========  ===========

With the same margin of 0.5 ns, the routed slack varied by up to
0.19 ns between trials, as the taps and trees moved the cells. A margin
of 0.7 ns gave 0.15 ns more for 0.5 points of utilization, and 0.5 ns was
kept.

5. Layout cells
---------------

Placement strung ``scan_en`` through 1,779 buffers and inverters, 33 deep,
although case analysis holds it at 0 in func and at 1 in shift, so that
only the fanout limit of 8 binds. The clock-tree stage now takes that
chain out and builds a placed tree of 1,268 buffers in 5 levels
(``scan_tree_*``, sg13g2_buf_2 at the leaves), kept dont_touch like the
reset tree. The stage stops when a load sits behind an odd number of
inverters. It was seen to fail on a copy of ``3_place.odb`` with one
inverter put ahead of the SCE pin of ``u_ahb.addr_q[10]``.

The SRAM clock lead is now 0.80 ns at the slow corner, sought within
900 um, since the lanes' banks found no tap that early within 600 um. The
routed leads are 0.60 to 0.95 ns slow and 0.25 to 0.40 ns fast. The lead
also moves each SRAM read earlier, and costs the macro inputs setup slack,
of which they keep at least 1.64 ns (1.67 ns before). The following table
gives where the hold buffers lead, each followed through a chain of hold
buffers to its first other load, counted from the routed DEF by a scratch
script.

=======================  ========  ========
Load                     94381b3   d7cdbe5
=======================  ========  ========
SRAM inputs              618       197
scan data (SCD)          976       1,000
flop data (D)            126       135
other logic              25        1
all hold buffers         1,745     1,333
=======================  ========  ========

The buffers on the scan data inputs hold the shift paths between
neighbouring flops at the fast corner, and stay.

The following table gives the layout cells by class, from ``make
cell-classes`` (``flow/cell_classes.py``) with ``FLOW_OUT`` and
``CLASSES_OUT`` set to each layout's folder. The scan-enable tree falls
under other, because the script does not yet know the prefix
``scan_tree_``.

=====================  ===========  ===========  ===========
Class                  c5ce33f      94381b3      d7cdbe5
=====================  ===========  ===========  ===========
synthesized units      52,709       52,610       52,497
ties                   3,085        3,085        3,085
spare cells and ties   2,028        2,028        2,028
clock tree             1,893        1,705        1,705
reset tree             323          323          323
hold buffers           1,721        1,745        1,333
port buffers           241          239          239
setup repair           7,293        7,244        6,667
slew and load          666          1,140        485
antenna diodes         4            2            4
other (scan tree)      0            0            1,268
standard cells         69,963       70,121       69,634
cell area (um2)        1,158,718    1,155,974    1,162,849
=====================  ===========  ===========  ===========

Of the setup repair at ``94381b3``, 1,712 cells and 82 of the slew and
load cells lay on the scan-enable chain. The cell area grows by
6,875 um2, 0.3 point of utilization, because the setup margin keeps more
repair buffers and larger cells. The scan-enable tree takes 1,602 um2
more than the chain, and the hold buffers 4,556 um2 less.

6. Result
---------

The following table compares sign-off run full5 with the run on the new
layout of ``d7cdbe5`` (``signoff run build/flow_z/scratch.toml --only
slack,electrical,clocks --out build/flow_z_signoff_timing`` and ``--only
ir,routing,antenna --out build/flow_z_signoff``). Times are in ns.

=================================  =======  =======
Figure                             full5    d7cdbe5
=================================  =======  =======
setup, func, slow                  +0.208   +0.662
setup, func, typical               +1.475   +1.732
setup, func, fast                  +2.024   +2.193
hold, func, fast                   +0.096   +0.102
hold, func, typical                +0.151   +0.175
clock latency clk_core, slow       1.759    1.788
clock skew                         0.156    0.183
port skew                          0.067    0.045
static IR drop (%)                 0.208    0.207
wire length (m)                    3.96     4.00
vias                               532,266  528,111
=================================  =======  =======

Slack, electrical, clocks, IR drop, routing and antenna pass on the new
layout. The following table gives its five worst setup groups.

===================================================  =====  ======  ===========================================
Group (start to end)                                 Ends   Slack   Limiting cause
===================================================  =====  ======  ===========================================
lane 0 ``u_cmul.p_im`` to ``wr_data_a``              16     +0.662  rounding carry: ``u_carry_im`` drives
                                                                    99 fF over 690 um of street S alone
                                                                    (0.59 ns), 26 stages
``spec0`` ``A_DOUT`` to ``rdata``                    48     +0.721  SRAM read, 5.56 ns access
``spec1`` ``A_DOUT`` to ``rdata``                    48     +0.722  SRAM read, 5.57 ns access
lane 0 ``u_cmul.p_im`` to ``wr_data_b``              19     +0.734  rounding carry, as above
lane 0 ``bank_a.rd_data`` to ``u_cmul.ir_low``       14     +0.874  cell chain, 30 stages
===================================================  =====  ======  ===========================================

The following table gives the five worst hold endpoints, all at the fast
corner.

======================================================================  ======  ==========================================
Start to end                                                            Slack   Limiting cause
======================================================================  ======  ==========================================
``u_capture.cap_dw1.rdata[39]`` to ``u_corr.read_data[87]``             +0.102  direct wire; the capture clock comes
                                                                                through the read clock gate, 0.11 ns later
``g_lane[1]`` ``wr_data_b[25]`` to ``bank_b`` ``A_DIN[25]``             +0.106  SRAM input hold
``u_capture.cap_dw1.rdata[38]`` to ``u_corr.read_data[86]``             +0.107  as the first
``u_corr`` ``accumulator[17]`` to ``u_energy.magnitude[31]`` (SCD)      +0.108  scan shift between neighbours
``u_capture.cap_dw1.rdata[37]`` to ``u_corr.read_data[85]``             +0.108  as the first
======================================================================  ======  ==========================================

The following table gives the paths that revision A1 changes, as the
worst slack through each, from the flow's own extraction at the slow
corner.

=====================================  ========  ========
Through                                94381b3   d7cdbe5
=====================================  ========  ========
lane 0 ``u_carry_re``                  +0.983    +1.054
lane 0 ``u_carry_im``                  +0.703    +0.663
lane 1 ``u_carry_re``                  +0.980    +1.472
lane 1 ``u_carry_im``                  +1.157    +1.447
``u_corr.u_energy.corr_sat``           +4.672    +5.083
=====================================  ========  ========

The lane 0 products stand about 700 um west of the subtractor, and the
carry gate of the imaginary part drives that wire with no buffer. A
slower gate in its place takes its delay on that 99 fF.

With ``FLOW_OUT=build/flow_z`` the layout passes ``make check``, ``make
check-final`` and the script of ``make check-routed``
(``flow/check_routed.py``: keep-out shapes and the placed cell count). Routed utilization is 52.9%, the regions reach
58.7% at most, and the spares take 3.16% of the routed cell area in
169 groups, the farthest logic cell 94.5 um from one. The detailed route
ends with 0 markers and 0 antenna nets, and the global route with
3 tracks of overflow.

7. Not checked
--------------

The trial with the placer keeping none of its repair left 13 tracks of
global-route overflow, over the limit of 10, and was not routed. The scan
chains of ``build/flow_z/final.v`` were flushed
(``tb/run_scan_flush.sh build/flow_z/final.v build/closure/scan_flush_z``):
9 chains, 8,799 flops, no mismatch. No whole sign-off run was made on the
new layout, so DRC, LVS, equivalence, the rtl and crossings checks and
power have not been run on it.
