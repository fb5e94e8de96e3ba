Hand-off views
==============

The views were first built from the routed A0 layout of commit
``94381b3`` and the A1 layout made from it (sections 1 to 5), and last from
the signed-off layouts of both revisions (section 6). Section 7 gives the
views of revision B0, whose layout is not yet signed off.

1. Run
------

The run ``make views-a0 -o build/flow/final.odb -o build/flow/final.gds``
at commit ``73fd7b4`` (view scripts of commit ``74abb2f``) built the A0
views from the routed layout of commit ``94381b3`` into ``build/views/a0``
in about a minute, with three corner sessions, two constraint sessions and
three check sessions. The ``-o`` options keep make from rebuilding the
layout, whose stage stamps changed when commit ``6af6bd5`` edited
``flow/settings.tcl`` (the cell-count target only). The files are listed
in the following table, from ``MANIFEST.txt``.

==============================  ===========  ==================================
File                            Bytes        Note
==============================  ===========  ==================================
``rscp.gds``                    82,703,902   same hash as ``build/flow/final.gds``
``rscp.lef``                    766,965      247 signal pins, VDD and VSS
``rscp.v``                      9,424,130    same as ``build/flow/final.v``
``rscp_spares.tsv``             96,493       1,859 spare cells, all free
``rscp_func.sdc``               125,151
``rscp_shift.sdc``              125,426
``rscp_<corner>.lib``           800,785 to   three corners
                                805,888
``rscp_<corner>.spef``          99,829,516   three corners, 69,280 nets
                                to 523
==============================  ===========  ==================================

The timing of each view session is listed in the following table against
the sign-off run on the same layout (*Sign-off run on the refined
floorplan*), mode ``func``, in ns.

=================  ======================  ======================
Corner             Views, setup and hold   Sign-off, setup, hold
=================  ======================  ======================
slow_1p08V_125C    +0.135, +0.227          +0.208, +0.234
typ_1p20V_25C      +1.514, +0.142          +1.475, +0.151
fast_1p32V_m40C    +2.054, +0.095          +2.024, +0.096
=================  ======================  ======================

The views scale one nominal extraction, where sign-off extracts each
corner with its own rules, so the two differ by up to 73 ps.

Once the A1 layout was in ``build/a1/flow`` (the ECO stages of commit
``b48293f`` on the same A0 layout), ``make views-a1 -o
build/a1/flow/final.odb -o build/a1/flow/final.gds -o
build/a1/flow/spare_usage.rst`` built its views into ``build/views/a1`` in
43 s. The last run, ``make views`` with all five ``-o`` options at commit
``96545e7``, repeated the checks of both revisions and wrote both
manifests. The two revisions are compared in the following table.

========================  ===================  ===================
Figure                    A0                   A1
========================  ===================  ===================
Netlist nets in SPEF      69,280               69,294
Spares used               0 of 1,859           21 of 1,859
Abstract bytes            766,965              766,128
Setup, hold slow (ns)     +0.135, +0.227       +0.135, +0.227
Setup, hold fast (ns)     +2.054, +0.095       +2.054, +0.095
``scan_out[8]`` slow      1.931 ns             1.938 ns
Checks passed             44 of 44             46 of 46
========================  ===================  ===================

The two abstracts differ in 155 obstruction rectangles around the changed
wires, 13 of which reach into the edge band, and their pin sections are
equal, antenna data included.

2. Check results
----------------

Every check passed on both revisions (``views check a0: all passed``,
``views check a1: all passed``). Some lines of the A0 report::

    PASS pin shapes equal the database's (387 shapes of 249 pins)
    PASS rscp_func.sdc alone gives the slack of the signed-off constraints (setup, hold: 0.1350 0.2275 ns read back, 0.1350 0.2275 ns written)
    PASS rscp_shift.sdc reads no other file
    PASS rscp_slow_1p08V_125C.spef: 69280 nets, 66222 netlist nets of two or more pins
    PASS GDS box (-0.240 -0.630 2056.560 1542.870) reaches 0.630 um beyond the outline 2056.32 x 1542.24 um, the abstract 0.630 um
    PASS keep-out (644.7 696.1 794.7 846.1) holds no device or Metal1/Metal2/Metal3 shape in the GDS
    PASS Metal2 free over the keep-out in the abstract (0.0 um2 obstructed)
    PASS Metal1 shapes of the GDS in the edge band covered by the abstract (50163 shapes, 0 uncovered)
    PASS A0 uses no spare (0 used)

and of the A1 report::

    PASS keep-out (644.7 696.1 794.7 846.1) holds no device or Metal1/Metal2/Metal3 shape in the GDS
    PASS connections of the 21 used spares agree with the netlist
    PASS spare_usage.rst names the 21 spares that the netlist connects (21 named)
    PASS spare_usage.rst connections agree with the netlist (21 spares, 6 changed pins of A0 cells)
    PASS spare_usage.rst equals the committed eco/spare_usage.rst

3. Faults found and fixed
-------------------------

The abstract of commit ``2528fff`` closed Metal1 to Metal5 over the whole
inside of the edge band, keep-out included, and the abstract writer's own
obstructions alone covered the keep-out on Metal1 to Metal3 (22,500,
22,499.6 and 22,499.6 um2 of 22,500). The chip could not have placed its
process monitor there. The closed band now
leaves the keep-out open on its layers, and the writer's obstructions on
those layers are cut back to its edges. The following table gives the
obstructed area over the keep-out.

========  ===================  ===================
Layer     Before (um2)         After (um2)
========  ===================  ===================
Metal1    22,500               0
Metal2    22,500               0
Metal3    22,500               0
========  ===================  ===================

The first spare table marked 134 spare flops as used, because their
outputs reach the next flop of the chain through hold buffers. The table
now follows buffers and delay cells on the chain, and all 1,859 spares of
A0 read free.

The first GDS check compared the GDS box with the outline and failed,
since the layout reaches beyond it by up to 0.63 um (TopMetal1 strap ends)
and 0.24 um (NWell at the row ends). The check now allows no more than the
abstract's own reach and prints each layer's reach.

4. Bad inputs
-------------

The check was run on altered copies of the A0 views, each in a folder of
its own under ``build/views_bad`` or ``build/views_try``, with
``make VIEWS_OUT=FOLDER FOLDER/a0/check.txt``. The results are listed in
the following table.

============================  =================================================  =======
Copy                          Alteration                                         Result
============================  =================================================  =======
``build/views_bad/pin``       pin ``ahb_haddr[0]`` moved 0.48 um in the LEF      2 fail
``build/views_bad/source``    ``source /opt/signoff/sdc.tcl`` in                 1 fail
                              ``rscp_func.sdc``
``build/views_try``           A0 layout standing in for A1, with the generated   3 fail
                              A1 usage list
============================  =================================================  =======

The failing lines were::

    FAIL pin shapes equal the database's (387 shapes of 249 pins): ahb_haddr[0]
    FAIL Metal2 shapes of the GDS in the edge band covered by the abstract (15608 shapes, 1 uncovered): (557.18 1541.97)
    FAIL rscp_func.sdc reads no other file: line 4: source /opt/signoff/sdc.tcl
    FAIL spare_usage.rst names the 0 spares that the netlist connects (21 named): spare_026_inv0, ...
    FAIL spare_usage.rst connections agree with the netlist (21 spares, 6 changed pins of A0 cells): spare_084_nand20.A, ...
    FAIL eco/spare_usage.rst is missing

The fresh-session read alone passed the SDC with the ``source`` line,
because the file it names exists. The check for commands that read a file
is what stops it.

5. Not checked
--------------

The stand-in of A1 above ran as ``make views-a1
A1_FLOW_OUT=build/views_try/flow VIEWS_OUT=build/views_try``, before the
variable took flow/eco.mk's name ``A1_FLOW``, and is not committed. The
``-o`` options mean that neither layout was rebuilt for these views. No
view has been read by a chip-level flow. No timing model of mode ``shift`` is written.
The check does not compare the parasitics with sign-off's own extraction,
the antenna data of the abstract with the layout, or the GDS with the
netlist (sign-off's LVS ran on the same GDS). The GDS reaches beyond the
outline on Metal1 (0.22 um) and NWell (0.24 um), where the abstract shows
nothing.

6. Views of the signed-off layouts
----------------------------------

``make views`` rebuilt the views of both revisions from their signed-off
layouts in 1 min 34 s. A0 came from ``build/flow`` (flow of commit
``d7cdbe5``, SIGNOFF PASS at commit ``b30e252``) and A1 from
``build/a1/flow`` (its metal-only ECO, SIGNOFF PASS at commit ``f9431bf``).
Neither layout was rebuilt. Each view GDS has the hash that its sign-off run
recorded, and each netlist equals ``final.v`` of its layout. A commit
landed during the run, so the A0 manifest names commit ``8476d9c`` and the
A1 manifest commit ``7d62e70``. The two commits differ only in
``runs/runs.rst``, and the view scripts and constraints listed in
``work/inputs.sha`` had the same hashes for both revisions.

The files are listed in the following table, in bytes, from the two
``MANIFEST.txt``.

===============================  ===========  ===========  ==========================
File                             A0           A1           Note
===============================  ===========  ===========  ==========================
``rscp.gds``                     82,062,512   82,078,914   hash of the sign-off run
``rscp.lef``                     773,514      773,415      247 signal pins, VDD, VSS
``rscp.v``                       9,535,064    9,535,904    same as the layout's
``rscp_spares.tsv``              96,491       97,821       1,859 spare cells
``rscp_func.sdc``                120,719      124,891
``rscp_shift.sdc``               120,994      125,166
``rscp_slow_1p08V_125C.lib``     800,536      800,685
``rscp_typ_1p20V_25C.lib``       802,885      802,858
``rscp_fast_1p32V_m40C.lib``     806,166      806,252
``rscp_slow_1p08V_125C.spef``    100,174,566  100,224,351
``rscp_typ_1p20V_25C.spef``      100,174,564  100,224,349
``rscp_fast_1p32V_m40C.spef``    100,174,246  100,224,031
``spare_usage.rst``                           6,784        A1 only
===============================  ===========  ===========  ==========================

The constraints of the two revisions are equal line for line, in both
modes, except for the reference pin of the 298 ``clk_core`` port delay
lines. A0 names ``u_estimator.u_spectra.spec0.rdata[22]$_DFF_P_/CLK`` and A1
``u_estimator.g_lane[0].u_lane.u_power_a.re_cross[10]$_DFF_P_/CLK``, which
accounts for the longer A1 files. The ``clk_fabric`` reference pin is the
same in both.

The timing of each view session (``work/<corner>.log``) is listed in the
following table against the sign-off run of the same layout
(``runs/signoff_a0.txt``, ``runs/signoff_a1.txt``), mode ``func``, setup
and hold in ns.

=================  ==============  ==============  ==============  ==============
Corner             A0 views        A0 sign-off     A1 views        A1 sign-off
=================  ==============  ==============  ==============  ==============
slow_1p08V_125C    +0.597, +0.242  +0.662, +0.246  +0.284, +0.242  +0.346, +0.246
typ_1p20V_25C      +1.777, +0.155  +1.732, +0.175  +1.777, +0.155  +1.732, +0.175
fast_1p32V_m40C    +2.223, +0.095  +2.193, +0.102  +2.223, +0.095  +2.193, +0.102
=================  ==============  ==============  ==============  ==============

As before, the views scale one nominal extraction while sign-off extracts
each corner with its own rules. The views give 65 ps (A0) and 62 ps (A1)
less setup slack at the slow corner, up to 45 ps more at the typical and
fast corners, and up to 20 ps less hold slack. A1 loses 313 ps of setup
slack against A0 in the slow view session, and 316 ps in sign-off. The
constraint sessions at the slow corner gave the following lines, against
sign-off's +27.669 and +0.246 ns in mode ``shift``::

    a0  constraints func at slow_1p08V_125C: setup wns 0.5975  hold wns 0.2425
    a0  constraints shift at slow_1p08V_125C: setup wns 27.6576  hold wns 0.2424
    a1  constraints func at slow_1p08V_125C: setup wns 0.2842  hold wns 0.2425
    a1  constraints shift at slow_1p08V_125C: setup wns 27.6575  hold wns 0.2424

Every check passed, 44 of 44 on A0 and 46 of 46 on A1, with no failing
line in ``build/views_final.log``. Some lines of the A0 report::

    PASS rscp_func.sdc alone gives the slack of the signed-off constraints (setup, hold: 0.5975 0.2425 ns read back, 0.5975 0.2425 ns written)
    PASS rscp_slow_1p08V_125C.spef: 68791 nets, 65775 netlist nets of two or more pins
    PASS keep-out (644.7 696.1 794.7 846.1) holds no device or Metal1/Metal2/Metal3 shape in the GDS
    PASS Metal1 shapes of the GDS in the edge band covered by the abstract (50218 shapes, 0 uncovered)
    PASS A0 uses no spare (0 used)
    views check a0: all passed

and of the A1 report::

    PASS rscp_func.sdc alone gives the slack of the signed-off constraints (setup, hold: 0.2842 0.2425 ns read back, 0.2842 0.2425 ns written)
    PASS connections of the 21 used spares agree with the netlist
    PASS spare_usage.rst connections agree with the netlist (21 spares, 6 changed pins of A0 cells)
    PASS spare_usage.rst equals the committed eco/spare_usage.rst
    views check a1: all passed

The two revisions are compared in the following table.

========================  ===================  ===================
Figure                    A0                   A1
========================  ===================  ===================
Netlist nets in SPEF      68,791               68,805
Spares used               0 of 1,859           21 of 1,859
Abstract bytes            773,514              773,415
Setup, hold slow (ns)     +0.597, +0.242       +0.284, +0.242
Setup, hold fast (ns)     +2.223, +0.095       +2.223, +0.095
``scan_out[8]`` slow      1.449 ns             1.450 ns
Checks passed             44 of 44             46 of 46
========================  ===================  ===================

The pin sections of the two abstracts are equal, antenna data included.
Their obstructions differ in 55 rectangles of A0 that A1 replaces with 53,
on Metal2 to Metal5, and none of them reaches into the edge band. Over the
keep-out, the A0 GDS holds 271 Metal4 shapes (3,044 um2) and 161 Metal5
shapes (714 um2), and the A1 GDS one Metal4 shape more (272 shapes,
3,074 um2). Both hold the same four TopMetal1 straps there (2,400 um2) and
nothing on TopMetal2. A shape is counted when it overlaps the keep-out,
and the area is that of the merged shapes inside it. The same count on the
earlier A0 GDS (layout of commit ``94381b3``, 82,703,902 bytes) gives its
322 and 163 shapes. The abstract comparison and the keep-out count were
made with scratch KLayout scripts that are not committed.

The bad-input trials of section 4 were not repeated on these views. What
section 5 lists as unchecked still holds, except that both layouts are now
the signed-off ones.

7. Views of revision B0
-----------------------

``make views-b0`` at commit ``c3f0192`` built the B0 views from the layout
then in ``build/b0/flow`` into ``build/views/b0`` in 28 s, with three
corner sessions, two constraint sessions and three check sessions. The
layout was not rebuilt. Its ``final.odb`` has SHA-256 ``f2b73f24...``, and
its stage stamps hold B0's layout scripts as they stand at that commit and
an earlier B0 netlist with 70 clock gates. The manifest adds ", with local
changes", since the working tree held uncommitted B0 placement and clock
tree settings, which the view scripts do not read. The files are listed in
the following table, from ``MANIFEST.txt``.

===============================  ===========  ==================================
File                             Bytes        Note
===============================  ===========  ==================================
``rscp.gds``                     83,086,016   same hash as ``final.gds``
``rscp.lef``                     738,344      window open, 247 signal pins, VDD,
                                              VSS
``rscp.v``                       9,661,626    same as ``final.v``
``rscp_spares.tsv``              96,546       1,859 spare cells, all free
``rscp_func.sdc``                123,923
``rscp_shift.sdc``               124,198
``rscp_slow_1p08V_125C.lib``     795,164
``rscp_typ_1p20V_25C.lib``       804,374
``rscp_fast_1p32V_m40C.lib``     808,166
``rscp_<corner>.spef``           104,298,109  three corners, 70,206 nets
                                 to 299
===============================  ===========  ==================================

The abstract as written (``work/rscp.closed.lef``) covered the whole window
on Metal4, Metal5 and TopMetal1, 829.4 um2 on each, and so did the
writer's own output before ``flow/views.tcl`` added its closed layers. The
writer obstructs the floorplan's window obstruction together with the
wires around it, and TopMetal1 with one rectangle from x 18 to 2,047 um.
The window script cut the rectangles that overlap the window::

    window Metal4: 7 obstruction rectangles over the window, cut into 16
    window Metal5: 5 obstruction rectangles over the window, cut into 12
    window TopMetal1: 1 obstruction rectangles over the window, cut into 4
    window Via3: 0 obstruction rectangles over the window, cut into 0

Every check passed, 61 of 61: A0's view check 44, the window check of the
abstract 7, the window check of the layout 4 and the drop-in check 6. Some
lines of ``check.txt``::

    PASS pin shapes equal the database's (387 shapes of 249 pins)
    PASS rscp_func.sdc alone gives the slack of the signed-off constraints (setup, hold: 0.8460 0.2749 ns read back, 0.8460 0.2749 ns written)
    PASS keep-out (644.7 696.1 794.7 846.1) holds no device or Metal1/Metal2/Metal3 shape in the GDS
    PASS A0 uses no spare (0 used)
    PASS window inside the keep-out (644.710 696.120 794.710 846.120), 60.890 59.880 60.310 61.320 um from its west, south, east and north edges
    PASS abstract holds no obstruction or pin shape over the window on Metal4/Metal5/TopMetal1/Via3/Via4/TopVia1
    PASS window between two TopMetal1 straps over its full height: VDD x 693 to 697 um west, VSS x 738 to 742 um east
    PASS obstructions equal the abstract as written, less the window on its layers (Metal4 829.440 um2, Metal5 829.440 um2, TopMetal1 829.440 um2 opened)
    PASS obstructions inside 10 um of the edges equal A0's abstract less the window (um2: Metal1 3077268, Metal2 3077268, Metal3 3077268, Metal4 3098938, Metal5 3098938, TopMetal1 3086760, Via3 0, Via4 0, TopVia1 0)
    PASS  GDS window (705.6 756.0 734.4 784.8) holds no Metal4/Metal5/TopMetal1/Via3/Via4/TopVia1 shape: none
    PASS  signal pin shapes, layer and place of 247 shapes on 247 pins
    PASS  supply pin shapes, layer and place of 140 shapes on 2 pins
    views check b0: A0 exit 0, window exit 0, layout window exit 0, drop-in exit 0

The view sessions gave the following slack in mode ``func``, setup and hold
in ns, against A0's views of section 6. B0's layout is not signed off, so
these figures will change.

=================  ==============  ==============
Corner             B0 views        A0 views
=================  ==============  ==============
slow_1p08V_125C    +0.846, +0.275  +0.597, +0.242
typ_1p20V_25C      +1.823, +0.175  +1.777, +0.155
fast_1p32V_m40C    +2.237, +0.104  +2.223, +0.095
=================  ==============  ==============

A0's view check refused B0's views as handed over. Run on them with
``VIEWS_REVISION=b0``, by hand in ``build/views/b0/trials/a0_check_b0``,
it passed 41 checks and failed three::

    FAIL Metal4 closed inside 10 um of the edges (829.4 um2 open)
    FAIL Metal5 closed inside 10 um of the edges (829.4 um2 open)
    FAIL build/views/b0/trials/a0_check_b0/spare_usage.rst is missing

The first two are the window itself, and the third is A1's spare-usage
list, which the check asks of every revision other than A0. ``make
views-b0`` therefore runs A0's check on the abstract as written, with A0's
rule that no spare is used, and the window check holds the handed-over
abstract to that abstract less the window.

The checks were run on altered copies under ``build/views/b0/trials``, the
first through the make target with ``B0_VIEWS`` set to the copy and the
others by calling the scripts. The results are listed in the following
table.

==========================================  =======================================
Alteration                                  Result
==========================================  =======================================
Metal5 obstruction 2 x 2 um in the window   make target fails: window check 3 fail,
                                            ``check_window.py`` 1 fail
Via4 obstruction 0.5 x 0.5 um in the        window check 3 fail,
window                                      ``check_window.py`` passes
Abstract as written handed over             window check 3 fail
Metal4 rectangle south of the window left   window check 2 fail (171,077 um2 open)
out
``clk_core`` moved 0.48 um                  drop-in 1 fail, window check 1 fail
Settings with the window over the VDD       window check 4 fail
strap (x 684.0 to 712.8)
Settings with the window across the         window check 5 fail
keep-out's east edge (x 777.6 to 806.4)
Settings with a window 19.2 um wide         window check 3 fail
A0 abstract missing, a POLYGON              window check fails, opening fails on
obstruction                                 the POLYGON
Layout missing, ``final.gds`` older than    make target stops
``final.odb``
``final.v`` of a copied layout changed      manifest refused
after the checks
==========================================  =======================================

Some of the failing lines were::

    FAIL abstract holds no obstruction or pin shape over the window on Metal4/Metal5/TopMetal1/Via3/Via4/TopVia1: Metal5 1 obstructions, 0 pin shapes
    FAIL  abstract window (705.6 756.0 734.4 784.8) open on Metal4/Metal5/TopMetal1: Metal5 1 shapes
    FAIL abstract holds no obstruction or pin shape over the window on Metal4/Metal5/TopMetal1/Via3/Via4/TopVia1: Via4 1 obstructions, 0 pin shapes
    FAIL window between two TopMetal1 straps over its full height: VSS x 648 to 652 um west, VSS x 738 to 742 um east: VDD x 693 to 697 um crosses it
    FAIL window inside the keep-out (644.710 696.120 794.710 846.120), 132.890 59.880 -11.690 61.320 um from its west, south, east and north edges
    FAIL window (705.600 756.000 724.800 784.800) is 19.200 x 28.800 um, at least 20 x 20 um
    FAIL  signal pin shapes, layer and place of 247 shapes on 247 pins: clk_core lacks Metal2 (705.98 1541.52 706.18 1542.24), clk_core has Metal2 (706.46 1541.52 706.66 1542.24)
    views b0: the layout or a view script changed during the run; make views-b0 again

The Via4 copy passes ``check_window.py``, whose abstract part looks at
Metal4, Metal5 and TopMetal1 only, so the cut layers rest on the window
check of the abstract. On the copied layout, ``make views-b0`` wrote the
views again after ``final.v`` changed, and nothing after ``touch`` of
``final.odb`` and ``final.gds``.

A scratch KLayout script, not committed, measured the block's shapes
nearest to the window in the view GDS. Metal4 comes within 0.275 um of its
south edge and 0.375 um of its west edge, Metal5 within 0.32 um of its
south edge, Via4 within 0.325 um, and the TopMetal1 straps stand 8.6 um
west and 3.6 um east of it. Nothing of Metal3, Via3 or TopVia1 lies within
20 um of it.

Not checked: no chip-level flow has read the B0 views, the layout is not
the one that B0 will sign off with, and the timing models, insertion delay,
skew and power of B0 wait for its sign-off. ``make views`` and its outputs
in ``build/views/a0`` and ``build/views/a1`` were not run or changed, and
``make -n views-a0 views-a1`` prints the same commands with and without
``flow/b0_views.mk``.
