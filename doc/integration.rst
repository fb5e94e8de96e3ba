===========================
RSCP Engine Integration
===========================

1. Block
========

The block ``rscp`` is one hard macro in IHP SG13G2, 2,056.32 x 1,542.24 um,
with twelve SRAM macros inside. It is implemented flat, its core equals its
die, and it has no supply ring. It is handed over in two revisions, A0 and
A1, which share the outline, the pins, the cells and their places. A1
changes only Metal1 and above with their vias (section 8). Revision B0, a
full-layer revision that replaces both in the same place on the chip, is
described in section 10. Derivative L4, with four estimation lanes and 16
SRAM macros on an outline of its own, 2,378.88 x 1,784.16 um, is for
another chip and is described in section 11. Speed grade F1, which is B0
with a faster core clock in B0's place, is described in section 12.

The figures of this document are those of the layouts of release 1.8,
each from the run named with it: the recorded sign-off of the build, its
view check, or the project's own reports on the same layout.

The ports and their behaviour are specified in *RSCP Engine Interface*
(``doc/interface.rst``), and the floorplan, clocks and budgets are derived
in *RSCP Engine Specification* (``doc/specification.rst``). This document
gives what the chip needs in order to place, connect, power and time the
block.

2. Hand-off views
=================

2.1 Files
---------

``make views`` builds the views of both revisions, A0 from ``build/flow``
into ``build/views/a0`` and A1 from ``build/a1/flow`` into
``build/views/a1`` (``make views-a0`` and ``make views-a1`` build one).
Each folder holds the files listed in the following table, and a
``MANIFEST.txt`` with the hash and size of each file and the commit it was
built at.

==============================  ===================================================
File                            Contents
==============================  ===================================================
``rscp.gds``                    layout with the kit's cell and SRAM layouts merged,
                                top cell ``rscp``
``rscp.lef``                    abstract, ``CLASS BLOCK``, with pins and
                                obstructions (section 3)
``rscp.v``                      routed netlist with scan flops, clock tree, spare
                                and tie cells
``rscp_<corner>.lib``           timing model of mode ``func`` at each corner
``rscp_<corner>.spef``          parasitics at each corner
``rscp_func.sdc``               constraints of mode ``func`` as signed off
``rscp_shift.sdc``              constraints of mode ``shift`` as signed off
``rscp_spares.tsv``             every spare cell with its master, place and state
``spare_usage.rst``             A1 only, the spares that A1 uses and their nets
==============================  ===================================================

2.2 Corners and models
----------------------

Every corner's timing model and parasitics are written in a session of
their own, because with several corners loaded the fast model takes the
slow corner's clock-to-output. The corners are listed in the following
table. The cells are timed with the open flow platform's Liberty, as in
sign-off, and the SRAMs with the kit's Liberty.

===================  ===================  ===================  ===========
View corner          Cell Liberty         SRAM Liberty         Wire cap
===================  ===================  ===================  ===========
``slow_1p08V_125C``  slow, 1.08 V, 125 C  slow, 1.08 V, 125 C  1.12 x
``typ_1p20V_25C``    typ, 1.20 V, 25 C    typ, 1.20 V, 25 C    1.00 x
``fast_1p32V_m40C``  fast, 1.32 V, -40 C  fast, 1.32 V, -55 C  0.88 x
===================  ===================  ===================  ===========

The parasitics are one extraction of the routed block with the platform's
nominal rules, and each corner scales every capacitance by the factor of
the table. This follows sign-off, which extracts the slow corner with
about 12% more and the fast corner with about 12% less capacitance than
the nominal rules.
The timing models are written in mode ``func`` from a copy of the
constraints without ``set_driving_cell``, since the model writer would
otherwise add the driver of every port, the clock ports' too, into every
arc. The chip's own drivers then count once. The models hold the block's
clock tree, so setup, hold and clock-to-output count from the clock pins.

The constraints of each mode are written out flat at the slow corner, in a
session of their own, with the drivers and loads that sign-off used. They
read no other file. Each port delay names a register clock pin as its
reference (``-reference_pin``), the pin that the port budgets chose as the
mean clock arrival of that clock (section 6).

2.3 View check
--------------

``make views`` checks every view against its layout before it writes the
manifest, and stops on a failure. The checks are listed in the following
table.

====================  ===========================================================
View                  Checked against
====================  ===========================================================
Abstract              size equal to the die; pins equal to the netlist ports in
                      name and direction; every pin shape equal to the
                      database's to a nanometre; pins on the edge and layers of
                      their group; supply pins on TopMetal1 only; Metal1 to
                      Metal5 closed inside the edge band; every GDS shape in the
                      band and on TopMetal1 under an obstruction or pin
Timing models         every port with its direction and clock; setup and hold
                      on the inputs; clock-to-output on the outputs, falling
                      from slow to typical to fast
Parasitics            every netlist net of two or more pins and no other;
                      capacitance scale in corner order
Constraints           no command that reads a file; read alone in a fresh
                      session with the netlist and parasitics views, without a
                      warning, with the clocks of the mode and the slack of the
                      signed-off constraints
GDS                   one top cell ``rscp``; no shape further beyond the outline
                      than the abstract's; no device, Metal1, Metal2 or Metal3
                      shape in the keep-out; nothing on TopMetal2
Spare cells           the netlist's spares; A0 uses none; A1's list names
                      exactly the spares that its netlist connects, with their
                      nets, and equals ``eco/spare_usage.rst``
====================  ===========================================================

All checks passed in ``make views`` at commit ``44745ce``, 44 of 44 on A0
and 46 of 46 on A1, and both manifests name that commit. The views were
built from the layouts of release 1.8 that A0's and A1's sign-offs passed
at the same commit (``signoff run signoff/rscp.toml --record`` and
``signoff/rscp_a1.toml --record``), and each view GDS has the hash that
its sign-off run read (SHA-256 ``f2e02f36...`` for A0 and ``48b9d526...``
for A1).

3. Pins
=======

3.1 Signal pins
---------------

The block has 247 signal pins, each a 0.20 x 0.72 um rectangle that starts
at the die edge and reaches 0.72 um into the die. The edges are listed in
the following table, with the range of the pin centres as built.

======  =====================================  ====  ====================  =================
Edge    Ports                                  Pins  Layers                Centres (um)
======  =====================================  ====  ====================  =================
West    ``smp_*``                              98    Metal3 48, Metal5 50  y 553.1 to 989.1
East    ``res_*``, ``irq``                     35    Metal3 32, Metal5 3   y 749.7 to 989.1
North   ``ahb_*``, ``clk_core``,               94    Metal2 71, Metal4 23  x 10.1 to 706.1
        ``clk_fabric``, ``rst_core_n``
South   ``scan_*``, ``test_mode``              20    Metal2 16, Metal4 4   x 10.1 to 706.1
======  =====================================  ====  ====================  =================

The clock pins stand on Metal2 at x 706.08 um (``clk_core``) and 576.48 um
(``clk_fabric``), and ``rst_core_n`` at x 442.08 um, all on the north edge.
The abstract carries antenna data on every pin.

3.2 Supplies
------------

The block has one supply, VDD at 1.2 V nominal (1.08 to 1.32 V) and VSS.
Both pins stand on TopMetal1 only, as vertical straps 4 um wide at a pitch of
90 um over the whole height of the die: 23 VSS straps from x = 18 um and
23 VDD straps from x = 63 um (left edges). With the shorter pieces where
the grid meets the macros, the abstract holds 69 VDD and 71 VSS pin shapes.
The ends of the Metal1 rails at the east and west edges are obstructions,
not pins.

TopMetal2 is left to the chip, which joins the straps from it. The block
routes signals on Metal2 to Metal5 and its grid on Metal5 and TopMetal1.

3.3 Obstructions
----------------

The abstract closes Metal1 to Metal5 inside a band 10 um wide along the
edges, and shows the detail of the layout within that band, where the pins
stand. TopMetal1 is obstructed by one rectangle from x 18 to 2,047 um over
the whole height, which covers the straps and the space between them, so
the chip can route over the block on TopMetal2 only. This holds for the
abstracts of both revisions from ``make views`` at commit ``44745ce``.

4. Process-monitor keep-out
===========================

The chip's process monitor stands in a keep-out of 150 x 150 um centred
0.35 of the width from the west edge at half the height, which is x 644.7 to
794.7 um and y 696.1 to 846.1 um. The block holds no cell, no row and no
device, Metal1, Metal2 or Metal3 shape there, which ``make check-routed``
and the view check confirm in the GDS. The abstract leaves Metal1 to Metal3
open over it, and closes Metal4, Metal5 and TopMetal1 there (section 3.3).

Above Metal3 the keep-out is the block's. Its signal wiring may cross it
on Metal4 and Metal5, and four TopMetal1 supply straps of section 3.2
cross it, VSS at x 648 and 738 um and VDD at x 693 and 783 um. The block
holds no TopMetal2 shape.

The monitor must therefore keep its own shapes on Metal3 and below inside
the keep-out. Its connection to the chip crosses the block's closed layers,
so its route must be agreed with the block before the chip is routed
(section 9). B0 opens a window for this connection (section 10.3).

5. Clocks and resets
====================

The two clocks are asynchronous to each other. They are listed in the
following table with the mean clock arrival at their register clock pins,
the insertion delay, at each corner, from A0's sign-off (``signoff run
signoff/rscp.toml --record`` at commit ``44745ce``, its report and timing
tables). A1's sign-off at the same commit gives the same figures within
1 ps.

==============  ===========  ============  =====================
Clock           Period       Uncertainty   Insertion delay (ns)
                ``func``     setup, hold   slow, typ, fast
==============  ===========  ============  =====================
``clk_core``    7.2338 ns    0.22, 0.05    1.560, 0.997, 0.672
``clk_fabric``  10.0 ns      0.30, 0.05    0.408, 0.263, 0.183
==============  ===========  ============  =====================

The same run gave a ``clk_core`` skew of 0.156 ns over its 8,687 register
clock pins at the slow corner (0.103 ns typical, 0.081 ns fast), the
registers at the ports lie within 0.047 ns of the mean arrival of their
clock, and the clock slew at the typical corner is at most 67.1 ps. In mode
``shift`` both clocks run at 40 ns on the same pins. The chip's clock tree
must allow for these insertion delays, which the timing models contain.

``rst_core_n`` is asserted asynchronously and released through a two-flop
synchronizer on ``clk_core`` inside the block, so the chip may release it
at any time. The synchronizer's two flops take ``irq`` and ``res_valid``
low at once, and two flops behind them reset the rest of the core at the
second or third ``clk_core`` edge after ``rst_core_n`` falls, so that no
SRAM input moves between clock edges. The core's reset therefore takes
effect only while ``clk_core`` runs, and the core is released two edges
after the synchronizer. Its delay from the pin to the synchronizer is
bounded to 3.0 ns, and it reaches nothing else in mode ``func``. In mode
``shift`` (``test_mode`` high) it drives the core's reset nets directly,
and the tester holds it high. ``ahb_hresetn`` is the AHB HRESETn and must
be released in step with ``clk_fabric``, since it drives the slave's flops
directly and is timed as a ``clk_fabric`` input.

Every input was signed off with an ``sg13g2_buf_4`` driver (the clocks
with ``sg13g2_buf_8``), and every output into 20 fF. ``scan_en`` and
``test_mode`` are 0 in mode ``func`` and 1 in mode ``shift``.

6. Port budgets
===============

The external delays that the block was signed off with are listed in the
following table, in ns, for mode ``func``. Minimum delays are 0 on every
port.

=====================================  ==========  =========  ==========
Ports                                  Clock       Input max  Output max
=====================================  ==========  =========  ==========
``smp_valid``, ``smp_sof``,            clk_core    2.9
``smp_data``
``res_ready``                          clk_core    4.0
``res_valid``, ``res_data``, ``irq``   clk_core               4.0
AHB inputs, ``ahb_hresetn``            clk_fabric  5.0
``ahb_hrdata``, ``ahb_hreadyout``,     clk_fabric             4.5
``ahb_hresp``
``scan_in[7:0]``, ``scan_out[7:0]``    clk_core    1.81       1.81
``scan_in[8]``, ``scan_out[8]``        clk_fabric  2.5        2.5
``rst_core_n``                         none        3.0
=====================================  ==========  =========  ==========

The figure of ``rst_core_n`` is a maximum delay from the pin with no hold
check, since the block's synchronizer releases the reset (section 5).

In mode ``shift`` every port takes a quarter of the 40 ns period, 10.0 ns,
on each side. The budgets count from the mean arrival of the clock at the
block's registers, not from the clock pin, so each port delay of the
written constraints names a register clock pin as its reference.

The clock-to-output of the timing models at 20 fF and the least input slew
is listed in the following table for some outputs of A0, in ns, from the
views of ``make views`` at commit ``44745ce`` (section 2.3). A1's models
give the same figures within 1 ps. Every output comes straight from a
flop, and no path runs from an input to an output.

=================  ========  ========  ========
Output             Slow      Typical   Fast
=================  ========  ========  ========
``res_valid``      2.373     1.457     0.943
``res_data[0]``    2.410     1.478     0.954
``irq``            2.884     1.755     1.126
``ahb_hreadyout``  1.021     0.638     0.423
``ahb_hrdata[0]``  0.928     0.581     0.387
``scan_out[8]``    1.516     0.970     0.659
=================  ========  ========  ========

Over the 34 outputs of ``res_*`` and ``irq`` the clock-to-output spans
2.305 to 2.884 ns at the slow corner, 1.418 to 1.755 ns typical and 0.920
to 1.126 ns fast.

7. Power and IR drop
====================

The static IR drop must stay within 2% of 1.2 V, 24 mV, on each rail, from
the chip's supply to the cells. The block's share was measured by A0's
sign-off (``signoff run signoff/rscp.toml --record`` at commit
``44745ce``) with ideal supplies on every TopMetal1 pin shape, and the
chip keeps the rest. The shares are listed in the following table. A1's
sign-off at the same commit gives 0.272% and 0.238% as well.

======  ================  ================================
Rail    Block (measured)  Left to the chip, up to the pins
======  ================  ================================
VDD     0.272%, 3.27 mV   1.728%, 20.73 mV
VSS     0.238%, 2.86 mV   1.762%, 21.14 mV
======  ================  ================================

The block's figure holds only if the chip feeds every TopMetal1 strap
along its length. The same run gave 44.73 mW at the typical corner on the
workload, 13.76 mW of it in the clock network, and A1's 44.73 mW.

8. Revisions A0 and A1
======================

A1 is a metal-only change of A0. It adds, removes and moves no cell,
keeps the clock tree as built, and changes only Metal1 and above with
their vias, using spare cells that A0 already holds (167 groups, 1,837
spare cells besides the ties). A1's sign-off (``signoff run
signoff/rscp_a1.toml --record`` at commit ``44745ce``) finds 0 changes
against A0 in the placement, the layers below Metal1, the clock tree, the
ports, the pins, their order and the outline, and 56 nets routed anew.
The differences are listed in the following table.

==========================  ==============================  ==============================
Item                        A0                              A1
==========================  ==============================  ==============================
Outline, pins, cells        as built                        the same
Residual rounding           truncates toward minus          rounds to nearest, halves up
                            infinity (carry-in NOR)         (carry-in NAND from a spare)
``STATUS`` bit 7            reserved, reads 0               ``CORR_SAT``, sticky (W1C),
                                                            set when a correlation energy
                                                            saturates
``INT_MASK`` bit 7          reserved, reads 0               enables ``CORR_SAT`` onto
                                                            ``irq``
Spare cells used            none                            23 (21 gates, 2 flops)
==========================  ==============================  ==============================

The view check of ``make views`` at commit ``44745ce`` finds no spare
connected in A0, and in A1 exactly the 23 spares of ``spare_usage.rst``
with the nets listed there. Software that runs on both revisions must not
take ``STATUS`` bit 7 as always 0. The A1 views differ from A0's in the
netlist, the GDS, the parasitics and the obstructions around the changed
wires. The constraints of the two revisions name different registers as
the reference pin of the ``clk_core`` port delays
(``u_regs.g_code[12].code_word[28]$_DFF_PP0_/CLK`` in A0,
``u_regs.g_code[12].code_word[10]$_DFF_PP0_/CLK`` in A1), so each
revision must be timed with its own files.

In the view sessions of the same run, A1's setup slack at the slow corner
is 0.572 ns against A0's 0.870 ns, a loss of 298 ps where sign-off
measured 312 ps. At the typical and fast corners, and in hold at every
corner, the two revisions give the same slack to the picosecond.

9. Known limits
===============

- The views have not been used at chip level. No chip placement, route,
  timing or LVS has read them.
- The timing models cover mode ``func``. Mode ``shift`` is timed at the
  chip with the netlist, the parasitics and ``rscp_shift.sdc``.
- The parasitics are scaled from one nominal extraction rather than taken
  from sign-off's own. In ``make views`` at commit ``44745ce`` the
  view sessions gave a setup slack of 0.870, 1.881 and 2.289 ns on A0 at
  the slow, typical and fast corners, where sign-off measured 0.949,
  1.847 and 2.262 ns, and a hold slack of 0.253, 0.130 and 0.069 ns,
  where sign-off measured 0.295, 0.189 and 0.101 ns. The views thus err
  on the safe side in setup at the slow corner and in hold at every
  corner, and give up to 34 ps more setup slack than sign-off at the
  typical and fast corners.
- In the view check of ``make views`` at commit ``44745ce``, the GDS of
  both revisions reaches beyond the outline by up to 0.63 um on TopMetal1 (strap ends,
  north and south), 0.31 um on Metal5, 0.22 um on Metal1 (rail halves)
  and 0.24 um on NWell (west and east). The abstract shows the TopMetal1
  ends only, so neighbours keep clear of the edges by that much.
- In A0 and A1 the process monitor has no assured path to TopMetal2.
  The keep-out frees only Metal1 to Metal3. Above them the block may
  route over it on Metal4 and Metal5, four TopMetal1 straps cross it, and
  the abstract closes Metal4, Metal5 and TopMetal1 there (section 4). No
  window is reserved for the monitor's wiring, so any connection above
  Metal3 must be agreed with the block.
- The IR-drop share assumes every TopMetal1 strap is fed. The chip's
  connection pattern has not been analysed with the block.

10. Revision B0
===============

Revision B0 is a full-layer revision of the block that replaces A0 and A1
in the same place on the chip. Its function is A1's, clock gating is added
to lower the power, and a window in the process-monitor keep-out lets the
monitor reach TopMetal2. B0 gives SIGNOFF PASS on its layout of release
1.8 (``signoff run signoff/rscp_b0.toml --record`` at commit ``6384aa1``,
29 checks, excerpt in ``runs/signoff_b0.txt``). The view figures below
come from ``make views-b0`` at commit ``44745ce`` on that layout
(``final.odb`` with SHA-256 ``c4099913...``), whose GDS is the one that
sign-off read (SHA-256 ``4516091f...``).

10.1 Drop-in for A0 and A1
--------------------------

B0 keeps every item through which the chip sees the block. The items are
listed in the following table with the check of ``make views-b0`` that
holds B0 to A0.

=====================  ==============================================  ===============================
Item                   B0                                              Checked by
=====================  ==============================================  ===============================
Outline                2,056.32 x 1,542.24 um, ``CLASS BLOCK``, as A0  drop-in check, A0's view check
Signal pins            the 247 pins of section 3.1, each on A0's       drop-in check (247 shapes)
                       layer and rectangle to a nanometre
Supplies               the VDD and VSS straps of section 3.2, 69 and   drop-in check (140 shapes)
                       71 pin shapes on TopMetal1, equal to A0's
Keep-out               section 4, no device or Metal1 to Metal3 shape  A0's view check
                       in the GDS, Metal1 to Metal3 open in the
                       abstract
Obstructions           every layer closed inside the 10 um edge band   window check
                       as in A0's abstract, except the window
Clocks and modes       ``clk_core``, ``clk_fabric`` and the modes of   A0's view check
                       section 5, from the same constraint sources
Port budgets           section 6, from the same constraint sources     A0's view check
=====================  ==============================================  ===============================

The written constraints of both modes equal A0's line for line, except the
register clock pins that the port delays name as their reference. B0 names
``u_estimator.g_lane[0].u_lane.u_cmul.ri_high[18]$_DFF_P_/CLK`` for
``clk_core`` and ``u_ahb.ahb_hrdata[21]$_DFFE_PN0P_/CLK`` for
``clk_fabric``, so B0 must be timed with its own files, as A1 is. The
registers and their behaviour are A1's (section 8), so software written
for A1 runs on B0.

10.2 Hand-off views
-------------------

``make views-b0`` writes the files of section 2.1 from the layout in
``build/b0/flow`` into ``build/views/b0``, with ``MANIFEST.txt``. There is
no ``spare_usage.rst``, because B0 uses no spare. The files are written by
A0's view scripts with B0's settings, corner by corner as in section 2.2.
The target reads the layout as it stands and never builds it (``make
b0-final b0-gds`` does). It writes the views again whenever the content of
``final.odb``, ``final.gds``, ``final.v`` or a view script changes, and it
stops when the layout is missing, when ``final.gds`` is older than
``final.odb``, or when the layout changed while the views were written.

The abstract as written closes the window. The abstract writer obstructs
Metal4, Metal5 and TopMetal1 over it, since it writes the floorplan's
obstructions and one TopMetal1 rectangle from x 18 to 2,047 um, and
``flow/views.tcl`` closes Metal4 and Metal5 over the whole inside of the
edge band. ``flow/b0/views_window.py`` therefore cuts the window out of
every obstruction rectangle of Metal4, Metal5, TopMetal1, Via3, Via4 and
TopVia1 that overlaps it, into up to four pieces around it. On the layout
above it cut 10 Metal4, 9 Metal5 and 1 TopMetal1 rectangles into 24, 20
and 4 pieces. The abstract as written is kept as ``work/rscp.closed.lef``.

The checks are listed in the following table.

==============================  ===========================================================
Check                           Requires
==============================  ===========================================================
A0's view check                 every check of section 2.3, on B0's views with the
(``flow/views_check.*``)        abstract as written, and no spare used
Window of the abstract          window at least 20 x 20 um and inside the keep-out;
(``flow/b0/views_window.py``)   between two TopMetal1 supply straps that span its height,
                                and no strap across it; no obstruction or pin shape of
                                Metal4, Metal5, TopMetal1, Via3, Via4 or TopVia1 over
                                it; pins equal to the abstract as written, and
                                obstructions equal to its obstructions less the window;
                                inside the edge band, every layer obstructed exactly as
                                in A0's abstract less the window
Window of the layout            no GDS shape of those six layers in the window, a
(``flow/b0/check_window.py``)   TopMetal1 strap on each side, and the abstract open on
                                Metal4, Metal5 and TopMetal1 over the window
Drop-in                         macro name, outline, and every pin's name, direction,
(``flow/b0/check_dropin.py``)   use, layer and rectangle equal to A0's abstract
==============================  ===========================================================

A0's view check cannot take B0's views as they are handed over. It
requires Metal4 and Metal5 closed inside the edge band, which the window
opens, and with ``VIEWS_REVISION=b0`` it requires A1's spare-usage list.
It therefore checks B0's views with the abstract as written and with A0's
rule that no spare is used, and the window check ties the handed-over
abstract to that one. The drop-in reference is ``build/views/a0/rscp.lef``,
A0's abstract as ``make views`` wrote it at commit ``44745ce`` (SHA-256
``f5a915af...``).

Every check passed in ``make views-b0`` at commit ``44745ce``, 61 of 61:
44 of A0's view check, 7 of the window check of the abstract, 4 of the
window check of the layout and 6 of the drop-in check.

10.3 Process-monitor window
---------------------------

The window spans x 705.6 to 734.4 um and y 756.0 to 784.8 um, 28.8 x
28.8 um on the global router's 7.2 um grid. It lies inside the keep-out,
60.89 um from its west edge, 59.88 um from its south, 60.31 um from its
east and 61.32 um from its north edge. The TopMetal1 straps on either side
are VDD at x 693 to 697 um and VSS at x 738 to 742 um, 8.6 and 3.6 um
from the window. The layers over the window and over the rest of the
keep-out are listed in the following table.

========================  ==========================  ===========================
Layers                    Over the window             Rest of the keep-out
========================  ==========================  ===========================
Metal1 to Metal3, Via1,   free, open in the abstract  free, open in the abstract
Via2
Via3, Metal4, Via4,       free, open in the abstract  block wiring, closed in the
Metal5, TopVia1                                       abstract
TopMetal1                 free, open in the abstract  four supply straps, closed
                                                      in the abstract
TopVia2, TopMetal2        the chip's                  the chip's
========================  ==========================  ===========================

The monitor keeps its cells and its wiring on Metal3 and below anywhere in
the keep-out and brings each connection into the window. There the
connection rises through Via3, Metal4, Via4, Metal5, TopVia1 and
TopMetal1 to the chip's TopVia2 and TopMetal2, which crosses the block
freely. The monitor's shapes on Metal4 to TopMetal1 must stay inside the
window and keep the spacing of their layer from its edges, because the
abstract's obstructions end at the window's edges and the block's wires
run up to them. TopMetal2 over the window is the chip's, so the chip
places the monitor's lines there together with its own supply connections
to the straps.

10.4 Differences from A0 and A1
-------------------------------

The items in which B0 differs are listed in the following table.

=========================  ===============================  ===============================
Item                       A0, A1                           B0
=========================  ===============================  ===============================
Function                   A0 truncates, A1 rounds and      as A1
                           adds ``CORR_SAT``
Clock gates                those of synthesis               the groups of *RSCP Engine
                                                            Specification* section 14.3,
                                                            each placed beside its
                                                            registers by the clock tree
                                                            step
Clock tree                 section 5                        gates between the clock pins
                                                            and most registers, so
                                                            insertion delay and skew
                                                            change (section 10.5)
Netlist, parasitics,       each revision its own            B0's own
models, constraints
Spare cells                1,837 in 167 groups; A0 none     1,870 in 170 groups, none used
                           used, A1 23 used
Abstract                   closed above Metal3 over the     window open (section 10.3)
                           keep-out
Power on the workload      44.73 mW                         29.27 mW (goal 36.0 mW)
=========================  ===============================  ===============================

B0's clock gates stand in the clock tree between the clock pins and the
registers of their groups (*RSCP Engine Specification*, section 14.3),
many of which A0 and A1 clock directly. The insertion delays and the skew
of section 5 therefore hold for A0 and A1 only, and the chip must take
B0's from B0's own sign-off.

10.5 Figures from B0's sign-off
-------------------------------

The chip plans B0 with the figures of its own sign-off (``signoff run
signoff/rscp_b0.toml --record`` at ``6384aa1``, its report and timing
tables), and not with A0's of sections 5 to 7. The mean insertion delay
of each clock at its register clock pins (8,717 of ``clk_core`` and 114
of ``clk_fabric``) and the skew over those pins are listed in the
following table, in ns, insertion then skew, beside A0's from the run of
section 5.

==============  ===============  ============  ============
Clock           Corner           B0            A0
==============  ===============  ============  ============
``clk_core``    slow_1p08V_125C  1.736, 0.302  1.560, 0.156
``clk_core``    typ_1p20V_25C    1.114, 0.258  0.997, 0.103
``clk_core``    fast_1p32V_m40C  0.758, 0.228  0.672, 0.081
``clk_fabric``  slow_1p08V_125C  0.343, 0.014  0.408, 0.004
``clk_fabric``  typ_1p20V_25C    0.216, 0.010  0.263, 0.005
``clk_fabric``  fast_1p32V_m40C  0.145, 0.008  0.183, 0.006
==============  ===============  ============  ============

The registers at the ports lie within 0.098 ns of the mean arrival of
their clock, and the clock slew at the typical corner is at most 68 ps.
The slack of both modes is listed in the following table, in ns, setup
and hold.

=================  ================  =================
Corner             ``func``          ``shift``
=================  ================  =================
slow_1p08V_125C    +0.802, +0.281    +27.311, +0.281
typ_1p20V_25C      +1.730, +0.189    +28.308, +0.189
fast_1p32V_m40C    +2.204, +0.100    +28.883, +0.100
=================  ================  =================

The same run gave 29.27 mW at the typical corner on the workload, 7.79 mW
of it in the clock network, and a static IR drop of 0.145% (1.74 mV) on
VDD and 0.152% (1.83 mV) on VSS with ideal supplies on every TopMetal1 pin
shape, which leaves 1.855% and 1.848% of the 2% to the chip.

10.6 View sessions
------------------

The view sessions of ``make views-b0`` and ``make views`` at commit
``44745ce`` gave the setup and hold slack of mode ``func`` listed in the
following table, in ns.

=================  ==============  ==============
Corner             B0 views        A0 views
=================  ==============  ==============
slow_1p08V_125C    +0.728, +0.260  +0.870, +0.253
typ_1p20V_25C      +1.710, +0.168  +1.881, +0.130
fast_1p32V_m40C    +2.176, +0.101  +2.289, +0.069
=================  ==============  ==============

B0's views give 74 ps less setup slack than its sign-off at the slow
corner and up to 28 ps less at the others, and 21 ps less hold slack at
the slow and typical corners and 1 ps more at the fast corner; the
figures of section 10.5 are those to plan with.

The clock-to-output of the timing models at 20 fF and the least input slew
is listed in the following table, in ns, beside A0's from section 6, both
from the views of the same commit. At the slow corner ``res_valid`` and
``res_data[0]`` leave 0.17 and 0.32 ns later than in A0 and ``irq``
0.11 ns earlier, and the other outputs listed leave up to 0.17 ns earlier.
Over the 34 outputs of ``res_*`` and ``irq`` B0's clock-to-output spans
2.486 to 2.941 ns at the slow corner and 0.996 to 1.148 ns at the fast
corner.

=================  =======================  =======================
Output             B0 slow, typ, fast       A0 slow, typ, fast
=================  =======================  =======================
``res_valid``      2.544, 1.573, 1.015      2.373, 1.457, 0.943
``res_data[0]``    2.731, 1.681, 1.080      2.410, 1.478, 0.954
``irq``            2.772, 1.705, 1.095      2.884, 1.755, 1.126
``ahb_hreadyout``  1.001, 0.628, 0.409      1.021, 0.638, 0.423
``ahb_hrdata[0]``  0.838, 0.522, 0.345      0.928, 0.581, 0.387
``scan_out[8]``    1.351, 0.867, 0.588      1.516, 0.970, 0.659
=================  =======================  =======================

10.7 Known limits of B0
-----------------------

- B0's ``clk_core`` skew, 0.302 ns at the slow corner by sign-off, is
  larger than A0's 0.156 ns and than the 0.183 ns within which the plan
  keeps it, and it is listed as open in ``signoff/pending``. Its gated
  registers wait for their gates, and the lanes' nested gates set the
  tree's depth. Its insertion delay, 1.736 ns, is also longer than A0's,
  so the chip's clock balance must take B0's figures.
- No chip-level flow has read B0's views.
- The window check of the abstract reads the window from B0's layout
  settings. It does not measure how close the block's wires come to the
  window's edges in the GDS.
- In the view check, B0's GDS reaches beyond the outline as A0's does
  (section 9), and on NWell by 0.29 um at the east edge.

11. Derivative L4
=================

Derivative L4 is revision B0 at four lanes, for another chip. It has B0's
function, ports, registers, clocks, modes, constraint sources and port
budgets, and 16 SRAM macros instead of 12. Every set is estimated in one
round of the four lanes, so ``SET_CYCLES`` and ``TOTAL_CYCLES`` count
fewer cycles than in B0 (*RSCP Engine Specification*, section 15). L4 is
not a drop-in for A0, A1 or B0. Its outline and pin positions are its own,
while every pin keeps its name, edge and layer.

L4's layout of release 1.8 gives SIGNOFF PASS at commit ``a866854``
(``signoff run signoff/rscp_l4.toml --record``, 29 checks, excerpt in
``runs/signoff_l4.txt``). Its clock tree is built from the ``clk_core``
pin by the tree builder over the whole die (*RSCP Engine Specification*,
sections 15.7 and 15.8). The view figures below come from ``make
views-l4`` at commit ``43a519c`` on that layout (``final.odb`` with
SHA-256 ``16c8f335...``), whose GDS is the one that sign-off read
(SHA-256 ``f7e8cfa7...``), and the clock figures of the project's clock
report from ``make l4-clock`` in ``make l4-signoff-own`` on the same
layout.

11.1 Outline and pins
---------------------

The block is 2,378.88 x 1,784.16 um, 236 steps of the 10.08 x 7.56 um
grid, ``CLASS BLOCK``, with its core equal to its die and no supply ring.
The 247 signal pins are 0.20 x 0.72 um rectangles that start at the die
edge, as in A0, and their edges are listed in the following table with
the range of the pin centres. The table is the edge summary that
``flow/l4/views_pins.py`` prints from the handed-over abstract.

======  =====================================  ====  ====================  =========================
Edge    Ports                                  Pins  Layers                Centres (um)
======  =====================================  ====  ====================  =========================
West    ``smp_*``                              98    Metal3 48, Metal5 50  y 643.02 to 1,141.14
East    ``res_*``, ``irq``                     35    Metal3 32, Metal5 3   y 643.02 to 1,141.14
North   ``ahb_*``, ``clk_core``,               94    Metal2 71, Metal4 23  x 10.08 to 1,632.00
        ``clk_fabric``, ``rst_core_n``
South   ``scan_*``, ``test_mode``              20    Metal2 16, Metal4 4   x 10.08 to 93.12
======  =====================================  ====  ====================  =========================

Every pin stands on its layer of A0's abstract. On the north edge 93
pins, the AHB-Lite port with ``clk_fabric`` and ``rst_core_n``, lie
between x 10.08 and 196.80 um, with ``clk_fabric`` at x 61.92 um and
``rst_core_n`` at x 12.00 um. ``clk_core`` stands alone on Metal2,
centred at x 1,632.00 um, with its rectangle from x 1,631.90 to 1,632.10
um and y 1,783.44 to 1,784.16 um. It lies in the gap of about 83 um
between the SRAM macros ``spec3`` and ``bank6`` of the north macro row,
and the block's clock tree is built from it. The chip takes every pin's
layer and rectangle from ``rscp.lef``, which the view check holds to the
routed DEF to a nanometre.

11.2 Supplies
-------------

The supplies are those of section 3.2. VDD and VSS stand on TopMetal1
only, as vertical straps 4 um wide at a pitch of 90 um over the whole
height of the die: 27 VSS straps from x = 18 um and 26 VDD straps from
x = 63 um (left edges). With the shorter pieces where the grid meets the
macros, the abstract holds 79 VDD and 81 VSS pin shapes. TopMetal2 is
left to the chip, which joins the straps from it. The abstract obstructs
TopMetal1 over the whole die from x 18 to 2,362 um, less the monitor
window, so the chip routes over the block on TopMetal2 only.

11.3 Keep-out and monitor window
--------------------------------

The keep-out is 150 x 150 um, centred 0.35 of the width from the west
edge at half the height, which on L4's outline is x 757.61 to 907.61 um
and y 817.08 to 967.08 um. The block holds no device, Metal1, Metal2 or
Metal3 shape there, and the abstract leaves those layers open over it.

The monitor window is B0's window (section 10.3) placed on L4's outline.
It spans x 792.0 to 820.8 um and y 878.4 to 907.2 um, 28.8 x 28.8 um on
the global router's 7.2 um grid, and lies 34.39 um from the keep-out's
west edge, 61.32 um from its south, 86.81 um from its east and 59.88 um
from its north edge. The TopMetal1 straps on either side are VDD at x 783
to 787 um and VSS at x 828 to 832 um, 5.0 and 7.2 um from the window. The
GDS holds no Metal4, Metal5, TopMetal1, Via3, Via4 or TopVia1 shape in
the window, and the abstract has no obstruction or pin shape of those
layers over it. The monitor connects through the window as section 10.3
describes for B0.

11.4 Hand-off views
-------------------

``make views-l4`` writes the files of section 2.1 from L4's routed layout
in ``build/l4/flow`` into ``build/l4/views``, with ``MANIFEST.txt``.
There is no ``spare_usage.rst``, since L4 uses none of its 2,453 spare
cells (223 groups). The files are written by A0's view scripts with L4's
settings, each corner's timing model and parasitics in a session of its
own as in section 2.2, and the window is cut out of the written abstract
by B0's script as in section 10.2. On the layout above it cut 8 Metal4,
6 Metal5 and 1 TopMetal1 rectangles into 17, 15 and 4 pieces. The
variable ``L4_VIEWS_SOURCE`` names another layout folder. The target
reads the layout as it stands and never builds it. It stops when a file
of the layout is missing, when ``final.gds`` or ``final.def`` is older
than ``final.odb``, when a settings file or constraint differs from the
one that the layout's stamp ``final.sha`` names, or when the layout
changed while the views were written.

The checks are listed in the following table. The drop-in check of B0
does not apply, because L4 replaces no released block, and the pin check
against the routed DEF stands in its place.

==============================  ===========================================================
Check                           Requires
==============================  ===========================================================
A0's view check                 every check of section 2.3, on L4's views with the
(``flow/views_check.*``)        abstract as written, and no spare used
Window                          the window of L4's settings, at least 20 x 20 um and
(``flow/l4/views_monitor.py``)  inside the keep-out; no obstruction or pin shape of
                                Metal4, Metal5, TopMetal1, Via3, Via4 or TopVia1 over it
                                in the abstract and no shape of those layers in it in the
                                GDS; a TopMetal1 strap on each side over its full height;
                                pins equal to the abstract as written and obstructions
                                equal to its obstructions less the window; inside the
                                10 um edge band, Metal1 to Metal5 open only over the
                                keep-out on Metal1 to Metal3 and over the window on
                                Metal4 and Metal5
Pins and outline                outline equal to the routed DEF's die at origin 0 0;
(``flow/l4/views_pins.py``)     every pin's name, direction and use equal to the DEF's;
                                every signal pin shape, and every TopMetal1 shape of the
                                supply pins, equal to the DEF's in layer and rectangle
==============================  ===========================================================

``MANIFEST.txt`` names L4's sign-off run only where that run
(``build/l4/signoff/rscp_l4``) gave SIGNOFF PASS with no check left out,
and read the GDS of the views and the DEF of their layout. Otherwise it
says nothing about sign-off. The views of commit ``43a519c`` were written
before L4's recorded sign-off of ``a866854``, so their manifest names
none.

Every check passed in ``make views-l4`` at commit ``43a519c``, 59 of 59:
44 of A0's view check, 10 of the window check and 5 of the pin check.
The run record *Hand-off views of L4* gives the bad inputs on which each
check was seen to fail.

11.5 Clocks
-----------

The clocks, resets and port drivers of section 5 hold for L4. The
insertion delay and skew of L4's tree over its register clock pins are
listed in the following table, from the project's clock report (``make
l4-clock``), which times the slow and fast corners.

==============  ======  ========  ==============  ========================
Clock           Corner  Register  Insertion (ns)  Skew (ns)
                        pins      mean, range
==============  ======  ========  ==============  ========================
``clk_core``    slow    10,609    1.740, 1.657    0.197
                                  to 1.854
``clk_core``    fast    10,609    0.767, 0.723    0.141
                                  to 0.864
``clk_fabric``  slow    114       0.747, 0.716    0.040
                                  to 0.756
``clk_fabric``  fast    114       0.324, 0.308    0.025
                                  to 0.334
==============  ======  ========  ==============  ========================

The sign-off run of commit ``a866854`` reads the mean arrival over its
10,643 ``clk_core`` and 114 ``clk_fabric`` register clock pins at 1.863,
1.194 and 0.810 ns for ``clk_core`` and 0.779, 0.497 and 0.333 ns for
``clk_fabric`` at the slow, typical and fast corners, with spreads of
0.262, 0.220 and 0.187 ns and of 0.040, 0.036 and 0.023 ns (from its
timing tables). The registers at the ports lie within 0.060 ns of the
mean arrival of their clock, against sign-off's limit of 0.5 ns, and the
clock slew at the typical corner is at most 90.2 ps.

The 34 flops that launch ``res_*`` and ``irq`` see 1.663 to 1.695 ns at
the slow corner (0.741 to 0.754 ns fast) in the clock report. The 24 SRAM
clock pins lead the mean register arrival by 0.714 to 0.986 ns there,
within their planned 0.80 +- 0.25 ns. The tree meets the four targets of
the clock report: a mean ``clk_core`` insertion of at most 2.0 ns, a skew
of at most 0.20 ns, 1.788 ns at the result and interrupt flops, and the
SRAM lead. None of them is open in ``signoff/pending``. The chip balances
its clocks with L4's own figures, since L4's tree is longer than A0's and
B0's (sections 5 and 10.5).

11.6 Port budgets, slack and clock-to-output
--------------------------------------------

The port budgets of section 6 hold for L4, since its constraints are
written from the same sources. The written constraints name their own
register clock pins as the reference of the port delays,
``u_estimator.g_lane[0].u_lane.u_cmul.ri_high_upper[12]$_DFF_P_/CLK`` for
``clk_core`` and ``u_ahb.addr_q[2]$_DFFE_PP_/CLK`` for ``clk_fabric``, so
L4 must be timed with its own files. The slack of both modes in the
sign-off run of commit ``a866854`` is listed in the following table, in
ns, setup and hold.

=================  ================  =================
Corner             ``func``          ``shift``
=================  ================  =================
slow_1p08V_125C    +0.683, +0.255    +27.186, +0.255
typ_1p20V_25C      +1.722, +0.187    +28.214, +0.187
fast_1p32V_m40C    +2.170, +0.112    +28.783, +0.112
=================  ================  =================

The least output slack of ``res_*`` and ``irq`` in that run, from its
timing tables, is +2.265 ns for setup at the slow corner, on
``res_data[15]``, and +0.150 ns for hold at the fast corner, on
``res_data[10]``.

The clock-to-output of L4's timing models at 20 fF and the least input
slew is listed in the following table, in ns at the slow, typical and
fast corners, from the views of ``make views-l4`` at commit ``43a519c``,
beside A0's from section 6. Each figure counts from the clock pin, so it
holds the insertion delay of the launching flop.

=================  ===================  ===================
Output             L4                   A0
=================  ===================  ===================
``res_valid``      2.197, 1.375, 0.913  2.373, 1.457, 0.943
``res_data[0]``    2.249, 1.406, 0.926  2.410, 1.478, 0.954
``irq``            2.214, 1.383, 0.912  2.884, 1.755, 1.126
``ahb_hreadyout``  1.466, 0.910, 0.596  1.021, 0.638, 0.423
``ahb_hrdata[0]``  2.080, 1.273, 0.811  0.928, 0.581, 0.387
``scan_out[8]``    1.775, 1.121, 0.747  1.516, 0.970, 0.659
=================  ===================  ===================

At the slow corner ``res_valid``, ``res_data[0]`` and ``irq`` leave the
block 0.18, 0.16 and 0.67 ns earlier than in A0, while the AHB outputs
listed and ``scan_out[8]`` leave 0.26 to 1.15 ns later. Over all 34
outputs of ``res_*`` and ``irq``, on their arcs from ``clk_core``, the
clock-to-output spans 2.129 to 2.354 ns at the slow corner, 1.334 to
1.464 ns typical and 0.886 to 0.962 ns fast.

The view sessions of the same run gave a setup and hold slack in mode
``func`` of +0.651 and +0.214 ns at the slow corner, +1.740 and
+0.126 ns at the typical corner and +2.182 and +0.067 ns at the fast
corner. At the slow corner the views give 0.03 ns less setup slack than
sign-off, and at the fast corner 0.04 ns less hold slack.

11.7 Power and IR drop
----------------------

The sign-off run of commit ``a866854`` gave 32.91 mW at the typical
corner on the workload, 12.07 mW of it in the clock network, against
B0's budget of 36.0 mW. Its static IR drop with ideal supplies on every
TopMetal1 pin shape is listed in the following table against the 2% of
section 7.

======  ================  ================================
Rail    Block (measured)  Left to the chip, up to the pins
======  ================  ================================
VDD     0.311%, 3.73 mV   1.689%, 20.27 mV
VSS     0.208%, 2.49 mV   1.792%, 21.51 mV
======  ================  ================================

As for A0, the block's figure holds only if the chip feeds every
TopMetal1 strap along its length.

11.8 Differences from B0
------------------------

The items in which L4 differs from B0 are listed in the following table.

=========================  ===============================  ===============================
Item                       B0                               L4
=========================  ===============================  ===============================
Place on the chip          A0's, a drop-in for A0 and A1    its own chip, no drop-in
Outline                    2,056.32 x 1,542.24 um           2,378.88 x 1,784.16 um
Lanes and macros           2 lanes, 12 macros               4 lanes, 16 macros
Set and total cycles       A1's                             fewer, one estimation round
                                                            (specification section 15.4)
Pin positions              A0's                             section 11.1, on A0's layers,
                                                            ``clk_core`` at x 1,632.00 um
TopMetal1 straps           23 VDD, 23 VSS                   26 VDD, 27 VSS
Keep-out                   x 644.71 to 794.71 um,           x 757.61 to 907.61 um,
                           y 696.12 to 846.12 um            y 817.08 to 967.08 um
Monitor window             x 705.6 to 734.4 um,             x 792.0 to 820.8 um,
                           y 756.0 to 784.8 um              y 878.4 to 907.2 um
Spare cells                1,870 in 170 groups, none used   2,453 in 223 groups, none used
Clock gates                B0's groups                      B0's, with the split of
                                                            specification section 15.5
``clk_core`` insertion     1.736, 1.114, 0.758 ns           1.863, 1.194, 0.810 ns
(sign-off mean)
Power on the workload      29.27 mW                         32.91 mW
View check of the pins     drop-in against A0's abstract    against L4's routed DEF
=========================  ===============================  ===============================

11.9 Known limits of L4
-----------------------

- The outputs ``res_*`` and ``irq`` leave the block as early as 0.886 ns
  at the fast corner (section 11.6), so the chip times hold at its
  receiving registers with these models.
- No chip-level flow has read L4's views.
- The timing models cover mode ``func``, as for A0 (section 9).

12. Speed grade F1
==================

Speed grade F1 is revision B0 closed at a ``clk_core`` of 163.84 MHz
(6.1035 ns, 128 times the chip rate) instead of 138.24 MHz. It keeps
B0's function, registers, ports and clock gates, and ``clk_fabric`` stays
at 100 MHz. F1 replaces B0 in the same place on a chip whose clock plan
gives the engine 163.84 MHz, and every set then takes 84% of B0's time.

This section describes F1's layout of release 1.8, built in
``build/f1/flow``. Its GDS (SHA-256 ``d92e627b...``) was signed off by
``signoff run signoff/rscp_f1.toml --record`` at commit ``43a519c``
(``make f1-signoff-command``) with SIGNOFF PASS in 29 checks (excerpt in
``runs/signoff_f1.txt``). The views of section 12.4 come from ``make
views-f1`` at commit ``44745ce`` on that layout (``final.odb`` with
SHA-256 ``4cd146d3...``), and the model figures of section 12.5 from
their timing models beside B0's views of section 10. The clock and
output-path figures of the project's own reports come from ``make
f1-clock`` and ``make f1-port-paths`` in ``make f1-signoff-own`` on the
same layout.

12.1 Drop-in for B0
-------------------

F1 keeps every item through which the chip sees B0. The items are listed
in the following table with the check of ``make views-f1`` that holds F1
to A0's abstract, as B0 is held.

=====================  ==============================================  ===============================
Item                   F1                                              Checked by
=====================  ==============================================  ===============================
Outline                2,056.32 x 1,542.24 um, ``CLASS BLOCK``, as A0  drop-in check, A0's view check
                       and B0
Signal pins            the 247 pins of section 3.1, each on A0's       drop-in check (247 shapes)
                       layer and rectangle to a nanometre
Supplies               the VDD and VSS straps of section 3.2, 69 and   drop-in check (140 shapes)
                       71 pin shapes on TopMetal1
Keep-out               section 4, no device or Metal1 to Metal3 shape  A0's view check
                       in the GDS, Metal1 to Metal3 open in the
                       abstract
Monitor window         B0's (section 10.3), x 705.6 to 734.4 um and y  window checks of the abstract
                       756.0 to 784.8 um, between the VDD strap at x   and of the GDS
                       693 um and the VSS strap at x 738 um
Obstructions           every layer closed inside the 10 um edge band   window check
                       as in A0's abstract, except the window
Clocks and modes       section 12.2                                    A0's view check, with F1's
                                                                       periods
Port budgets           section 6, in the same nanoseconds              A0's view check
=====================  ==============================================  ===============================

B0's views pass the same drop-in and window checks against the same
abstract of A0 (section 10.2), so F1's pins, outline and obstructions
inside the edge band equal B0's. Software written for B0 runs on F1,
since the registers and their behaviour are B0's.

12.2 Clocks and constraints
---------------------------

The periods of both modes are listed in the following table.

==============  ======================  ===========
Clock           ``func``                ``shift``
==============  ======================  ===========
``clk_core``    6.1035 ns (163.84 MHz)  40 ns
``clk_fabric``  10.0 ns (100 MHz)       40 ns
==============  ======================  ===========

Uncertainty, OCV, corners, resets, port drivers and loads are those of
section 5. The port budgets of section 6 keep their nanoseconds, because
the neighbours' delays are wire and logic and do not scale with the
period. The result port therefore leaves the block 6.1035 - 4.0 - 0.22 =
1.88 ns of the period instead of 3.01 ns. The written constraints of both
modes differ from B0's in four items besides the periods. The scan ports
get a quarter of the ``clk_core`` period (1.5259 ns), paths from
``clk_fabric`` to ``clk_core`` are bounded to 5.8835 ns, every data edge
is held to 1.0 ns of slew (``set_max_transition``), and the port delays
name F1's own register clock pins as their reference,
``u_result.skid_valid$_DFF_PP0_/CLK`` for ``clk_core`` and
``u_ahb.req_wdata[21]$_DFFE_PP_/CLK`` for ``clk_fabric``. F1 must
therefore be timed with its own files.

12.3 Figures from F1's sign-off
-------------------------------

The chip plans F1 with the figures of its own sign-off at ``43a519c``
(its report and timing tables), and not with B0's of section 10.5. The
mean insertion delay of each clock at its register clock pins (8,725 of
``clk_core`` and 112 of ``clk_fabric``) and the skew over those pins are
listed in the following table, in ns, insertion then skew, beside B0's
from section 10.5.

==============  ===============  ============  ============
Clock           Corner           F1            B0
==============  ===============  ============  ============
``clk_core``    slow_1p08V_125C  1.719, 0.305  1.736, 0.302
``clk_core``    typ_1p20V_25C    1.094, 0.192  1.114, 0.258
``clk_core``    fast_1p32V_m40C  0.736, 0.164  0.758, 0.228
``clk_fabric``  slow_1p08V_125C  0.336, 0.035  0.343, 0.014
``clk_fabric``  typ_1p20V_25C    0.212, 0.023  0.216, 0.010
``clk_fabric``  fast_1p32V_m40C  0.141, 0.016  0.145, 0.008
==============  ===============  ============  ============

The registers at the ports lie within 0.086 ns of the mean arrival of
their clock, and the clock slew at the typical corner is at most 67 ps.
The project's clock report (``make f1-clock``) reads 1.601 ns of mean
insertion and 0.286 ns of skew over 8,691 register clock pins at the
slow corner (0.698 and 0.133 ns fast), and 1.519 to 1.565 ns at the 34
flops of ``res_*`` and ``irq`` (0.662 to 0.681 ns fast). The slack of
both modes is listed in the following table, in ns, setup and hold.

===============  ==============  ===============
Corner           ``func``        ``shift``
===============  ==============  ===============
slow_1p08V_125C  +0.329, +0.308  +26.989, +0.308
typ_1p20V_25C    +0.949, +0.167  +28.112, +0.167
fast_1p32V_m40C  +1.269, +0.091  +28.736, +0.091
===============  ==============  ===============

The same run gave 33.06 mW at the typical corner on the workload, 8.53 mW
of it in the clock network, against the engine's limit of 36.0 mW. The
figures are listed in the following table beside B0's of section 10.5 and
B0's scaled to 163.84 MHz by 163.84/138.24. The energy per core cycle is
the total divided by the ``clk_core`` frequency.

=========================  =====  =====  ================
Figure                     F1     B0     B0 at 163.84 MHz
=========================  =====  =====  ================
total, mW                  33.06  29.27  34.69
clock network, mW          8.53   7.79   9.23
energy per core cycle, pJ  201.8  211.7  211.7
=========================  =====  =====  ================

The static IR drop with ideal supplies on every TopMetal1 pin shape is
listed in the following table against the 2% of section 7.

====  ================  ================================
Rail  Block (measured)  Left to the chip, up to the pins
====  ================  ================================
VDD   0.143%, 1.72 mV   1.857%, 22.28 mV
VSS   0.172%, 2.07 mV   1.828%, 21.93 mV
====  ================  ================================

As for A0, the block's figure holds only if the chip feeds every
TopMetal1 strap along its length.

12.4 Hand-off views
-------------------

``make views-f1`` writes the files of section 2.1 from the layout in
``build/f1/flow`` into ``build/views/f1``, with ``MANIFEST.txt``. There is
no ``spare_usage.rst``, because F1 uses none of its 1,903 spare cells
(173 groups). The files are written by A0's view scripts with F1's
settings and with F1's own constraints in each mode,
``constraints/f1/rscp_f1_func.sdc`` and
``constraints/f1/rscp_f1_shift.sdc``. Each corner's timing model and
parasitics come from a session of their own, as in section 2.2. F1's
constraints source A0's clock and port files, and the timing models are
written from a copy of both folders without ``set_driving_cell``. B0's
script cuts the window out of the written abstract. On this layout it cut
9 Metal4, 4 Metal5 and 1 TopMetal1 rectangles into 22, 10 and 4 pieces.

The files handed over are listed in the following table with their size
and the first digits of their SHA-256, from ``MANIFEST.txt``.
``rscp.gds`` is the signed-off GDS, and ``rscp.v`` equals the layout's
``final.v``.

=============================  ===========  ===============
File                           Bytes        SHA-256
=============================  ===========  ===============
``rscp.gds``                   85,605,432   ``d92e627b...``
``rscp.lef``                   737,798      ``bc57d4db...``
``rscp.v``                     9,631,165    ``cec5fdfe...``
``rscp_spares.tsv``            98,742       ``f8cb93e8...``
``rscp_func.sdc``              116,016      ``9deead28...``
``rscp_shift.sdc``             116,275      ``af5502e4...``
``rscp_slow_1p08V_125C.lib``   612,765      ``585b6aea...``
``rscp_typ_1p20V_25C.lib``     614,469      ``65473d65...``
``rscp_fast_1p32V_m40C.lib``   621,880      ``4c8c508e...``
``rscp_slow_1p08V_125C.spef``  104,520,521  ``110f63d1...``
``rscp_typ_1p20V_25C.spef``    104,520,516  ``e9ee2012...``
``rscp_fast_1p32V_m40C.spef``  104,520,518  ``b2cefa07...``
=============================  ===========  ===============

The target reads the layout as it stands and never builds it, and the
variable ``F1_VIEWS_SOURCE`` names another layout folder. It stops when a
file of the layout is missing, when ``final.gds`` is older than
``final.odb``, when the layout's stamp ``final.sha`` is newer than
``final.odb`` (a layout still being built), when a settings file or
constraint differs from the one that ``final.sha`` names, or when the
layout changed while the views were written. The manifest names F1's
sign-off run only where that run gave SIGNOFF PASS on the same GDS, and
it names the run at ``43a519c``.

The checks are B0's (section 10.2): A0's view check on the abstract as
written with the periods of F1's constraints and no spare used, the
window of the abstract, the window of the GDS, and the drop-in against
A0's abstract (``build/views/a0/rscp.lef``, SHA-256 ``f5a915af...``).
Every check passed, 61 of 61: 44 of A0's view check, 7 and 4 of the
window checks and 6 of the drop-in check. Each check and each stop of
the target was seen to fail once on a bad input, as the run record
*Hand-off views of F1* lists.

The view sessions gave the setup and hold slack of mode ``func`` listed
in the following table, in ns, beside B0's of section 10.6. Their setup
lies 0.03 to 0.06 ns above sign-off's and their hold 0.04 to 0.11 ns
below it, and the figures of section 12.3 are those to plan with.

===============  ==============  ==============
Corner           F1 views        B0 views
===============  ==============  ==============
slow_1p08V_125C  +0.356, +0.195  +0.728, +0.260
typ_1p20V_25C    +1.006, +0.096  +1.710, +0.168
fast_1p32V_m40C  +1.304, +0.048  +2.176, +0.101
===============  ==============  ==============

12.5 Timing models against B0
-----------------------------

``make f1-views-compare`` (``flow/f1/views_compare.py``) reads the timing
models of F1 and B0 at the three corners from their checked views and
prints, for each group of ports, the clock-to-output and the input setup
beside B0's. It fails when a manifest, model, corner, port group or arc
is missing, or when a line of a model cannot be parsed. The figures below
are those of the timing models of ``make views-f1`` and ``make views-b0``
at commit ``44745ce``, read with its parser.

The clock ports of each model are listed in the following table, with the
period of the written constraints and the model's minimum period at the
slow, typical and fast corners, in ns. The minimum period is the
shortest at which every path inside the block meets setup at that corner.

==============  =========  ===================  =========  ===================
Clock           F1 period  F1 minimum period    B0 period  B0 minimum period
==============  =========  ===================  =========  ===================
``clk_core``    6.1035     5.748, 3.615, 2.440  7.2338     6.506, 4.064, 2.712
``clk_fabric``  10.0       3.199, 2.073, 1.448  10.0       3.548, 2.300, 1.584
==============  =========  ===================  =========  ===================

The clock-to-output of each output group is listed in the following
table, in ns, as the least and greatest over the group's pins at 20 fF
and the least input slew, on the late arcs. Each figure counts from the
clock pin, so it holds the insertion delay of the launching flop.

================================  ======  ==============  ==============
Outputs, clock                    Corner  F1              B0
================================  ======  ==============  ==============
``res_valid``, ``clk_core``       slow    2.073           2.544
``res_valid``, ``clk_core``       typ     1.283           1.573
``res_valid``, ``clk_core``       fast    0.833           1.015
``res_data`` (32), ``clk_core``   slow    2.015 to 2.086  2.486 to 2.941
``res_data`` (32), ``clk_core``   typ     1.249 to 1.291  1.541 to 1.802
``res_data`` (32), ``clk_core``   fast    0.812 to 0.837  0.996 to 1.148
``irq``, ``clk_core``             slow    1.986           2.772
``irq``, ``clk_core``             typ     1.230           1.705
``irq``, ``clk_core``             fast    0.801           1.095
AHB outputs (34), ``clk_fabric``  slow    0.831 to 1.057  0.831 to 1.001
AHB outputs (34), ``clk_fabric``  typ     0.518 to 0.658  0.517 to 0.628
AHB outputs (34), ``clk_fabric``  fast    0.342 to 0.432  0.341 to 0.409
``scan_out`` (8), ``clk_core``    slow    2.521 to 3.797  2.658 to 3.282
``scan_out`` (8), ``clk_core``    typ     1.563 to 2.290  1.668 to 1.986
``scan_out`` (8), ``clk_core``    fast    1.012 to 1.438  1.073 to 1.252
``scan_out[8]``, ``clk_fabric``   slow    2.816           1.351
``scan_out[8]``, ``clk_fabric``   typ     1.651           0.867
``scan_out[8]``, ``clk_fabric``   fast    1.007           0.588
================================  ======  ==============  ==============

Each of the 34 outputs of ``res_*`` and ``irq`` is driven by its
register beside the pin through one port buffer (``sg13g2_buf_1``) and
no other cell. The register's internal and scan loads hang on a branch
buffer of their own, where hold repair may add cells. ``make
f1-port-paths`` on this layout counts one ``sg13g2_buf_1`` on each of the
34 paths, reads the latest clock-to-output at the slow corner as
2.307 ns (``res_data[24]``), by the flow's own timing from the
``clk_core`` port, and the worst hold on the branches as +0.194 ns at the
fast corner (``res_data[17]``).

``res_valid``, ``irq`` and ``res_data`` leave earlier than in B0 at every
corner, by 0.47 to 0.86 ns at the slow corner and 0.18 to 0.31 ns at the
fast corner, where ``res_valid`` leaves at 0.833 ns, ``irq`` at 0.801 ns
and the earliest ``res_data`` bit at 0.812 ns. The AHB outputs leave up
to 0.06 ns later than in B0, well inside their 4.5 ns budget on the
10 ns period. The scan outputs leave up to 0.52 ns later than in B0 on
``clk_core`` and 1.47 ns later on ``clk_fabric``, and only the tester
reads them.

The setup at the input pins of each input group is listed in the
following table, in ns, as the least and greatest over the group's pins
at the least clock and data slews. A negative setup lets the data arrive
after the clock edge at the pin, because the clock reaches the capturing
flops through the tree. ``ahb_htrans[0]`` has no setup, since the slave
reads only bit 1 of ``ahb_htrans``.

===============================  ======  ================  ================
Inputs, clock                    Corner  F1                B0
===============================  ======  ================  ================
``smp_*`` (98), ``clk_core``     slow    -0.703 to +0.180  -0.577 to +0.715
``smp_*`` (98), ``clk_core``     typ     -0.446 to +0.057  -0.372 to +0.352
``smp_*`` (98), ``clk_core``     fast    -0.304 to -0.002  -0.252 to +0.156
``res_ready``, ``clk_core``      slow    -0.216            +0.554
``res_ready``, ``clk_core``      typ     -0.121            +0.293
``res_ready``, ``clk_core``      fast    -0.078            +0.171
AHB inputs (56), ``clk_fabric``  slow    +0.357 to +0.966  +0.352 to +1.014
AHB inputs (56), ``clk_fabric``  typ     +0.212 to +0.586  +0.218 to +0.622
AHB inputs (56), ``clk_fabric``  fast    +0.133 to +0.386  +0.133 to +0.396
===============================  ======  ================  ================

At the slow corner the latest setup of the samples falls by 0.53 ns and
that of ``res_ready`` by 0.77 ns against B0, and the latest setup of the
AHB inputs by 0.05 ns.

12.6 Known limits of F1
-----------------------

- F1's ``clk_core`` skew, 0.286 ns by the project's clock report and
  0.305 ns by sign-off, exceeds the 0.183 ns within which the plan keeps
  it, and it stays listed in ``signoff/pending``. Its mean insertion
  (1.601 ns by the clock report, 1.719 ns by sign-off) and the result
  registers' (at most 1.565 ns) lie within 1.788 ns. The chip balances
  its clocks with F1's own figures of section 12.3.
- F1's setup slack at the slow corner, +0.329 ns, is less than the 0.5 ns
  that the specification keeps in hand for a metal-only change, and it
  stays listed in ``signoff/pending``.
- ``res_data``, ``res_valid`` and ``irq`` leave earlier than in B0 at
  every corner (section 12.5), so a chip that timed B0 must time hold at
  its receiving registers again with these models.
- No chip-level flow has read F1's views.
- The timing models cover mode ``func``, as for A0 (section 9).
- The window checks read the window from B0's layout settings, as for B0
  (section 10.7).
