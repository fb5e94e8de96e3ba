Clock gating of revision B0
===========================

1. Cause
--------

Revision B0 must draw at most 36.0 mW on the workload at the typical
corner, against A0's 44.3 mW. The power table of A0's release run
(``runs/power_a0.rst``) puts 13.35 mW in 2,338 ungated flops at about
5.75 uW each, and 5.40 mW in the 305 ``buf_8`` leaves of ``clk_core`` that
drive them. Most of those flops hold their value in most cycles: capture
waits 108 cycles for each chip, the order unit works about 30 cycles in a
set, and the estimator control, the spectra reads and the bridge are idle
outside their passes and accesses. B0 puts these register groups behind
clock gates that open on the condition under which they load, and leaves
the function exactly A1's.

2. Change
---------

The gating is in ``b0/*.patch`` on top of A1's RTL, one patch per file, and
section 14 of the specification lists every group with its enable and
assertion. The steps were committed unit by unit, each with all 13 bench
runs equal to A1's:

==========  ===================================================================
Commit      Change
==========  ===================================================================
ef7a7bc     capture input, chip counter, window and write registers; read
            register of all 12 SRAM wrappers
ca8e81b     order unit: peak store per cell, sort state, rank table
dc842f4     spectra broadcast register
c8cf465     bridge payload and answer; ``make b0-gate-open``
6a785e1     estimator control, one gate with a settle count of 15 cycles
1a7c564     lanes: multiplier, write data, tap squares and tap sums
afbc859     lanes' multiplier and write-data gates taken out again
==========  ===================================================================

B0 adds 34 clock gates to A0's 54 and 26 flops for their enables.

3. Results
----------

The figures before and after are listed in the following table. Synthesis
is ``make b0-synth`` (A0 ``make synth``, A1 ``make a1-synth``) and the
clocked flops come from ``make b0-gate-duty``, both at commit afbc859. The
clocked flops are the core flops that receive a clock edge, averaged over
the 64,719 core cycles of the workload run.

=====================================  ===========  ===========  ===========
Figure                                 A0           A1           B0
=====================================  ===========  ===========  ===========
Cells                                  55,898       55,885       54,991
Flops                                  8,461        8,463        8,489
Clock gates                            54           54           88
Cell area (um2)                        872,305      869,899      864,411
Worst slack estimate (ns)              -0.930       -1.091       -1.062
Core flops on the ungated clock        (not run)    2,232        541
Clocked core flops per cycle           (not run)    3,098.1      1,398.4
=====================================  ===========  ===========  ===========

Synthesis gives 5,488 um2 less cell area than A1 and 7,894 um2 less than
A0, with 355 buffers and 599 logic cells fewer than A1, and is not padded.
The loss against A0 is 0.7% of A0's routed cell area of 1,163,000 um2, so a
B0 layout with A0's clock tree and repair share stays inside the
utilization window of 1,142,000 to 1,186,000 um2. B0's own clock tree is
not built yet.

``make b0-compare`` holds every line of every run to A1's own run on
A1's RTL, the simulated times included:

::

    test=workload          pass      pass      20660 29013                        9 equal
    test=worst             pass      pass      36256 44609                        9 equal
    ...
    unit=regs              pass      pass      -                                  1 equal
    b0-compare: every run passes with A1's figures, records and lines

``make b0-gate-open`` set each of the 15 enable nets to 1 in a copy and ran
``test=errors``. The nets of the SRAM wrappers, the order's stores and the
lanes drive several gates each, so the 15 copies hold all 34 new gates
open. Each run failed on the gate's own assertion, as its results show:

::

    gate               assertion               check outcome
    capture input      input_gate_closed       pass  test=errors failed, 3061 reports of input_gate_closed
    capture count      count_gate_closed       pass  test=errors failed, 3314 reports of count_gate_closed
    capture window     window_gate_closed      pass  test=errors failed, 3058 reports of window_gate_closed
    capture write      write_gate_closed       pass  test=errors failed, 3061 reports of write_gate_closed
    sram_1p read       read_gate_closed        pass  test=errors failed, 36792 reports of read_gate_closed
    sram_2p read       read_gate_closed        pass  test=errors failed, 18404 reports of read_gate_closed
    order store        store_gate_closed       pass  test=errors failed, 36824 reports of store_gate_closed
    order sort         sort_gate_closed        pass  test=errors failed, 4603 reports of sort_gate_closed
    order rank         rank_gate_closed        pass  test=errors failed, 4603 reports of rank_gate_closed
    spectra broadcast  est_gate_closed         pass  test=errors failed, 4600 reports of est_gate_closed
    estimator control  ctrl_gate_closed        pass  test=errors failed, 4587 reports of ctrl_gate_closed
    lane squares       square_gate_closed      pass  test=errors failed, 9200 reports of square_gate_closed
    lane sums          sum_gate_closed         pass  test=errors failed, 9196 reports of sum_gate_closed
    bridge payload     payload_gate_closed     pass  test=errors failed, 4403 reports of payload_gate_closed
    bridge answer      answer_gate_closed      pass  test=errors failed, 4403 reports of answer_gate_closed
    b0-gate-open: PASS, 15 of 15 held-open gates fail test=errors on their assertion

Sign-off's function checks on ``signoff/rscp_b0.toml`` (``make b0-bench``)
passed lock, design, bench (16 of 16 items), coverage (lines 99.837%,
branches 99.213%) and mutants (28 of 30, and 18 of 20 in control with 2
proved equivalent). A1's RTL in the same copy had given 99.835%, 99.216%,
27 of 30 and 19 of 20. The four-state check of B0 (``make b0-xcheck``)
found no unknown control in ``workload`` and ``core_reset``.

As a first estimate, the 1,700 flop edges fewer per cycle at A0's 5.75 uW
per always-clocked flop take about 9.8 mW off A0's 44.3 mW, which gives
34.5 mW before the clock tree draws less. The leaves that now sit behind
gates are the rest of the margin. Only the power check of a routed B0
decides.

4. Failures on the way
----------------------

The tap sums of the lanes were first gated from the lane's ``tap_valid_q``,
which has no reset. In the four-state simulation its unknown start value
opened the gate, and the sum gate's assertion failed every run. The gates
now take a line of four reset flops fed from ``tap_early``.

The lane multiplier was gated by the modes that multiply. Its held-open
copy passed ``test=errors``, because the lane's mode register has no
reset and no set runs there, and the held-open enable (``is_ifft`` stuck
at 1) survived sign-off's mutants at commit 1a7c564, whose runs carry no
assertions. The duty count then showed that the multiplier gate was open
30.4% of the cycles and the write-data gate 29.1%, against 31.9% for the
lane's own gate, which is under 0.1 mW for both. Both gates were taken out
at afbc859.

Each new check was seen to fail once. With the broadcast gate's assertion
taken out of a copy of ``build/b0/src``, ``b0/gate_open.py`` reported
``the run passed with 'assign est_clock_en = est_read2;' held at 1`` and
failed, and with an assertion renamed it reported the run failed but not on
its assertion. ``b0/compare_bench.py`` failed on a copy of B0's logs with
``FIGURE set_cycles 20661`` in the workload run, and on one with a record
line edited and a log missing. ``b0/xcheck.sh`` failed both runs on a copy
whose ``res_valid`` resets to X. A B0 patch that does not apply stopped
``make b0-src`` and left no copy.

5. Macro pins after reset
-------------------------

A gated register without reset keeps its power-up value until its gate
first opens, where A0's free-running clock reloaded it within a cycle of
reset. The four-state check watched only the control outputs, so an
unknown SRAM enable, write enable or address after reset would have passed
it. ``make b0-xcheck`` now also binds a probe (``b0/rscp_macro_probes.sv``)
into the kit's two SRAM models. From the fifth ``clk_core`` edge after each
release of ``rst_core_n``, every cycle must have MEN, WEN, REN, DLY and the
BIST controls known, and ADDR, DIN and BM known whenever MEN is not 0,
reads included. Each of the 16 ports (one on each single-port macro, two on
each bank) reports its cycles, and a run fails on an unknown pin, on a
missing or repeated port summary and on a port with no checked cycle.

The results at commit f77a1b4 are listed in the following table. B0's runs
are ``make b0-xcheck``, and A1's are ``b0/xcheck.sh build/a1/src
build/b0/bench/xcheck_a1`` with the same probe.

==============  ======  ====================  ===================  ============
Run             RTL     Cycles on each port   Enabled port cycles  Unknown
==============  ======  ====================  ===================  ============
``workload``    B0      64,705                160,384              0
``core_reset``  B0      101,421               329,914              0
``workload``    A1      64,705                160,384              0
``core_reset``  A1      101,421               329,914              0
==============  ======  ====================  ===================  ============

::

    b0-xcheck workload: pass (64708 core and 46810 fabric cycles, 0 and 0 with unknown controls)
    b0-xcheck workload: macro pins: 64705 cycles checked on 16 ports of 12 macros, 0 unknown
    b0-xcheck core_reset: pass (101493 core and 73421 fabric cycles, 0 and 0 with unknown controls)
    b0-xcheck core_reset: macro pins: 101421 cycles checked on 16 ports of 12 macros, 0 unknown

A trial with checking from the first edge after each release found no
unknown pin in either revision as well.

The probe was seen to fail on a copy of B0's RTL in
``build/b0/scratch/xcheck_bad`` whose capture window block, behind
``u_window_gate``, no longer resets ``mid_active``. Both runs failed on
``A_MEN``, ``A_WEN`` and ``A_REN`` of ``cap_mid0`` and ``cap_mid1``, for
352 cycles each, in the chips between the start of frame and the midamble
window. The bench still passed and the control outputs still counted 0
unknown cycles in both runs, so only the probe caught the fault:

::

    ERROR: b0/rscp_macro_probes.sv:85: rscp_tb.dut.u_capture.cap_mid0.u_macro.port_a_probe: A_MEN unknown at 2600.623 ns, 350 cycles after reset, with A_MEN x, A_WEN x, A_ADDR 00
    b0-xcheck workload: macro pins FAIL (16 port summaries of 16, 12 macros of 12, 0 unparsed or repeated, at least 64705 cycles checked, 704 port cycles with an unknown pin), see ...
    macro pins rscp_tb.dut.u_capture.cap_mid0.u_macro.port_a_probe: 64705 cycles checked, 768 enabled, 352 unknown, A_MEN 352, A_WEN 352, A_REN 352

A copy of the probe without its summary line failed both runs with
``0 port summaries of 16``, one whose reset was tied low failed with
``at least 0 cycles checked``, and the script stopped with
``b0/rscp_macro_probes.sv missing`` when the probe was absent.

6. Not checked
--------------

The power of B0 is not measured, since no routed B0 exists yet. The
clock-domain crossings, the equivalence of B0's netlists with its RTL and
the timing of the gate enables, ``smp_valid`` into ``u_input_gate`` in
particular, are left to the layout and its sign-off. No formal comparison
of B0's RTL with A1's was run, because the gated data registers give other
values at SRAM inputs in cycles without a write, so only the ports are
equal, and the bench compares those. The macro pin probe runs only in
``workload`` and ``core_reset``, so the core resets of ``short_resets`` and
of the AHB reset runs are not watched at the macros. Like any RTL
simulation in four states, it can miss an unknown register that an ``if``
turns into a known branch before it reaches a pin.
