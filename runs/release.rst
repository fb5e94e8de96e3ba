Release runs
============

1. Procedure
------------

A release is signed off by ``make signoff`` in a fresh clone of the
repository with an empty build folder and an empty HOME. The target
synthesizes the frozen RTL, builds A0 to its GDS and runs the sign-off
command on ``signoff/rscp.toml`` and the own checks, then builds A1 by the
ECO stages from A0's routed database and runs the sign-off command on
``signoff/rscp_a1.toml`` and A1's own checks, and last builds and checks
the hand-off views of both revisions. The ``record`` check of each
sign-off run compares its main figures with ``runs/signoff.csv``, so a
clean rebuild that moves a figure by more than 2% fails.

2. First run, commit e720121
----------------------------

The first clean run took 2,205 s and failed in its last part. Both
revisions gave SIGNOFF PASS, with the recorded figures reproduced exactly
(setup +0.66161 ns for A0 and +0.34637 ns for A1, hold +0.10235 and
+0.10247 ns), and every own check of both passed. The A1 view check then
failed on one item::

    PASS spare_usage.rst connections agree with the netlist (21 spares, 6 changed pins of A0 cells)
    FAIL spare_usage.rst equals the committed eco/spare_usage.rst
    views check a1: 1 failed
    signoff: A0 exit 0, A1 exit 0, views exit 2

The rebuilt spare list differed from the committed copy only in its
header, which named the commit the list was generated at (e720121 against
27e0e7c). Commit 3ca7d06 names the source layout by the hash of its DEF
instead, so the same layout gives the same list on any commit, and the
committed copy was regenerated. The A1 layout itself did not change,
because the ECO stages follow the content of the spare plan.

3. Second run, commit 3ca7d06
-----------------------------

The second clean run took 1,978 s and passed every part::

    SIGNOFF PASS rscp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rscp_a1: 31 passed; not applicable: rebuilt, levels, faults
    views check a0: all passed
    views check a1: all passed
    signoff: A0 exit 0, A1 exit 0, views exit 0

Both sign-off runs passed their record check, and their figures equal
those of the runs at b30e252 and f9431bf. A0's own checks (floorplan,
final, routed, four-state, scan flush) and A1's (layers below Metal1,
equivalence with the patched RTL, final, routed, scan flush) all passed.
The excerpts of the two sign-off runs are ``runs/signoff_a0.txt`` and
``runs/signoff_a1.txt``. Release 1.0 is this commit, 3ca7d06.

4. Not run
----------

The kit's extra DRC rules and the density check are not run, as in every
sign-off run of this block. No chip-level flow has read the views.
