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

4. Release 1.1, commit e42d1e5
------------------------------

Release 1.1 adds revision B0 to A0 and A1. Its run is ``make signoff`` in a
fresh clone of commit e42d1e5 with an empty build folder and an empty HOME.
The target builds A0 and A1 as for release 1.0, compares both layouts with
release 1.0's (``make release-layouts``), builds their views, then
synthesizes B0, builds it to its GDS, runs the sign-off command on
``signoff/rscp_b0.toml`` and B0's own checks, and builds and checks B0's
views. The run took 2,147 s and passed every part::

    SIGNOFF PASS rscp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rscp_a1: 31 passed; not applicable: rebuilt, levels, faults
    release layouts: all equal
    views check a0: all passed
    views check a1: all passed
    SIGNOFF PASS rscp_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    views check b0: A0 exit 0, window exit 0, layout window exit 0, drop-in exit 0
    signoff: A0 exit 0, A1 exit 0, release 1.0 layouts exit 0, views exit 0, B0 exit 0, B0 views exit 0

All three sign-off runs passed their record check. A0 and A1 gave release
1.0's figures, and their layouts equal release 1.0's. B0's layout is that of
the flow of commit 912f1a4 (final DEF SHA-256 08e2240c...), and its
figures equal the recorded run at that commit: 29.69 mW, setup +0.920 ns
at the slow corner and hold +0.096 ns at the fast corner, ``clk_core``
insertion 2.189 ns and skew 0.238 ns, 52.4% routed. B0's own checks
(floorplan, pins and window, utilization, keep-out and cell count, scan
flush of 9 chains, equivalence of the routed netlist, four-state check
with 0 unknown controls and macro pins) all passed.

The release bars were then run on the three revisions of that build,
each with a folder of its own (section 6).

5. Runs after release 1.1
-------------------------

After commit e42d1e5, B0's clock tree was built with the skew limit of
0.25 ns that the tree builder asks for, and clock nets over the fanout
limit were split (commits 79c3506, 3d09a81 and 9c39800,
``runs/b0_layout.rst``). Its sign-off run at 9c39800 gives SIGNOFF PASS
with 28.79 mW, ``clk_core`` insertion 1.856 ns and skew 0.177 ns, and
52.0% routed. That layout has not been through a clean ``make signoff``.

A clean ``make signoff`` of commit 5714e3d, which carries that tree, passed
A0's sign-off and own checks, A1's sign-off and the release bars of A0
(``signoff run signoff/rscp.toml --release``, SIGNOFF PASS, 603 s), and
then stopped when the machine's disk filled up during A1's equivalence
step, so every later part failed on writing files::

    mkdir: cannot create directory 'build/b0': No space left on device
    signoff: A0 exit 0, A1 exit 2, release 1.0 layouts exit 0, views exit 2, B0 exit 2, B0 views exit 2

The run decides nothing about the design. An earlier clean run of commit
7725042 was stopped by hand after A0's sign-off passed, when the B0 tree
was about to change.

6. Release bars of release 1.1
------------------------------

The release bars (``signoff run CONFIG --release``) were run on the three
revisions of the release 1.1 build, each with a folder of its own. The
following table gives the results.

========  ================================================  =======  ======  =======
Revision  Command                                           Verdict  Passed  Time
========  ================================================  =======  ======  =======
A0        ``signoff run signoff/rscp.toml --release``       PASS     30      985 s
A1        ``signoff run signoff/rscp_a1.toml --release``    PASS     31      1,018 s
B0        ``signoff run signoff/rscp_b0.toml --release``    PASS     30      1,582 s
========  ================================================  =======  ======  =======

Each reproduced its revision's figures (B0: 29.69 mW, setup +0.920 ns,
hold +0.096 ns), and the record check passed in all three. B0's excerpt is
``runs/release_bars_b0.txt``. The first A0 and A1 runs were killed by the
machine's out-of-memory handler while four sign-off runs shared it, and
were run again; a third clean ``make signoff``, of commit a2238d0, was
stopped by hand for the same reason. In B0's run, which shared the machine
with them, the rtl check left 777 of 28,511 compare points to random
cycles against 362 in its recorded run, because its proofs have a time
limit.

7. Release 1.2, commit 5d56193
------------------------------

Release 1.2 holds A0 and A1 as in release 1.0 and B0 with the clock tree of
commit 9c39800. Its run is ``make signoff`` in a fresh clone of commit
5d56193 with an empty build folder, an empty HOME and nothing beside the
clone. From the clone to the last line of the log the run took 2,538 s, and
it passed every part::

    SIGNOFF PASS rscp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rscp_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    release layouts: all equal
    views check a0: all passed
    views check a1: all passed
    SIGNOFF PASS rscp_b0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    views check b0: A0 exit 0, window exit 0, layout window exit 0, drop-in exit 0
    signoff: A0 exit 0, A1 exit 0, release 1.0 layouts exit 0, views exit 0, B0 exit 0, B0 views exit 0

The main figures of the three sign-off runs are listed in the following
table. Setup is at the slow corner and hold at the fast corner, both in
mode ``func``, and insertion delay and skew are those of ``clk_core`` at the
slow corner.

=====================  =========  =========  =========
Figure                 A0         A1         B0
=====================  =========  =========  =========
Setup                  +0.662 ns  +0.346 ns  +0.854 ns
Hold                   +0.102 ns  +0.102 ns  +0.095 ns
Power on the workload  44.33 mW   44.33 mW   28.79 mW
Clock tree power       13.22 mW   13.22 mW   7.47 mW
Insertion delay        1.788 ns   1.788 ns   1.856 ns
Skew                   0.183 ns   0.183 ns   0.177 ns
Placed cells           69,634     69,634     68,398
Set, workload          20,660     20,660     20,660
Set, longest run       36,256     36,256     36,256
Static IR drop         0.207%     0.207%     0.168%
=====================  =========  =========  =========

Every sign-off run passed its record check (17 of 17 items against
``runs/signoff.csv``), and every figure equals that of the recorded run of
its revision: A0 at b30e252, A1 at f9431bf and B0 at 9c39800. The lock
check found no lock file beside the clone, so it compared nothing in any
of the three runs, where the run of release 1.1 passed it.

``make release-layouts`` found A0's and A1's GDS (without write dates) and
DEF equal to release 1.0's. B0's layout equals the one signed off at
9c39800: ``final.odb`` has SHA-256 ``1552fd49...`` and ``final.def``
``398815ff...`` in both builds, and the two GDS files differ only in the
2,316 bytes of their write dates. Its hashes are those of release 1.2's
manifest (``runs/release_checks.rst``).

A0's own checks (floorplan, final, routed, four-state, scan flush), A1's
(layers below Metal1, equivalence with the patched RTL, final, routed, scan
flush) and B0's passed: floorplan, pins against ``pins_a0.tsv`` and window,
52.0% routed (1,142,784 um2) with regions at most 57.7%, 68,398 placed
cells against 68,700 planned, keep-out and window free, 9 chains flushed
with 0 mismatches, the routed netlist equivalent to B0's RTL, and the
four-state check with 0 unknown controls and macro pins. The view checks
of all three passed, B0's with 44 of 44 items of A0's view check. B0's
excerpt is ``runs/signoff_b0.txt``. Release 1.2 is commit 5d56193.

8. Release bars of B0 in release 1.2
------------------------------------

The release bars were run on B0 of that build, in the clean clone with an
empty HOME::

    flock /var/cache/rscp-build/.signoff.lock signoff run signoff/rscp_b0.toml --release --out build/signoff/release_b0

The run took 512 s and gave::

    SIGNOFF PASS rscp_b0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures equal those of B0's sign-off run in ``make signoff``, and its
record check passed. Setup and hold slack are listed in the following
table, in ns.

=================  ================  =================
Corner             ``func``          ``shift``
=================  ================  =================
slow_1p08V_125C    +0.854, +0.326    +27.374, +0.326
typ_1p20V_25C      +1.839, +0.198    +28.360, +0.198
fast_1p32V_m40C    +2.256, +0.095    +28.916, +0.095
=================  ================  =================

The run gave 28.79 mW on the workload (7.47 mW in the clock tree, 13.55 mW
in sequential cells, 3.02 mW in the macros), ``clk_core`` insertion delay
1.856, 1.183 and 0.799 ns at the slow, typical and fast corners with a skew
of 0.177 ns, ``clk_fabric`` 0.337 ns at the slow corner, and a static IR
drop of 0.168% (2.01 mV). It counted 54,979 cells in synthesis and 68,398
placed, 1,142,784 um2 of cells and 66.0% of the core with the macros, 0
DRC and router markers, coverage of 99.84% of lines and 99.21% of
branches, and mutants 28 of 30 and 18 of 20. A set takes 20,660 cycles on
the workload and at most 36,256 (``bench_max_set_cycles``), and a whole set
29,013 and at most 44,609. The rtl check left 362 of 28,511 compare points
to random cycles, as in B0's recorded run. The kit's extra DRC rules and
the density check were not run, and the lock check compared nothing, as in
section 7.

9. Release 1.3, commit 885343e
------------------------------

Release 1.3 holds A0 and A1 as in release 1.0, B0 as in release 1.2 and
derivative L4 with the layout signed off at ce8c37b. Its run is ``make
signoff`` in a fresh clone of commit 885343e with an empty build folder,
an empty HOME and nothing beside the clone. From the clone to the last
line of the log the run took 2,924 s, and it passed every part::

    SIGNOFF PASS rscp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rscp_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    views check a0: all passed
    views check a1: all passed
    SIGNOFF PASS rscp_b0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    views check b0: A0 exit 0, window exit 0, layout window exit 0, drop-in exit 0
    SIGNOFF PASS rscp_l4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    l4-clock: 1 of 4 targets met, 3 missed and listed as open items, 0 missed and not listed
    views check l4: A0 exit 0, window exit 0, pins exit 0
    release layouts: a0, a1 of release/release_1.0.manifest, all equal
    release layouts: a0, a1, b0 of release/release_1.2.manifest, all equal
    signoff: A0 exit 0, A1 exit 0, views exit 0, B0 exit 0, B0 views exit 0, L4 exit 0, L4 views exit 0, release layouts exit 0

The main figures of the four sign-off runs are listed in the following
table. Setup is at the slow corner and hold at the fast corner, both in
mode ``func``. Insertion delay and skew are sign-off's for ``clk_core`` at
the slow corner (for L4 the mean arrival and the spread over all clock
pins; the flow's own figures over register clock pins are in section 15.8
of the specification).

=====================  =========  =========  =========  =========
Figure                 A0         A1         B0         L4
=====================  =========  =========  =========  =========
Setup                  +0.662 ns  +0.346 ns  +0.854 ns  +0.565 ns
Hold                   +0.102 ns  +0.102 ns  +0.095 ns  +0.106 ns
Power on the workload  44.33 mW   44.33 mW   28.79 mW   31.27 mW
Clock tree power       13.22 mW   13.22 mW   7.47 mW    10.44 mW
Insertion delay        1.788 ns   1.788 ns   1.856 ns   2.513 ns
Skew                   0.183 ns   0.183 ns   0.177 ns   0.520 ns
Placed cells           69,634     69,634     68,398     95,065
Set, workload          20,660     20,660     20,660     10,348
Set, longest run       36,256     36,256     36,256     18,146
Whole set, longest     44,609     44,609     44,609     26,499
Static IR drop         0.207%     0.207%     0.168%     0.136%
=====================  =========  =========  =========  =========

Every sign-off run passed its record check against ``runs/signoff.csv``,
and every figure equals that of the recorded run of its build: A0 at
b30e252, A1 at f9431bf, B0 at 9c39800 and L4 at ce8c37b. L4's rebuilt
``final.odb`` and ``final.def`` have the same SHA-256 as the layout
signed off at ce8c37b (``e7d56be8...`` and ``394ed919...``). ``make
release-layouts`` found A0's and A1's GDS (without write dates) and DEF
equal to release 1.0's, and B0's to release 1.2's. The lock check found
no lock file beside the clone and compared nothing, as in section 7.

L4's own checks passed: floorplan with every pin on its A0 layer and
stretch, window and keep-out, 52.9% routed (1,527,024 um2) with regions at
most 59.1%, 95,065 placed cells against 95,200 planned, 229 spare groups,
8 core chains of 1,331 to 1,332 flops and a fabric chain of 116 flushed
with 0 mismatches, the routed netlist equivalent to L4's RTL, the
four-state check with 0 unknown controls and macro pins on 24 ports of
16 macros, and 26 of 26 gate enables caught when held open. ``make
l4-clock`` passed only because ``signoff/pending`` lists its three misses
(insertion 2.338 ns mean, skew 0.412 ns, result and interrupt flops
2.377 ns); the SRAM leads, 0.782 to 0.937 ns, are within their band. The
view checks of all four passed. Release 1.3 is commit 885343e.

10. Release bars of release 1.3
-------------------------------

The release bars were run on each build of that clone, with an empty
HOME, two at a time beside the ``make signoff`` run, each as soon as its
layout was built::

    signoff run signoff/rscp.toml --release --out build/signoff/release_a0
    signoff run signoff/rscp_a1.toml --release --out build/signoff/release_a1
    signoff run signoff/rscp_b0.toml --release --out build/signoff/release_b0
    signoff run signoff/rscp_l4.toml --release --out build/signoff/release_l4

Every run gave SIGNOFF PASS with the figures of section 9, which are its
build's recorded figures. The runs are listed in the following table.

========  ======================================================================  ======  ========
Build     Verdict                                                                 Checks  Time (s)
========  ======================================================================  ======  ========
A0        ``SIGNOFF PASS rscp``; not applicable: lock, frozen, rebuilt, levels,   29      625
          faults
A1        ``SIGNOFF PASS rscp_a1``; not applicable: lock, rebuilt, levels,        30      559
          faults
B0        ``SIGNOFF PASS rscp_b0``; not applicable: lock, frozen, rebuilt,        29      568
          levels, faults
L4        ``SIGNOFF PASS rscp_l4``; not applicable: lock, frozen, rebuilt,        29      670
          levels, faults
========  ======================================================================  ======  ========

L4's run counted 76,632 cells in synthesis and 95,065 placed, 1,527,024
um2 of cells, 0 DRC and router markers, coverage of 99.60% of lines and
98.43% of branches and mutants 28 of 30 and 18 of 20, and gave 10,348
cycles for a set on the workload, 18,146 at most (``bench_max_set_cycles``)
and a whole set of 26,499 at most (``bench_max_set_total_cycles``). The
kit's extra DRC rules and the density check were not run.

11. Release 1.4, commit bb5d7a7
-------------------------------

Release 1.4 holds A0 and A1 as in release 1.0, B0 as in release 1.2 and
derivative L4 with the clock tree in levels, signed off at e9e4663. Its
run is ``make signoff`` in a fresh clone of commit bb5d7a7 with an empty
build folder, an empty HOME and nothing beside the clone. The run took
2,474 s (41 min 14 s), and it passed every part::

    SIGNOFF PASS rscp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rscp_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    views check a0: all passed
    views check a1: all passed
    SIGNOFF PASS rscp_b0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    views check b0: A0 exit 0, window exit 0, layout window exit 0, drop-in exit 0
    SIGNOFF PASS rscp_l4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    l4-clock: 2 of 4 targets met, 2 missed and listed as open items, 0 missed and not listed, 0 met and still listed
    views check l4: A0 exit 0, window exit 0, pins exit 0
    release layouts: a0, a1 of release/release_1.0.manifest, all equal
    release layouts: a0, a1, b0 of release/release_1.2.manifest, all equal
    release layouts: a0, a1, b0, l4 of release/release_1.4.manifest, all equal
    signoff: A0 exit 0, A1 exit 0, views exit 0, B0 exit 0, B0 views exit 0, L4 exit 0, L4 views exit 0, release layouts exit 0

A0, A1 and B0 gave the figures of section 9, and their GDS (without write
dates) and DEF equal their releases. L4's figures equal those of its
recorded run at e9e4663, and its rebuilt GDS and DEF equal the hashes that
release 1.4's manifest holds (``876520e5...`` and ``d68cff71...``):

=====================  ===============  ===============
Figure                 L4, release 1.3  L4, release 1.4
=====================  ===============  ===============
Setup, func, slow      +0.565 ns        +0.892 ns
Hold, fast             +0.106 ns        +0.093 ns
Power on the workload  31.27 mW         33.46 mW
Insertion delay        2.513 ns         2.079 ns
Skew                   0.520 ns         0.340 ns
Placed cells           95,065           95,596
Set, workload          10,348           10,348
Set, longest run       18,146           18,146
Whole set, longest     26,499           26,499
Static IR drop         0.136%           0.141%
=====================  ===============  ===============

Insertion delay and skew are sign-off's mean arrival and spread of
``clk_core`` at the slow corner. L4's own checks passed: floorplan with
``clk_core`` in row N1's east gap and every other pin on its A0 stretch and
layer, window and keep-out, 53.6% routed with regions at most 59.5%, the
routed netlist EQUIVALENT to L4's RTL, 9 scan chains flushed, the
four-state check with 0 unknown, and 26 of 26 gate enables caught when held
open. ``make l4-clock`` gave a mean of 1.941 ns and SRAM leads of 0.623 to
0.942 ns, and passed only because ``signoff/pending`` lists its two misses
(skew 0.277 ns, result and interrupt registers 1.823 ns). The lock check
found no lock file beside the clone and compared nothing, as in section 7.

12. Release bars of release 1.4
-------------------------------

Only L4's layout changed, so the release bar was run on L4 alone, in that
clone with an empty HOME, beside the ``make signoff`` run once L4's layout
was built::

    signoff run signoff/rscp_l4.toml --release --out build/signoff/release_l4

It gave SIGNOFF PASS, 29 checks, in 714 s, with the figures of section 11.
A0, A1 and B0 keep the bars of release 1.3 (section 10), whose layouts
they equal. Release 1.4 is commit bb5d7a7.

13. Release 1.5, commit 13d3710
-------------------------------

Release 1.5 holds A0 and A1 as in release 1.0, B0 as in release 1.2 and
derivative L4 with the clock tree built from the pin, signed off at
afca03a. Its manifest (``release/release_1.5.manifest``) was written at
99f17a2, whose sources commit 13d3710 holds unchanged, and release 1.4's
L4 files are compared with release 1.4's commit bbac2dc
(``runs/release_checks.rst`` sections 10 to 12). Its run is ``make
signoff`` in a fresh clone of commit 13d3710 with an empty build folder,
an empty HOME and nothing beside the clone. The run took 3,249 s
(54 min 9 s), with the release bar of section 14 running beside it for
its last 15 minutes, and it passed every part::

    SIGNOFF PASS rscp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rscp_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    views check a0: all passed
    views check a1: all passed
    SIGNOFF PASS rscp_b0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    views check b0: A0 exit 0, window exit 0, layout window exit 0, drop-in exit 0
    SIGNOFF PASS rscp_l4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    l4-clock: 4 of 4 targets met, 0 missed and listed as open items, 0 missed and not listed, 0 met and still listed
    views check l4: A0 exit 0, window exit 0, pins exit 0
    release layouts: a0, a1 of release/release_1.0.manifest, all equal
    release layouts: a0, a1, b0 of release/release_1.2.manifest, all equal
    release layouts: a0, a1, b0 of release/release_1.4.manifest, all equal
    release layouts: a0, a1, b0, l4 of release/release_1.5.manifest, all equal
    release history: 32 files of l4 of release/release_1.4.manifest at its commit bbac2dc, all equal
    signoff: A0 exit 0, A1 exit 0, views exit 0, B0 exit 0, B0 views exit 0, L4 exit 0, L4 views exit 0, release layouts exit 0

A0, A1 and B0 gave the figures of section 9, and their GDS (without write
dates) and DEF equal every release that holds them. Release 1.4 leaves
L4 out, since release 1.5 replaces it. L4's figures equal those of its
recorded run at afca03a, and its rebuilt GDS and DEF equal the hashes of
release 1.5's manifest (``876c53ab...`` and ``de1f32af...``). The table
below sets L4's figures beside release 1.4's.

=====================  ===============  ===============
Figure                 L4, release 1.4  L4, release 1.5
=====================  ===============  ===============
Setup, func, slow      +0.892 ns        +0.677 ns
Hold, fast             +0.093 ns        +0.107 ns
Power on the workload  33.46 mW         32.67 mW
Insertion delay        2.079 ns         1.867 ns
Port-register skew     0.158 ns         0.066 ns
Placed cells           95,596           95,312
Set, workload          10,348           10,348
Static IR drop         0.141%           0.179%
=====================  ===============  ===============

Insertion delay is sign-off's mean arrival of ``clk_core`` at the slow
corner, and the IR drop is the worse rail. ``make l4-clock`` met all four
of L4's clock targets: mean 1.755 ns, skew 0.192 ns over register clock
pins, result and interrupt registers at 1.717 to 1.767 ns and SRAM leads
of 0.741 to 0.920 ns. L4's other own checks passed: floorplan by L4's pin
rule, window and keep-out, 53.1% routed with regions at most 58.6%, the
routed netlist EQUIVALENT to L4's RTL, 9 scan chains flushed, the
four-state check with 0 unknown, and 26 of 26 gate enables caught when
held open. The lock check found no lock file beside the clone and
compared nothing, as in section 7.

14. Release bars of release 1.5
-------------------------------

Only L4's layout changed, so the release bar was run on L4 alone, in that
clone with an empty HOME, once ``make signoff`` had built L4's layout::

    signoff run signoff/rscp_l4.toml --release --out build/signoff/release_l4

It gave SIGNOFF PASS, 29 checks, in 890 s (14 min 51 s), with the figures
of section 13. A0, A1 and B0 keep the bars of release 1.3 (section 10),
whose layouts they equal. Release 1.5 is commit 13d3710.

15. Release 1.6, commit 024fec8
-------------------------------

Release 1.6 holds A0 and A1 as in release 1.0, B0 as in release 1.2, L4
as in release 1.5 and speed grade F1, signed off at a7b23b1. Its manifest
(``release/release_1.6.manifest``) was written at a7b23b1, whose sources
commit 024fec8 holds unchanged (``runs/release_checks.rst`` section 13).
Its run is ``make signoff`` in a fresh clone of commit 024fec8 with an
empty build folder, an empty HOME and nothing beside the clone. The run
took 3,779 s (62 min 59 s) and passed every part::

    SIGNOFF PASS rscp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rscp_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    views check a0: all passed
    views check a1: all passed
    SIGNOFF PASS rscp_b0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    views check b0: A0 exit 0, window exit 0, layout window exit 0, drop-in exit 0
    SIGNOFF PASS rscp_l4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    l4-clock: 4 of 4 targets met, 0 missed and listed as open items, 0 missed and not listed, 0 met and still listed
    views check l4: A0 exit 0, window exit 0, pins exit 0
    SIGNOFF PASS rscp_f1: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    f1-check-final: 1 of 3 targets met, 2 missed and listed as open items, 0 missed and not listed, 0 met and still listed
    f1-check-routed: 3 of 3 targets met, 0 missed and listed as open items, 0 missed and not listed, 0 met and still listed
    f1-clock: 3 of 4 targets met, 1 missed and listed as open items, 0 missed and not listed, 0 met and still listed
    port paths: 34 outputs, 0 hold cells on 0 paths, latest clock-to-output 2.946 ns at the slow corner
    b0-gate-open: PASS, 15 of 15 held-open gates fail test=errors on their assertion
    views check f1: A0 exit 0, window exit 0, layout window exit 0, drop-in exit 0
    release layouts: a0, a1, b0, l4 of release/release_1.5.manifest, all equal
    release layouts: a0, a1, b0, l4, f1 of release/release_1.6.manifest, all equal
    release history: 32 files of l4 of release/release_1.4.manifest at its commit bbac2dc, all equal
    signoff: A0 exit 0, A1 exit 0, views exit 0, B0 exit 0, B0 views exit 0, L4 exit 0, L4 views exit 0, F1 exit 0, F1 views exit 0, release layouts exit 0

A0, A1, B0 and L4 gave their recorded figures, and their GDS (without
write dates) and DEF equal every release that holds them. F1's figures
equal those of its recorded run at a7b23b1, and its rebuilt GDS and DEF
equal the hashes of release 1.6's manifest (``634c9c28...`` and
``7945efdf...``). F1's figures are set beside B0's in the following
table.

=====================  ===============  ===============
Figure                 B0               F1
=====================  ===============  ===============
Clock, ``clk_core``    7.2338 ns        6.1035 ns
Setup, func, slow      +0.854 ns        +0.550 ns
Hold, fast             +0.095 ns        +0.053 ns
Power on the workload  28.79 mW         34.67 mW
Insertion delay        1.856 ns         1.833 ns
Port-register skew     0.075 ns         0.095 ns
Placed cells           68,398           72,739
Set, workload          20,660           20,660
Static IR drop         0.168%           0.210%
=====================  ===============  ===============

Insertion delay is sign-off's mean arrival of ``clk_core`` at the slow
corner, and the IR drop is the worse rail. F1's own checks passed with
their listed misses: the clock report's skew (0.198 ns against
0.183 ns), utilization (54.6%) and regions (60.6% and 62.0%) stand in
``signoff/pending``; the floorplan, pins, window and keep-out, the routed
cell count, the routed netlist EQUIVALENT to F1's RTL, 9 scan chains
flushed, the four-state check with 0 unknown and 15 of 15 gates caught
held open passed. The port-path count reads 0 added hold cells; the
buffer on ``irq``'s path that repair resized to a delay cell is the open
item ``f1_irq_delay_cell``. The lock check found no lock file beside the
clone and compared nothing, as in section 7.

An earlier run of ``make signoff`` on commit 1de8ed5, with F1's layout of
e52ba06, also passed every part (3,953 s); its F1 port-path count of 34
hold cells on 33 output paths led to the layout of a7b23b1, and that
commit was not released.

16. Release bar of release 1.6
------------------------------

Only F1 is new, so the release bar was run on F1 alone, in that clone
with an empty HOME, once ``make signoff`` had built F1's layout::

    signoff run signoff/rscp_f1.toml --release --out build/signoff/release_f1

It gave SIGNOFF PASS, 29 checks, in 540 s (9 min 0 s), with the figures
of section 15. A0, A1, B0 and L4 keep the bars of their releases,
whose layouts they equal. Release 1.6 is commit 024fec8.

17. Release 1.7, commit 4c7dc0b
-------------------------------

Release 1.7 holds A0 and A1 as in release 1.0, B0 as in release 1.2, L4
as in release 1.5 and F1's second layout, whose flow stands at 9dfb5b7
and whose recorded sign-off ran at 3abd743; it replaces release 1.6's F1
layout, which stays buildable from 024fec8. Its manifest
(``release/release_1.7.manifest``) was written at 0f2b390, whose sources
commit 4c7dc0b holds unchanged (``runs/release_checks.rst`` section 14).
Its run is ``make signoff`` in a fresh clone of commit 4c7dc0b with an
empty build folder, an empty HOME and nothing beside the clone. The run
took 5,044 s (84 min 4 s) and passed every part::

    SIGNOFF PASS rscp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rscp_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    views check a0: all passed
    views check a1: all passed
    SIGNOFF PASS rscp_b0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    views check b0: A0 exit 0, window exit 0, layout window exit 0, drop-in exit 0
    SIGNOFF PASS rscp_l4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    l4-clock: 4 of 4 targets met, 0 missed and listed as open items, 0 missed and not listed, 0 met and still listed
    views check l4: A0 exit 0, window exit 0, pins exit 0
    SIGNOFF PASS rscp_f1: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    f1-check-final: 1 of 3 targets met, 2 missed and listed as open items, 0 missed and not listed, 0 met and still listed
    f1-check-routed: 3 of 3 targets met, 0 missed and listed as open items, 0 missed and not listed, 0 met and still listed
    f1-clock: 2 of 4 targets met, 2 missed and listed as open items, 0 missed and not listed, 0 met and still listed
    port paths: 34 outputs, 0 failed, latest clock-to-output 2.588 ns at the slow corner, worst branch hold 0.228 ns at the fast corner
    b0-gate-open: PASS, 15 of 15 held-open gates fail test=errors on their assertion
    views check f1: A0 exit 0, window exit 0, layout window exit 0, drop-in exit 0
    release layouts: a0, a1, b0, l4 of release/release_1.6.manifest, all equal
    release layouts: a0, a1, b0, l4, f1 of release/release_1.7.manifest, all equal
    release history: 32 files of l4 of release/release_1.4.manifest at its commit bbac2dc, all equal
    release history: 20 files of f1 of release/release_1.6.manifest at its commit a7b23b1, all equal
    signoff: A0 exit 0, A1 exit 0, views exit 0, B0 exit 0, B0 views exit 0, L4 exit 0, L4 views exit 0, F1 exit 0, F1 views exit 0, release layouts exit 0

A0, A1, B0 and L4 gave their recorded figures, and their GDS (without
write dates) and DEF equal every release that holds them; release 1.6's
manifest now compares them alone and leaves F1 to release 1.7's. F1's
sign-off passed its record check, 17 of 17 figures equal to those of its
recorded run at 3abd743, and its rebuilt GDS and DEF equal the hashes of
release 1.7's manifest (``6fe9223e...`` and ``cd9fb695...``). F1's
figures are set beside its first layout's and B0's in the following
table.

=====================  ===============  ===============  ===============
Figure                 B0               F1, release 1.6  F1, release 1.7
=====================  ===============  ===============  ===============
Clock, ``clk_core``    7.2338 ns        6.1035 ns        6.1035 ns
Setup, func, slow      +0.854 ns        +0.550 ns        +0.544 ns
Hold, fast             +0.095 ns        +0.053 ns        +0.115 ns
Power on the workload  28.79 mW         34.67 mW         33.65 mW
Insertion delay        1.856 ns         1.833 ns         1.913 ns
Port-register skew     0.075 ns         0.095 ns         0.097 ns
Placed cells           68,398           72,739           71,887
Set, workload          20,660           20,660           20,660
Static IR drop         0.168%           0.210%           0.154%
=====================  ===============  ===============  ===============

Insertion delay is sign-off's mean arrival of ``clk_core`` at the slow
corner, and the IR drop is the worse rail. F1's own checks passed with
their listed misses: the utilization (54.04%) and the east row-end gap
(63.0%), the clock report's skew (0.229 ns) and the result registers'
insertion (1.828 ns) stand in ``signoff/pending``; the floorplan, pins,
window and keep-out, the routed cell count, one port buffer alone on
each of the 34 output paths, the routed netlist EQUIVALENT to F1's RTL, 9
scan chains flushed and 15 of 15 gates caught held open passed. The lock
check found no lock file beside the clone and compared nothing, as in
section 7. The run took 1,265 s longer than release 1.6's 3,779 s with
no other run beside it; the cause of the longer time was not traced.

18. Release bar of release 1.7
------------------------------

Only F1 is new, so the release bar was run on F1 alone, in that clone
with an empty HOME, once ``make signoff`` had built F1's layout::

    signoff run signoff/rscp_f1.toml --release --out build/signoff/release_f1

It gave SIGNOFF PASS, 29 checks, in 694 s (11 min 34 s of wall time), with
the figures of section 17, its record check 17 of 17. A0, A1, B0 and L4 keep the bars of their releases,
whose layouts they equal. Release 1.7 is commit 4c7dc0b.

19. Release 1.8
---------------

Release 1.8 lays out all five revisions anew with the core reset in step
with ``clk_core`` (``runs/reset_mend.rst``): A0 with release 1.0's pins, A1
again as a metal-only ECO of A0, and B0, L4 and F1 with their own steps.
Their recorded sign-offs ran at 44745ce (A0, A1), 6384aa1 (B0), a866854
(L4) and 43a519c (F1). It replaces every revision of releases 1.0 to 1.7,
which stay buildable from their commits. Its manifest
(``release/release_1.8.manifest``) was written last at dab6f15
(``runs/release_checks.rst`` section 15).

Its run is ``make signoff`` in a fresh clone of commit 2edc7a4 with an
empty build folder and an empty HOME, with one CI run beside it for its
first 21 minutes. Of the released sources 2edc7a4 differs from dab6f15
only in ``f1/compare_bench.py``, F1's bench comparison, which ``make
signoff`` does not run, and its manifest holds the same layouts. The run
took 5,028 s (83 min 48 s) and passed every part::

    SIGNOFF PASS rscp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rscp_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    views check a0: all passed
    views check a1: all passed
    SIGNOFF PASS rscp_b0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    views check b0: A0 exit 0, window exit 0, layout window exit 0, drop-in exit 0
    SIGNOFF PASS rscp_l4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    l4-clock: 4 of 4 targets met, 0 missed and listed as open items, 0 missed and not listed, 0 met and still listed
    l4-gate-open: PASS, 26 of 26 held-open enables (15 of B0, 11 of L4) fail test=errors on their assertion, 13 s
    views check l4: A0 exit 0, window exit 0, pins exit 0
    SIGNOFF PASS rscp_f1: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    f1-check-final: 3 of 3 targets met, 0 missed and listed as open items, 0 missed and not listed, 0 met and still listed
    f1-check-routed: 3 of 3 targets met, 0 missed and listed as open items, 0 missed and not listed, 0 met and still listed
    f1-clock: 3 of 4 targets met, 1 missed and listed as open items, 0 missed and not listed, 0 met and still listed
    port paths: 34 outputs, 0 failed, latest clock-to-output 2.307 ns at the slow corner, worst branch hold 0.194 ns at the fast corner
    b0-gate-open: PASS, 15 of 15 held-open gates fail test=errors on their assertion
    views check f1: A0 exit 0, window exit 0, layout window exit 0, drop-in exit 0
    release layouts: a0, a1, b0, l4, f1 of release/release_1.8.manifest, all equal
    release history: 62 files of a0, a1 of release/release_1.0.manifest at its commit 3ca7d06, all equal
    release history: 157 files of a0, a1, b0, l4, f1 of release/release_1.7.manifest at its commit 0f2b390, all equal
    signoff: A0 exit 0, A1 exit 0, views exit 0, B0 exit 0, B0 views exit 0, L4 exit 0, L4 views exit 0, F1 exit 0, F1 views exit 0, release layouts exit 0

Every sign-off passed its record check against the figures recorded on
the work build, so the clean rebuild gave the recorded figures, and every
rebuilt GDS (without write dates) and DEF equals release 1.8's manifest.
The history of releases 1.2 to 1.6 was also equal (not all lines are
shown). F1's one open clock target is its skew (``signoff/pending``). The
lock check found no lock file beside the clone and compared nothing, as in
section 7.

20. Release bars of release 1.8
-------------------------------

Every revision is new, so the release bar ran on all five in that clone,
with an empty HOME, once ``make signoff`` had built them, two at a time
(A0 with B0, then A1 with L4) and F1 alone::

    signoff run signoff/rscp.toml --release --out build/signoff/release_a0

and the same with ``rscp_a1``, ``rscp_b0``, ``rscp_l4`` and ``rscp_f1``. Each
gave SIGNOFF PASS, as listed in the following table, with the figures of
section 19.

=====  ======  ==============  ==========
Build  Checks  Wall time (s)   Verdict
=====  ======  ==============  ==========
A0     29      801             PASS
A1     30      912             PASS
B0     29      812             PASS
L4     29      1,116           PASS
F1     29      717             PASS
=====  ======  ==============  ==========

Release 1.8 is the commit that records these runs; its manifest was
written at dab6f15, whose released sources that commit holds unchanged.

21. Not run
-----------

The kit's extra DRC rules and the density check are not run, as in every
sign-off run of this block. No chip-level flow has read the views.
