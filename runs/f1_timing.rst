Timing of speed grade F1
========================

1. Constraints
--------------

F1 is B0 closed with ``clk_core`` at 6.1035 ns (163.84 MHz) in the
functional mode. Its constraints (``constraints/f1/rscp_f1_func.sdc`` and
``rscp_f1_shift.sdc``) are A0's with that period and a design slew limit
of 1.0 ns in both modes. The port budgets keep their nanoseconds, so the
inside share of the result port falls from 3.01 ns to 1.88 ns and that of
the samples to 2.98 ns. The crossing bounds of ``rscp_clocks.sdc`` follow
the period (``clk_fabric`` to ``clk_core`` 5.8835 ns), and no multicycle
path depends on it. Synthesis reads ``rscp_f1_synth.sdc``, which adds the
0.5 ns that sign-off must keep in hand to the core's port budgets (section
4.2).

2. Path classes of the first placement
--------------------------------------

``make f1-classes`` places a netlist with design repair but without setup
repair (``flow/f1/classes.tcl``), counts the SRAM clock lead of F1 in as a
negative latency on every macro clock pin, and lists the classes at the
slow corner. The worst path of each class is given in the following table,
in ns of slack with the stages of the path, for three netlists laid out by
the flow of ``e52ba06``: B0's netlist (``F1_NETLIST=build/b0/synth/rscp.v``),
B0's RTL synthesized against F1's period, and F1's netlist. A negative
figure within 0.305 ns is within 5% of the period.

=================================  ==============  ==============  ==============
Class (slow corner)                B0 netlist      B0 RTL at F1's  F1 netlist
                                                   period
=================================  ==============  ==============  ==============
Bank read into the multiplier      -0.245 (36)     -0.039 (26)     -0.192 (25)
Lane swap select into the          -0.814 (43)     -0.158 (35)     +0.052 (29)
multiplier
Bank read into the power unit      -0.063 (30)     +0.225 (25)     -0.057 (22)
Residual subtract, round and       +0.312 (29)     +0.721 (24)     +0.307 (22)
saturate
Spectra read (macro to register)   +0.687 (3)      +0.688 (3)      +0.714 (3)
Spectra register to the bus        +0.588 (11)     +0.965 (13)     +0.863 (10)
``res_ready`` to its registers     -0.580 (5)      -0.648 (11)     +0.369 (3)
Sample inputs                      +2.239 (0)      +1.403 (2)      +2.281 (0)
Correlator code line               -0.449 (33)     -0.143 (30)     -0.272 (32)
Host write into ``spec0``          above +0.5      +0.601 (16)     -0.384 (26)
Result words into the port         +0.259 (33)     +0.513 (27)     -0.320 (18)
registers
Utilization without repair         49.0%           48.6%           48.7%
=================================  ==============  ==============  ==============

The bank reads were read first, since they lie inside the 6-cycle update
bound. With B0's netlist the read of lane 1's ``bank_a`` into the
multiplier's partial products takes 36 stages and 1,758 um of wire, and
the lanes' swap select into the multiplier 43 stages. Both come from a
netlist that synthesis built for 7.2338 ns. Synthesized against 6.1035 ns,
the same RTL takes 26 and 35 stages and both classes come within 5% of the
period, so no stage was added to a pass and no RTL change was made for
them. The residual update closes with 0.307 ns at 22 stages and the
spectra read with 0.714 ns in 3 stages, since the read register stands
beside the macro. The spectra class therefore needs neither the extra
register stage nor the earlier fetch, and every cycle count stays B0's.

The path from ``res_ready`` to the result port registers was the one RTL
class that missed in the routed layout (section 4.2). On F1's netlist two
classes read below 5% of the period before any repair, both made of
unbuffered wire that the placement stage's repair buffers: the host write
into ``spec0`` (5,944 um summed over its nets) and the result words into
the port registers, which now stand at the east pins. The F1 figures come
from ``make f1-classes`` at ``e52ba06``, the other two columns from the
same target with the named netlist in a folder of its own.

3. SRAM lead bands
------------------

``make f1-classes`` also reads each macro's read paths and its write side
with the clock ideal. A lead L adds L to the read slack and takes L from
the write side, so the band with 0.5 ns in hand runs from 0.5 ns less the
read slack to the write slack less 0.5 ns, and the tree offers at most
B0's 1.856 ns insertion less the root's own 0.42 ns and a tap buffer
(1.29 ns). The bands of F1's netlist and the routed leads of the layout of
``a7b23b1`` (``make f1-clock``) are listed in the following table.

=========  ===========  ============  =============  =============
Macro      Read slack   Write slack   Band with      Routed lead,
           at lead 0    at lead 0     0.5 ns (ns)    slow (ns)
=========  ===========  ============  =============  =============
bank0      -0.111       4.139         0.61 to 1.29   0.956
bank1      -0.116       3.706         0.62 to 1.29   0.951
bank2      -0.256       4.085         0.76 to 1.29   1.079
bank3      +0.005       4.220         0.49 to 1.29   0.918
cap_dw0    -0.012       3.538         0.51 to 1.29   0.852
cap_dw1    -0.009       3.807         0.51 to 1.29   0.974
cap_mid0   -0.115       3.987         0.61 to 1.29   0.904
cap_mid1   -0.008       4.319         0.51 to 1.29   0.935
spec0      +0.014       0.416         see below      0.914
spec1      -0.086       1.612         0.59 to 1.11   0.901
spec2      -0.003       2.715         0.50 to 1.29   0.927
spec3      +0.014       2.496         0.49 to 1.29   0.921
=========  ===========  ============  =============  =============

The write side of ``spec0`` is the unbuffered host write of section 2,
whose 0.416 ns leave no band before repair; in the routed layout the
macro's input setup is part of sign-off's slack. F1's lead is 0.80 ns
(``sram_clock_lead``), with taps reached within 1,200 um. A lead of
0.90 ns, the middle of the common band, left lane 0's banks at 0.505 ns,
since no tree net was early enough within B0's 900 um of them.

4. Fixes
--------

4.1 Synthesis against F1's period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis read A0's SDC by a fixed path. It now takes the SDC from
``SYNTH_SDC`` and may read the constraint files that a speed grade's SDC
sources (``676d1c1``); A0's, A1's, B0's and L4's netlists are unchanged
(B0's checked by its hash). The effect on the classes is section 2's
first two columns.

4.2 ``res_ready`` to the result port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full pass (``make f1-final`` at ``60c4412``) kept +0.065 ns on
70 of its 84 endpoints under 0.5 ns, all from ``res_ready``: a port
buffer, the ``advance`` term and an enable fanout of 70 flops took 1.30 ns
of the 1.88 ns inside share. Four changes followed.

- ``f1/01_result_ready_path.patch``: the skid entry loads every pushed
  word, and ``res_ready`` selects between two words that come from
  registers alone, held apart by keep attributes so that the select stays
  last. No cycle count changes.
- Synthesis keeps 0.5 ns in hand on the core's port paths
  (``rscp_f1_synth.sdc``), since it stopped shaping the path at +0.418 ns
  by its own estimate.
- The output registers are moved beside their pins with the buffers
  behind them, and ``res_ready``'s logic follows its registers
  (``flow/f1/place.tcl``). ``u_regs.irq`` had stood 1,250 um from its pin
  with +0.272 ns on its output path.
- A branch buffer that clocked the port registers 0.10 ns after the mean
  was tried and dropped: the later capture drew three hold buffers onto
  ``res_ready`` at the fast corner and the path fell to +0.290 ns.

The figures in the flow's routed timing (slow corner) are listed in the
following table. The flow reads its slow corner about 0.04 to 0.09 ns
below sign-off's.

====================================  ==============  ==============
Run                                   ``res_ready``   Worst output
====================================  ==============  ==============
First pass (``60c4412``)              +0.065          not read
Patch, keep, registers at pins        +0.416          +0.762
(trial before ``242d5f3``)
Port registers 0.10 ns late (tried,   +0.290          +0.512
dropped)
Layout of ``e52ba06``                 +0.494          +0.580
Final (``a7b23b1``)                   +0.483          above +0.5
====================================  ==============  ==============

4.3 Repair margins
~~~~~~~~~~~~~~~~~~

The stages after the tree repair to A0's 0.5 ns margin, and the route
stage to 0.65 ns (``route_setup_margin``), as L4's flow does. With B0's
0.05 ns at the route stage the flow's final slack was +0.326 ns against
+0.416 ns (same netlist and settings otherwise, trial ``t4``), at 0.7
points less utilization.

4.4 Output paths without delay cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean ``make signoff`` of ``1de8ed5`` found 34 hold cells on 33 of
the 34 output paths of the layout of ``e52ba06`` (``make f1-port-paths``):
with the registers beside their pins, the flow's 0.1 ns hold margin put a
delay cell behind most of them. The tree stage now keeps the 70 nets from
those registers to their pins from repair (``flow/f1/cts.tcl``), and the
layout of ``a7b23b1`` has none of the cells that hold repair adds, with a
latest clock-to-output of 2.946 ns at the slow corner by the flow's
timing. Sign-off's output hold holds without them. One buffer that was on
``irq``'s path before the repair, ``rebuffer19045``, was still resized to
a delay cell (``sg13g2_dlygate4sd3_1``, 0.64 ns at the slow corner) by the
global-route stage's hold repair, since keeping a net from repair does not
keep its cells from sizing; it stands as the open item
``f1_irq_delay_cell``.

5. Sign-off
-----------

This section and section 6 describe the first layout, release 1.6.
``make f1-signoff-command F1_SIGNOFF_OPTIONS=--record`` at ``a7b23b1`` on a
clean tree gave SIGNOFF PASS with 29 checks (excerpt in
``runs/signoff_f1.txt``). Its worst slack per mode and corner is listed in
the following table, with TNS 0 everywhere; B0's figures are those of
``runs/f1_compare.rst``.

==========  ================  ===========  ===========  ===========  ===========
Mode        Corner            Setup F1     Setup B0     Hold F1      Hold B0
==========  ================  ===========  ===========  ===========  ===========
``func``    slow_1p08V_125C   +0.550       +0.854       +0.265       +0.326
``func``    typ_1p20V_25C     +1.037       +1.839       +0.125       +0.198
``func``    fast_1p32V_m40C   +1.326       +2.256       +0.053       +0.095
``shift``   slow_1p08V_125C   +27.118      +27.374      +0.266       +0.326
``shift``   typ_1p20V_25C     +28.182      +28.360      +0.125       +0.198
``shift``   fast_1p32V_m40C   +28.771      +28.916      +0.053       +0.095
==========  ================  ===========  ===========  ===========  ===========

The functional setup keeps 0.550 ns in hand at the slow corner, over the
0.5 ns that a metal-only change needs. Every data edge lies within the
1.0 ns limit in both modes (sign-off's electrical check, 19 of 19). The
earlier layout of ``e52ba06`` had given +0.570 ns and +0.097 ns in its
recorded sign-off at ``0b00042``.

6. Worst paths
--------------

The worst functional setup path at the slow corner runs from ``res_ready``
to ``u_result.res_data[12]``, +0.550 ns, in a few lines of sign-off's
report:

.. code-block:: text

                                4.0000    5.9247 v input external delay
       1   11.8091    0.0740    0.1438    6.0955 v input21935/X (sg13g2_buf_1)
       6   63.1543    0.0609    0.0893    6.2914 v rebuffer22252/Y (sg13g2_inv_8)
       1    5.9959    0.1469    0.1333    6.5648 ^ _088153_/Y (sg13g2_a22oi_1)
                                          6.6563   data arrival time
       8   32.8247    0.0764    0.2020    7.7605 ^ clkbuf_leaf_117_clk_core/X (sg13g2_buf_4)
                                          0.5500   slack (MET)

The worst shift setup path at the slow corner is the output of chain 8,
``u_ahb.req_wdata[29]`` to ``scan_out[8]``, +27.118 ns. The worst hold path
at the fast corner, in both modes, runs from ``u_regs.irq`` into lane 1's
multiplier register ``u_cmul.ir_high[9]``, +0.053 ns; the interrupt
register stands at its pin, and its output net is kept from hold repair.

7. Not met or not checked
-------------------------

- The clock skew, utilization and regions miss their
  targets and stand in ``signoff/pending`` (``f1_clock_skew``,
  ``f1_utilization``, ``f1_region_utilization``), as
  does sign-off's insertion delay of 1.833 ns against A0's 1.788 ns
  (``f1_signoff_insertion``).
- The bank read into the multiplier and the correlator code line stay
  below zero before repair (-0.192 and -0.272 ns), within 5% of the
  period, and are closed by the placement stage's repair.
- The class figures of the trials in section 4.2 are the flow's, not
  sign-off's.

8. Second layout
----------------

The second layout (flow of ``9dfb5b7`` in ``build/f1/flow``, records at
``3abd743``) places the same netlist and reads the same constraints as
the first. ``make f1-signoff-command F1_SIGNOFF_OPTIONS=--record`` at
``3abd743`` gave SIGNOFF PASS with 29 checks in 13 min 31 s. Its worst
slack per mode and corner (figures ``setup_slack_<mode>_<corner>_ns`` and ``hold_slack_*``) is
listed in the following table beside the first layout's of section 5.
TNS is 0 in every mode and corner of both layouts, since no endpoint
reads a negative slack.

==========  ================  ===========  ===========  ===========  ===========
Mode        Corner            Setup        Setup        Hold         Hold
                              first        second       first        second
==========  ================  ===========  ===========  ===========  ===========
``func``    slow_1p08V_125C   +0.550       +0.544       +0.265       +0.284
``func``    typ_1p20V_25C     +1.037       +1.045       +0.125       +0.199
``func``    fast_1p32V_m40C   +1.326       +1.338       +0.053       +0.115
``shift``   slow_1p08V_125C   +27.118      +27.143      +0.266       +0.284
``shift``   typ_1p20V_25C     +28.182      +28.239      +0.125       +0.199
``shift``   fast_1p32V_m40C   +28.771      +28.804      +0.053       +0.115
==========  ================  ===========  ===========  ===========  ===========

The functional setup keeps 0.544 ns in hand at the slow corner, over the
0.5 ns that a metal-only change needs, and the fast-corner hold rose from
+0.053 to +0.115 ns. The worst hold path is no longer ``irq``'s scan
connection but ``u_capture.next_index[5]`` into ``spec2``'s read
register ``rdata[31]`` at the fast corner (+0.115 ns) and
``u_capture.dw0_data[42]`` into the ``cap_dw0`` macro at the slow corner
(+0.284 ns), in both modes. The worst shift setup path is the output of
chain 1, ``u_capture.cap_mid0.rdata[43]`` to ``scan_out[1]``, at the slow
corner.

8.1 Worst setup paths
~~~~~~~~~~~~~~~~~~~~~

The five worst functional setup paths at the slow corner all run from
``res_ready`` into the result registers: ``res_data[25]`` +0.544 ns,
``res_data[20]`` +0.550, ``res_data[28]`` +0.563, ``res_data[31]``
+0.567 and ``res_data[29]`` +0.570 ns. The next class, ``rst_core_n``
into the reset synchronizer, keeps +1.837 ns. The worst path reads as
follows in sign-off's report (``timing/func/slow_1p08V_125C/setup.rpt``).

.. code-block:: text

     2   16.2066    0.0693    0.1967    2.0084 ^ clkbuf_leaf_143_clk_core/X (sg13g2_buf_2)
                    0.0693    0.0007    2.0091 ^ spare_094_sdfrbpq1/CLK (sg13g2_sdfrbpq_1)
                              4.0000    6.0091 ^ input external delay
     3   28.9967    0.0695    0.1771    6.2188 ^ input19139/X (sg13g2_buf_4)
     2   12.5392    0.0571    0.1500    6.3688 ^ rebuffer33321/X (sg13g2_buf_2)
     2    7.7539    0.0336    0.0530    6.4218 v rebuffer10197/Y (sg13g2_inv_2)
     5   28.2652    0.0896    0.1649    6.5866 v rebuffer22162/X (sg13g2_buf_2)
     1    3.8740    0.1712    0.1467    6.7334 ^ _077211_/Y (sg13g2_a22oi_1)
     1    8.5334    0.0785    0.1210    6.8544 v _077212_/Y (sg13g2_inv_1)
                                        6.8550   data arrival time
                    0.0949    0.0011    7.9557 ^ u_result.res_data[25]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                             -0.3363    7.3994   library setup time
                                        0.5444   slack (MET)

The port budget of 4.0 ns counts from the clock arrival of the register
that the constraints take for the registers' mean (``at_mean_arrival``),
here ``spare_094_sdfrbpq1``. Sign-off's 5% OCV reads that arrival late,
at 2.009 ns (1.913 ns times 1.05), and the capturing register's clock
early, at 1.852 ns for ``res_data[25]``. The 0.157 ns between them and
the library setup time of 0.336 ns come out of the inside share of
1.88 ns. The path itself takes 0.846 ns: 0.177 ns in ``res_ready``'s
port buffer, 0.368 ns in three repair buffers of the fanout to the 34
result registers and 0.268 ns in the select.

The result registers' clock therefore sets the margin. In the first
layout the same difference was 0.268 ns (1.925 against 1.657 ns), with
the registers clocked before the mean (1.643 to 1.653 ns by the own
report). In the second layout their branches end after the mean (1.780
to 1.828 ns), which gives these paths 0.111 ns. The same late branches
are the open item ``f1_port_flop_insertion``, and moving them earlier
would take setup from exactly these paths.

8.2 Routed round
~~~~~~~~~~~~~~~~

Every stage reads the constraints right after loading its database,
before any wire is estimated, so the reference register of the port
budgets is chosen without wires. On trial so1 (``build/f1/so1``, kept in
``32fb74f``) the route stage read +0.429 ns on ``res_ready``'s paths where
the same layout read +0.478 ns with the constraints read after its
extracted wires, as sign-off reads them. ``32fb74f`` added one repair
round on the routed layout with the constraints read again (trial eco1:
+0.478 to +0.492 ns), and ``9dfb5b7`` has every extraction of the route
stage followed by a fresh reading (``flow/f1/timing.tcl``). The repair
stages before the route keep the reading at load, because on trial tr1
the same reading there put a hold buffer between ``res_ready``'s pin and
its port buffer and the routed layout ended at +0.374 ns.

The round then takes out the hold buffers on paths under the 0.60 ns
aim whose hold keeps 0.10 ns without them, and sizes cells up on the
late paths where timing repair takes every step back
(``flow/f1/size_eco.tcl``). The route stage's log of the second layout
(``build/f1/flow/route.log``, ``make f1-final`` at ``9dfb5b7``) shows:

.. code-block:: text

   eco_before   slow       0.399      0.000     0.184      0.000
   hold buffers on late paths: 12 read, 12 taken out, worst setup now 0.440 ns, worst hold 0.083 ns
   size eco: 118 cells sized up in 140 steps, worst setup 0.440 -> 0.534 ns, 22 endpoints under 0.60 ns left, 22 of them without a gain
   eco          slow       0.525      0.000     0.206      0.000

The 12 buffers sat on ``res_ready``'s paths. The setup slack over the
extracted wires went from +0.399 to +0.525 ns, the flow's final report
(budgets read before the wires) gives +0.500 ns, and sign-off +0.544 ns.

The sign-off of ``32fb74f``'s candidate (trial rb1) failed on the clock
edge at ``spec1``'s clock pin, 0.635 ns against the macro's 0.595 ns,
driven by a buf_2 SRAM branch buffer. Since ``01199e8`` the tree stage
enlarges each SRAM branch buffer until the macro's clock edge reads at
most 0.40 ns at the tree stage (``f1_sram_clock_slew``), since sign-off's
wire capacitance and the routing add up to 0.07 ns. On the second layout
``spec1``'s buffer became a buf_8 (0.302 ns) and lane 0's ``bank_b``
buffer a buf_8 (0.437 ns), and two branches stay above 0.40 ns at the
largest size (0.437 and 0.450 ns). Sign-off's electrical check passes
with no pin over its limit in any mode or corner (19 of 19), the SRAM
clock pins included.

8.3 Not met or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off's clock insertion (1.913 ns) and the own skew (0.229 ns)
  stay open, as in ``runs/f1_layout.rst`` section 10.8.
- The trial figures of section 8.2 are the flow's, read as sign-off
  reads them, not sign-off's. Only the candidates of ``32fb74f`` and
  ``01199e8`` and the second layout were signed off.
