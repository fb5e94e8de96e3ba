F1 first layout: cost of the clock tree and the spare groups
=============================================================

F1's first layout (commit a7b23b1, release 1.6) draws 9.76 mW in its
``clk_core`` tree, clock gates included, against 7.26 mW in B0's at
138.24 MHz (8.60 mW at 163.84 MHz). This record reads that tree level by
level, its SRAM and port-register branches, the leaves that spare flops
need, and the reason for the spare cover radius of 91 um, on the routed
layouts as they stand. No setting of the released flow was changed.
Section 9 gives the same figures for F1's second layout (flow of
``9dfb5b7``) beside the first's.

1. Runs
-------

The figures come from the runs in the following table. Power is the
sign-off table's ``total_w`` at the workload. Arrivals are at the slow
and fast corners on the flow's extracted wires.

====  ==========================================  ==================================
Name  Run                                         Layout
====  ==========================================  ==================================
F1    ``make f1-tree-spend`` on the first layout  a7b23b1, release 1.6, radius 91 um
B0    ``make f1-tree-spend`` on B0's layout       B0's released layout, radius 95 um
r95   ``make f1-final`` with radius 95 um, then   a7b23b1's flow with radius 95 um
      ``make f1-spare-reach``
====  ==========================================  ==================================

The commands were:

.. code-block:: text

   make f1-tree-spend F1_TREE_FLOW=build/f1/first_a7b23b1 F1_TREE_SIGNOFF=build/f1/signoff_first_a7b23b1 \
       F1_TREE_OUT=build/f1/tree_first_a7b23b1/tree_spend.txt
   make f1-tree-spend F1_TREE_FLOW=build/b0/flow F1_TREE_SIGNOFF=build/b0/signoff/rscp_b0 \
       F1_TREE_OUT=build/f1/tree_b0/tree_spend.txt F1_TREE_SDC=constraints/rscp_func.sdc \
       F1_TREE_HOOKS=flow/b0/settings.tcl \
       F1_TREE_STAGES="3_1_global 3_2_spares 3_3_scan 3_place 5_1_cts 5_cts 6_1_groute 6_route final"
   make f1-final F1_SYNTH_STEP= F1_FLOW=build/f1/r95 F1_HOOKS=build/f1/r95_hooks.tcl THREADS=4
   make f1-spare-reach F1_TREE_FLOW=build/f1/r95 \
       F1_TREE_STAGES="3_3_scan 3_place 5_1_cts 5_cts 6_1_groute 6_route final"

Both tree reports were written outside the flow folders, so that neither
the kept first layout nor B0's build was written to. The report checks
that the flow's ``final.def`` is the DEF that the sign-off run names, that
its traced tree holds the power table's clock buffers, and that its mean
register arrival equals the clock report's (1.704 ns for F1, 1.726 ns for
B0). The r95 hook file sources ``flow/f1/settings.tcl`` and sets
``spare_cover_radius`` to 95.0. Its databases up to the spare step equal
those of a7b23b1 (all 64,829 cells of ``3_3_scan`` other than spares have
the same cell and place), so r95 differs from F1 from the spare step on.

2. Tree by level
----------------

The ``clk_core`` tree is listed in the following table by depth from the
clock pin, where every buffer and clock gate (g) counts one level. The
time is the buffers' mean arrival at their outputs at the slow corner.

=====  ==========  ======  =====  =====  ==========  ======  =====  =====
Depth  F1 cells    F1 um2  F1 mW  F1 ns  B0 cells    B0 um2  B0 mW  B0 ns
=====  ==========  ======  =====  =====  ==========  ======  =====  =====
1      1           45      0.089  0.301  1           24      0.031  0.225
2      6           134     0.288  0.587  1           45      0.073  0.442
3      16 + 2 g    550     0.583  0.755  3 + 1 g     167     0.153  0.650
4      29 + 2 g    692     0.415  0.880  12 + 1 g    423     0.375  0.820
5      28 + 19 g   1,353   0.759  1.041  23 + 8 g    1,002   0.627  0.987
6      91 + 11 g   1,961   0.636  1.195  31 + 21 g   1,350   0.476  1.171
7      142 + 35 g  4,233   0.812  1.398  86 + 8 g    2,207   0.782  1.358
8      502 + 19 g  9,974   1.748  1.628  215 + 34 g  5,552   1.522  1.565
9      781         15,716  2.937  1.696  768 + 15 g  13,968  2.433  1.704
10     209         4,072   1.491  1.720  400         7,533   0.757  1.724
11     0           0       0.000         90          1,442   0.027  1.770
all    1,893       38,730  9.758         1,718       33,712  7.256
=====  ==========  ======  =====  =====  ==========  ======  =====  =====

Both trees hold 88 clock gates (0.238 mW in F1, 0.201 mW in B0). F1's
tree is one level shallower but holds 175 more cells: 458 more at depths
2 to 8 (502 buffers at depth 8 against 215, 278 of them ``buf_4`` and
155 ``buf_8``) and 281 fewer at depths 10 and 11. Its upper levels are
0.08 to 0.15 ns later than B0's (0.301 ns at the root buffer's output
against 0.225 ns). F1's root is a ``buf_16`` that drives six cells, two of
them SRAM branch buffers, where B0's root is a ``buf_8`` that drives one.

The leaves, the buffers that drive register clock pins, are compared in
the following table.

===========================  ======  ======
Leaves                       F1      B0
===========================  ======  ======
count                        1,265   1,215
area, um2                    23,961  21,254
power, mW                    4.645   3.540
register pins a leaf         6.92    7.17
leaves with 8 register pins  664     733
leaves with 4 pins or fewer  119     70
===========================  ======  ======

The leaves draw 1.10 mW more than B0's, or 0.45 mW at equal frequency.
F1 has more leaves that are not full, which the spare flops explain in
part (section 5).

3. SRAM branches
----------------

Each macro's branch, from its tap on the tree to its clock pins, is
listed in the following table with its lead, the mean register arrival
less the macro's clock arrival.

========  =========  =====  =====  ==============  ==============
Macro     F1 branch  um2    mW     Lead slow, ns   Lead fast, ns
========  =========  =====  =====  ==============  ==============
bank0     ``buf_8``  23.6   0.023  0.956           0.396
bank1     ``buf_2``  9.1    0.032  0.951           0.403
bank2     ``buf_2``  9.1    0.019  1.079           0.465
bank3     ``buf_8``  23.6   0.022  0.918           0.384
cap_dw0   ``buf_2``  9.1    0.006  0.852           0.362
cap_dw1   ``buf_2``  9.1    0.010  0.974           0.413
cap_mid0  ``buf_4``  14.5   0.015  0.904           0.402
cap_mid1  ``buf_4``  14.5   0.009  0.935           0.418
spec0     ``buf_4``  14.5   0.015  0.914           0.382
spec1     ``buf_8``  23.6   0.039  0.901           0.378
spec2     ``buf_8``  23.6   0.033  0.927           0.395
spec3     ``buf_8``  23.6   0.023  0.921           0.389
all, F1   12 cells   197.8  0.246  0.852 to 1.079  0.362 to 0.465
all, B0   13 cells   410.1  0.381  0.633 to 0.885  0.259 to 0.369
========  =========  =====  =====  ==============  ==============

Every F1 branch is one buffer hung at depth 1 to 3 (bank1 and bank2 on
the root buffer's own net), so the SRAM branches cost 0.25 mW, less than
B0's 0.38 mW, where the four banks sit behind a shared
``clock_split_1`` (``buf_8``) and ``buf_16`` taps. The leads equal the
clock report's. Eight of the twelve branches hang on depth-1 and depth-2
nets, whose ``buf_16`` and ``buf_8`` cells are counted in section 2.

4. Result and interrupt registers
---------------------------------

The 34 registers beside the east edge (``res_valid``, ``res_data``,
``irq``) hang on two branches that clock nothing else but spare flops,
as the following table shows.

==========================  =============================  =====  =========  ===========  =====  =====
Branch                      Tap                            Cells  Registers  Spare flops  um2    mW
==========================  =============================  =====  =========  ===========  =====  =====
``clkbuf_6_25_0_clk_core``  depth 5, branch at x 1,977 um  6      13         13           103.4  0.087
``clkbuf_6_26_0_clk_core``  depth 5, branch at x 2,022 um  7      21         11           87.1   0.080
all                                                        13     34         24           190.5  0.167
==========================  =============================  =====  =========  ===========  =====  =====

Only two of these cells (29.0 um2, 0.028 mW) clock port registers alone.
The registers arrive 0.051 to 0.062 ns ahead of the mean at the slow
corner (1.643 to 1.653 ns) and 0.016 to 0.024 ns ahead at the fast
corner. In B0 the same registers hang on leaves shared with other
registers, 0.021 to 0.062 ns ahead. The branches out to the edge cost the
tree 190.5 um2 and 0.17 mW, shared with the 24 spare flops of the
east-edge groups.

5. Spare flops
--------------

Every spare flop hangs on a leaf buffer. The leaves that carry spare
flops are grouped in the following table by their share of spare flops.

=============================  ========  =========  ======  =====  ========  =========  ======  =====
Leaf buffers                   F1 count  F1 spares  F1 um2  F1 mW  B0 count  B0 spares  B0 um2  B0 mW
=============================  ========  =========  ======  =====  ========  =========  ======  =====
spare flops only               59        211        1,167   0.945  29        138        608     0.474
more than half spare flops     26        97         575     0.508  29        129        557     0.495
half or fewer spare flops      47        70         858     0.740  48        73         764     0.602
above the leaves, spares only  22                   247     0.233  7                    123     0.135
=============================  ========  =========  ======  =====  ========  =========  ======  =====

The buffers that exist only or mainly for spare flops (the first, second
and fourth rows) take 1,989 um2 and 1.69 mW in F1, against 1,288 um2 and
1.10 mW in B0 (1.31 mW at 163.84 MHz). F1 has 378 spare flops (374 on
``clk_core``) in 189 groups, B0 340 in 170, and F1's tree gives 211 of
its spare flops leaves of their own, against 138 in B0. The leaves on the
port branches of section 4 that carry spare flops are counted in both
sections.

The spare cells' own power is given in the following table. Only the
flops draw power, since every other spare has its inputs tied.

==============  ========  =====  ========  =====
Spare cells     F1 cells  F1 mW  B0 cells  B0 mW
==============  ========  =====  ========  =====
``sdfrbpq_1``   378       2.694  340       2.046
gates and ties  1,890     0.000  1,700     0.000
all             2,268     2.694  2,040     2.046
==============  ========  =====  ========  =====

Spare flops and the leaves that exist for them draw 4.38 mW in F1
(2.69 + 1.69) against 3.15 mW in B0, or 3.73 mW at 163.84 MHz.

6. The spare radius
-------------------

``flow/f1/settings.tcl`` gives the reason for 91 um: the input buffers of
``rst_core_n`` lay 102.8 um from the nearest group with A0's 95 um. The
groups are placed by ``flow/spares.tcl`` on the database of the repair
before the spare step (``3_1_global``), and the floorplan check measures
the distance on the placed layout (``3_place``) only. The r95 trial
reproduces the figure. The floorplan check run on its ``3_place.def``
gives:

.. code-block:: text

   FAIL  spare distance         farthest logic cell 102.8 um from a group (load_slew20035), at most 100

The cell is the second buffer of the ``rst_core_n`` chain. The following
table follows it and the other cells that end more than 100 um from a
group in r95.

====================  ==============  =================  =================  ========  ========
Cells                 Added at        Place there, um    Place later, um    r95, um   F1, um
====================  ==============  =================  =================  ========  ========
``load_slew20035``    ``3_1_global``  703, 1525 (buf_8)  708, 1540 (buf_1)  102.8     89.4
(``rst_core_n``)                                         at ``3_place``
11 ``ahb_hrdata``     ``5_1_cts``     661 to 708, 1540   same in ``final``  100.2 to  89.4 at
output buffers                                                              102.8     most
``scan_tree_0_1104``  ``5_1_cts``     2037, 1230         same in ``final``  101.0     under 91
====================  ==============  =================  =================  ========  ========

The buffer was added before the spare step, so the groups were placed
with it in view. The repair after the spare step (``flow/legalize.tcl``)
then sized it down to ``buf_1`` and moved it about 16 um to the pin row
at the north edge, above the keep-out's column, out of the reach of the
group ``spare_157`` at (661, 1438). That repair moves kept buffers of
inputs towards their ports, and its log counts 8 such moves. The
settings' comment is right on the figure, but the buffer is added before
the spare step and only moved after it.

The same corner then takes the output buffers of ``ahb_hrdata``, which
the clock tree stage places at their pins (x 661 to 708 um on the north
edge), and one scan-enable leaf goes to the east edge. In r95 twelve
cells of the routed layout lie 100.2 to 102.8 um from a group, and the
floorplan check sees none of them, because it reads ``3_place``. At 91 um
the farthest cell of the routed layout is ``output22042``
(``ahb_hrdata[13]``) at 89.4 um, so the smaller radius covers these too.
The floorplan check run on each ``final.def`` (``CHECK_DEF``) gave the
same figures: 102.8 um (``output22020``) for r95 and 89.4 um
(``output22042``) for F1.

The radius costs 19 groups: 189 against 170, 4,136 um2 (0.19 points of
utilization) and 38 spare flops (0.27 mW of their own), with the leaves
of section 5. The trial's flow figures are given beside F1's in the
following table.

===========================  =================  =================
Figure of ``make f1-final``  F1, 91 um          r95, 95 um
===========================  =================  =================
spare groups                 189                170
setup, slow                  +0.483 ns          +0.456 ns
hold, fast                   +0.057 ns          +0.060 ns
mean register arrival, slow  1.704 ns           1.659 ns
skew, slow                   0.198 ns           0.278 ns
SRAM leads, slow             0.852 to 1.079 ns  0.617 to 0.979 ns
utilization, routed          54.6%              54.5%
routed cells over 100 um     0                  12
===========================  =================  =================

B0's released layout has the same corner at 95 um: ten ``ahb_hrdata``
output buffers lie 100.3 to 105.1 um from ``spare_152``, added at its
clock tree stage, while its placed layout passed at 91.6 um. The 100 um
rule has been checked on B0's placed layout only.

7. Findings
-----------

The tree's extra power against B0 lies in its leaves (+1.10 mW) and in
the 458 more cells at depths 2 to 8, not in the SRAM branches (0.25 mW,
less than B0's) or in the port-register branches (0.17 mW). Of the
leaves, 1.69 mW goes to buffers that exist for spare flops, against
1.10 mW in B0 (0.38 mW more at equal frequency): the 91 um radius adds 19
groups, and F1's tree gives 211 spare flops leaves of their own against
B0's 138.

Every cell that the 95 um radius left out lies in one corner, the north
edge above the keep-out's column at x 661 to 708 um, apart from one
scan-enable leaf, so a group placed for that corner might keep the
100 um rule with B0's group count. That was not tried, and r95's skew
(0.278 ns against 0.198 ns) shows that the groups and their leaves move
skew as well.

8. Not done and open points
---------------------------

- The r95 trial's databases up to ``3_2_spares`` were overwritten. The
  call ``make f1-check-final F1_FLOW=build/f1/r95`` found its inputs
  changed, since ``flow/f1`` was being edited in the work tree during the
  trial, and rebuilt the early stages with the edited scripts, which
  stopped at scan stitching on a connection to a net kept from repair.
  The later databases, ``3_3_scan`` to ``final``, are the trial's own,
  so r95's report starts at ``3_3_scan``. Read on all stages, it fails,
  as it must, since ``3_3_scan.def`` is older than ``3_2_spares.def``.
- ``flow/check_final.tcl`` has no spare distance. The floorplan check
  (``flow/check_floorplan.tcl``) was run directly on r95's
  ``3_place.def`` and on both ``final.def`` files, not through make,
  since make would have rebuilt the trial again.
- r95 has no sign-off run, so its tree and spare power is not given.
- The report was seen to fail once on a bad input: a copy of F1's
  sign-off folder with one line of ``power/instances.tsv`` changed gave
  ``tree spend: FAIL .../instances.tsv:1000: unparsed line``, exit 2.
- B0's figures are at B0's own frequency. The scaled figures are
  multiplied by 163.84/138.24.

9. Second layout
----------------

F1's second layout, built by the flow of ``9dfb5b7`` in
``build/f1/flow``, was read by the same report after its recorded
sign-off (``signoff run signoff/rscp_f1.toml --record`` at ``3abd743``,
SIGNOFF PASS, 29 checks). The command, run at ``a8ae1c6``, was:

.. code-block:: text

   make f1-tree-spend F1_TREE_FLOW=build/f1/flow F1_TREE_SIGNOFF=build/f1/signoff/rscp_f1 \
       F1_TREE_OUT=build/f1/tree_second/tree_spend.txt F1_SYNTH_STEP=

The report's first run stopped on the layout's new cells
(``tree spend: FAIL f1_port_branch_irq (sg13g2_buf_1) falls in no
class``), since it took the classes of L4's power table, which predate
the port and branch buffers of ``flow/f1/port_branch.tcl``. It now takes
them from F1's power table (``flow/f1/power_table.py``, ``a8ae1c6``),
which counts the port buffers with the port buffers and the branch
buffers with slew and load, and the run at that commit passed. The report found the layout's
``final.def`` (SHA-256 ``cd9fb69583993a3c``) to be the DEF of the
sign-off run, 33.648 mW in all, and a mean register arrival of 1.775 ns
at the slow corner, that of the clock report.

The ``clk_core`` tree by depth, as in section 2, is listed in the
following table for both layouts.

=====  ===========  =========  ========  ========  ============  ==========  =========  =========
Depth  First cells  First um2  First mW  First ns  Second cells  Second um2  Second mW  Second ns
=====  ===========  =========  ========  ========  ============  ==========  =========  =========
1      1            45         0.089     0.301     1             45          0.092      0.312
2      6            134        0.288     0.587     3             136         0.188      0.518
3      16 + 2 g     550        0.583     0.755     9             343         0.401      0.685
4      29 + 2 g     692        0.415     0.880     17 + 2 g      521         0.485      0.845
5      28 + 19 g    1,353      0.759     1.041     24 + 1 g      662         0.499      0.964
6      91 + 11 g    1,961      0.636     1.195     23 + 24 g     1,268       0.501      1.121
7      142 + 35 g   4,233      0.812     1.398     53 + 20 g     2,141       0.678      1.330
8      502 + 19 g   9,974      1.748     1.628     152 + 38 g    4,859       0.915      1.542
9      781          15,716     2.937     1.696     652 + 3 g     12,104      2.458      1.730
10     209          4,072      1.491     1.720     667           11,596      2.269      1.778
11     0            0          0.000               37            639         0.402      1.835
all    1,893        38,730     9.758               1,726         34,314      8.886
=====  ===========  =========  ========  ========  ============  ==========  =========  =========

The second tree holds 167 fewer cells and 4,416 um2 less, and draws
0.87 mW less (8.89 against 9.76 mW, B0's 7.26 mW being 8.60 mW at
163.84 MHz). The saving lies at depths 2 to 8, which hold 366 cells
against 902, gates included, while depths 9 to 11 hold 1,359 cells
against 990. Those upper levels are 0.04 to 0.09 ns earlier than the
first layout's, but the tree is one level deeper, so the registers see
the clock later (1.775 ns mean register arrival against 1.704 ns). Its
leaves are compared with the first layout's in the following table.

===========================  ======  ======
Leaves                       First   Second
===========================  ======  ======
count                        1,265   1,217
area, um2                    23,961  21,170
power, mW                    4.645   4.236
register pins a leaf         6.92    7.16
leaves with 8 register pins  664     754
leaves with 4 pins or fewer  119     90
===========================  ======  ======

The SRAM branches are compared in the following table. Every branch is
still one buffer, now hung at depth 2 to 4 instead of 1 to 3, and the
four banks and ``spec1`` get ``buf_8`` cells, the branch sizing of
``01199e8``.

==============  ==============  ==============
SRAM branches   First           Second
==============  ==============  ==============
cells           12              12
area, um2       197.8           223.2
power, mW       0.246           0.251
lead, slow, ns  0.852 to 1.079  0.820 to 1.038
lead, fast, ns  0.362 to 0.465  0.366 to 0.441
==============  ==============  ==============

The branches that clock the 34 result and interrupt registers and
nothing else but spare flops are compared in the following table.

==================================  ================  ================
Port-register branches              First             Second
==================================  ================  ================
branches                            2                 2
cells                               13                10
cells for these registers alone     2                 5
spare flops on them                 24                11
area, um2                           190.5             130.6
power, mW                           0.167             0.124
registers on leaves of their own    16                26
arrival against the mean, slow, ns  -0.062 to -0.051  +0.005 to +0.053
arrival against the mean, fast, ns  -0.024 to -0.016  +0.011 to +0.028
==================================  ================  ================

In the second layout 33 of the registers hang on one branch from a
depth-8 tap at x 2,021 um, and one on a leaf at x 1,961 um that clocks
seven spare flops besides it. The registers now arrive after the mean, where
they arrived before it on the first layout. The clock report reads them
at 1.777 to 1.828 ns against A0's 1.788 ns, which stays listed.

The leaves that carry spare flops are compared in the following table,
grouped as in section 5.

=============================  ===========  ============  =========  ========  ============  =============  ==========  =========
Leaf buffers                   First count  First spares  First um2  First mW  Second count  Second spares  Second um2  Second mW
=============================  ===========  ============  =========  ========  ============  =============  ==========  =========
spare flops only               59           211           1,167      0.945     34            163            697         0.662
more than half spare flops     26           97            575        0.508     20            91             406         0.435
half or fewer spare flops      47           70            858        0.740     48            82             786         0.770
above the leaves, spares only  22                         247        0.233     6                            84          0.098
=============================  ===========  ============  =========  ========  ============  =============  ==========  =========

The buffers that exist only or mainly for spare flops (first, second and
fourth rows) take 1,187 um2 and 1.20 mW in the second layout, against
1,989 um2 and 1.69 mW in the first and 1,288 um2 and 1.10 mW in B0
(1.31 mW at 163.84 MHz). The second layout has 168 spare groups with 336
spare flops (2.37 mW of their own) against 189 groups with 378 flops
(2.69 mW). Spare flops and their leaves draw 3.57 mW against 4.38 mW in
the first layout and B0's 3.73 mW at 163.84 MHz. One spare flop of the
second layout is a ``sdfrbpq_2``, where every other is a ``sdfrbpq_1``.
The stage that sized it was not traced.

Every logic cell lies within 100 um of a spare group at every stage of
the second layout. The farthest is ``fanout20626`` at 94.2 um after the
placement repair that follows the spare step, and ``_050211_`` at
90.3 um on the routed layout, against 89.4 um on the first layout with
its 91 um radius.
