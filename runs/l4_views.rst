Hand-off views of L4
====================

``make views-l4`` (``flow/l4_views.mk``) writes L4's views with A0's view
scripts and L4's settings, opens the monitor window with B0's script and
checks the result in three parts: A0's view check on the abstract as
written, the window check of ``flow/l4/views_monitor.py`` and the pin
check of ``flow/l4/views_pins.py`` against the routed DEF. It was last run
on L4's signed-off layout of commit ``ce8c37b`` (section 1). The layout engineer reran
``build/l4/flow`` often, so the target was developed on copies of its
final files in ``build/l4/views_dev`` (section 2).

1. Views of the signed-off layout
---------------------------------

``make views-l4`` at commit ``bf9c8f6``, with a clean work tree, built the
views of the layout in ``build/l4/flow`` into ``build/l4/views`` in 41 s,
with three corner sessions, two constraint sessions and three check
sessions. The layout is that of commit ``ce8c37b``, with every pin on its
layer of A0's abstract, signed off by ``make l4-signoff-command`` with
``--record`` (SIGNOFF PASS), and its ``final.odb`` has SHA-256
``e7d56be8...``. Every settings file and constraint equalled the one that
its ``final.sha`` names. The manifest names the sign-off::

    rscp hand-off views, derivative L4
    commit bf9c8f683127340ea4f1ac1544f8e4d0a1c91d4d
    layout e7d56be82320af1920cc73de636bf2b450a383209b66bbd5975c7f15681be477  build/l4/flow/final.odb
    signed off: SIGNOFF PASS of rscp_l4 in build/l4/signoff/rscp_l4, commit ce8c37b, on this GDS and DEF

The files are listed in the following table, from ``MANIFEST.txt``.

===============================  ===========  ==================================
File                             Bytes        Note
===============================  ===========  ==================================
``rscp.gds``                     108,600,634  same hash as ``final.gds`` and as
                                              the sign-off run's GDS
``rscp.lef``                     845,914      window open, 247 signal pins, VDD,
                                              VSS
``rscp.v``                       12,755,029   same as ``final.v``
``rscp_spares.tsv``              131,493      2,519 spare cells, all free
``rscp_func.sdc``                124,481
``rscp_shift.sdc``               124,756
``rscp_slow_1p08V_125C.lib``     798,792
``rscp_typ_1p20V_25C.lib``       803,944
``rscp_fast_1p32V_m40C.lib``     805,079
``rscp_<corner>.spef``           137,385,596  three corners, 93,810 nets
                                 to 780
===============================  ===========  ==================================

The window script cut the abstract as written::

    window Metal4: 5 obstruction rectangles over the window, cut into 12
    window Metal5: 3 obstruction rectangles over the window, cut into 8
    window TopMetal1: 1 obstruction rectangles over the window, cut into 4

Every check passed, 59 of 59: A0's view check 44, the window check 10 and
the pin check 5. Some lines of ``check.txt``::

    PASS pin shapes equal the database's (407 shapes of 249 pins)
    PASS rscp_func.sdc alone gives the slack of the signed-off constraints (setup, hold: 0.6593 0.2429 ns read back, 0.6593 0.2429 ns written)
    PASS keep-out (757.6 817.1 907.6 967.1) holds no device or Metal1/Metal2/Metal3 shape in the GDS
    PASS A0 uses no spare (0 used)
    PASS window inside the keep-out (757.610 817.080 907.610 967.080), 34.390 61.320 86.810 59.880 um from its west, south, east and north edges
    PASS window between two TopMetal1 straps over its full height: VDD x 783 to 787 um west, VSS x 828 to 832 um east
    PASS inside 10 um of the edges, open only over the keep-out on Metal1/Metal2/Metal3 and over the window on Metal4/Metal5 (um2 open: Metal1 22500.0, Metal2 22500.0, Metal3 22500.0, Metal4 829.4, Metal5 829.4)
    PASS GDS window (792.000 878.400 820.800 907.200) holds no Metal4/Metal5/TopMetal1/Via3/Via4/TopVia1 shape
    PASS  outline of rscp, SIZE 2378.88 BY 1784.16 at ORIGIN 0 0, equals the DEF's die (0 0) (2378.88 1784.16)
    PASS  signal pin shapes equal the DEF's, 247 shapes on 247 pins
    PASS  supply pin shapes equal the DEF's on TopMetal1, 160 shapes on 2 pins
    views check l4: A0 exit 0, window exit 0, pins exit 0

The pin check's edge summary, which the integration notes give in section
11.1::

    edge    pins  centres (um)             layers                   ports
    west      98  y 643.020 to 1141.140    Metal3 48, Metal5 50     smp_data smp_sof smp_valid
    east      35  y 643.020 to 1141.140    Metal3 32, Metal5 3      irq res_data res_ready res_valid
    south     20  x 10.080 to 93.120       Metal2 16, Metal4 4      scan_en scan_in scan_out test_mode
    north     94  x 10.080 to 196.800      Metal2 71, Metal4 23     ahb_haddr ... clk_core clk_fabric rst_core_n

The view sessions gave the following slack in mode ``func``, setup and
hold in ns, against the sign-off run on the same layout.

=================  ==============  ==============
Corner             Views           Sign-off
=================  ==============  ==============
slow_1p08V_125C    +0.659, +0.233  +0.565, +0.257
typ_1p20V_25C      +1.701, +0.119  +1.673, +0.167
fast_1p32V_m40C    +2.166, +0.064  +2.146, +0.106
=================  ==============  ==============

The views scale one nominal extraction where sign-off extracts each
corner, and at the slow corner they read 94 ps more setup slack than
sign-off, where A0's views read less. The integration notes list this
among L4's limits.

Before that, the same target at commit ``b0a50d9`` had built the views
of the layout of ``42dccc4``, then signed off, in 37 s with 59 of 59
checks and a manifest naming that sign-off. That layout had 103 pins on
the other layer of their edge than in A0 (``clk_core`` on Metal4), which
the integration notes at ``bbb4d0e`` reported. The layout of ``8c52db6``
put every pin back on its A0 layer, its first sign-off failed the
electrical check on a clock net's fanout, and ``ce8c37b`` is the layout
signed off after the fix.

2. Runs on copied layouts
-------------------------

The runs are listed in the following table. Each full run took 50 to
58 s on the machine's shared cores, with three corner sessions, two
constraint sessions and three check sessions.

===================================  ==========================================  ==========================
Layout copied                        Result                                      Checks
===================================  ==========================================  ==========================
Layout of ``696660e`` (two route     stopped in the slow corner's session:       none run
markers)                             ``RCX-0577 2 faults of the layout; no
                                     parasitics are kept``
Layout of the work tree after        all views written; the pin check failed     58 of 59, then 59 of 59
``949b8a2`` (0 markers)              on the abstract's missing ``ORIGIN``
Layout of ``0e56777``, views from    the window check failed: the work tree's    58 of 59
the work tree                        settings had moved the window 7.2 um
                                     north since the layout was built
Layout of ``0e56777``, views from    all views written                           59 of 59
an export of ``0e56777`` with the
view scripts of ``52ddbc1``
Layout of ``83b958c`` (236 steps),   all views written                           59 of 59
views from an export of ``83b958c``
===================================  ==========================================  ==========================

The abstract writer gives no ``ORIGIN`` statement, which LEF takes as
0 0, and the first pin check required the statement. The check now takes
a missing ``ORIGIN`` as 0 0 and still fails on any other.

The third run showed that views of a layout can mix settings. The views
read the keep-out and the window from the settings again, and the work
tree held the layout engineer's next window (y 878.4 to 907.2 um) while
the layout had the window of ``0e56777`` (y 871.2 to 900.0 um)::

    FAIL GDS window (792.000 878.400 820.800 907.200) holds no Metal4/Metal5/TopMetal1/Via3/Via4/TopVia1 shape: Metal5 10

Since commit ``52ddbc1`` the target first compares every settings file
and constraint of the views with the hash that the layout's last stamp
(``final.sha``) names, and stops on the first that differs::

    views l4: flow/l4/settings.tcl is not the one the layout was built with (build/l4/views_dev/final.sha)

The next run therefore read an export of commit ``0e56777`` (``git
archive``) with the view scripts of ``52ddbc1`` copied in, and wrote into
``build/l4/views_dev/views``. Its manifest gives ``commit unknown``,
because the export is not a repository. Its ``final.odb`` has SHA-256
``64d113f3...``, and its figures stood in the integration notes at
commit ``19e40ce`` as provisional ones. The layout of ``83b958c`` was
taken the same way into ``build/l4/views_83b958c`` (66 s).

3. Views of the layout of 0e56777
---------------------------------

These views were the first complete set from a committed layout, which
misses its clock targets and was superseded by the signed-off layout.

The files are listed in the following table, from ``MANIFEST.txt``.

===============================  ===========  ==================================
File                             Bytes        Note
===============================  ===========  ==================================
``rscp.gds``                     111,693,750  same hash as ``final.gds``
``rscp.lef``                     782,085      window open, 247 signal pins, VDD,
                                              VSS
``rscp.v``                       12,821,388   same as ``final.v``
``rscp_spares.tsv``              125,851      2,409 spare cells, all free
``rscp_func.sdc``                124,667
``rscp_shift.sdc``               124,942
``rscp_slow_1p08V_125C.lib``     805,609
``rscp_typ_1p20V_25C.lib``       809,637
``rscp_fast_1p32V_m40C.lib``     811,045
``rscp_<corner>.spef``           141,125,619  three corners, 95,458 nets
                                 to 627
===============================  ===========  ==================================

The window script cut the abstract as written::

    window Metal4: 6 obstruction rectangles over the window, cut into 14
    window Metal5: 3 obstruction rectangles over the window, cut into 8
    window TopMetal1: 1 obstruction rectangles over the window, cut into 4

Every check passed, 59 of 59: A0's view check 44, the window check 10 and
the pin check 5. Some lines of ``check.txt``::

    PASS abstract size 2358.72 x 1769.04 um, die 2358.72 x 1769.04 um
    PASS pin shapes equal the database's (403 shapes of 249 pins)
    PASS rscp_func.sdc alone gives the slack of the signed-off constraints (setup, hold: 0.5821 0.2948 ns read back, 0.5821 0.2948 ns written)
    PASS keep-out (750.6 809.5 900.6 959.5) holds no device or Metal1/Metal2/Metal3 shape in the GDS
    PASS A0 uses no spare (0 used)
    PASS window inside the keep-out (750.550 809.520 900.550 959.520), 41.450 61.680 79.750 59.520 um from its west, south, east and north edges
    PASS window between two TopMetal1 straps over its full height: VDD x 783 to 787 um west, VSS x 828 to 832 um east
    PASS inside 10 um of the edges, open only over the keep-out on Metal1/Metal2/Metal3 and over the window on Metal4/Metal5 (um2 open: Metal1 22500.0, Metal2 22500.0, Metal3 22500.0, Metal4 829.4, Metal5 829.4)
    PASS GDS window (792.000 871.200 820.800 900.000) holds no Metal4/Metal5/TopMetal1/Via3/Via4/TopVia1 shape
    PASS  outline of rscp, SIZE 2358.72 BY 1769.04 at ORIGIN 0 0, equals the DEF's die (0 0) (2358.72 1769.04)
    PASS  signal pin shapes equal the DEF's, 247 shapes on 247 pins
    PASS  supply pin shapes equal the DEF's on TopMetal1, 156 shapes on 2 pins
    views check l4: A0 exit 0, window exit 0, pins exit 0

The view sessions gave the following slack in mode ``func``, setup and
hold in ns, and the clock-to-output of ``res_valid`` at 20 fF.

=================  ==============  ==================
Corner             Setup, hold     ``res_valid`` (ns)
=================  ==============  ==================
slow_1p08V_125C    +0.582, +0.243  3.256
typ_1p20V_25C      +1.826, +0.168  2.025
fast_1p32V_m40C    +2.219, +0.088  1.337
=================  ==============  ==================

No sign-off report of L4 existed, so the manifest names no sign-off, and
the target printed ``views l4: no sign-off report in
/var/cache/rscp-build/l4/signoff/rscp_l4``.

4. Bad inputs
-------------

The new checks were run on altered copies under
``build/l4/views_dev/trials``. The pin and window checks were called on
altered abstracts, DEFs, settings and GDS beside the views of the work
tree's layout after ``949b8a2``, and the target itself on a layout folder
of links and copies. The results are listed in the following table.

==========================================  ================================================
Alteration                                  Result
==========================================  ================================================
``clk_core`` moved 0.48 um in the LEF       pin check 1 fail
``clk_core`` on Metal4 in the LEF           pin check 1 fail
``irq`` left out of the LEF                 pin check 1 fail (names)
LEF ``SIZE`` of the 235-step outline        pin check 1 fail (outline)
LEF ``ORIGIN 0.48 0``                       pin check 1 fail (outline)
DEF die 10.08 um wider                      pin check 1 fail (outline)
DEF VDD TopMetal1 shape 1 um longer         pin check 1 fail (supply shapes)
DEF missing                                 pin check fails
Metal5 obstruction 2 x 2 um in the window   window check 3 fail, and ``make views-l4``
                                            stops with no manifest
Via4 obstruction 0.5 x 0.5 um in the        window check 2 fail
window
Abstract as written handed over             window check 3 fail
Metal4 and Metal5 rectangles west of the    window check 2 fail (3,131 and 10,283 um2
window left out                             more open)
Window over the VDD strap (x 777.6 to       window check 6 fail
806.4)
Window across the keep-out's east edge      window check 6 fail
(x 885.6 to 914.4)
B0's window box on L4                       window check 6 fail
Settings without ``window_least_size``      window check fails
GDS with a Metal4 wire 0.2 x 2 um in the    window check 1 fail
window
``final.gds`` older than ``final.odb``,     target stops before any view
``final.gds`` missing
``flow/l4/settings.tcl`` changed since the  target stops before any view
layout was built
``final.v`` changed after the checks        manifest refused
(``-o`` on the stamp)
==========================================  ================================================

Some of the failing lines were::

    FAIL  signal pin shapes equal the DEF's, 247 shapes on 247 pins: clk_core lacks Metal2 (150.14 1768.32 150.34 1769.04), clk_core has Metal4 (150.14 1768.32 150.34 1769.04)
    FAIL  outline of rscp, SIZE 2368.80 BY 1776.60 at ORIGIN 0 0, equals the DEF's die (0 0) (2358.72 1769.04)
    FAIL  supply pin shapes equal the DEF's on TopMetal1, 156 shapes on 2 pins: VDD lacks TopMetal1 (2313 1767.4 2317 1770.04), VDD has TopMetal1 (2313 1767.4 2317 1769.04)
    FAIL abstract holds no obstruction or pin shape over the window on Metal4/Metal5/TopMetal1/Via3/Via4/TopVia1: Via4 1 obstructions, 0 pin shapes
    FAIL inside 10 um of the edges, open only over the keep-out on Metal1/Metal2/Metal3 and over the window on Metal4/Metal5 (um2 open: Metal1 22500.0, Metal2 22500.0, Metal3 22500.0, Metal4 3960.3, Metal5 11112.5): Metal4 3130.859 um2 more open, 0.000 um2 less, Metal5 10283.070 um2 more open, 0.000 um2 less
    FAIL window between two TopMetal1 straps over its full height: VSS x 738 to 742 um west, VSS x 828 to 832 um east: VDD x 783 to 787 um crosses it
    FAIL GDS window (792.000 871.200 820.800 900.000) holds no Metal4/Metal5/TopMetal1/Via3/Via4/TopVia1 shape: Metal4 1
    views l4: build/l4/views_dev/trials/src_old/final.gds is older than final.odb
    views l4: the layout or a view script changed during the run; make views-l4 again

The manifest's sign-off line was tried with report files written by hand
beside the views of the same copy, with ``L4_VIEWS_SIGNOFF`` pointing at
them. Only the first case of the following table names a sign-off.

==========================================  ================================================
Report                                      Manifest
==========================================  ================================================
``rscp_l4``, PASS, same GDS and DEF         ``signed off: SIGNOFF PASS of rscp_l4 in ...,
                                            commit abc1234, on this GDS and DEF``
``rscp_l4``, PARTIAL, two checks not run    nothing on sign-off
``rscp_l4``, OPEN                           nothing on sign-off
``rscp_l4``, PASS, another GDS              nothing on sign-off
``rscp_l4``, PASS, another DEF              nothing on sign-off
``rscp_b0``, PASS, same GDS and DEF         nothing on sign-off
==========================================  ================================================

The layout engineer's first sign-off try of L4 (``build/l4/signoff/try_1``,
SIGNOFF FAIL on the layout of ``0e56777``) gave a real case. Called by
hand with that folder, the manifest script named no sign-off for the views
of ``0e56777`` (``verdict FAIL``), nor for those of the signed-off layout
(``verdict FAIL, another GDS, another DEF``).

The first pin-move trial also moved ``ahb_hreadyout``, whose Metal4 pin
stands on the same rectangle as ``clk_core``'s Metal2 pin, and a first
Via4 trial left the abstract unchanged and passed. Both were redone with
the alteration confined to the one pin or to the obstructions.

5. Not checked
--------------

No chip-level flow has read L4's views. The views of ``0e56777`` and
``83b958c`` were written from exports, not from the work tree. The pin
check compares the abstract with the DEF, and A0's view check compares it
with the database. Neither compares it with the chip's floorplan, which
L4's integrator has not given. The window and pin checks were not run on
a layout whose pins or window the router had moved, since no such layout
was built. The signed-off layout misses four clock targets, which
``signoff/pending`` lists, and its views carry those figures to the chip.
``make -n views-a0``, ``make -n views-b0`` and ``make -n l4-final`` print
the same commands with and without the include of ``flow/l4_views.mk``.
