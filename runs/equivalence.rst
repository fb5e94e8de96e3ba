Equivalence of the netlist with the RTL
=======================================

1. Two comparisons
------------------

The netlist is compared with the RTL twice. The project's equivalence step
(``make eq``, and ``make eq-place`` in CI) proves the outputs and the pins
of the macros and clock gates in one sequential proof, with the registers
free. Sign-off's ``rtl`` check pairs the registers by name and compares the
next state of each, and what it cannot prove is left to 64 random runs of
20,000 cycles. The first proves all of its 3,206 points on A0. The second
leaves 373 points of A0 to the random runs, and this record gives the cause
and a structure that removes them.

2. Equivalence step on A0
-------------------------

The step was run on a copy of A0's placed netlist (``build/flow/3_place.v``,
sha256 ``fc26ecb5``) with the rule of ``tools/tools.mk`` at commit
``ebcfa5c``, the output going to a folder of its own. It passed with the
assumptions that ``tools/README.rst`` lists (functional mode, free
registers, no pulse rule, SRAMs at their pins):

.. code-block:: text

   make eq EQ_NETLIST=build/eqx/a0/3_place.v EQ_DIR=build/eqx/eq_place SYNTH_DIR=build/eqx/a0

The results are listed in the following table.

==================================  ==============================  ============
Figure                              Value                           Source
==================================  ==============================  ============
Compare points proved               3,206 of 3,206                  report.json
Outputs                             68                              report.json
Input pins of the SRAM macros       2,976                           report.json
Input pins of the clock gates       162                             report.json
Points open or broken               0                               report.json
Wall time                           23 s (on 4 cores)               make
==================================  ==============================  ============

The rule was seen to fail once on a bad input. One ``sg13g2_a21oi_1`` in the
next-state logic of ``ahb_hreadyout`` was swapped for an ``sg13g2_o21ai_1``
in a copy of the same netlist (``build/eqx/a0/3_place_bad.v``). The step
found the difference at ``ahb_hreadyout`` after 46 frames and ended with
exit code 1 in 1 min 42 s, and make stopped with ``Error 1``. A first bad
copy, with a gate swapped in a correlator accumulator, was still searching
after 3 minutes and was stopped, so it gave no result.

3. Points that sign-off leaves to simulation
--------------------------------------------

In A0's sign-off run ``full5`` (commit ``94381b3``, ``runs/signoff_final.rst``)
the ``rtl`` check proved 8,088 of 8,461 register next states, and
``build/signoff/full5/rtl/points.txt`` lists the other 373 as undecided.
They are not confined to the energy unit, as the next table shows.

=========================================================  ======
Registers                                                  Points
=========================================================  ======
``u_corr.u_energy.cross_product`` (9 x 9 products)         44
``u_corr.u_energy`` ``high_sum``, ``cross_sum``,           34
``low_sum`` (sums of five rows)
``u_estimator.g_lane[*].u_lane.u_cmul``, 16 products of    229
17 x 6 bits
``u_estimator.g_lane[1].u_lane.u_cmul.p_re`` (sum)         2
``u_estimator.g_lane[*].u_lane.u_power_*`` ``re_cross``,   63
``im_cross`` (8 x 8 products)
``u_estimator.g_lane[1].u_lane.u_power_b.power`` (sum)     1
Total                                                      373
=========================================================  ======

Synthesis builds every product operator in digits of radix 4, as its
estimate report lists for each of them, and a sum of many rows as a tree of
its own choice. The ``rtl`` check reads the RTL with Yosys, which builds
the same operators as rows of AND gates and a tree of full adders. It then proves each point with ABC at 3,000
conflicts, which finds no common inner signals between the two structures
and stops in the middle bits of each product (bits 6 to 16 of the 9 x 9
products). The squares were proved, and so were all sums but those listed.

4. Tries
--------

Every try ran from ``/work/main`` into ``build/eqx`` and used scratch
copies only. Each sign-off run used a copy of ``signoff/rscp.toml`` whose
design file lists the changed RTL and whose ``[files]`` name the try's
placed DEF. Try 3 ran as follows, and try 2 and A0 alike with ``tree``
(``rtl_1``) and ``a0`` (``rtl_0``, on a copy of A0's own placed DEF):

.. code-block:: text

   make place FLOW_OUT=build/eqx/flow_all FLOW_NETLIST=build/eqx/net/all.v
   signoff run build/eqx/scratch_all.toml --only rtl --out build/eqx/rtl_2 -j 4

The tries and their results are listed in the following table.

====  ========================================  ====================  ===============  ========
Try   Structure                                 Folder                Proved           Left
====  ========================================  ====================  ===============  ========
0     A0 as signed off (routed DEF)             build/signoff/full5   28,054 / 28,427  373
0     A0, placed DEF (``build/flow``)           build/eqx/rtl_0       28,054 / 28,427  373
1     A0, energy, estimator multiplier and      build/eqx/synth_keep  not run          (373)
      power units kept as modules in
      synthesis
2     energy unit: cross product and the three  build/eqx/rtl_1       28,132 / 28,427  295
      sums written out as carry-save adders
3     as 2, and the estimator's 16 products,    build/eqx/rtl_2       28,427 / 28,427  0
      8 tap power products and stage-2 sums
====  ========================================  ====================  ===============  ========

Try 1 was stopped after synthesis. The kept modules still hold products in
digits of radix 4, and the check reads the layout's DEF, which is flat, so
nothing changes for it. The equivalence step proves these modules already
inside the whole design, so a proof of a kept module alone adds nothing.
The synthesis manual states that no option picks the form of a product,
and a 9 x 9 product alone came out in radix 4 whether synthesis aimed at
area, at speed or at a balance of both.

Before tries 2 and 3, the 9 x 9 product alone was compared with Yosys and
ABC at the check's 3,000 conflicts (``build/eqx/screen``). The product
operator left 10 of 18 bits undecided, rows of AND gates added with ``+``
left 7, and full adders written out as gates left none. A netlist of such
adders compared with the plain ``a * b`` of the frozen RTL still left 9, so
the structure must be in the RTL that the check reads. A carry-save array
of eight rows missed by 0.10 ns more than radix 4 at the energy unit's
products in one synthesis, so tries 2 and 3 use a Wallace tree of rows.

Try 3 adds three modules (``rscp_carry_save``, ``rscp_row_tree`` and
``rscp_product``, 156 lines) and changes ``rscp_energy``, ``rscp_cmul`` and
``rscp_est_power``. Its netlist was proved equal to the frozen A0 RTL by
the equivalence step's job, run with 2 threads (``build/eqx/eq_all_vs_a0``,
3,206 of 3,206 points, 3 min 17 s). The ``rtl`` check then proved
every point in 73 s, without random runs, where it took 453 s on A0's
placed DEF and 424 s on try 2. On A0's placed DEF it left the same 373
points as in ``full5``.

5. Cost
-------

The cost of try 3 against A0 is given in the following table. Synthesis ran
``tools/synth.tcl`` unchanged (``RTL_DIR`` set to the copy), and placement
ran the project's ``make place`` into a folder of its own. In these runs the
synthesis slack of logic that was not changed moved by up to 0.4 ns, so
placement decides.

=============================================  ===============  ===============
Figure                                         A0               Try 3
=============================================  ===============  ===============
Cells (synthesis)                              55,898           60,928
Cell area, synthesis (um2)                     872,305          916,225
Setup WNS, synthesis (ns)                      -0.930           -0.870
Setup TNS, synthesis (ns)                      -92.7            -63.0
Miss by synthesis's layout estimate (ns)       0.93             0.72
Utilization at placement                       49.5%            51.3%
Setup WNS at placement (ns)                    0.00             0.00
Worst group slack at placement (ns)            +0.479           +0.744
=============================================  ===============  ===============

Try 2 alone gave 56,059 cells and 870,528 um2 in synthesis, with a TNS of
-147.6 ns, and the same WNS of 0.00 ns at placement. The 60,928 cells lie
under the ceiling of 62,000.

6. Decision
-----------

A0 keeps its RTL and layout. The RTL is frozen, and try 3 raises the
placed utilization by 1.8 points, which would take the routed figure of
52.9% past the 53% within one point of the specification on the same
outline. No synthesis setting was found that proves the points, so no
change to ``tools/synth.tcl`` is made. The RTL of try 3 stayed in the
experiment's build folder and is not part of the repository. It costs
5.0% of cell area and 5,030 cells, and it leaves no point of the ``rtl``
check to simulation, so a later revision with a new floorplan can take the
same structure from this record.

For A0 the README can state: "The equivalence step (``make eq-place`` in
CI) proves all 3,206 compare points of the placed netlist against the RTL,
which are its outputs and the input pins of its macros and clock gates, in
functional mode with free registers. Sign-off's ``rtl`` check proves 28,054
of its 28,427 compare points. The other 373, the next states of the
product and multi-row sum registers of the energy unit (78) and of the
estimator lanes' complex multipliers and tap power units (295), rest on 64
random runs of 20,000 cycles there."

7. Not checked
--------------

The RTL of try 3 was not run through the testbench, the mutants or a full
sign-off, and it was not routed. Verilator's lint, run without the models
of the cells and SRAMs, gives no warning in its files. Try 2's energy unit named one wire ``cross``, which the
SystemVerilog reader refuses, and it was renamed after synthesis. Scan
mode (``scan_en`` = 1, ``test_mode`` = 1) is outside both comparisons.
