Runs
====

1. Table of runs
----------------

Every run that decided something is listed below, oldest first, with the
stage it reached. Setup and TNS are at the slow corner in mode func, hold at
the fast corner, all in ns. Overflow is the global route's tracks over the
adjusted capacity, and area is the standard-cell area without fill. The
record that explains each run is named in the last column.

====================  =========  ==============  ======  ======  =====  ========  =======  ===========  ===========================
Run                   Commit     Stage           Setup   TNS     Hold   Overflow  DRC      Area (mm2)   Record
====================  =========  ==============  ======  ======  =====  ========  =======  ===========  ===========================
synthesis, LANES 1-4  e04dbc3    synthesis       -0.97   n/a     n/a    n/a       n/a      0.718-1.087  cell_counts.rst
floorplan 1           38689e1    global place    -1.11   n/a     n/a    8,777     n/a      1.08         floorplan.rst
floorplan 2           38689e1    global place    -0.47   n/a     n/a    2,350     n/a      1.08         floorplan.rst
floorplan 3           38689e1    global place    -2.41   n/a     n/a    981       n/a      1.08         floorplan.rst
floorplan 4           38689e1    global place    +0.19   n/a     n/a    402       n/a      1.08         floorplan.rst
floorplan 5           38689e1    global place    -0.18   -0.22   n/a    390       n/a      1.08         floorplan.rst
trial netlist         9514050    placement       -0.16   -0.54   n/a    n/a       n/a      1.086        placed_timing.rst
back end B3           38689e1    detailed route  +0.148  0       n/a    224       1        1.13         backend.rst
back end B5           9ab96c4    final           +0.080  0       0.102  183       0        1.16         backend.rst
back end B8           0bd65e9    final           +0.514  0       0.106  223       0        1.16         backend.rst
sign-off first        0bd65e9    sign-off        +0.489  0       0.107  223       0        1.158        signoff_first.rst
sign-off second       e6646b5    sign-off        +0.466  0       0.098  223       0        1.158        signoff_second.rst
floorplan F1-F13      caf09fe    global route    +0.21   n/a     n/a    0-699     n/a      1.16         floorplan_refined.rst
refined, routed       34eaab5    final           +0.612  0       0.096  0         0        1.165        floorplan_refined.rst
sign-off third        b2c3916    sign-off        +0.655  0       0.090  0         0        1.165        signoff_final.rst
sign-off fourth       c5ce33f    sign-off        +0.528  0       0.098  3         0        1.159        signoff_final.rst
placement repair      94381b3    placement       0.00    0       n/a    n/a       n/a      1.088        signoff_final.rst
sign-off final        94381b3    sign-off        +0.208  0       0.096  2         0        1.156        signoff_final.rst
closure, c5ce33f      c5ce33f    final           +0.548  0       0.105  3         0        1.159        closure.rst
closure trials        94381b3    final           +0.435  0       0.093  1-4       0        1.160-1.173  closure.rst
placer repair off     94381b3    global route    +0.793  0       n/a    13        n/a      n/a          closure.rst
closure               d7cdbe5    final           +0.663  0       0.094  3         0        1.163        closure.rst
closure sign-off      d7cdbe5    slack, clocks   +0.662  0       0.102  3         0        1.163        closure.rst
sign-off closed A0    b30e252    sign-off        +0.662  0       0.102  3         0        1.163        closure.rst, signoff_a0.txt
A1 sign-off 1         work tree  sign-off        +0.208  0       0.096  n/a       0        1.156        a1_eco.rst
A1 sign-off 2         work tree  sign-off        +0.208  0       0.096  n/a       0        1.156        a1_eco.rst
A1 sign-off 3         work tree  sign-off        +0.349  0       0.103  n/a       0        1.163        a1_eco.rst
A1 sign-off 4         f9431bf    sign-off        +0.346  0       0.102  n/a       0        1.163        a1_eco.rst, signoff_a1.txt
release 1, A0 and A1  e720121    sign-off        +0.662  0       0.102  3         0        1.163        release.rst
release 2, A0 and A1  3ca7d06    sign-off        +0.662  0       0.102  3         0        1.163        release.rst
release bars A0       c506f4a    sign-off        +0.662  0       0.102  3         0        1.163        release_bars.rst
release bars A1       c506f4a    sign-off        +0.346  0       0.102  n/a       0        1.163        release_bars.rst
release 1.1, A0       e42d1e5    sign-off        +0.662  0       0.102  3         0        1.163        release.rst
release 1.1, B0       e42d1e5    sign-off        +0.920  0       0.096  5         0        1.151        release.rst
release run 5714e3d   5714e3d    A1 own checks   +0.346  0       0.102  n/a       n/a      1.163        release.rst
release 1.1 bars B0   e42d1e5    sign-off        +0.920  0       0.096  5         0        1.151        release.rst
release 1.2, A0       5d56193    sign-off        +0.662  0       0.102  3         0        1.163        release.rst
release 1.2, B0       5d56193    sign-off        +0.854  0       0.095  5         0        1.143        release.rst, signoff_b0.txt
release 1.2 bars B0   5d56193    sign-off        +0.854  0       0.095  5         0        1.143        release.rst
B0 gating             afbc859    synthesis       -1.06   n/a     n/a    n/a       n/a      0.864        b0_gating.rst
B0 clock trees        work tree  final           +0.59   0       n/a    6-13      0        1.138-1.156  b0_layout.rst
B0 sign-off 1         24ba1a6    sign-off        +1.047  0       0.110  n/a       0        1.145        b0_layout.rst
B0 sign-off 2         668aca7    sign-off        +0.880  0       0.103  7         0        1.140        b0_layout.rst
B0 sign-off 3         912f1a4    sign-off        +0.920  0       0.096  5         0        1.151        b0_layout.rst
B0 sign-off 4         79c3506    sign-off        +1.045  0       0.096  n/a       0        1.145        b0_layout.rst
B0 sign-off 5         3d09a81    sign-off        +0.770  0       0.100  7         0        1.140        b0_layout.rst
B0 sign-off 6         9c39800    sign-off        +0.854  0       0.095  5         0        1.143        b0_layout.rst, signoff_b0.txt
L4 arrangements 1-6   work tree  global route    n/a     n/a     n/a    12-200    n/a      n/a          l4_floorplan.rst
L4 sign-off try_1     0e56777    sign-off        +0.485  0       0.082  n/a       0        1.527        l4_layout.rst
L4 sign-off try_2     83b958c    sign-off        +0.499  0       0.097  n/a       0        1.530        l4_layout.rst
L4 sign-off try_3     2d8ad94    sign-off        +0.712  0       0.111  3         0        1.520        l4_layout.rst
L4 record 1           42dccc4    sign-off        +0.712  0       0.111  3         0        1.520        l4_layout.rst
L4 record 2           8c52db6    sign-off        +0.693  0       0.107  7         0        1.521        l4_layout.rst
L4 record 3           ce8c37b    sign-off        +0.565  0       0.106  3         0        1.527        l4_layout.rst, signoff_l4.txt
release 1.3, A0       885343e    sign-off        +0.662  0       0.102  3         0        1.163        release.rst
release 1.3, B0       885343e    sign-off        +0.854  0       0.095  5         0        1.143        release.rst
release 1.3, L4       885343e    sign-off        +0.565  0       0.106  3         0        1.527        release.rst
release 1.3 bars      885343e    sign-off        +0.346  0       0.095  n/a       0        1.143-1.527  release.rst
L4 pin in the gap     33861c7    final           +0.741  0       0.097  n/a       0        1.504        l4_clock.rst
L4 gate split, tree   f1df901    final           +0.686  0       0.094  n/a       0        1.519        l4_clock.rst
L4 levels 1           work tree  final           +0.658  0       0.096  n/a       0        n/a          l4_clock.rst
L4 from the root      work tree  final           +0.643  0       0.094  n/a       0        1.566        l4_clock.rst
L4 levels, lifted     work tree  final           +0.650  0       0.094  n/a       0        n/a          l4_clock.rst
L4 levels, branches   90a54ef    final           +0.652  0       0.089  n/a       0        1.572        l4_clock.rst
L4 record 4           e9e4663    sign-off        +0.892  0       0.093  6         0        1.546        l4_clock.rst, signoff_l4.txt
release 1.4, L4       bb5d7a7    sign-off        +0.892  0       0.093  6         0        1.546        release.rst
L4 from the pin s1    work tree  final           +0.801  0       0.086  n/a       n/a      1.534        l4_clock.rst
L4 from the pin n1    work tree  final           +0.647  0       0.092  n/a       n/a      1.512        l4_clock.rst
L4 from the pin s2    work tree  final           +0.655  0       0.097  n/a       n/a      1.529        l4_clock.rst
L4 from the pin n2    work tree  final           +0.686  0       0.093  n/a       n/a      1.516        l4_clock.rst
L4 from the pin s3    work tree  final           +0.821  0       0.094  n/a       n/a      1.532        l4_clock.rst
L4 from the pin n3    work tree  final           +0.798  0       0.093  n/a       n/a      1.517        l4_clock.rst
L4 from the pin s4    work tree  final           +0.676  0       0.099  n/a       n/a      1.527        l4_clock.rst
L4 from the pin s5    work tree  final           +0.651  0       0.061  n/a       n/a      1.529        l4_clock.rst
L4 from the pin s6    work tree  final           +0.709  0       0.066  n/a       n/a      1.530        l4_clock.rst
L4 from the pin s7    work tree  final           +0.687  0       0.064  n/a       n/a      1.528        l4_clock.rst
L4 from the pin n7    work tree  final           +0.820  0       0.023  n/a       n/a      1.515        l4_clock.rst
L4 from the pin s8    work tree  final           +0.664  0       0.053  n/a       n/a      1.528        l4_clock.rst
L4 from the pin s9    work tree  final           +0.664  0       0.053  n/a       n/a      1.528        l4_clock.rst
L4 from the pin s10   work tree  final           +0.642  0       0.094  n/a       n/a      1.528        l4_clock.rst
L4 from the pin s11   work tree  final           +0.691  0       0.054  n/a       n/a      1.531        l4_clock.rst
L4 from the pin s12   4d500f0    final           +0.691  0       0.054  n/a       0        1.531        l4_clock.rst
L4 from the pin n12   work tree  final           +0.533  0       0.046  n/a       n/a      1.507        l4_clock.rst
L4 record 5           afca03a    sign-off        +0.677  0       0.107  n/a       0        1.531        l4_clock.rst, signoff_l4.txt
F1 first pass         60c4412    final           +0.065  0       0.090  n/a       0        1.172        f1_timing.rst
F1 ready path         0d93a76    final           +0.432  0       0.101  n/a       0        1.197        f1_timing.rst
F1 record 1           0b00042    sign-off        +0.570  0       0.097  n/a       0        1.207        f1_layout.rst, signoff_f1.txt
F1 record 2           a7b23b1    sign-off        +0.550  0       0.053  n/a       0        1.200        f1_layout.rst, signoff_f1.txt
F1 record 3           3abd743    sign-off        +0.544  0       0.115  n/a       0        1.187        f1_layout.rst, f1_compare.rst
F1 second power       a8ae1c6    power table     n/a     n/a     n/a    n/a       n/a      1.187        power_f1.rst
F1 second views       3abd743    views           +0.584  0       0.090  n/a       n/a      1.187        f1_views.rst
F1 second tree spend  a8ae1c6    tree spend      n/a     n/a     n/a    n/a       n/a      1.187        f1_tree_spend.rst
F1 second spend       3abd743    spend tables    n/a     n/a     n/a    n/a       n/a      1.187        f1_layout.rst
F1 reset port chain   48ec020    global route    +0.268  0       n/a    31        n/a      n/a          reset_mend.rst
A0 reset, pins moved  48ec020    sign-off        +0.895  0       0.106  0         0        1.165        reset_mend.rst
A0 release 1.0 pins   43491b1    sign-off FAIL   +0.895  0       0.097  1         0        1.152        reset_mend.rst
A0 release 1.8        44745ce    sign-off        +0.949  0       0.101  1         0        1.152        reset_mend.rst
A1 release 1.8        44745ce    sign-off        +0.637  0       0.101  n/a       0        1.152        reset_mend.rst
B0 release 1.8        6384aa1    sign-off        +0.802  0       0.100  9         0        1.144        reset_mend.rst
L4 release 1.8        a866854    sign-off        +0.683  0       0.112  2         0        1.528        reset_mend.rst
F1 release 1.8        43a519c    sign-off        +0.329  0       0.091  15        0        1.181        reset_mend.rst
====================  =========  ==============  ======  ======  =====  ========  =======  ===========  ===========================

DRC here is the router's marker count. The kit's DRC deck and LVS pass in
every sign-off run, and are reported in the sign-off records. The third
sign-off run failed only crossings (eight spare flops on the raw core
reset), and the fourth, the final one and the run on the closed A0 layout
(``signoff run signoff/rscp.toml --record``) give SIGNOFF PASS. The A1
runs are ECOs of a routed A0 database, so they have no global route of
their own. The first three A1 runs ran on configurations and scripts not
yet committed, and ``runs/a1_eco.rst`` names them by their start time.
The first two were made on the A0 layout of commit 94381b3. The first
failed power, IR drop and record, the second failed the frozen check
because A0 was rebuilt under it, the third failed fanout on the saturation
net, and the fourth gives SIGNOFF PASS (``runs/a1_eco.rst``). The release
runs are ``make signoff`` from a clean checkout, with A0's figures in the
table (A1's setup is +0.346 ns in both). The first failed only the A1
view check, on the spare list's header, and the second passed every part
(``runs/release.rst``).
The release bars (``signoff run --release``) passed on both revisions of
release 1.0, with the layouts built at 3ca7d06 (``runs/release_bars.rst``).
The B0 gating row is the synthesis of B0's RTL (``make b0-synth``), with
its slack as synthesis estimates it and its cell area before scan and
clock tree.
The B0 clock-tree row covers the scratch layouts of ``runs/b0_layout.rst``
(section 3), with the least setup and the range of overflow and area. The first
B0 sign-off failed crossings (two spare flops on the raw core reset) and
record, the fourth failed fanout on two clock nets, and the others give
SIGNOFF PASS (``runs/b0_layout.rst``).
Release 1.1 is the clean ``make signoff`` of commit e42d1e5, with A1's
figures equal to release 1.0's and B0's to its sign-off at 912f1a4. The
clean run of 5714e3d stopped in A1's own checks when the disk filled up
(``runs/release.rst`` sections 4 and 5).
The L4 arrangement row covers the six floorplans of
``runs/l4_floorplan.rst``, with their range of placed overflow. L4's
sign-off try_1 failed the clock slew of the interrupt flop's branch and
record, try_2 and try_3 failed record only, since L4 had no recorded
figures yet. Record 1 gave SIGNOFF PASS on try_3's layout, whose pins
stood on other layers than A0's; record 2, with the pins on A0's layers,
failed the fanout of one clock leaf, and record 3 gives SIGNOFF PASS
(``runs/l4_layout.rst``).
The L4 rows after release 1.3 are the clock trees of ``runs/l4_clock.rst``
section 5, each built by ``make l4-final`` and read at the flow's final
stage; the first two use the tree builder over the whole die. Record 4
is the layout with the tree in levels and the smaller cells that hold
utilization, signed off with SIGNOFF PASS. Release 1.4 is the clean
``make signoff`` of commit bb5d7a7; its L4 row also stands for the
``signoff run --release`` on that build (``runs/release.rst`` sections 11
and 12).
The rows L4 from the pin s1 to s12 and n1 to n12 are the attempts of
the tree from the pin (``runs/l4_clock.rst`` section 10), each built by
``make l4-final`` and read at the flow's final stage. The s rows use the
netlist with the gate split (287 gates) and the n rows the one without it
(109 gates), each from its own placement, and area is the routed cell
area that the flow reports. s12 is the released layout of 4d500f0, whose
leaf step routed again with 0 router markers, and record 5 is its
sign-off at afca03a with SIGNOFF PASS, 29 checks.
Release 1.3 is the clean ``make signoff`` of commit 885343e, with A1's
figures equal to release 1.0's; its bars row covers the four
``signoff run --release`` runs on that build, with the least slack and
the range of cell area (``runs/release.rst`` sections 9 and 10).
The F1 rows are speed grade F1 at 6.1035 ns, each built by ``make
f1-final``. The first pass is B0's RTL synthesized against F1's period,
whose worst paths all started at ``res_ready``; the ready-path row adds
``f1/01_result_ready_path.patch`` and the port registers beside their
pins; record 1 is the sign-off of the layout of ``e52ba06`` with SIGNOFF
PASS, 29 checks, and record 2 that of ``a7b23b1``, whose output paths
carry no hold cell, also SIGNOFF PASS, 29 checks (``runs/f1_timing.rst``,
``runs/f1_layout.rst``). Their flow hold figures are at the fast corner of
the flow's final stage.
Record 3 is the recorded sign-off of F1's second layout, built by the
flow of ``9dfb5b7``, at ``3abd743`` with SIGNOFF PASS, 29 checks. The
rows after it read that layout and its sign-off folder without building
anything. The power table (``make f1-power-table``) and the tree spend
(``make f1-tree-spend``) ran at ``a8ae1c6``, whose F1 table script knows
the second layout's port and branch buffers. The views row gives the
view sessions' slack (``make views-f1``, 61 of 61 checks). The spend row
(``make f1-spend``) first timed all its views and stopped in its table
step, which did not read the second layout's logs; with the table step
that reads them it ran through (129 s, ``runs/f1_layout.rst`` section 10).

