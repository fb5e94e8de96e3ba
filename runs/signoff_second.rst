Second full sign-off run
========================

1. Run
------

The second run of every check read the layout rebuilt after the net
renaming of commit ``e6646b5`` (same floorplan as back-end run B8, die
2,080 x 1,560 um) and took 8 min 55 s. Every check that had failed on the
names now ran: 27 checks passed, and structure, crossings and record
failed. The lines below are taken from its report.

::

    PASS  equiv        6 of 6 items passed, 81 s
    PASS  rtl          7 of 7 items passed, 446 s
            note: not a full proof: 373 of 28427 compare points rest on 20000
            random cycles (u_corr.u_energy.cross_product[10], ...)
    PASS  gatesim      22 of 22 items passed, 205 s
    PASS  power        4 of 4 items passed, 250 s
    PASS  ir           2 of 2 items passed, 383 s
    PASS  drc          3 of 3 items passed, 529 s
    PASS  lvs          11 of 11 items passed, 491 s
    FAIL  structure    5 of 6 items passed, 30 s
            fail unread_input: 1 unread inputs not listed under [[allow]]
            what = "unread_input": ahb_htrans[0]
    FAIL  crossings    1 of 2 items passed, 70 s
            fail unlisted/func: 119 crossings with no [[crossing]] entry:
            rst_core_n (asynchronous) to u_reset_sync.stage2 (clk_core), ...
    ERROR record       0 of 1 items passed, 0 s
    figures: power_mw=45.277 setup_slack_ns=0.46608 hold_slack_ns=0.098019
             cell_area_um2=1.1583e+06 wire_length_um=4.3904e+06

2. Cause and fix
----------------

The crossings were correct but not yet listed. The configuration now names
the handshake's request, acknowledge and core-ready as two-flop
synchronizers, the held payload and response as qualified by them, and the
core reset as released through its synchronizer (functional mode only,
because the test mode bypasses it). The slave takes a transfer on
``htrans[1]`` alone, so ``htrans[0]`` is listed as an unread input with that
reason. With both (commit ``a468b5c``), structure and crossings pass when
run alone. The record check needs the figures of a run made with
``--record``.

3. Figures
----------

The following table gives the main figures of this run.

=========================  ==============
Figure                     Value
=========================  ==============
Setup slack (func, slow)   +0.466 ns
Hold slack (fast)          +0.098 ns
Power (workload)           45.3 mW
Cell area                  1.158 mm2
Wire length                4.39 m
Static IR drop, VDD        0.050% (0.60 mV)
Static IR drop, VSS        0.060% (0.71 mV)
=========================  ==============

4. Not checked
--------------

The rtl check proved 28,054 of 28,427 compare points and rests the other
373, all in the energy unit's cross products, on 20,000 random cycles. DRC
ran the kit's main rules only, and density was not checked. The static drop
is taken with ideal supplies on every TopMetal1 pin shape of each rail, as
the chip's TopMetal2 straps will feed them, so it leaves out the drop above
the block.
