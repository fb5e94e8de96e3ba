L4 testbench
============

1. Runs
-------

Derivative L4 is B0's RTL at ``LANES`` = 4 (``l4/00_lanes.patch``) and is
judged by A1's locked testbench and cases. The cycle counts of all 13 runs
were derived in section 15.4 of the specification and committed at
``ae69958`` before L4's RTL was first simulated. The runs below are the
make targets of ``l4/l4.mk``, at commit ``61eb7a9`` unless a line says
otherwise. L4's RTL passed every run with no change, so no patch beyond
``00_lanes.patch`` was needed.

2. Cycle counts
---------------

The derived and measured figures of every run are listed in the following
table, from ``make l4-compare``. The set cycles are ``SET_CYCLES`` and the
last word is the testbench's count from START to the last accepted word,
which the workload and worst runs also print as ``FIGURE set_cycles`` and
``FIGURE set_total_cycles``. ``TOTAL_CYCLES`` reads 7 more than the last
word in every run. A1's figures are given for comparison.

================  ======  =======  ========  ======  =======  ========
Run               Set cycles                 Last word after START
----------------  -------------------------  -------------------------
\                 A1      L4       L4        A1      L4       L4
                          derived  measured          derived  measured
================  ======  =======  ========  ======  =======  ========
workload          20,660  10,348   10,348    29,013  18,701   18,701
worst             36,256  18,146   18,146    44,609  26,499   26,499
spread            36,266  18,165   18,165    44,619  26,518   26,518
sat               29,572  14,804   14,804    37,925  23,157   23,157
thresh            20,715  10,398   10,398    29,068  18,751   18,751
edge              27,344  13,690   13,690    35,697  22,043   22,043
backpressure      none    none     none      72,173  71,862   71,862
================  ======  =======  ========  ======  =======  ========

The backpressure run's derived figure is that of the corrected derivation
of commit ``9c4206d``. The first, of ``ae69958``, was 71,861 (section 3).
The other six runs (core_reset, ahb_reset, short_resets, arm_rules, errors
and the register unit bench) print no cycle count, as derived.

Every count that the RTL sets came out exactly as derived: 10,348 +
1,114 r for the six sets, plus the receiver stalls of spread (19) and
thresh (50), which ``make l4-stalls`` counted on A1's runs with the
receiver's ready recorded in every cycle. The largest set is the worst
run's 18,146 cycles, within the goal of 26,000, and the largest whole set
26,499 cycles, within 120,000.

3. Backpressure, one cycle over the first derivation
----------------------------------------------------

The first ``make l4-compare`` failed on the backpressure run alone::

    test=backpressure  pass  pass  -/71868/71861         -/71869/71862         8 equal
        cycles: total 71869, derived 71868
        cycles: last 71862, derived 71861
    l4-compare: FAIL, 1 runs differ from A1's lines or from the derived cycles: test=backpressure

The first derivation moved the end of the receiver's 70,000-cycle stall by
the 312 cycles that the earlier first word gives and took the bus
transfers after it as in A1's run. The ready probe on L4's run showed the
stall ending at cycle 104,307 as derived and the receiver's spans starting
at 104,477, so the twelve transfers between them took 170 core cycles
against A1's 169 (104,619 to 104,788). They cross to the core and back,
and L4's stall ends 2,257.008 ns earlier than A1's, which puts the
crossings at other phases of ``clk_fabric``. The testbench's time step is
1 ps, so ``clk_core`` runs at 7.234 ns there, which sign-off's bench check
also reports.

The fix is in the derivation, not in the RTL. ``l4/receiver_stalls.py``
now counts the transfers edge by edge from the handshake: ``req`` two
fabric edges after the master takes a transfer, the acknowledge on the
fifth core edge after ``req``, the answer on the third fabric edge after
the acknowledge, and the next ``req`` only after ``ack_sync`` has fallen.
The rule was checked on 97 runs of A1's backpressure test with ``+seed`` 0
to 96, which move ``clk_fabric`` in steps of 0.1 ns. They took 168 to 172
cycles, and the rule gave each run's count. At L4's stall end it gives
170, and the corrected table (commit ``9c4206d``) holds 71,869 and 71,862.
The derivation fails on a bad input: with one transfer left out of the
rule it misses all 97 seeded runs, and with r = 6 for spread it reports
10 stalls against the 2,238 that A1's ``SET_CYCLES`` would imply.

The derived and measured figures of this run are listed in the following
table.

==================================  ==============  ==============  ==============
Figure                              A1 measured     L4 derived      L4 measured
==================================  ==============  ==============  ==============
Stall end, receiver cycle           104,619         104,307         104,307
Bus transfers after it (cycles)     169             169, then 170   170
``TOTAL_CYCLES``                    72,180          71,868, then    71,869
                                                    71,869
==================================  ==============  ==============  ==============

4. Line comparison
------------------

``make l4-compare`` runs A1's 12 testbench runs and the register unit bench
on A1's copy and on L4's, takes the simulated time off every line and
holds the rest equal, with the cycle counts marked and held to the table of
section 15.4 instead. All 13 runs pass with every line equal, the eight
record checks included, and the ERROR counts after both core resets of
core_reset (3 and 3) are A1's. The check failed on two bad inputs: a copy
of L4's logs with word 2 of record 0 changed to ``0005ec4c`` gave ``1 of 9
differ`` on the workload run, and a copy of the specification with the
worst run's ``SET_CYCLES`` changed to 18,147 gave ``cycles: set 18146,
derived 18147``. Both ended ``l4-compare: FAIL``.

5. Four-state check and gates
-----------------------------

The results of the checks on L4's RTL are listed in the following table.

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
``make l4-xcheck``          0 cycles with an unknown control output in workload
                            (54,397 core cycles) and core_reset (80,856), and 0
                            unknown pins on the 24 macro ports of the 16 macros,
                            checked for 54,394 and 80,785 cycles
``make l4-gate-open``       each of the 15 enable nets, which drive 42 gates, held at
                            1 fails ``test=errors`` on its own assertion, and every
                            instance reports (the four lanes, the 16 SRAM wrappers,
                            the eight peak stores)
``make l4-gate-duty``       1,493.8 clocked core flops per workload cycle, of 10,201,
                            over 54,408 core cycles (B0: 1,398.4 of 8,381, over
                            64,719)
``make l4-model-test``      35 model tests pass
==========================  ==========================================================

The four-state check requires the 24 expected probe paths and no other. It
failed on two bad inputs: B0's copy gave ``16 port summaries of 24, 12
macros of 16`` with the eight missing bank ports of lanes 2 and 3 listed,
and a copy of L4 with ``B_BIST_EN`` of the bank wrapper tied to ``1'bx``
gave an unknown ``B_DLY/BIST`` pin on all 16 bank ports.

6. Coverage and mutants
-----------------------

``make l4-signoff-function`` (``signoff run signoff/rscp_l4.toml -j 8
--only lock,design,bench,coverage,mutants``) passed every check with the
results listed in the following table.

======================================  ======================================
Item                                    Result
======================================  ======================================
Bench                                   16 of 16 items, 12 runs pass
``bench_set_cycles``                    10,348
``bench_max_set_cycles``                18,146 (goal 26,000)
``bench_max_set_total_cycles``          26,499 (goal 120,000)
Lines, branches                         99.59% (1,225 of 1,230), 99.02% (503
                                        of 508)
Mutants                                 28 of 30, and 18 of 20 in control
======================================  ======================================

Beside B0's uncovered lines, L4 leaves the round step of
``rscp_est_ctrl`` (lines 363 to 367) uncovered, because four lanes finish
every stream in one round. The four survivors are B0's: the rank-table
clear (8), the idle payload reload (21), the total timer (102) and the
DwPTS last-chip term (104). The bench is locked, so each was put into a
copy of L4's RTL by hand and run through ``l4/xcheck.sh``. The bound
assertions of ``tb/rscp_probes.sv`` fail on the first three ("rank tables
200000 and 000000 after the clear", "held payload changed with req 0
before and 0 after", "total timer moved from 0 to 1 outside a set"). The
copy with survivor 104 passes, because the changed term differs only in a
cycle without a chip just before the last DwPTS chip. All four stand in
``signoff/pending`` as ``l4_rank_clear``, ``l4_payload_idle``,
``l4_total_timer`` and ``l4_window_last``.

7. Times
--------

The targets were timed from an empty ``build/l4/bench`` and
``build/l4/signoff`` with A1's and B0's copies built, while another
sign-off ran on the machine (load average 23 to 28 on 15 cores). The
simulator runs with 2 threads a run and sign-off with 8 cores.

=====================  ========  ==============================================
Target                 Time      Parts
=====================  ========  ==============================================
``make l4-bench``      298 s     model tests 17 s, A1's and L4's 26 runs about
                                 20 s, sign-off about 260 s (its mutants check
                                 252 s)
``make l4-xcheck``     3 s
``make l4-gate-open``  7 s
``make l4-gate-duty``  5 s       needs both netlists built
``make l4-stalls``     157 s     100 runs of A1's RTL, outside CI
=====================  ========  ==============================================

8. Runs with the power patches
------------------------------

The four power patches of commit 307104c add 11 clock gates (run record
*Power of derivative L4*). ``make l4-bench``, ``l4-xcheck``,
``l4-gate-open`` and ``l4-gate-duty`` were run again with them at commit
99cf719, and their results are set beside those of 61eb7a9 in the
following table.

==========================  =============================  =============================
Check                       61eb7a9                        99cf719, with the patches
==========================  =============================  =============================
``make l4-compare``         13 of 13 runs pass             13 of 13 runs pass, every
                                                           cycle count unchanged
``make l4-xcheck``          0 unknown controls and pins    0 unknown controls and pins,
                                                           same cycle counts
``make l4-gate-open``       15 of 15 enable nets caught    26 of 26 (B0's 15 and L4's
                                                           11)
``make l4-gate-duty``       1,493.8 of 10,201 core flops   1,110.6 of 10,201 core flops
                            per cycle                      per cycle
Bench items                 16 of 16                       16 of 16
Lines                       99.59% (1,225 of 1,230)        99.60% (1,232 of 1,237)
Branches                    99.02% (503 of 508)            98.43% (502 of 510)
Mutants                     28 of 30                       28 of 30
Control mutants             18 of 20                       18 of 20
==========================  =============================  =============================

The bench figures are unchanged (``bench_set_cycles`` 10,348,
``bench_max_set_cycles`` 18,146, ``bench_max_set_total_cycles`` 26,499).
The three branches that are newly uncovered come from the patches: the
``else`` of ``if (take)`` (``rscp_ahb_slave.v`` line 121) and of ``if
(raise)`` (line 149), which only an unknown enable before the first bus
reset reaches, and the ``else`` of ``if (total_count)`` (``rscp_regs.v``
line 359), which only a saturated timer reaches now that the timers are
clocked only in a set. The uncovered lines are those of 61eb7a9.

The same four mutants survive: 8 and 21 of the whole-design draw, 102 and
104 of the control draw. Control mutant 99, which the proof settled as
equivalent at 61eb7a9, was set aside by rule this time. Each survivor was
put into a copy of the patched RTL by hand and run through
``l4/xcheck.sh``, with the results listed in the following table.

========  ================================  ============================================
Survivor  Change                            Copy with the patches
========  ================================  ============================================
8         bit 21 of the rank-table clear    fails, "rank tables 200000 and 000000 after
                                            the clear", as at 61eb7a9
21        ``raise`` true in the idle phase  fails, on the payload probe and now also on
                                            ``request_gate_closed``, since ``raise`` is
                                            the enable of ``u_request_gate``
102       total timer counting outside a    passes, where it failed at 61eb7a9
          set
104       DwPTS last-chip term              not repeated, the capture unit is unchanged
========  ================================  ============================================

Survivor 102 now passes because ``u_timer_gate`` clocks the timers only
on ``est_start``, ``start`` or ``running``. The mutant differs from the
design only while ``running`` is low, where the gate is closed unless
``start`` clears the timer first, so it is equivalent at every register.
The row ``l4_total_timer`` of ``signoff/pending`` gives that argument
now. The other three rows stand as they were, with the second draw named.

The targets took 255 s (``make l4-bench``, its mutants 222 s), 3 s
(``make l4-xcheck``), 10 s (``make l4-gate-open``) and 3 s (``make
l4-gate-duty``), while the layout of L4 was being rebuilt on the machine.

9. Not checked
--------------

The cycle counts are those of the project's simulator. Sign-off's bench
runs print the same workload and worst figures, and sign-off reads no
figure from the other runs, whose random receivers may stall differently
there. L4's layout, gate-level simulation, equivalence and power are not
part of this record. Survivor 104 has no test, because the locked bench
never arms in the cycle that shows it.
