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
