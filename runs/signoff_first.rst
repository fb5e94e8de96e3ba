First full sign-off run
=======================

1. Run
------

The first run of every check (``signoff run signoff/rscp.toml``) read the
routed layout of back-end run B8 (commit ``0bd65e9``) and took 8 min 44 s.
It ended with SIGNOFF FAIL: 21 checks passed, nine failed, and frozen,
rebuilt, levels and faults had nothing to judge. The lines below are taken
from its report.

::

    PASS  drc          3 of 3 items passed, 522 s
    PASS  lvs          11 of 11 items passed, 489 s
    PASS  slack        42 of 42 items passed, 92 s
    PASS  electrical   19 of 19 items passed, 91 s
    PASS  clocks       16 of 16 items passed, 193 s
    PASS  mutants      2 of 2 items passed, 241 s
    ERROR rtl          0 of 1 items passed, 10 s
            error run: yosys exited with 1: .../layout/final.v:246877: ERROR: Cannot add
            cell `\reset_tree_0_0' because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed, 91 s
            fail slow_1p08V_125C: 336 of 68452 loaded nets have no or partial parasitics
            (unrouted or open?): reset_tree_0_0, reset_tree_0_1, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rscp
    figures: setup_slack_ns=0.4885 hold_slack_ns=0.10663 cell_area_um2=1.1583e+06
             die_area_um2=3.2448e+06 wire_length_um=4.3904e+06

2. Cause and fix
----------------

Eight of the nine failures have one cause. The clock-tree stage named each
reset-tree and SRAM clock buffer and the net it drives alike (337 pairs),
which Yosys refuses when it reads the final netlist, so rtl, equiv,
structure, crossings, gatesim, power and ir could not run, and the
parasitics of those nets were not matched. The nets now end in ``_net``
(commit ``e6646b5``), and the run is repeated on a layout built after it.
The record check needs the project's first figures in ``runs/signoff.csv``,
written by a run with ``--record``.

3. Classes of violation
-----------------------

The following table lists each class that the run showed and its planned
fix.

============  ===============================================  ==========================================
Check         Seen                                             Fix
============  ===============================================  ==========================================
rtl, equiv,   final netlist not readable (same name on a cell  nets renamed in the clock-tree stage
structure,    and its net)
crossings,
gatesim,
power, ir
parasitics    336 nets without parasitics (the same nets)      the same renaming
record        no row in runs/signoff.csv                       a run with --record, committed
============  ===============================================  ==========================================

DRC ran the kit's main rules without the extra rules, as a release does for
a design of over 10,000 cells, and density was not checked. The SRAMs are
the kit's black boxes for DRC and LVS.
