Power of derivative L4
======================

1. First sign-off
-----------------

The first sign-off of L4 (``signoff run signoff/rscp_l4.toml``, folder
``build/l4/signoff/try_1``, layout of commit 0e56777 with the clock-tree
settings then in the work tree) gave 34.70 mW on the workload run at the
typical corner, 11.48 mW of it in the clock tree. The goal is 36.0 mW, and
the specification's estimate of about 34 mW keeps the savings left in B0
for a first figure over 34 mW. The figure is over 34 mW, so the four
savings are taken.

2. Savings taken
----------------

B0 leaves 661 flops of L4's netlist on the free clocks. Four patches,
committed at 307104c, put 537 of them behind 11 new clock gates, each an
``rscp_clock_gate`` with its test enable on ``scan_en`` as in B0, and each
with a closed-gate assertion written from its state. They are listed in the
following table.

=================================  =====  ==========  ==============================================
Patch                              Gates  Flops       Unit
=================================  =====  ==========  ==============================================
``l4/10_power_corr_gate.patch``    2      187 of 187  correlator pass control, energy valid pipeline
``l4/11_power_regs_gate.patch``    3      151 of 154  register file
``l4/12_power_result_gate.patch``  2      98 of 135   result unit
``l4/13_power_ahb_gate.patch``     4      101 of 108  AHB slave (``clk_fabric``)
=================================  =====  ==========  ==============================================

The result port and interrupt registers stay on the free clock, because
they keep A0's insertion delay on an early branch of the tree, and
``res_data`` loads in idle cycles. The sticky saturation flag and its mask
stay ungated as in B0, as do the AHB slave's handshake outputs and its
synchronizers. Specification section 15.5 lists the 124 flops that stay on
the free clocks.

3. Groups and enables
---------------------

The gates, their flops in the netlist of ``make l4-synth`` (commit 307104c)
and their assertions are listed in the following table.

==================  =====  ==================================================  =======================
Gate                Flops  Enable                                              Assertion
==================  =====  ==================================================  =======================
``u_pass_gate``     180    ``corr_start | corr_busy | corr_done`` or an         ``pass_gate_closed``
                           active offset
``u_valid_gate``    7      ``in_valid`` or a valid flag of the pipeline        ``valid_gate_closed``
``u_access_gate``   85     reset, ``bus_valid``, ``cap_done``, ``cap_abort``,  ``access_gate_closed``
                           ``set_done``, ``arm_set``, ``start``, the host
                           flags or ``reply``
``u_timer_gate``    34     ``est_start | start | running``                     ``timer_gate_closed``
``u_wrap_gate``     32     a restart, or a counting low half at its end        ``wrap_gate_closed``
``u_add_gate``      59     ``rscp_valid``                                      ``add_gate_closed``
``u_record_gate``   39     ``rec_start | word_active``                         ``record_gate_closed``
``u_guard_gate``    5      ``~guard_done``                                     ``guard_gate_closed``
``u_address_gate``  16     ``take``                                            ``address_gate_closed``
``u_request_gate``  48     ``raise``                                           ``request_gate_closed``
``u_rdata_gate``    32     an acknowledged read in the wait phase              ``rdata_gate_closed``
==================  =====  ==================================================  =======================

Each enable is the union of the load conditions of its registers, read
from the RTL, and a register with a condition of its own keeps it behind
the gate. The reasons why each enable covers every load are these.

Correlator. Issue, readout and the energy pipeline start at ``corr_start``
and end before ``corr_busy`` falls, and ``corr_done`` needs one more edge
to fall. The last pass reads only offset 0, so offsets 1 to 15 stay marked
in ``active_line`` for a few cycles after ``corr_busy`` falls, and the gate
stays open until the line has shifted out. ``slot_code``, ``code_line`` and
``dw_rd_addr`` then keep stale bits where B0 shifts on. Nothing reads them
until the active flags of the next cell reach them, and the SRAM takes
``dw_rd_addr`` only with ``dw_rd_en``. The energy unit's valid flags change
only while one of them or ``in_valid`` is set.

Register file. Every register of the access group loads on a bus access,
on a capture or set event, or clears a pulse that it set itself
(``arm_set``, ``start``, the spectra host flags, ``reply``). The gate also
opens under reset, because the set parameters reset to values other than
zero and a two-state simulation that starts with the reset low applies
them only on a clock edge. The timers count only while ``running`` and
clear on ``est_start`` and ``start``, and a high half steps only when its
low half wraps.

Result unit. The add stage loads only on ``rscp_valid``. The word counter
and the skid entry load from ``rec_start`` to the last push, and the
counter ends at word 0.

AHB slave. The address phase loads on ``take``, the held request on
``raise`` and the reset guard while it runs. The read data loads on an
acknowledged read, and its enable uses fabric signals alone. The core's
``ack_err`` still selects the data behind the gate, so the listed crossing
from ``u_bridge.ack_err`` still ends at ``u_ahb.ahb_hrdata``. The address
and request blocks keep their load conditions behind their gates, because
the enables are unknown before the first bus reset and the held payload
must keep its unknown value there.

A hold check made these arguments executable before the patches were
written. It bound one checker into each module of L4's unpatched copy,
which required the group's registers to keep their value over every edge
at which the proposed enable was low, and ran all 13 runs with it (a
scratch script, not kept in the project). Every run passed, with only
``slot_code``, ``code_line`` and ``dw_rd_addr`` left out for the reason
above. The check failed on the first pass enable (section 9).

4. Held-open check
------------------

``make l4-gate-open`` (``l4/gate_open.py``, commit b83662e) sets the one
assign of each enable net to 1 in a copy of ``build/l4/src``, B0's 15 nets
and then the 11 of the patches, runs ``test=errors`` and passes only if the
run fails and reports the gate's own assertion. The unchanged copy passed
first. The new gates' lines of the run at commit 0d954eb are these:

::

    corr pass          pass_gate_closed        pass  test=errors failed, 4603 reports of pass_gate_closed
    energy valid       valid_gate_closed       pass  test=errors failed, 4603 reports of valid_gate_closed
    regs access        access_gate_closed      pass  test=errors failed, 4136 reports of access_gate_closed
    regs timer         timer_gate_closed       pass  test=errors failed, 4603 reports of timer_gate_closed
    regs wrap          wrap_gate_closed        pass  test=errors failed, 4603 reports of wrap_gate_closed
    result add         add_gate_closed         pass  test=errors failed, 4603 reports of add_gate_closed
    result record      record_gate_closed      pass  test=errors failed, 4603 reports of record_gate_closed
    ahb guard          guard_gate_closed       pass  test=errors failed, 278 reports of guard_gate_closed
    ahb address        address_gate_closed     pass  test=errors failed, 3129 reports of address_gate_closed
    ahb request        request_gate_closed     pass  test=errors failed, 3129 reports of request_gate_closed
    ahb rdata          rdata_gate_closed       pass  test=errors failed, 3217 reports of rdata_gate_closed
    l4-gate-open: PASS, 26 of 26 held-open enables (15 of B0, 11 of L4) fail test=errors on their assertion, 10 s

B0's 15 nets fail on their own assertions as before. The target takes
10 s, so it stays in the test command. ``b0/gate_open.py`` is unchanged,
``l4/gate_open.py`` reads its list and methods, and B0's run on
``build/b0/src`` still gives 15 of 15. The access enable's assign runs over
two lines, on which B0's one-line match reports ``0 assigns of
access_clock_en, expected one``, so L4's script matches up to the
semicolon.

The check was seen to fail on a copy of the patched sources with
``access_gate_closed`` taken out and ``wrap_gate_closed`` renamed:

::

    regs access        access_gate_closed      FAIL  the run passed with 'assign access_clock_en = ~rst_n | bus_valid | cap_done | cap_abort | set_done | arm_set | start | host_en | host_wait | host_reply | reply;' held at 1
    regs wrap          wrap_gate_closed        FAIL  the run failed, but not on wrap_gate_closed, see build/l4/scratch/gate_open_bad/run/regs_wrap.log
    l4-gate-open: FAIL, 24 of 26 held-open enables (15 of B0, 11 of L4) fail test=errors on their assertion, 9 s

5. Bench and four-state results
-------------------------------

The checks with the patches are listed in the following table, from runs
at commit 99cf719 (run record *L4 testbench*, section 8).

============================  =================================================
Check                         Result
============================  =================================================
``make l4-compare``           13 of 13 runs pass with A1's lines and every
                              cycle count of specification section 15.4
Logs against L4 without the   every line of all 13 logs, simulated times
patches                       included, equal to the unpatched runs of 61eb7a9
``make l4-xcheck``            0 unknown controls in workload (54,397 core
                              cycles) and core_reset (80,856), and 0 unknown
                              pins on the 24 macro ports
``make l4-bench``             model tests, comparison and sign-off's lock,
                              design, bench (16 of 16), coverage and mutants
                              pass: lines 99.60%, branches 98.43%, mutants 28
                              of 30 and 18 of 20 in control
============================  =================================================

The cycle counts are those that section 15.4 derives, and the patched runs
repeat the unpatched ones exactly:

::

    test=workload      pass  pass  10348/18708/18701     10348/18708/18701     9 equal
    test=worst         pass  pass  18146/26506/26499     18146/26506/26499     9 equal
    test=backpressure  pass  pass  -/71869/71862         -/71869/71862         8 equal
    l4-compare: every run passes with A1's lines and the derived cycles

Three branches of the patches are never taken (the ``else`` of ``if
(take)`` and ``if (raise)`` in the slave, and of ``if (total_count)``),
which takes branch coverage from 99.02% to 98.43%. The same four mutants
survive as before. Survivor 21 (``raise`` true in the idle phase) now also
fails ``request_gate_closed`` in a copy with the mutant, and survivor 102
(the total timer counting outside a set) no longer fails the timer probe,
because the timer gate makes it equivalent at every register. The row
``l4_total_timer`` of ``signoff/pending`` carries that argument.

6. Synthesis and clocked flops
------------------------------

``make l4-synth`` at commit 307104c and ``make l4-gate-duty`` at commit
99cf719 give the figures of the following table, beside those of L4
without the patches (``make l4-synth`` at 44715d5, duty at 61eb7a9).

=====================================  ==============  ==============
Figure                                 L4              L4 with gates
=====================================  ==============  ==============
Cells                                  76,538          76,112
Flops                                  10,309          10,309
Clock gates                            98              109
Cell area (um2)                        1,143,565       1,139,557
Worst slack estimate (ns)              -1.086          -1.213
Flops on ``clk_core`` ungated          553             117
Flops on ``clk_fabric`` ungated        108             7
Clocked core flops per cycle           1,493.8         1,110.6
=====================================  ==============  ==============

Synthesis repeats its result exactly for the same sources, but a small
change of the RTL moves the whole netlist by a few thousand um2 and about
0.2 ns of slack. Each patch alone, synthesized in a scratch folder, gave
between 4,037 um2 more (the slave's) and 2,372 um2 less (the result
unit's), in buffers and logic alike. The worst paths stay in the energy
unit's multipliers and the lanes, which no patch changes, and no clock-gate
enable is among the 2,000 worst endpoints of the estimate, down to
+0.62 ns. The layout decides both figures.

B0's duty method counts the flops behind every clock gate as core flops,
which with the slave's four gates would have given 10,302 core flops and
about 1,113.0 clocked a cycle. ``l4/gate_duty.py`` now lists the
``clk_fabric`` gates apart (commit 99cf719).

7. Estimated saving
-------------------

The saving was first estimated from B0's sign-off power table
(``runs/power_b0.rst``, commit 9c39800), before L4 had a layout, at
3.9 mW. With L4's first sign-off in hand it was estimated again from that
run's per-instance power table (``build/l4/signoff/try_1``), with the same
method. The try_1 power of each flop that a patch gates was summed, and of
each clock-tree leaf that drives it a share in proportion to its clock
pins. A gated flop is taken to draw that power only in the cycles its gate
is open, as B0's order unit shows (0.00 uW a flop with its gate open in
about 30 cycles a set), and each new gate adds the mean power of L4's 98
gates, 2.3 uW. The open cycles are the gate edges of ``make l4-gate-duty``
over the 54,408 core cycles of the workload run, or over about 39,350
fabric cycles for the slave. The results are listed in the following
table.

==================  =====  ======  ==============  ==============  ========
Gate                Flops  Open    Flops in try_1  Leaves' share   Net
==================  =====  ======  ==============  ==============  ========
``u_pass_gate``     180    15.3%   1.04 mW         0.49 mW         1.29 mW
``u_valid_gate``    7      6.6%    0.04 mW         0.03 mW         0.06 mW
``u_access_gate``   85     15.2%   0.50 mW         0.19 mW         0.59 mW
``u_timer_gate``    34     34.4%   0.19 mW         0.08 mW         0.18 mW
``u_wrap_gate``     32     0.0%    0.19 mW         0.08 mW         0.26 mW
``u_add_gate``      59     0.0%    0.33 mW         0.13 mW         0.46 mW
``u_record_gate``   39     0.1%    0.23 mW         0.11 mW         0.34 mW
``u_guard_gate``    5      0.1%    0.02 mW         0.01 mW         0.03 mW
``u_address_gate``  16     5.3%    0.06 mW         0.04 mW         0.09 mW
``u_request_gate``  48     5.3%    0.18 mW         0.12 mW         0.28 mW
``u_rdata_gate``    32     0.0%    0.14 mW         0.08 mW         0.21 mW
==================  =====  ======  ==============  ==============  ========

By patch, the estimate is listed in the following table.

=================================  ==================  ==================
Patch                              From B0's table     From try_1
=================================  ==================  ==================
``l4/10_power_corr_gate.patch``    1.40 mW             1.35 mW
``l4/11_power_regs_gate.patch``    1.12 mW             1.03 mW
``l4/12_power_result_gate.patch``  0.86 mW             0.80 mW
``l4/13_power_ahb_gate.patch``     0.54 mW             0.61 mW
All                                3.91 mW             3.78 mW
=================================  ==================  ==================

Of the 3.78 mW, 2.92 mW is in the flops and 1.35 mW in the leaves, before
the open cycles and the gates are taken off. The flops' part is firm, but
the leaves' part assumes that the tree builder puts the gated flops on
leaves of their own behind each gate, and L4's layout is being rebuilt.
Taken off try_1's 34.70 mW the estimate gives about 30.9 mW.

A later full sign-off, ``build/l4/signoff/try_2`` (``signoff run
signoff/rscp_l4.toml`` without ``--record``, on a new layout of the RTL
with these patches and ``l4/14_clock_lane_gates.patch``), passed every
check but the record and read 31.59 mW. ``flow/l4/power_table.py`` with
try_1 and try_2 as its two layouts (in a scratch folder) gives the changes
listed in the following table.

==================================  ========  ========  ========
Figure                              try_1     try_2     Change
==================================  ========  ========  ========
Power on the workload, typical      34.70 mW  31.59 mW  -3.11 mW
Correlator array                    6.16 mW   5.22 mW   -0.94 mW
Result unit                         0.79 mW   0.24 mW   -0.55 mW
Register file                       1.02 mW   0.30 mW   -0.72 mW
AHB slave                           0.47 mW   0.08 mW   -0.39 mW
Clock-tree buffers                  10.90 mW  10.16 mW  -0.75 mW
Ungated flops, spares left out      661       124
==================================  ========  ========  ========

The four gated units fell by 2.60 mW, against the 2.6 mW that the flops'
part of the estimate gives once the open cycles are taken off. The tree
fell by 0.75 mW against about 1.2 mW estimated for the leaves, but the
tree was also rebuilt with other settings between the two runs, so its
change is not the gates' alone. A third such run on a later layout,
``build/l4/signoff/try_3``, read 30.62 mW, again with every check passed
but the record.

8. Tables against B0
--------------------

``make l4-power-table`` and ``make l4-compare-signoff`` (``flow/l4_records.mk``,
commit 3f16cb1) write ``runs/power_l4.rst`` and ``runs/l4_compare.rst``
from B0's recorded sign-off (``build/b0/signoff/rscp_b0``, 9c39800, whose
layout release 1.2 holds) and an L4 sign-off folder, with the set cycles of
all 13 runs from the simulator's logs of ``make b0-sim`` and ``make
l4-sim``. The power table reads each layout's DEF as its sign-off exported
it and stops unless the run's report names that DEF. L4's tree adds the
early branch of the port registers (``port_clock_0`` to ``_4``), which
``flow/power_table.py`` stopped on as an unnamed clock buffer, so
``flow/l4/power_table.py`` names them a clock-tree class and otherwise uses
B0's script. The comparison takes skew per clock and corner from the
spread of the clock arrivals at the sinks in each run's timing tables, and
stops unless the worst of them equals the report's ``clock_skew_ns``.

L4's recorded sign-off (``build/l4/signoff/rscp_l4``) does not exist yet,
so the committed tables come from try_1, the layout before the savings,
and say so. Their main lines are listed in the following table.

==================================  ==========  ==========
Figure                              B0          L4, try_1
==================================  ==========  ==========
Power on the workload, typical      28.79 mW    34.70 mW
Clock-tree buffers                  6.93 mW     10.90 mW
Always-clocked flops, spares too    989         1,099
``clk_core`` insertion, slow        1.856 ns    2.362 ns
``clk_core`` skew, slow             0.177 ns    0.753 ns
Setup, func, slow corner            +0.854 ns   +0.485 ns
Hold, fast corner                   +0.095 ns   +0.082 ns
Utilization                         52.0%       54.3%
Workload set cycles                 20,660      10,348
==================================  ==========  ==========

The ``clk_core`` skew of try_1 counts the port registers, whose early
branch leads the other sinks by design. Each table script was seen to fail
on a bad input: the power table on a copy of try_1's DEF with one comment
line added (``not the DEF that the report ... names``), and the comparison
on a copy of try_1's slow-corner timing table with one sink moved by 1 ns
(``sink arrivals give a skew of 1.563 ns, the report 0.753 ns``), on L4's
logs with the edge run missing (``test=edge.log is missing``) and with the
workload's ``FIGURE set_cycles`` changed to 10,349 (``test=workload prints
set counts [10348, 10349]``).

9. Failures on the way
----------------------

The AHB slave's gated blocks first dropped their load conditions, as B0's
do. Twelve of the 13 runs then failed on the bench's payload probe
(``held payload changed with req 0 before and 0 after`` at 8,901 ps),
because the enables are unknown before the first bus reset and an unknown
gate edge loaded the held payload. The blocks keep their conditions now.

The correlator's pass gate first opened on ``corr_start``, ``corr_busy``
and ``corr_done`` alone. The bench passed with every line equal, but the
hold check failed in every run with a set, on bits of ``active_line`` that
changed between cells. The gate froze offsets 11 to 15 as active, and their
offset gates stayed open between cells: the duty count gave 525.1 clocked
offset flops per cycle against 297.6. The enable now includes an active
offset.

Sign-off's bench, which runs in a two-state simulator, then failed
``test=errors`` with ``MID_OFFSET default: 000c reads 00000000, expected
00000160``. The reset starts low, so no reset edge reaches the set
parameters, and their gate was closed. The access gate now opens under
reset. Its assertion then fired at the release of the reset in the
four-state runs, because ``disable iff`` sees the new reset value, so its
antecedent now requires the reset released. The slave's reset guard had
kept its condition too, and sign-off's coverage then counted its ``else``
as never taken. The guard has a reset, so it needs no condition, and it
now loads whenever its gate is open.

``b0/xcheck.sh`` cannot check an L4 copy, since it expects 16 ports of
12 macros and fails on 24 of 16, and ``l4/xcheck.sh`` was used. The first
names ``payload_gate_closed`` and ``count_gate_closed`` repeated the
bridge's and the capture's, and became ``request_gate_closed`` and
``timer_gate_closed``. A copy of L4's ``rscp_corr.v`` with one context
line edited made ``patch --fuzz=0`` refuse the correlator patch (``Hunk #1
FAILED at 19``).

10. Not checked
---------------

L4's sign-off with the patches has not been recorded. Try_2 is the only
full run on a layout with them, and its figures stand until the recorded
run repeats them. The enable paths (``take`` from the AHB inputs to
``u_address_gate``, with about half of the fabric period left after the
5.0 ns input delay, and ``ahb_hrdata`` behind its gate on the way to a port
with a 4.5 ns output delay) are judged only by that run's timing check.
The scan flush of ``make l4-test`` was not run on the new layout for this
record. The tables of section 8 must be regenerated on L4's recorded
sign-off with ``make l4-power-table l4-compare-signoff``.
