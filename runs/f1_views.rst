Hand-off views of F1
====================

``make views-f1`` (``flow/f1_views.mk``) writes the views of speed grade
F1 with A0's view scripts, F1's settings and F1's own constraints in each
mode, opens the monitor window with B0's script and checks the result in
four parts, as for B0: A0's view check on the abstract as written, the
window of the abstract, the window of the GDS, and the drop-in against
A0's abstract. ``make f1-views-compare`` prints F1's timing models beside
B0's. F1's layout in ``build/f1/flow`` was rebuilt several times by F1's
own runs, so every figure below names the layout it was read from.
Sections 1 to 4 cover the first views, of the layout of ``0d93a76``.
Section 5 covers the layout built by ``make f1-final f1-gds`` at
``e52ba06`` and signed off at ``0b00042``, on which the spare check
failed. Section 8 covers the layout of ``a7b23b1`` that replaced it,
and section 9 F1's second layout, built by the flow of ``9dfb5b7``.

1. Run on the layout of 0d93a76
-------------------------------

The layouts were taken as they stood. ``make views`` built A0's layout
(77 s) and A0's and A1's views (92 s) and passed 44 of 44 checks on A0
and 46 of 46 on A1. A0's abstract has SHA-256 ``91a587e5...``, the one of
release 1.0 from which B0's pin table was generated. ``make views-b0``
read B0's layout of release 1.2 (``final.odb`` ``1552fd49...``) and passed
61 of 61 checks. ``make views-f1`` read F1's layout of commit ``0d93a76``
(``final.odb`` ``bb0273ab...``, every file that its ``final.sha`` names
equal to that commit's) and wrote its views into ``build/views/f1`` in
38 s, with three corner sessions, two constraint sessions and three check
sessions. The view scripts were those of commits ``47d8030`` and
``b945ba3`` (without the later check of the layout's stamp time), run
before they were committed, so the manifest reads::

    rscp hand-off views, speed grade f1
    commit 0d93a76f702b34dddb080f1f3e1a1daa03110646, with local changes
    layout bb0273abaefd9d60946502a20c4983102f9f0b3a3a79b0a312dec6f4a20d6824  build/f1/flow/final.odb
    drop-in reference 91a587e557de16d4a0bd5cf9113808940a304460fd6b045534d98746a681b9df  build/views/a0/rscp.lef

The manifest names no sign-off, since F1 has no sign-off run yet. The
files are listed in the following table, from ``MANIFEST.txt``.

===============================  ===========  ==================================
File                             Bytes        Note
===============================  ===========  ==================================
``rscp.gds``                     86,885,338   same as ``final.gds``
``rscp.lef``                     701,394      window open, 247 signal pins, VDD,
                                              VSS
``rscp.v``                       9,775,107    same as ``final.v``
``rscp_spares.tsv``              96,591       1,859 spare cells, all free
``rscp_func.sdc``                124,918      ``clk_core`` 6.1035 ns
``rscp_shift.sdc``               125,177
``rscp_<corner>.lib``            611,932 to   three corners
                                 622,118
``rscp_<corner>.spef``           106,161,324  three corners, 72,236 nets
                                 to 335
===============================  ===========  ==================================

The window script cut the abstract as written::

    window Metal4: 8 obstruction rectangles over the window, cut into 19
    window Metal5: 4 obstruction rectangles over the window, cut into 10
    window TopMetal1: 1 obstruction rectangles over the window, cut into 4

Every check passed, 61 of 61: A0's view check 44, the window of the
abstract 7, the window of the GDS 4 and the drop-in 6. Some lines of
``check.txt``::

    PASS rscp_func.sdc clocks clk_core 6.1035 ns, clk_fabric 10 ns
    PASS rscp_func.sdc alone gives the slack of the signed-off constraints (setup, hold: 0.4744 0.2358 ns read back, 0.4744 0.2358 ns written)
    PASS rscp_shift.sdc clocks clk_core 40 ns, clk_fabric 40 ns
    PASS keep-out (644.7 696.1 794.7 846.1) holds no device or Metal1/Metal2/Metal3 shape in the GDS
    PASS A0 uses no spare (0 used)
    PASS window between two TopMetal1 straps over its full height: VDD x 693 to 697 um west, VSS x 738 to 742 um east
    PASS obstructions inside 10 um of the edges equal A0's abstract less the window (um2: Metal1 3077268, Metal2 3077268, Metal3 3077268, Metal4 3098938, Metal5 3098938, TopMetal1 3086760, Via3 0, Via4 0, TopVia1 0)
    PASS  GDS window (705.6 756.0 734.4 784.8) holds no Metal4/Metal5/TopMetal1/Via3/Via4/TopVia1 shape: none
    PASS  signal pin shapes, layer and place of 247 shapes on 247 pins
    PASS  supply pin shapes, layer and place of 140 shapes on 2 pins
    views check f1: A0 exit 0, window exit 0, layout window exit 0, drop-in exit 0

``flow/b0/check_dropin.py`` and the check of ``flow/b0/views_window.py``,
run by hand with B0's abstract as the reference, passed 6 of 6 and 7 of
7, so F1's pins, outline and obstructions inside the edge band equal
B0's.

The view sessions gave the following slack in mode ``func``, setup and
hold in ns, beside those of ``make views-b0``.

=================  ==============  ==============
Corner             F1 views        B0 views
=================  ==============  ==============
slow_1p08V_125C    +0.519, +0.221  +0.853, +0.308
typ_1p20V_25C      +1.054, +0.135  +1.848, +0.168
fast_1p32V_m40C    +1.353, +0.075  +2.248, +0.092
=================  ==============  ==============

The written constraints differ from B0's in the ``clk_core`` period, the
scan port delays (a quarter of 6.1035 ns, 1.5259 ns), the bound on paths
from ``clk_fabric`` to ``clk_core`` (5.8835 ns), ``set_max_transition
1.0`` and the reference pins of the port delays
(``u_corr.g_offset[7].g_component[0].accumulator[17]$_DFF_P_/CLK`` for
``clk_core``, ``u_ahb.guard_count[0]$_DFFE_PN0P_/CLK`` for
``clk_fabric``).

2. Faults found and fixed
-------------------------

F1's constraints stand in ``constraints/f1`` and source A0's clock and
port files from the folder above. ``flow/views.tcl`` wrote each timing
model from a copy of the SDC's own folder without ``set_driving_cell``,
so F1's copy looked for A0's files beside the copy folder. A corner
session run in ``build/f1/views_scratch/old_copy`` with that copy stopped::

    constraints: 0 set_driving_cell lines left out
    Error: rscp_f1_func.sdc, 15 couldn't read file "build/f1/views_scratch/old_copy/work/sdc_fast_1p32V_m40C/../rscp_clocks.sdc": no such file or directory

Since commit ``47d8030`` the copy keeps the SDC's folder below
``VIEWS_SDC_ROOT`` (``constraints`` for F1), and F1's sessions drop the two
``set_driving_cell`` lines of A0's port file. A0's, A1's and B0's copies
are made as before, and their checks passed as above.

A0's view check took each mode's periods from A0's SDC, so F1's views
failed it although they were right::

    FAIL rscp_func.sdc clocks clk_core 6.1035 ns, clk_fabric 10 ns

The check now reads the SDC named by ``VIEWS_SDC_func`` and
``VIEWS_SDC_shift``, with the files that it sources inlined. F1's shift
SDC sources A0's, which sets both periods to 40 ns.

3. Bad inputs
-------------

Each check was seen to fail once. The views were copied in full into
``build/f1/views_scratch``, one file was changed, and the check target ran
on the copy (``make -o .../work/inputs.sha <copy>/check.txt
F1_VIEWS=<copy>``). The stamp checks ran with ``F1_VIEWS_SOURCE`` set to a
copy of the layout's folder. The cases are listed in the following table.

=========  ============================  ===============================================  ==============
Case       Input                         Failing line                                     Check
=========  ============================  ===============================================  ==============
1          ``res_valid`` moved 0.48 um   ``FAIL  signal pin shapes ... res_valid lacks    drop-in and
           north in ``rscp.lef``         Metal5 (2055.6 842.84 2056.32 843.04)``, and     window, exit 2
                                         ``FAIL size and 249 pin sections equal the
                                         abstract as written: res_valid``
2          Metal4 obstruction of         ``FAIL abstract holds no obstruction or pin      window (3) and
           10 x 10 um in the window in   shape over the window ...: Metal4 1              GDS window (1),
           ``rscp.lef``                  obstructions``, ``FAIL  abstract window ...      exit 2
                                         open on Metal4/Metal5/TopMetal1: Metal4 1
                                         shapes``
3          Metal4 box in the window      ``FAIL  GDS window (705.6 756.0 734.4 784.8)     GDS window,
           added to ``rscp.gds``         holds no ... shape: Metal4 1``                   exit 2
4          slow model copied over the    ``FAIL clock-to-output falls from slow to        A0's view
           fast one                      typical to fast on all 77 outputs:               check, exit 2
                                         ahb_hreadyout, ...``
5          A0's periods for F1's views   ``FAIL rscp_func.sdc clocks clk_core 6.1035      A0's view
           (no ``VIEWS_SDC_func``)       ns, clk_fabric 10 ns``                           check, exit 1
6          hash of                       ``views f1: flow/f1/settings.tcl is not the one  layout stamp,
           ``flow/f1/settings.tcl``      the layout was built with``                      exit 2
           changed in the layout's
           ``final.sha``
7          ``final.gds`` older than      ``views f1: .../final.gds is older than          layout stamp,
           ``final.odb``                 final.odb``                                      exit 2
8          ``final.v`` removed           ``views f1: .../final.v is missing``             layout stamp,
                                                                                          exit 2
9          layout rebuilt after the      ``views f1: the layout or a view script changed  manifest,
           views, manifest written       during the run; make views-f1 again``            exit 2
           alone
=========  ============================  ===============================================  ==============

The check that a stamp newer than ``final.odb`` stops the run was added
while one of F1's own runs had rewritten ``final.sha`` and was building
the next layout, and it stopped ``make views-f1`` at once::

    views f1: build/f1/flow/final.sha is newer than final.odb, so the layout is being built

One copy also ran its constraint sessions again on the rebuilt layout
with the earlier parasitics, and A0's view check caught the mix::

    FAIL rscp_func.sdc alone gives the slack of the signed-off constraints (setup, hold: 0.4843 0.2358 ns read back, -0.5298 0.1826 ns written)

``flow/f1/views_compare.py`` was run on copies of F1's models with one
fault each, and each run ended with exit 1 and one line.

=====  ===============================  ==============================================================
Case   Input                            Message
=====  ===============================  ==============================================================
10     typical model removed            ``views compare: .../rscp_typ_1p20V_25C.lib is missing``
11     ``res_valid`` renamed in the     ``views compare: fast_1p32V_m40C: no output pin of group
       fast model                       res_valid``
12     a line without its colon and     ``views compare: .../rscp_slow_1p08V_125C.lib: line 1300:
       semicolon                        cannot parse 'timing_type  rising_edge'``
13     a letter in a table value        ``views compare: ... line 1245: unread numbers
                                        '0.96x02,...'``
14     ``MANIFEST.txt`` removed         ``views compare: .../MANIFEST.txt is missing, so the views
                                        were not checked``
=====  ===============================  ==============================================================

4. Timing models against B0
---------------------------

``make f1-views-compare`` at commit ``287f6b0`` read the views above and
B0's. Its figures at the slow corner are listed in section 5 beside
those of the final layout. The model of B0 gives 2.714, 2.710 and
1.351 ns for ``res_valid``, ``irq`` and ``scan_out[8]`` at the slow
corner, the figures that the view check printed for release 1.2, so the
script reads the models as the view check does.

5. Run on the final layout
--------------------------

``make views-f1`` ran at commit ``e5d01dd`` on the layout of ``e52ba06``
as it stood (``final.odb`` ``4f461fbb...``, ``final.gds`` ``a69808d1...``,
the GDS of the sign-off run at ``0b00042``). Other work had changed
``doc/specification.rst``, ``eco/run_bench.py`` and ``f1/f1.mk`` in the
tree, none of which the view rules read. Every stamp check passed and the
views were written into ``build/views/f1`` in 39 s. The checks then
stopped on one line of A0's view check, and no manifest was written::

    PASS spare table lists the netlist's 2079 spare cells
    PASS connections of the 4 used spares agree with the netlist
    FAIL A0 uses no spare (4 used): spare_059_sdfrbpq0, spare_065_sdfrbpq1, spare_157_sdfrbpq0, spare_157_sdfrbpq1
    views check f1: A0 exit 1, window exit 0, layout window exit 0, drop-in exit 0

The other 60 checks passed. ``make f1-views-compare`` then refused the
views::

    views compare: build/views/f1/MANIFEST.txt is missing, so the views were not checked

The four spares are free. Repair in this
layout buffers some nets with pairs of inverters (cells named
``rebuffer*``, 4,292 inverters in all). One pair sits on the tie net of
spare group 157, so both of its flops see ``spare_157_tie`` through
two ``inv_2``. The flops ``spare_059_sdfrbpq0`` and ``spare_065_sdfrbpq1``
end chains, and their outputs reach ``scan_out[1]`` and ``scan_out[5]``
through an inverter pair, a buffer and the output buffer. The spare
table of ``flow/views.tcl`` follows only buffers and delay cells, from a
spare's inputs back to its tie cell and from its output on to the next
scan input, so it listed the four as used. On the layout of ``0d93a76``
the same rule found every spare free.

The fix was tried on a copy of commit ``00f4df5`` in
``build/f1/views_trial``, with ``flow/views.tcl`` following inverters as
well. It is not committed. ``make views-f1`` on that copy, with
``F1_VIEWS`` set to a folder of its own, passed 61 of 61 checks (44, 7, 4
and 6) and listed all 2,079 spares as free. Every view file was equal byte
for byte to the one in ``build/views/f1`` except the spare table, whose
four rows read free. The manifest of the copy begins::

    rscp hand-off views, speed grade f1, layout signed off (SIGNOFF PASS in build/f1/signoff/rscp_f1, commit 0b00042)

The changed rule was also run on the other layouts. It gave the same
states as before on each: A0 1,859 free, A1 1,838 free and 21 used, B0
1,870 free and L4 2,475 free. On a copy of F1's database in which the tie
pair of group 157 was driven from the register ``u_result.res_data[9]``
and a NAND2 was put after the first inverter behind
``spare_059_sdfrbpq0``, it listed exactly those three flops as used
(``spares: 2076 free, 3 used``). That copy then stopped in extraction on
the unplaced NAND2, so its checks did not run.

The view files of the final layout are listed in the following table.

===============================  ===========  ==================================
File                             Bytes        Note
===============================  ===========  ==================================
``rscp.gds``                     87,224,072   same as ``final.gds``
``rscp.lef``                     712,667      window open, 247 signal pins, VDD,
                                              VSS
``rscp.v``                       9,849,625    same as ``final.v``
``rscp_spares.tsv``              107,971      2,079 spare cells, all free with
                                              the changed rule
``rscp_func.sdc``                124,174      ``clk_core`` 6.1035 ns
``rscp_shift.sdc``               124,433
``rscp_<corner>.lib``            615,354 to   three corners
                                 625,383
``rscp_<corner>.spef``           106,779,476  three corners, 72,894 nets
                                 to 479
===============================  ===========  ==================================

The window script cut 8 Metal4, 6 Metal5 and 1 TopMetal1 rectangles into
18, 15 and 4 pieces. The drop-in and window checks run by hand with B0's
abstract as the reference passed 6 of 6 and 7 of 7. The port delays of
the written constraints now name
``u_corr.g_offset[11].g_component[0].accumulator[5]$_DFF_P_/CLK`` for
``clk_core`` and ``u_ahb.req_wdata[5]$_DFFE_PP_/CLK`` for
``clk_fabric``.

The view sessions gave the slack of mode ``func`` listed in the following
table, setup and hold in ns, beside the earlier layout and B0.

=================  ==============  ==============  ==============
Corner             F1, e52ba06     F1, 0d93a76     B0
=================  ==============  ==============  ==============
slow_1p08V_125C    +0.555, +0.108  +0.519, +0.221  +0.853, +0.308
typ_1p20V_25C      +1.063, +0.080  +1.054, +0.135  +1.848, +0.168
fast_1p32V_m40C    +1.339, +0.054  +1.353, +0.075  +2.248, +0.092
=================  ==============  ==============  ==============

``make f1-views-compare`` ran on the copy's views beside B0's and ended
with exit 0. Its figures at the slow corner are listed in the following
table, in ns, beside those of the earlier layout.

==================================  ================  ================  ================
Figure, slow corner                 F1, e52ba06       F1, 0d93a76       B0
==================================  ================  ================  ================
``clk_core`` minimum period         5.500             5.585             6.381
``clk_fabric`` minimum period       3.297             3.443             4.052
``res_valid`` clock-to-output       2.581             2.510             2.714
``res_data`` clock-to-output        2.425 to 2.761    2.174 to 2.395    2.589 to 2.922
``irq`` clock-to-output             2.769             2.534             2.710
AHB outputs clock-to-output         0.847 to 1.280    0.857 to 1.268    0.834 to 1.065
``scan_out[8]`` clock-to-output     2.817             2.648             1.351
``smp_*`` setup                     -0.815 to -0.110  -0.920 to -0.109  -0.916 to +0.272
``res_ready`` setup                 -0.508            -0.276            +0.111
AHB inputs setup                    +0.352 to +0.951  +0.372 to +0.969  +0.346 to +0.921
==================================  ================  ================  ================

The result port now leaves 0.13 to 0.16 ns earlier than in B0 at the
slow corner, against 0.20 to 0.53 ns on the earlier layout, and ``irq``
leaves 0.06 ns later than in B0.

6. Not checked
--------------

- The views in ``build/views/f1`` are those of the final layout but have
  failed the spare check, so they have no manifest, and
  ``make f1-views-compare`` stops on them. The figures of section 5 come
  from the copy with the changed ``flow/views.tcl``. The views are handed
  over once that change is committed and ``make views-f1`` passes on this
  layout.
- F1's layout of ``0d93a76`` was never signed off.
- No chip-level flow has read F1's views.
- The first scratch copies shared the large view files with
  ``build/views/f1`` by hard links, and one of them rebuilt its views,
  which wrote those files in place. Every file of ``build/views/f1`` was
  compared with ``MANIFEST.txt`` afterwards and was equal. Later copies
  are full copies.

7. Run on main with the spare rule
----------------------------------

With the spare table's rule of 1de8ed5 (inverter pairs followed like
buffers), ``make views-f1`` at 1de8ed5 on the layout of e52ba06 passed all
61 checks (``views check f1: A0 exit 0, window exit 0, layout window exit
0, drop-in exit 0``; ``PASS A0 uses no spare (0 used)``), and ``make
f1-views-compare`` gave the figures of the trial of section 5, which
section 12 of the integration notes gives.

8. Run on the layout of a7b23b1
-------------------------------

Commit ``a7b23b1`` rebuilt F1's layout with its output paths kept from
hold repair, and ``signoff run signoff/rscp_f1.toml --record`` at the
same commit gave SIGNOFF PASS in 29 checks. The views of sections 5 and
7 belong to the layout of ``e52ba06``, so they were written again.

``make views-f1`` ran at commit ``c431d5d`` on a clean tree, on the layout
as it stood (``final.odb`` ``b801ca02...``, ``final.gds`` ``87ec1d9e...``,
the GDS of the sign-off run). From ``a7b23b1`` to ``c431d5d`` only
records, documents, the release manifest and one line of
``flow/f1_records.mk`` changed, none of which the view rules read. Every
stamp check passed, the views were written into ``build/views/f1`` in
36 s, and every check passed, 61 of 61 (44, 7, 4 and 6). The spare table
lists all 2,079 spare cells as free, although repair's inverters again
touch spare flops (9 take an input from an inverter and 2 drive one), so
the rule of ``1de8ed5`` holds on this layout too. Some lines of the run::

    spares: 2079 free, 0 used
    PASS rscp_func.sdc alone gives the slack of the signed-off constraints (setup, hold: 0.5509 0.2892 ns read back, 0.5509 0.2892 ns written)
    PASS rscp_shift.sdc alone gives the slack of the signed-off constraints (setup, hold: 27.1233 0.2891 ns read back, 27.1233 0.2891 ns written)
    PASS A0 uses no spare (0 used)
    PASS  signal pin shapes, layer and place of 247 shapes on 247 pins
    views check f1: A0 exit 0, window exit 0, layout window exit 0, drop-in exit 0
    rscp hand-off views, speed grade f1, layout signed off (SIGNOFF PASS in build/f1/signoff/rscp_f1, commit a7b23b1)
    commit c431d5def29c6f4acfcf853d74f616f6397de8e5

The window script cut 8 Metal4, 10 Metal5 and 1 TopMetal1 rectangles
into 20, 23 and 4 pieces. The drop-in and window checks run by hand with
B0's abstract as the reference passed 6 of 6 and 7 of 7. The port delays
of the written constraints now name ``u_bridge.ack_rdata[16]$_DFF_P_/CLK``
for ``clk_core`` and ``u_ahb.addr_q[2]$_DFFE_PP_/CLK`` for
``clk_fabric``. The view files of both layouts are listed in the
following table.

===============================  ==============================  ==============================
File                             a7b23b1, bytes                  e52ba06, bytes
===============================  ==============================  ==============================
``rscp.gds``                     86,492,144                      87,224,072
``rscp.lef``                     715,421                         712,667
``rscp.v``                       9,759,774                       9,849,625
``rscp_spares.tsv``              107,971                         107,971
``rscp_func.sdc``                115,570                         124,174
``rscp_shift.sdc``               115,829                         124,433
``rscp_<corner>.lib``            608,840 to 622,879              615,354 to 625,383
``rscp_<corner>.spef``           105,761,559 to 562, 71,718      106,779,476 to 479, 72,894
                                 nets                            nets
===============================  ==============================  ==============================

The view sessions gave the slack of mode ``func`` listed in the following
table, setup and hold in ns, beside the earlier layout and B0.

=================  ==============  ==============  ==============
Corner             F1, a7b23b1     F1, e52ba06     B0
=================  ==============  ==============  ==============
slow_1p08V_125C    +0.551, +0.114  +0.555, +0.108  +0.853, +0.308
typ_1p20V_25C      +1.074, +0.084  +1.063, +0.080  +1.848, +0.168
fast_1p32V_m40C    +1.348, +0.057  +1.339, +0.054  +2.248, +0.092
=================  ==============  ==============  ==============

``make f1-views-compare`` then read these views beside B0's and ended
with exit 0. Its figures at the slow corner are listed in the following
table, in ns, beside those of the earlier layout.

==================================  ================  ================  ================
Figure, slow corner                 F1, a7b23b1       F1, e52ba06       B0
==================================  ================  ================  ================
``clk_core`` minimum period         5.495             5.500             6.381
``clk_fabric`` minimum period       3.289             3.297             4.052
``res_valid`` clock-to-output       2.763             2.581             2.714
``res_data`` clock-to-output        2.273 to 2.661    2.425 to 2.761    2.589 to 2.922
``irq`` clock-to-output             2.747             2.769             2.710
AHB outputs clock-to-output         0.852 to 1.205    0.847 to 1.280    0.834 to 1.065
``scan_out[8]`` clock-to-output     2.696             2.817             1.351
``smp_*`` setup                     -0.806 to -0.092  -0.815 to -0.110  -0.916 to +0.272
``res_ready`` setup                 -0.488            -0.508            +0.111
AHB inputs setup                    +0.353 to +0.965  +0.352 to +0.951  +0.346 to +0.921
==================================  ================  ================  ================

``res_data`` now leaves 0.26 to 0.32 ns earlier than in B0 at the slow
corner, against 0.13 to 0.16 ns on the earlier layout. ``res_valid`` now
leaves 0.05 ns later than in B0, and ``irq`` 0.04 ns later.

The output paths were read with the script of ``make f1-port-paths``
(``flow/l4/port_paths.tcl``), run directly with the target's environment,
because the target's prerequisite ``final.odb`` brings in the rules of
B0's and F1's source copies, which must not run beside other builds.
Its output equalled ``port_paths.log`` of the layout's build::

    irq            u_regs.irq$_DFF_PP0_                          2      0     2.940     1.267  sg13g2_buf_1 sg13g2_dlygate4sd3_1
    res_valid      u_result.res_valid$_DFF_PP0_                  2      0     2.946     1.252  sg13g2_buf_1 sg13g2_buf_1
    port paths: 34 outputs, 0 hold cells on 0 paths, latest clock-to-output 2.946 ns at the slow corner

No path carries a cell of hold repair, but ``irq``'s carries a delay
cell. Its buffer ``rebuffer19045`` is ``sg13g2_buf_1`` in the DEF of the
placement and of both clock stages and ``sg13g2_dlygate4sd3_1`` from the
global-route stage on, so repair in that stage resized it. The clock
stage of ``a7b23b1`` marks the path's nets as not to be touched, which
keeps repair from adding cells on them but not from sizing a cell that
is already there, and the script counts only cells named ``hold*``. At
the cell's pins the slow corner reads 2.094 ns at ``A`` and 2.735 ns at
``X``, and the fast corner 0.910 and 1.186 ns, so the cell adds 0.64 and
0.28 ns. The models include it. Neither the layout nor the script was
changed here.

The following were not checked on this layout:

- The bad inputs of section 3 were not run again, since the view scripts
  and checks are those that failed on them.
- ``make f1-port-paths`` itself did not run, for the reason above.
- No chip-level flow has read the views.

9. Run on the second layout
---------------------------

F1's second layout was built by the flow of ``9dfb5b7`` in
``build/f1/flow`` (``final.odb`` ``3f3215be...``, ``final.gds``
``eeb46839...``), and ``signoff run signoff/rscp_f1.toml --record`` at
``3abd743`` gave SIGNOFF PASS in 29 checks on that GDS. ``make views-f1
F1_SYNTH_STEP=`` and ``make f1-views-compare F1_SYNTH_STEP=`` then ran at
``3abd743``. The work tree held edits to records and to the table scripts
of ``flow/f1_records.mk`` and ``flow/f1``, none of which the view rules
read, so the manifest says "with local changes". Every stamp check
passed, and every check passed, 61 of 61 (44, 7, 4 and 6). Some lines of
the run::

    PASS rscp_func.sdc alone gives the slack of the signed-off constraints (setup, hold: 0.5610 0.2563 ns read back, 0.5610 0.2563 ns written)
    PASS rscp_shift.sdc alone gives the slack of the signed-off constraints (setup, hold: 27.0188 0.2563 ns read back, 27.0188 0.2563 ns written)
    PASS spare table lists the netlist's 1848 spare cells
    PASS A0 uses no spare (0 used)
    PASS  signal pin shapes, layer and place of 247 shapes on 247 pins
    views check f1: A0 exit 0, window exit 0, layout window exit 0, drop-in exit 0
    rscp hand-off views, speed grade f1, layout signed off (SIGNOFF PASS in build/f1/signoff/rscp_f1, commit 3abd743)

The spare table lists the 1,848 spare cells of the 168 groups, all free.
The window script cut 6 Metal4, 5 Metal5 and 1 TopMetal1 rectangles into
14, 12 and 4 pieces. The drop-in and window checks run by hand with B0's
abstract as the reference passed 6 of 6 and 7 of 7. The port delays of
the written constraints now name ``u_capture.cap_done$_DFF_PP0_/CLK`` for
``clk_core`` and ``u_ahb.ahb_hrdata[31]$_DFFE_PN0P_/CLK`` for
``clk_fabric``. The view files of both layouts are listed in the
following table.

======================  ====================  ==================
File                    Second layout, bytes  a7b23b1, bytes
======================  ====================  ==================
``rscp.gds``            86,338,342            86,492,144
``rscp.lef``            708,766               715,421
``rscp.v``              9,685,710             9,759,774
``rscp_spares.tsv``     96,005                107,971
``rscp_func.sdc``       116,276               115,570
``rscp_shift.sdc``      116,535               115,829
``rscp_<corner>.lib``   614,082 to 623,418    608,840 to 622,879
``rscp_<corner>.spef``  105,634,044 to 050    105,761,559 to 562
SPEF nets               71,056                71,718
======================  ====================  ==================

The view sessions gave the slack of mode ``func`` listed in the following
table, setup and hold in ns.

===============  ==============  ==============  ==============
Corner           F1, second      F1, a7b23b1     B0
===============  ==============  ==============  ==============
slow_1p08V_125C  +0.584, +0.256  +0.551, +0.114  +0.853, +0.308
typ_1p20V_25C    +1.112, +0.161  +1.074, +0.084  +1.848, +0.168
fast_1p32V_m40C  +1.388, +0.090  +1.348, +0.057  +2.248, +0.092
===============  ==============  ==============  ==============

``make f1-views-compare`` read these views beside B0's and ended with
exit 0. Its figures at the slow corner are listed in the following table,
in ns.

=================================  ================  ================  ================
Figure, slow corner                F1, second        F1, a7b23b1       B0
=================================  ================  ================  ================
``clk_core`` minimum period        5.519             5.495             6.381
``clk_fabric`` minimum period      3.402             3.289             4.052
``res_valid`` clock-to-output      2.358             2.763             2.714
``res_data`` clock-to-output       2.270 to 2.338    2.273 to 2.661    2.589 to 2.922
``irq`` clock-to-output            2.253             2.747             2.710
AHB outputs clock-to-output        0.861 to 1.189    0.852 to 1.205    0.834 to 1.065
``scan_out[7:0]`` clock-to-output  2.943 to 4.209    2.810 to 3.948    2.719 to 3.574
``scan_out[8]`` clock-to-output    2.602             2.696             1.351
``smp_*`` setup                    -0.854 to -0.094  -0.806 to -0.092  -0.916 to +0.272
``res_ready`` setup                -0.551            -0.488            +0.111
AHB inputs setup                   +0.366 to +0.926  +0.353 to +0.965  +0.346 to +0.921
=================================  ================  ================  ================

Each output register of ``res_*`` and ``irq`` now reaches its pin through
its port buffer alone, so ``res_valid`` leaves 0.41 ns and ``irq``
0.49 ns earlier than on the first layout, and ``res_data`` up to 0.32 ns
earlier, all three now earlier than B0's at every corner. At the fast
corner ``res_valid`` leaves at 0.953 ns and ``irq`` at 0.938 ns, against
B0's 1.055 and 1.061 ns, and the earliest ``res_data`` bit at 0.929 ns as
before. ``res_ready`` needs 0.06 ns less setup than on the first layout.
The scan outputs leave up to 0.26 ns later, and only the tester reads
them.

``make f1-port-paths F1_SYNTH_STEP=`` ran on the same layout after the
stamps of every stage had been written to a scratch folder with the
target's own commands and found equal to the layout's, so the target
read the layout and built nothing. It ended::

    irq            u_regs.irq$_DFF_PP0_                   1     2.465     1.091       0.236 pass   sg13g2_buf_1
    res_valid      u_result.res_valid$_DFF_PP0_           1     2.588     1.105       0.278 pass   sg13g2_buf_1
    cells on the paths by type: sg13g2_buf_1 34
    port paths: 34 outputs, 0 failed, latest clock-to-output 2.588 ns at the slow corner, worst branch hold 0.228 ns at the fast corner

The following were not checked on this layout:

- The bad inputs of section 3 were not run again, since the view scripts
  and checks are those that failed on them.
- No chip-level flow has read the views.
