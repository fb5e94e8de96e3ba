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

Release 1.8 lays out all five builds anew with the core reset of
section 5, A0 and its abstract with release 1.0's pins, and B0 and F1 with
those pins again. Its views are built and checked by ``make views``,
``make views-b0``, ``make views-l4`` and ``make views-f1`` (all passed on
the layouts of release 1.8). The figures of sections 5 to 12 name the
runs that made them, on the layouts of earlier releases, and were not
measured again on release 1.8's; its sign-off figures are in the README.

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

All checks passed in ``make views``, 44 of 44 on A0 and 46 of 46 on A1
(recorded in *Hand-off views*, ``runs/views.rst``). The manifests name
commit ``8476d9c`` for A0 and ``7d62e70`` for A1, which differ only in the
run table. The views were built from the signed-off layouts, A0 from the
flow of commit ``d7cdbe5`` (sign-off at commit ``b30e252``) and A1 from its
ECO (sign-off at commit ``f9431bf``). Each view GDS has the hash that its
sign-off run recorded.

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
abstracts of both revisions from ``make views`` at commit ``3ca7d06``.

4. Process-monitor keep-out
===========================

The chip's process monitor stands in a keep-out of 150 x 150 um centred
0.35 of the width from the west edge at half the height, which is x 644.7 to
794.7 um and y 696.1 to 846.1 um. The block holds no cell, no row and no
device, Metal1, Metal2 or Metal3 shape there, which ``make check-routed``
and the view check confirm in the GDS. The abstract leaves Metal1 to Metal3
open over it, and closes Metal4, Metal5 and TopMetal1 there (section 3.3).

Block wiring crosses the keep-out above Metal3, as listed in the following
table for the A0 GDS of the release build at commit ``3ca7d06``, whose
hash is that of release 1.0 (``release/release_1.0.manifest``). A shape of
the flattened GDS is counted when it overlaps the inside of the keep-out,
and the area is that of the merged shapes inside it.

==========  ==================================================
Layer       Block shapes over the keep-out
==========  ==================================================
Metal4      271 shapes, 3,044 um2: 199 signal wire pieces and
            the lower pads of 72 Via4 cuts
Metal5      161 shapes, 714 um2: 89 signal wire pieces and the
            upper pads of the same 72 cuts
TopMetal1   4 supply straps (VSS at x 648 and 738 um, VDD
            at x 693 and 783 um), 2,400 um2
TopMetal2   none
==========  ==================================================

The final DEF of the same build holds the same 199 Metal4 and 89 Metal5
wire pieces and 72 Via4 cuts there, on 147 signal nets (139 on Metal4,
66 on Metal5). The A1 GDS holds one Metal4 wire piece more (272 shapes,
3,074 um2), and as many Metal5 and TopMetal1 shapes as A0, with the same
areas.

The monitor must therefore keep its own shapes on Metal3 and below inside
the keep-out. Its connection to the chip crosses the block's closed layers,
so its route must be agreed with the block before the chip is routed
(section 9). B0 opens a window for this connection (section 10.3).

5. Clocks and resets
====================

The two clocks are asynchronous to each other. They are listed in the
following table with the mean insertion delay from the clock pin to the
registers at each corner, from the sign-off run on the layout of commit
``b30e252`` (``signoff run signoff/rscp.toml --record``).

==============  ===========  ============  =====================
Clock           Period       Uncertainty   Insertion delay (ns)
                ``func``     setup, hold   slow, typ, fast
==============  ===========  ============  =====================
``clk_core``    7.2338 ns    0.22, 0.05    1.788, 1.149, 0.782
``clk_fabric``  10.0 ns      0.30, 0.05    0.400, 0.256, 0.177
==============  ===========  ============  =====================

The same run gave a skew of 0.183 ns over all registers, and the registers
at the ports lie within 0.045 ns of the mean arrival of their clock. In mode ``shift`` both clocks run at 40 ns on the same pins. The chip's
clock tree must allow for these insertion delays, which the timing models
contain.

``rst_core_n`` is asserted asynchronously and released through a two-flop
synchronizer on ``clk_core`` inside the block, so the chip may release it
at any time. The synchronizer's two flops take ``irq`` and ``res_valid``
low at once, and two flops behind them reset the rest of the core at the
second or third ``clk_core`` edge after ``rst_core_n`` falls, so that no
SRAM input moves between clock edges. The core's reset therefore takes
effect only while ``clk_core`` runs, and the core is released two edges
after the synchronizer. Its delay from the pin to the synchronizer is bounded to
3.0 ns, and it reaches nothing else in mode ``func``. In mode ``shift``
(``test_mode`` high) it drives the core's reset net directly, and the tester
holds it high. ``ahb_hresetn`` is the AHB HRESETn and must be released in
step with ``clk_fabric``, since it drives the slave's flops directly and is
timed as a ``clk_fabric`` input.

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
view check of ``make views`` at commit ``8476d9c`` on the signed-off layout
(flow of commit ``d7cdbe5``). A1 gives the same figures within 1 ps. Every
output comes straight from a flop, and no path runs from an input to an
output.

=================  ========  ========  ========
Output             Slow      Typical   Fast
=================  ========  ========  ========
``res_valid``      2.484     1.537     1.006
``res_data[0]``    2.317     1.441     0.950
``irq``            3.068     1.876     1.204
``ahb_hreadyout``  1.015     0.633     0.419
``ahb_hrdata[0]``  0.931     0.582     0.386
``scan_out[8]``    1.449     0.937     0.641
=================  ========  ========  ========

7. Power and IR drop
====================

The static IR drop must stay within 2% of 1.2 V, 24 mV, on each rail, from
the chip's supply to the cells. The block's share was measured by sign-off
on the layout of commit ``b30e252`` (``signoff run signoff/rscp.toml
--record``) with ideal supplies on every TopMetal1 pin shape, and the chip
keeps the rest. The shares are listed in the following table.

======  ================  ================================
Rail    Block (measured)  Left to the chip, up to the pins
======  ================  ================================
VDD     0.198%, 2.38 mV   1.802%, 21.6 mV
VSS     0.207%, 2.48 mV   1.793%, 21.5 mV
======  ================  ================================

The block's figure holds only if the chip feeds every TopMetal1 strap
along its length. The same run gave 44.3 mW at the typical corner on the
workload, 13.2 mW of it in the clock tree.

8. Revisions A0 and A1
======================

A1 is a metal-only change of A0. It adds, removes and moves no cell,
keeps the clock tree as built, and changes only Metal1 and above with
their vias, using spare cells that A0 already holds (169 groups, 1,859
spare cells besides the ties). The differences are listed in the
following table.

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
Spare cells used            none                            21 (19 gates, 2 flops)
==========================  ==============================  ==============================

The view check finds no spare connected in A0, and in A1 exactly the 21
spares of ``spare_usage.rst`` with the nets listed there. Software that
runs on both revisions must not take ``STATUS`` bit 7 as always 0. The A1
views differ from A0's in the netlist, the GDS, the parasitics and the
obstructions around the changed wires, while the pin sections of the two
abstracts are equal. The constraints of the two revisions name different
registers as the reference pin of the ``clk_core`` port delays
(``u_estimator.u_spectra.spec0.rdata[22]$_DFF_P_/CLK`` in A0,
``u_estimator.g_lane[0].u_lane.u_power_a.re_cross[10]$_DFF_P_/CLK`` in
A1), so each revision must be timed with its own files.

In the view sessions of ``make views`` (manifests at commits ``8476d9c``
and ``7d62e70``), A1's setup slack at the slow corner is 0.284 ns against
A0's 0.597 ns, a loss of 313 ps where sign-off measured 316 ps. At the
typical and fast corners, and in hold at every corner, the two revisions
give the same slack to the picosecond.

9. Known limits
===============

- The views have not been used at chip level. No chip placement, route,
  timing or LVS has read them.
- The timing models cover mode ``func``. Mode ``shift`` is timed at the
  chip with the netlist, the parasitics and ``rscp_shift.sdc``.
- The parasitics are scaled from one nominal extraction rather than taken
  from sign-off's own. In ``make views`` (manifests at commits ``8476d9c``
  and ``7d62e70``) the slow-corner setup slack of the view sessions was
  0.597 ns on A0 and 0.284 ns on A1, where sign-off measured 0.662 and
  0.346 ns, so the views err on the safe side there. At the typical and
  fast corners they give up to 45 ps more setup slack than sign-off.
- In the view check of ``make views``, the GDS of both revisions reaches
  beyond the outline by up to 0.63 um on TopMetal1 (strap ends, north and
  south), 0.31 um on Metal5, 0.22 um on Metal1 (rail halves) and 0.24 um
  on NWell (west and east). The abstract shows the TopMetal1 ends only,
  so neighbours keep clear of the edges by that much.
- In A0 and A1 the process monitor has no assured path to TopMetal2.
  The keep-out frees only Metal1 to Metal3. Over it the block holds 271
  Metal4 and 161 Metal5 shapes in A0 (272 and 161 in A1) and four
  TopMetal1 straps, and the abstract closes Metal4, Metal5 and TopMetal1
  (section 4). No window is reserved for the monitor's wiring, so
  any connection above Metal3 must be agreed with the block.
- The IR-drop share assumes every TopMetal1 strap is fed. The chip's
  connection pattern has not been analysed with the block.

10. Revision B0
===============

Revision B0 is a full-layer revision of the block that replaces A0 and A1
in the same place on the chip. Its function is A1's, clock gating is added
to lower the power, and a window in the process-monitor keep-out lets the
monitor reach TopMetal2. B0 gives SIGNOFF PASS on the layout of commit
``9c39800`` (``signoff run signoff/rscp_b0.toml --record``, *Layout of
revision B0*, ``runs/b0_layout.rst``), built from the synthesis of the B0
RTL at commit ``afbc859`` with 88 clock gates. Release 1.2 (commit
``5d56193``) holds that layout. Its clean ``make signoff`` built the same
``final.odb`` again (SHA-256 ``1552fd49...``), signed it off with the same
figures and passed every view check (*Release runs*, ``runs/release.rst``,
section 7).

The view figures below come from ``make views-b0`` at commit ``c65c587``
on that layout, and the clock-to-output of section 10.6 from the views of
release 1.2's run.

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
``u_regs.mask_set_done$_DFFE_PP0P_/CLK`` for ``clk_core`` and
``u_ahb.addr_q[2]$_DFFE_PP_/CLK`` for ``clk_fabric``,
so B0 must be timed with its own files, as A1 is. The registers and their
behaviour are A1's (section 8), so software written for A1 runs on B0.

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
TopVia1 that overlaps it, into up to four pieces around it. On the build
above it cut 6 Metal4, 8 Metal5 and 1 TopMetal1 rectangles into 14, 18 and
4 pieces. The abstract as written is kept as ``work/rscp.closed.lef``.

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
abstract to that one. The drop-in reference is ``build/views/a0/rscp.lef``
as ``make views-a0`` built it from the layout of release 1.0 (SHA-256
``91a587e5...``, the abstract from which B0's pin table was generated).

Every check passed in ``make views-b0`` at commit ``c65c587``: 44 of 44 of
A0's view check, 7 of 7 of the window check of the abstract, 4 of 4 of the
window check of the layout and 6 of 6 of the drop-in check (*Hand-off
views*, ``runs/views.rst``, section 7).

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
Clock gates                54 in synthesis                  88 in the synthesis of commit
                                                            ``afbc859``, each placed
                                                            beside its registers by the
                                                            clock tree step
Clock tree                 section 5                        gates between the clock pins
                                                            and most registers, so
                                                            insertion delay and skew
                                                            change (section 10.5)
Netlist, parasitics,       each revision its own            B0's own
models, constraints
Spare cells                A0 none used, A1 21 used         1,859, none used
Abstract                   closed above Metal3 over the     window open (section 10.3)
                           keep-out
Power on the workload      44.3 mW                          28.79 mW (goal 36.0 mW)
=========================  ===============================  ===============================

B0's clock gates stand in the clock tree between the clock pins and the
registers of their groups (*RSCP Engine Specification*, section 14.3),
many of which A0 and A1 clock directly. The insertion delays and the skew
of section 5 therefore hold for A0 and A1 only, and the chip must take
B0's from B0's own sign-off.

10.5 Figures from B0's sign-off
-------------------------------

The chip plans B0 with the figures of its own sign-off, on the layout of
commit ``9c39800`` (``signoff run signoff/rscp_b0.toml --record`` at
``9c39800``), and not with A0's of sections 5 to 7. B0's sign-off run in
the clean ``make signoff`` of release 1.2 at ``5d56193`` gave the same
figures (excerpt in ``runs/signoff_b0.txt``).
The mean insertion delay of each clock at the registers is listed in the
following table.

==============  =====================  =====================
Clock           B0 slow, typ, fast     A0 slow, typ, fast
==============  =====================  =====================
``clk_core``    1.856, 1.183, 0.799    1.788, 1.149, 0.782
``clk_fabric``  0.337, 0.212, 0.142    0.400, 0.256, 0.177
==============  =====================  =====================

The skew over all registers is 0.177 ns (A0 0.183 ns), the registers at
the ports lie within 0.075 ns of the mean arrival of their clock, and the
clock slew at the typical corner is at most 68 ps. The slack of both modes
is listed in the following table, in ns, setup and hold.

=================  ================  =================
Corner             ``func``          ``shift``
=================  ================  =================
slow_1p08V_125C    +0.854, +0.326    +27.374, +0.326
typ_1p20V_25C      +1.839, +0.198    +28.360, +0.198
fast_1p32V_m40C    +2.256, +0.095    +28.916, +0.095
=================  ================  =================

The same run gave 28.79 mW at the typical corner on the workload, 7.47 mW
of it in the clock tree, and a static IR drop of 0.17% (2.01 mV) on VDD and
0.15% (1.80 mV) on VSS with ideal supplies on every TopMetal1 pin shape,
which leaves 1.83% and 1.85% of the 2% to the chip.

10.6 View sessions
------------------

The view sessions of ``make views-b0`` at commit ``c65c587``, and again
in the clean ``make signoff`` of release 1.2 at ``5d56193``, gave the
figures below on the signed-off layout. Setup and hold slack of mode
``func`` are listed in the following table, in ns, beside A0's.

=================  ==============  ==============
Corner             B0 views        A0 views
=================  ==============  ==============
slow_1p08V_125C    +0.853, +0.308  +0.597, +0.242
typ_1p20V_25C      +1.848, +0.168  +1.777, +0.155
fast_1p32V_m40C    +2.248, +0.092  +2.223, +0.095
=================  ==============  ==============

The clock-to-output of the timing models at 20 fF and the least input slew
is listed in the following table, in ns, beside A0's from section 6. It
comes from the view check of ``make views-b0`` in the clean ``make
signoff`` of release 1.2 at commit ``5d56193``, on the signed-off layout,
and A0's views of that run gave section 6's figures again. At the slow
corner ``res_valid`` and ``res_data[0]`` come 0.23 and 0.37 ns later than
in A0 and ``irq`` 0.36 ns earlier, and the other outputs listed lie within
0.10 ns of A0's.

=================  =======================  =======================
Output             B0 slow, typ, fast       A0 slow, typ, fast
=================  =======================  =======================
``res_valid``      2.714, 1.655, 1.055      2.484, 1.537, 1.006
``res_data[0]``    2.685, 1.647, 1.056      2.317, 1.441, 0.950
``irq``            2.710, 1.658, 1.061      3.068, 1.876, 1.204
``ahb_hreadyout``  1.056, 0.657, 0.427      1.015, 0.633, 0.419
``ahb_hrdata[0]``  0.891, 0.552, 0.361      0.931, 0.582, 0.386
``scan_out[8]``    1.351, 0.864, 0.584      1.449, 0.937, 0.641
=================  =======================  =======================

10.7 Known limits of B0
-----------------------

- B0's ``clk_core`` insertion delay (1.856 ns at the slow corner) exceeds
  A0's (1.788 ns), so the chip's clock balance must take B0's figures. Its gated registers wait for their
  gates, and the lanes' nested gates set the tree's depth (*Layout of
  revision B0*, section 7).
- No chip-level flow has read B0's views.
- The window check of the abstract reads the window from B0's layout
  settings. It does not measure how close the block's wires come to the
  window's edges in the GDS.

11. Derivative L4
=================

Derivative L4 is revision B0 at four lanes, for another chip. It has B0's
function, ports, registers, clocks, modes, constraint sources and port
budgets, and 16 SRAM macros instead of 12. Every set is estimated in one
round of the four lanes, so ``SET_CYCLES`` and ``TOTAL_CYCLES`` count
fewer cycles than in B0 (*RSCP Engine Specification*, section 15). L4 is
not a drop-in for A0, A1 or B0. Its outline and pin positions are its own,
while every pin keeps its name, edge and layer.

L4's layout is built by ``make l4-final`` with the scripts of commit
``4d500f0`` and gives SIGNOFF PASS at commit ``afca03a`` (``signoff run
signoff/rscp_l4.toml --record``, 29 checks, excerpt in
``runs/signoff_l4.txt``). It replaces the layout of release 1.4 (commit
``e9e4663``) with a clock tree built from the pin by the tree builder over
the whole die (section 11.9), and its tree meets every target of section
11.5. The view figures below come from ``make views-l4`` at commit
``7397d1f`` on that layout (``final.odb`` with SHA-256 ``52886f86...``),
and the clock and output-path figures from ``make l4-clock`` and ``make
l4-port-paths`` on the same layout, run with ``make l4-final`` at
``4d500f0`` (their scripts are unchanged since).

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
between x 10.08 and 196.80 um, with ``clk_fabric`` at x 36.96 um and
``rst_core_n`` at x 12.00 um. ``clk_core`` stands alone on Metal2,
centred at x 1,632.00 um, with its rectangle from x 1,631.90 to 1,632.10
um and y 1,783.44 to 1,784.16 um. It lies in the gap of about 83 um
between the SRAM macros ``spec3`` and ``bank6`` of the north macro row,
and the block's clock tree is built from it. The floorplan script and
pin settings are those of release 1.4, and the edge summary and the
clock and reset pins above read as in release 1.4. The chip takes every
pin's layer and rectangle from ``rscp.lef``, which the view check holds
to the routed DEF to a nanometre.

11.2 Supplies
-------------

The supplies are those of section 3.2. VDD and VSS stand on TopMetal1
only, as vertical straps 4 um wide at a pitch of 90 um over the whole
height of the die: 27 VSS straps from x = 18 um and 26 VDD straps from
x = 63 um (left edges). With the shorter pieces where the grid meets the
macros, the abstract holds 79 VDD and 81 VSS pin shapes. TopMetal2 is
left to the chip, which joins the straps from it. The abstract obstructs
TopMetal1 with one rectangle from x 18 to 2,362 um over the whole height,
less the monitor window, so the chip routes over the block on TopMetal2
only.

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
There is no ``spare_usage.rst``, since L4 uses none of its 2,475 spare
cells (225 groups). The files are written by A0's view scripts with L4's
settings, each corner's timing model and parasitics in a session of its
own as in section 2.2, and the window is cut out of the written abstract
by B0's script as in section 10.2. On the layout above it cut 4 Metal4,
5 Metal5 and 1 TopMetal1 rectangles into 10, 12 and 4 pieces. The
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
says nothing about sign-off.

Every check passed in ``make views-l4`` at commit ``7397d1f``, 59 of 59:
44 of A0's view check, 10 of the window check and 5 of the pin check.
The manifest names the sign-off run of commit ``afca03a``. The run
record *Hand-off views of L4* gives the bad inputs on which each check
was seen to fail.

11.5 Clocks
-----------

The clocks, resets and port drivers of section 5 hold for L4. The
insertion delay and skew of L4's tree are listed in the following table,
from the project's clock report (``make l4-clock`` on the layout of
``4d500f0``'s scripts), over register clock pins. The report times the
slow and fast corners.

==============  ======  ========  ==============  ========================
Clock           Corner  Register  Insertion (ns)  Skew (ns)
                        pins      mean, range
==============  ======  ========  ==============  ========================
``clk_core``    slow    10,613    1.755, 1.656    0.192
                                  to 1.847
``clk_core``    fast    10,613    0.767, 0.733    0.083
                                  to 0.817
``clk_fabric``  slow    112       0.853, 0.790    0.082
                                  to 0.872
``clk_fabric``  fast    112       0.380, 0.346    0.051
                                  to 0.398
==============  ======  ========  ==============  ========================

The sign-off run of commit ``afca03a`` reads the mean arrival over all
clock pins at 1.867, 1.193 and 0.806 ns for ``clk_core`` and 0.893,
0.582 and 0.400 ns for ``clk_fabric`` at the slow, typical and fast
corners, with spreads of 0.176, 0.123 and 0.097 ns and of 0.078, 0.062
and 0.048 ns (from its timing tables). The registers at the ports lie
within 0.066 ns of the mean arrival of their clock at the slow corner,
against sign-off's limit of 0.5 ns. The clock slew at the typical corner
is at most 62 ps.

The 34 flops that launch ``res_*`` and ``irq`` see 1.717 to 1.767 ns at
the slow corner (0.737 to 0.760 ns fast), about at the registers' mean,
since the tree script leaves them there unless they are off it by more
than 0.05 ns. The 24 SRAM clock pins lead the mean register arrival by
0.741 to 0.920 ns there, within their planned 0.80 +- 0.25 ns. The tree
meets its four targets: a mean ``clk_core`` insertion of at most 2.0 ns,
a skew of at most 0.20 ns, A0's 1.788 ns at the result and interrupt
flops, and the SRAM lead. None of them is open in ``signoff/pending``.
The chip balances its clocks with L4's own figures, since L4's tree is
still longer than A0's and B0's (sections 5 and 10.5).

11.6 Port budgets, slack and clock-to-output
--------------------------------------------

The port budgets of section 6 hold for L4, since its constraints are
written from the same sources. The written constraints name their own
register clock pins as the reference of the port delays,
``u_capture.cap_dw0.rdata_high[15]$_DFF_P_/CLK`` for ``clk_core`` and
``u_ahb.req_wdata[22]$_DFFE_PP_/CLK`` for ``clk_fabric``, so L4 must be
timed with its own files. The slack of both modes in the sign-off run of
commit ``afca03a`` is listed in the following table, in ns, setup and
hold.

=================  ================  =================
Corner             ``func``          ``shift``
=================  ================  =================
slow_1p08V_125C    +0.677, +0.291    +27.475, +0.291
typ_1p20V_25C      +1.786, +0.191    +28.387, +0.191
fast_1p32V_m40C    +2.203, +0.107    +28.896, +0.107
=================  ================  =================

The least output slack of ``res_*`` and ``irq`` in that run is +1.806 ns
for setup at the slow corner, on ``irq``, and +0.130 ns for hold at the
fast corner, on ``res_data[20]``.

The clock-to-output of L4's timing models at 20 fF and the least input
slew is listed in the following table, in ns at the slow, typical and
fast corners, as the view check reads it. The new figures come from the
timing models of ``make views-l4`` at commit ``7397d1f``, those of
release 1.4 from ``make views-l4`` at commit ``c2c81d0`` on the layout
of ``e9e4663``, those of release 1.3 from ``make views-l4`` at commit
``bf9c8f6`` on the layout of ``ce8c37b``, and A0's from section 6. Each
figure counts from the clock pin, so it holds the insertion delay of the
launching flop.

=================  ===================  ===================  ===================  ===================
Output             L4, ``4d500f0``      Release 1.4          Release 1.3          A0
=================  ===================  ===================  ===================  ===================
``res_valid``      2.313, 1.432, 0.936  3.104, 1.933, 1.278  2.983, 1.858, 1.225  2.484, 1.537, 1.006
``res_data[0]``    2.321, 1.434, 0.935  3.236, 2.017, 1.331  3.011, 1.873, 1.232  2.317, 1.441, 0.950
``irq``            2.841, 1.728, 1.101  3.525, 2.156, 1.388  3.152, 1.938, 1.257  3.068, 1.876, 1.204
``ahb_hreadyout``  1.494, 0.934, 0.614  1.535, 0.970, 0.648  1.383, 0.859, 0.558  1.015, 0.633, 0.419
``ahb_hrdata[0]``  1.845, 1.152, 0.759  1.851, 1.163, 0.772  2.027, 1.245, 0.799  0.931, 0.582, 0.386
``scan_out[8]``    1.771, 1.124, 0.759  1.756, 1.120, 0.761  1.871, 1.174, 0.776  1.449, 0.937, 0.641
=================  ===================  ===================  ===================  ===================

At the slow corner ``res_valid`` and ``irq`` now leave the block 0.17
and 0.23 ns earlier than in A0 and ``res_data[0]`` 4 ps later, while the
AHB outputs and ``scan_out[8]`` stay 0.32 to 0.91 ns later than A0's, as
in release 1.4. The range over all 34 outputs of ``res_*`` and ``irq``,
on their arcs from ``clk_core``, is listed in the following table from
the same timing models.

=================  ==================  ==================  ==================
Corner             L4, ``4d500f0``     Release 1.4         Release 1.3
=================  ==================  ==================  ==================
slow_1p08V_125C    2.223 to 2.841      3.051 to 3.525      2.917 to 3.152
typ_1p20V_25C      1.378 to 1.728      1.896 to 2.156      1.817 to 1.938
fast_1p32V_m40C    0.904 to 1.101      1.250 to 1.388      1.197 to 1.257
=================  ==================  ==================  ==================

At the slow corner the latest of these outputs leaves 0.68 ns earlier
than in release 1.4 and 0.31 ns earlier than in release 1.3, and the
earliest 0.83 and 0.69 ns earlier.
None of the 34 paths from a result or interrupt register to its pin
carries a hold delay cell (``make l4-port-paths``: 0 hold cells, one
``sg13g2_buf_1`` on each path), where release 1.3 had two and release 1.4
one or two on each of the 34. Their registers are clocked about at the
register mean, and the tree script keeps these paths from hold repair.
``make l4-port-paths`` times the routed layout with the signed-off
constraints, which drive ``clk_core`` through an ``sg13g2_buf_8``, so its
latest figure, 3.001 ns at the slow corner on ``irq``, lies 0.16 to
0.20 ns above the models', which count from the clock pin.

The view sessions of the same run gave a setup and hold slack in mode
``func`` of +0.717 and +0.269 ns at the slow corner, +1.837 and
+0.156 ns at the typical corner and +2.240 and +0.080 ns at the fast
corner. At the slow corner the views give 40 ps more setup slack than
sign-off, and at the fast corner 27 ps less hold slack.

11.7 Power and IR drop
----------------------

The sign-off run of commit ``afca03a`` gave 32.67 mW at the typical
corner on the workload, 11.81 mW of it in the clock network, against
B0's budget of 36.0 mW. Its static IR drop with ideal supplies on every
TopMetal1 pin shape is listed in the following table against the 2% of
section 7.

======  ================  ================================
Rail    Block (measured)  Left to the chip, up to the pins
======  ================  ================================
VDD     0.146%, 1.75 mV   1.854%, 22.2 mV
VSS     0.179%, 2.15 mV   1.821%, 21.8 mV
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
Spare cells                1,859, none used                 2,475, none used
Clock gates                as B0's RTL                      287, with the split of
                                                            specification section 15.5
``clk_core`` insertion     1.856, 1.183, 0.799 ns           1.867, 1.193, 0.806 ns
(sign-off mean)
Power on the workload      28.79 mW                         32.67 mW
View check of the pins     drop-in against A0's abstract    against L4's routed DEF
=========================  ===============================  ===============================

11.9 Changes since releases 1.3 and 1.4
---------------------------------------

Release 1.3 handed over L4's layout of commit ``ce8c37b``, and release
1.4 the layout of commit ``e9e4663``, whose tree of ``clk_core`` ran from
a pin of its own through a designed trunk and two matched top levels. The
layout of ``4d500f0``'s scripts keeps that pin and builds the whole tree
from it with the tree builder (*RSCP Engine Specification*, sections 15.7
and 15.8). The trunk and the designed levels are gone. The clock gates
are placed at the centre of their registers before the reset and
scan-enable trees are built, the result and interrupt registers stay at
the register mean, and their paths to the pins are kept from hold
repair. The RTL, with the gate split of release 1.4, and the function,
outline, macro places, straps, keep-out, monitor window, spare cells and
pin places, ``clk_core`` at x 1,632.00 um among them, are unchanged since
release 1.4. The views and the timing models were written again, one
session per corner (``make views-l4`` at commit ``7397d1f``, 59 of 59
checks), and their manifest names the sign-off of ``afca03a``. The items
that the chip sees change as listed in the following table. Each
layout's figures come from its own sign-off run, ``make l4-clock`` and
``make views-l4``, the hold delay cells of the new layout from ``make
l4-port-paths``, and those of the two releases from a timing query of
their views (routed netlist, slow parasitics and ``rscp_func.sdc``).

================================  ====================  ====================  ====================
Item                              Release 1.3           Release 1.4           L4, ``4d500f0``
                                  (``ce8c37b``)         (``e9e4663``)         (``afca03a``)
================================  ====================  ====================  ====================
``clk_core`` pin, Metal2          x 59.52 um            x 1,632.00 um         x 1,632.00 um
``clk_fabric`` pin, Metal2        x 61.44 um            x 36.96 um            x 36.96 um
``rst_core_n`` pin, Metal2        x 68.64 um            x 12.00 um            x 12.00 um
``clk_core`` mean, slow           2.338 ns              1.941 ns              1.755 ns
``clk_core`` skew, slow           0.412 ns              0.277 ns              0.192 ns
``clk_core`` sign-off mean,       2.513, 1.609,         2.079, 1.351,         1.867, 1.193,
slow, typ, fast                   1.092 ns              0.933 ns              0.806 ns
``clk_fabric`` sign-off mean,     0.775, 0.495,         0.950, 0.627,         0.893, 0.582,
slow, typ, fast                   0.332 ns              0.435 ns              0.400 ns
Result and interrupt flops,       2.019 to 2.377 ns     1.801 to 1.823 ns     1.717 to 1.767 ns
slow
Port register skew, sign-off      0.301 ns              0.158 ns              0.066 ns
Hold delay cells on the 34        2                     on all 34             0
output paths
Clock-to-output of ``res_*``      2.917 to 3.152 ns     3.051 to 3.525 ns     2.223 to 2.841 ns
and ``irq``, slow
Setup and hold, ``func``, slow    +0.565, +0.257 ns     +0.892, +0.211 ns     +0.677, +0.291 ns
Hold, ``func``, fast              +0.106 ns             +0.093 ns             +0.107 ns
Power on the workload             31.27 mW              33.46 mW              32.67 mW
Static IR drop, VDD and VSS       0.118%, 0.136%        0.141%, 0.140%        0.146%, 0.179%
Spare cells                       2,519 in 229 groups   2,475 in 225 groups   2,475 in 225 groups
================================  ====================  ====================  ====================

11.10 Known limits of L4
------------------------

- The outputs ``res_*`` and ``irq`` leave the block earlier than in
  releases 1.3 and 1.4 (section 11.6), down to 0.904 ns at the fast
  corner, so a chip that budgeted them from an earlier release's models
  must time them again, hold at its receiving registers included.
- No chip-level flow has read L4's views.
- The timing models cover mode ``func``, as for A0 (section 9).

12. Speed grade F1
==================

Speed grade F1 is revision B0 closed at a ``clk_core`` of 163.84 MHz
(6.1035 ns, 128 times the chip rate) instead of 138.24 MHz. It keeps
B0's function, registers, ports, clock gates and spare cells, and
``clk_fabric`` stays at 100 MHz. F1 replaces B0 in the same place on a
chip whose clock plan gives the engine 163.84 MHz, and every set then
takes 84% of B0's time.

This section describes F1's second layout, which supersedes the first
layout of release 1.6 (commit ``a7b23b1``) with the same RTL. It is built
by the flow of commit ``9dfb5b7`` in ``build/f1/flow``. Its GDS (SHA-256
``eeb46839...``) was signed off by ``signoff run signoff/rscp_f1.toml
--record`` at commit ``3abd743`` (``make f1-signoff-command``) with
SIGNOFF PASS in 29 checks. The views of section 12.4 come from ``make
views-f1`` on that layout (``final.odb`` with SHA-256 ``3f3215be...``),
and the model figures of section 12.5 from ``make f1-views-compare``
beside B0's views of section 10. Both ran at commit ``3abd743`` (*Hand-off
views of F1*, ``runs/f1_views.rst``, section 9). The first layout's
figures stand beside the second's in the tables of sections 12.3 to
12.5.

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

The drop-in and window scripts were also run by hand on these views with
B0's abstract of section 10 as the reference and passed 6 of 6 and 7 of
7, so F1's pins, outline and obstructions inside the edge band are equal
to B0's. Software written for B0 runs on F1, since the registers and
their behaviour are B0's.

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
``u_capture.cap_done$_DFF_PP0_/CLK`` for ``clk_core`` and
``u_ahb.ahb_hrdata[31]$_DFFE_PN0P_/CLK`` for ``clk_fabric`` on the second
layout. F1 must therefore be timed with its own files, those of the
layout it is given.

12.3 Figures from F1's sign-off
-------------------------------

The chip plans F1 with the figures of its own sign-off at ``3abd743``,
and not with B0's of section 10.5. They are compared with the first
layout's and B0's in *Sign-off figures of B0, F1 first and F1 second*
(``runs/f1_compare.rst``, ``make f1-compare-signoff`` at ``a8ae1c6``). The mean
insertion delay of each clock at its sinks (8,715 of ``clk_core`` and
110 of ``clk_fabric``) and the skew over those sinks are listed in the
following table, in ns, insertion then skew.

==============  ===============  ============  ============  ============
Clock           Corner           F1 second     F1 first      B0
==============  ===============  ============  ============  ============
``clk_core``    slow_1p08V_125C  1.913, 0.190  1.833, 0.219  1.856, 0.177
``clk_core``    typ_1p20V_25C    1.223, 0.153  1.167, 0.172  1.183, 0.139
``clk_core``    fast_1p32V_m40C  0.829, 0.135  0.784, 0.133  0.799, 0.131
``clk_fabric``  slow_1p08V_125C  0.355, 0.027  0.364, 0.063  0.337, 0.038
``clk_fabric``  typ_1p20V_25C    0.221, 0.017  0.227, 0.039  0.212, 0.025
``clk_fabric``  fast_1p32V_m40C  0.147, 0.011  0.150, 0.025  0.142, 0.016
==============  ===============  ============  ============  ============

The registers at the ports lie within 0.097 ns of the mean arrival of
their clock at the slow corner (first layout 0.095 ns, B0 0.075 ns), and
the clock slew at the typical corner is at most 68 ps. The project's
clock report (``make f1-clock`` on the same layout) reads 1.775 ns of mean
insertion and 0.229 ns of skew over 8,681 register clock pins at the
slow corner (first layout 1.704 and 0.198 ns), and 1.777 to 1.828 ns at
the 34 flops of ``res_*`` and ``irq``. The slack of both modes is listed
in the following table, in ns, setup and hold.

===============  ==============  ===============  ==============  ===============
Corner           Second func     Second shift     First func      First shift
===============  ==============  ===============  ==============  ===============
slow_1p08V_125C  +0.544, +0.284  +27.143, +0.284  +0.550, +0.265  +27.118, +0.266
typ_1p20V_25C    +1.045, +0.199  +28.239, +0.199  +1.037, +0.125  +28.182, +0.125
fast_1p32V_m40C  +1.338, +0.115  +28.804, +0.115  +1.326, +0.053  +28.771, +0.053
===============  ==============  ===============  ==============  ===============

The same run gave 33.65 mW at the typical corner on the workload, 9.07 mW
of it in the clock network. At B0's energy per core cycle B0's 28.79 mW
becomes 34.12 mW at 163.84 MHz, and the engine's limit is 36.0 mW. The
figures are listed in the following table. The totals and the energy per
cycle are those of *Power of B0, F1 first and F1 second by class and
unit* (``runs/power_f1.rst``, ``make f1-power-table`` at ``a8ae1c6``),
which gives the power by class, and the clock network is sign-off's
figure, B0's scaled by 163.84/138.24.

=========================  =========  ========  =====  ================
Figure                     F1 second  F1 first  B0     B0 at 163.84 MHz
=========================  =========  ========  =====  ================
total, mW                  33.65      34.67     28.79  34.12
clock network, mW          9.07       9.94      7.47   8.85
energy per core cycle, pJ  205.4      211.6     208.2  208.2
=========================  =========  ========  =====  ================

The static IR drop with ideal supplies on every TopMetal1 pin shape is
listed in the following table against the 2% of section 7.

====  ====================  ===================  ================================
Rail  Block, second layout  Block, first layout  Left to the chip, up to the pins
====  ====================  ===================  ================================
VDD   0.152%, 1.82 mV       0.210%, 2.52 mV      1.848%, 22.18 mV
VSS   0.154%, 1.85 mV       0.191%, 2.29 mV      1.846%, 22.15 mV
====  ====================  ===================  ================================

As for A0, the block's figure holds only if the chip feeds every
TopMetal1 strap along its length.

12.4 Hand-off views
-------------------

``make views-f1`` writes the files of section 2.1 from the layout in
``build/f1/flow`` into ``build/views/f1``, with ``MANIFEST.txt``. There is
no ``spare_usage.rst``, because F1 uses none of its 1,848 spare cells
(168 groups). The files are written by A0's view scripts with F1's
settings and with F1's own constraints in each mode,
``constraints/f1/rscp_f1_func.sdc`` and
``constraints/f1/rscp_f1_shift.sdc``. Each corner's timing model and
parasitics come from a session of their own, as in section 2.2. F1's
constraints source A0's clock and port files, and the timing models are
written from a copy of both folders without ``set_driving_cell``. B0's
script cuts the window out of the written abstract. On this layout it cut
6 Metal4, 5 Metal5 and 1 TopMetal1 rectangles into 14, 12 and 4 pieces.

The files handed over are listed in the following table with their size
and the first digits of their SHA-256, from ``MANIFEST.txt``.
``rscp.gds`` is the signed-off GDS, and ``rscp.v`` equals the layout's
``final.v``.

=============================  ===========  ===============
File                           Bytes        SHA-256
=============================  ===========  ===============
``rscp.gds``                   86,338,342   ``eeb46839...``
``rscp.lef``                   708,766      ``83fb8314...``
``rscp.v``                     9,685,710    ``db204ec5...``
``rscp_spares.tsv``            96,005       ``25b57a36...``
``rscp_func.sdc``              116,276      ``269f2235...``
``rscp_shift.sdc``             116,535      ``9aed6fa1...``
``rscp_slow_1p08V_125C.lib``   614,082      ``19252afc...``
``rscp_typ_1p20V_25C.lib``     619,769      ``63ebc2a6...``
``rscp_fast_1p32V_m40C.lib``   623,418      ``44ed89c9...``
``rscp_slow_1p08V_125C.spef``  105,634,050  ``9fd80a2a...``
``rscp_typ_1p20V_25C.spef``    105,634,044  ``386e33cb...``
``rscp_fast_1p32V_m40C.spef``  105,634,050  ``c5b3ccd9...``
=============================  ===========  ===============

The target reads the layout as it stands and never builds it, and the
variable ``F1_VIEWS_SOURCE`` names another layout folder. It stops when a
file of the layout is missing, when ``final.gds`` is older than
``final.odb``, when the layout's stamp ``final.sha`` is newer than
``final.odb`` (a layout still being built), when a settings file or
constraint differs from the one that ``final.sha`` names, or when the
layout changed while the views were written. The manifest names F1's
sign-off run only where that run gave SIGNOFF PASS on the same GDS, and
it names the run at ``3abd743``.

The checks are B0's (section 10.2): A0's view check on the abstract as
written with the periods of F1's constraints and no spare used, the
window of the abstract, the window of the GDS, and the drop-in against
A0's abstract (``build/views/a0/rscp.lef``, SHA-256 ``91a587e5...``).
Every check passed, 61 of 61: 44 of A0's view check, 7 and 4 of the
window checks and 6 of the drop-in check. Each check and each stop of
the target was seen to fail once on a bad input, as the run record
lists.

The view sessions gave the setup and hold slack of mode ``func`` listed
in the following table, in ns. Their setup lies 0.040 to 0.067 ns above
sign-off's and their hold 0.025 to 0.038 ns below it, and the figures of
section 12.3 are those to plan with.

===============  ===============  ==============  ==============
Corner           F1 second views  F1 first views  B0 views
===============  ===============  ==============  ==============
slow_1p08V_125C  +0.584, +0.256   +0.551, +0.114  +0.853, +0.308
typ_1p20V_25C    +1.112, +0.161   +1.074, +0.084  +1.848, +0.168
fast_1p32V_m40C  +1.388, +0.090   +1.348, +0.057  +2.248, +0.092
===============  ===============  ==============  ==============

12.5 Timing models against B0
-----------------------------

``make f1-views-compare`` (``flow/f1/views_compare.py``) reads the timing
models of F1 and B0 at the three corners from their checked views and
prints, for each group of ports, the clock-to-output and the input setup
beside B0's. It fails when a manifest, model, corner, port group or arc
is missing, or when a line of a model cannot be parsed. The first
layout's figures are those of the same target on its views (*Hand-off
views of F1*, section 8).

The clock ports of each model are listed in the following table, with the
period of the written constraints and the model's minimum period at the
slow, typical and fast corners, in ns. The minimum period is the
shortest at which every path inside the block meets setup at that corner.

==============  =========  ========================  =======================  =========  ===================
Clock           F1 period  F1 second minimum period  F1 first minimum period  B0 period  B0 minimum period
==============  =========  ========================  =======================  =========  ===================
``clk_core``    6.1035     5.519, 3.498, 2.337       5.495, 3.490, 2.352      7.2338     6.381, 4.009, 2.687
``clk_fabric``  10.0       3.402, 2.204, 1.523       3.289, 2.139, 1.481      10.0       4.052, 2.604, 1.768
==============  =========  ========================  =======================  =========  ===================

The clock-to-output of each output group is listed in the following
table, in ns, as the least and greatest over the group's pins at 20 fF
and the least input slew, on the late arcs. Each figure counts from the
clock pin, so it holds the insertion delay of the launching flop.

================================  ======  ==============  ==============  ==============
Outputs, clock                    Corner  F1 second       F1 first        B0
================================  ======  ==============  ==============  ==============
``res_valid``, ``clk_core``       slow    2.358           2.763           2.714
``res_valid``, ``clk_core``       typ     1.457           1.694           1.655
``res_valid``, ``clk_core``       fast    0.953           1.089           1.055
``res_data`` (32), ``clk_core``   slow    2.270 to 2.338  2.273 to 2.661  2.589 to 2.922
``res_data`` (32), ``clk_core``   typ     1.408 to 1.445  1.413 to 1.624  1.592 to 1.771
``res_data`` (32), ``clk_core``   fast    0.929 to 0.947  0.929 to 1.037  1.025 to 1.120
``irq``, ``clk_core``             slow    2.253           2.747           2.710
``irq``, ``clk_core``             typ     1.414           1.707           1.658
``irq``, ``clk_core``             fast    0.938           1.124           1.061
AHB outputs (34), ``clk_fabric``  slow    0.861 to 1.189  0.852 to 1.205  0.834 to 1.065
AHB outputs (34), ``clk_fabric``  typ     0.535 to 0.719  0.528 to 0.728  0.519 to 0.657
AHB outputs (34), ``clk_fabric``  fast    0.352 to 0.456  0.347 to 0.463  0.342 to 0.427
``scan_out`` (8), ``clk_core``    slow    2.943 to 4.209  2.810 to 3.948  2.719 to 3.574
``scan_out`` (8), ``clk_core``    typ     1.818 to 2.521  1.728 to 2.356  1.664 to 2.158
``scan_out`` (8), ``clk_core``    fast    1.174 to 1.577  1.107 to 1.469  1.071 to 1.356
``scan_out[8]``, ``clk_fabric``   slow    2.602           2.696           1.351
``scan_out[8]``, ``clk_fabric``   typ     1.532           1.585           0.864
``scan_out[8]``, ``clk_fabric``   fast    0.943           0.975           0.584
================================  ======  ==============  ==============  ==============

Each of the 34 outputs of ``res_*`` and ``irq`` is driven by its
register beside the pin through one port buffer (``sg13g2_buf_1``) and
no other cell. The register's internal and scan loads hang on a branch
buffer of their own, where hold repair may add cells. ``make
f1-port-paths`` on this layout counts one ``sg13g2_buf_1`` on each of the
34 paths, reads the latest clock-to-output at the slow corner as
2.588 ns (``res_valid``), by the flow's own timing from the ``clk_core``
port, and the worst hold on the branches as +0.228 ns at the fast corner
(``res_data[2]``). The delay cell of the first layout's ``irq`` path is
gone.

So ``res_valid`` now leaves 0.41 ns and ``irq`` 0.49 ns earlier than on
the first layout at the slow corner, and ``res_data`` up to 0.32 ns
earlier. All three leave earlier than in B0 at every corner, by 0.32 to
0.58 ns at the slow corner and 0.10 to 0.17 ns at the fast corner, where
``res_valid`` leaves at 0.953 ns, ``irq`` at 0.938 ns and the earliest
``res_data`` bit at 0.929 ns. The AHB outputs leave up to 0.12 ns later
than in B0, well inside their 4.5 ns budget on the 10 ns period. The
scan outputs on ``clk_core`` leave up to 0.64 ns later than in B0, and
only the tester reads them.

The setup at the input pins of each input group is listed in the
following table, in ns, as the least and greatest over the group's pins
at the least clock and data slews. A negative setup lets the data arrive
after the clock edge at the pin, because the clock reaches the capturing
flops through the tree. ``ahb_htrans[0]`` has no setup, since the slave
reads only bit 1 of ``ahb_htrans``.

===============================  ======  ================  ================  ================
Inputs, clock                    Corner  F1 second         F1 first          B0
===============================  ======  ================  ================  ================
``smp_*`` (98), ``clk_core``     slow    -0.854 to -0.094  -0.806 to -0.092  -0.916 to +0.272
``smp_*`` (98), ``clk_core``     typ     -0.542 to -0.122  -0.510 to -0.143  -0.570 to +0.086
``smp_*`` (98), ``clk_core``     fast    -0.365 to -0.122  -0.346 to -0.149  -0.376 to -0.022
``res_ready``, ``clk_core``      slow    -0.551            -0.488            +0.111
``res_ready``, ``clk_core``      typ     -0.348            -0.304            +0.056
``res_ready``, ``clk_core``      fast    -0.243            -0.210            +0.038
AHB inputs (56), ``clk_fabric``  slow    +0.366 to +0.926  +0.353 to +0.965  +0.346 to +0.921
AHB inputs (56), ``clk_fabric``  typ     +0.216 to +0.573  +0.221 to +0.597  +0.214 to +0.571
AHB inputs (56), ``clk_fabric``  fast    +0.132 to +0.369  +0.134 to +0.381  +0.130 to +0.369
===============================  ======  ================  ================  ================

At the slow corner the latest setup of the samples falls by 0.37 ns and
that of ``res_ready`` by 0.66 ns against B0, and the AHB inputs need up
to 0.02 ns more.

12.6 Known limits of F1
-----------------------

- F1's ``clk_core`` skew (0.229 ns by the project's clock report, 0.190 ns
  by sign-off), its insertion by sign-off's measure (1.913 ns) and the
  result registers' insertion (1.828 ns) exceed A0's 0.183 and 1.788 ns,
  and they stay listed in ``signoff/pending``. The chip balances its
  clocks with F1's own figures of section 12.3.
- ``res_data``, ``res_valid`` and ``irq`` leave earlier than in B0 at
  every corner (section 12.5), so a chip that timed B0 or F1's first
  layout must time hold at its receiving registers again with these
  models.
- No chip-level flow has read F1's views.
- The timing models cover mode ``func``, as for A0 (section 9).
- The window checks read the window from B0's layout settings, as for B0
  (section 10.7).
