Pin check of derivative L4
==========================

1. Design
---------

``make l4-check`` holds L4's placed layout to its floorplan, pin, scan and
spare rules. It runs one script, ``flow/l4/check_floorplan.tcl``, with
L4's settings over A0's and B0's. The script gives the 15 verdicts that
the target gave before, by the same names and in the same figure format
and order: the ten of A0's check (macro orientation, macro spacing,
keep-out, pin sides, routing layers, utilization, region utilization,
scan chains, spare share, spare distance) and the five of L4's own (pin
layers, pin stretches, window size, window obstructions, window grid).
A0's check (``flow/check_floorplan.tcl``) is no longer run on L4. The
target passes only when the script exits with status 0 and its log ends
with ``L4 floorplan check: all passed``.

Until commit a779c22 the target ran A0's check and then L4's, and A0's
pin-side verdict failed on ``clk_core``, because A0's north span ends at
the first macro of row N1 and the pin stands in that row's east gap. The
target overruled that one line (``L4_A0_CHECK_EXCEPTION``), so a passing
log held a FAIL line. The overrule is gone.

2. Pin rule
-----------

Every signal pin belongs to one group of ``pin_groups``. A pin passes
``pin sides`` when its box touches its group's edge, lies within the
span of that edge, and stands on a layer from Metal2 to Metal5. A group
named in ``pin_gaps`` (``clock``, which holds ``clk_core`` alone) spans
the gap between the two macros named there instead of its edge's span.
``pin stretches`` holds each pin's centre 10 um (``pin_edge_margin``)
inside its span, and ``pin layers`` holds each pin to its layer in A0's
abstract (``flow/b0/pins_a0.tsv``). The spans of the placed layout are
listed in the following table.

=======  =====  =============================  ========================  ====
Group    Edge   Span                           Figure (um)               Pins
=======  =====  =============================  ========================  ====
samples  west   beside the band (rows A, B)    y 632.72 to 1,151.44      98
results  east   beside the band (rows A, B)    y 632.72 to 1,151.44      35
host     north  corner to ``bank4`` (row N1)   x 0 to 211.57             93
clock    north  ``spec3`` to ``bank6`` (N1)    x 1,593.46 to 1,676.05    1
test     south  corner to ``bank0`` (row S1)   x 0 to 103.57             20
=======  =====  =============================  ========================  ====

The spans and the gap are found by query from the placed macros, and no
setting was added or changed.

3. Result on the placed layout
------------------------------

``make l4-check`` was run from a clean export of commit a779c22 (``git
archive``) with ``L4_FLOW`` set to a copy of L4's placed layout, and with
``-o`` on its ``3_place.odb`` so that no stage was rebuilt. The layout is
the placement of the build folder (``3_place.def``, SHA-256
``5bb2c354a731e821``), made by ``make l4-place`` with the stage scripts of
6d94dd1 and a ``flow/l4/settings.tcl`` that differed from 6d94dd1's only
in clock-tree settings. The target exits with 0 in 2.1 s and prints::

    PASS  macro orientation      16 macros, N or FS with pins to their street
    PASS  macro spacing          closest 10.00 um (cap_dw0-cap_mid0), at least 10.0
    PASS  keep-out               (757.6 817.1 907.6 967.1): 0 cells or rows, 0 grid shapes on Metal1/Metal2/Metal3, blockages missing: none
    PASS  pin sides              247 pins on their edges and Metal2-Metal5; misplaced: none
    PASS  routing layers         signals Metal2-Metal5, clocks Metal2-Metal5
    PASS  utilization            49.2% placed, 53.4% with 8.5% for tree, hold and repair; target 53 +- 1
    PASS  region utilization     street_s 53.1%, band 54.2%, street_n 54.1%, gap_west 30.6%, gap_east 0.0%; at most 60% (+2)
    PASS  scan chains            8 core chains of 1330 1331 flops (spread 0.08%), fabric chain 112, 0 flops off the chains
    PASS  spare share            225 groups, 48989 um2, 3.18% of the final estimate
    PASS  spare distance         farthest logic cell 95.0 um from a group (u_estimator.u_spectra.spec1.u_macro_11221), at most 100
    PASS  pin layers             247 pins of A0's abstract; on another layer: none
    PASS  pin stretches          host 93, clock 1, results 35, test 20, samples 98 on their stretches; astray: none
    PASS  window size            (792.0 878.4 820.8 907.2), 28.8 x 28.8 um, inside the keep-out; at least 20 x 20
    PASS  window obstructions    routing obstructions on Metal4/Metal5/TopMetal1; missing on: none
    PASS  window grid            0 grid shapes on Metal4/Metal5/TopMetal1/Via3/Via4/TopVia1 inside; TopMetal1 straps end at x 787.00 west and begin at x 828.00 east
    L4 floorplan check: all passed

The same target from a clean export of 6d94dd1 on the same copy gave the
same 15 verdict lines but for ``pin sides``. Both runs are compared in the
following table.

==========================  =====================================  =======================
Item                        6d94dd1                                a779c22
==========================  =====================================  =======================
Scripts run                 A0's check, then L4's                  L4's check
``pin sides``               ``FAIL ... misplaced: clk_core``       ``PASS ... misplaced:
                                                                   none``
FAIL lines in a passing     1, overruled by the target             0
log
Other 14 verdicts           PASS                                   PASS, same figures
Exit status                 0                                      0
==========================  =====================================  =======================

4. Seen to fail
---------------

Every verdict was seen to fail on a bad input. The trial layouts are
copies of the placed layout, each with one small database edit made by
the layout tool and written as a DEF, and the check read them through
``CHECK_DEF``. Routing layers and window size are judged from the
settings, so their trials read a settings file that takes L4's and then
sets one value. The first three trials ran through ``make l4-check``
(exit status 2), the others through the script (exit status 1), all from
the export of a779c22. The edits and the FAIL lines are listed in the
following table, where ``...`` stands for the unchanged part of a figure.
No other verdict failed in a trial unless the table lists it.

===============================  =====================================================================
Edit                             FAIL lines
===============================  =====================================================================
``clk_core`` at release 1.3's    ``pin sides ... misplaced: clk_core``;
place, centred at x 59.5 um on   ``pin stretches ... astray: clk_core``
the north edge, Metal2
``res_data[0]`` moved to the     ``pin sides ... misplaced: {res_data[0]}``;
north edge at x 600 um, Metal3   ``pin stretches ... astray: {res_data[0]}``
``smp_data[0]`` moved to the     ``pin sides ... misplaced: {smp_data[0]}``;
east edge at y 1,000 um, Metal3  ``pin stretches ... astray: {smp_data[0]}``
``clk_core`` at x 1,600 um, in   ``pin stretches ... astray: clk_core`` (pin sides passes)
the gap but 6.5 um from
``spec3``
``res_data[0]`` on Metal5        ``pin layers ... on another layer: 1, {res_data[0] Metal5}``
instead of Metal3
``bank0`` turned to R0           ``macro orientation ... bank0 orientation R0``
``cap_mid0`` 5 um west           ``macro spacing closest 5.00 um (cap_dw0-cap_mid0), at least 10.0``
One logic cell moved into the    ``keep-out ... 1 cells or rows, 1 grid shapes on ...,``
keep-out, its Metal2             ``blockages missing: Metal2 _067730_``
obstruction removed and a
Metal3 stripe of VDD drawn
across it
SCD of one flop of chain 1       ``scan chains 7 core chains of 1330 1331 flops``
disconnected                     ``(spread 100.00%), fabric chain 112, 1331 flops off the``
                                 ``chains {chain 1 is not stitched from scan_in[1] to``
                                 ``scan_out[1]}``
``spare_005_nand21`` removed     ``spare share 225 groups, 48982 um2, 3.18% of the final``
                                 ``estimate {spare_005 has 1 sg13g2_nand2_1}``
122 spare cells within 250 um    ``spare distance farthest logic cell over 100.0 um from``
of (1,200, 400) moved 600 um     ``a group (_070086_), at most 100``
north
4,021 logic cells (40,009 um2)   ``utilization 47.8% placed, 51.9% with 8.5% ...``
removed, none of them a flop,
buffer, inverter or spare
2,992 cells of ``street_s``      ``region utilization street_s 49.0%, ..., gap_west 65.0%, ...``
moved into ``gap_west``
Window's Metal5 obstruction      ``window obstructions ... missing on: Metal5``;
removed and a Metal4 stripe of   ``window grid 1 grid shapes ...``
VDD drawn across the window
``signal_layers`` set to         ``routing layers signals Metal1-Metal5, clocks Metal2-Metal5``
Metal1-Metal5
``window_box`` moved 100 um      ``window size ... outside the keep-out ...``; window obstructions
east                             (all three layers) and window grid (45 shapes) fail with it
===============================  =====================================================================

A0's check, run on the first trial, passes ``pin sides`` with ``clk_core``
at x 59.5 um, since that place lies within its north span. The target was
also run with ``L4_FLOW`` set to an empty folder. It printed ``Error:
.../3_place.def is missing`` and exited with status 2.

5. Not run
----------

``make l4-check`` was not run in the build folder, and neither
``make l4-test`` nor ``make test`` was run. The trial layouts and their
edit script stay outside the repository.
