Surviving mutants
=================

1. Survivors
------------

The sign-off mutants check left four survivors on the frozen RTL, listed in
the following table with the sign-off numbers of the draw. Each breaks an
internal rule that no port shows, so the check, which sees only the ports
of a flattened netlist, cannot catch them with any bench run.

======  =======  ==============================  ==========================================
Number  Draw     Place                           Change
======  =======  ==============================  ==========================================
7       all      ``rscp_order.v:127``            bit 21 of the ``rank_cell`` clear value
19      all      ``rscp_sram_1p_256x48.v:18``    ``spec2`` read enable high during writes
22      all      ``rscp_ahb_slave.v:104``        payload reloaded while the slave is idle
102     control  ``rscp_regs.v:255``             ``TOTAL_CYCLES`` timer counting between sets
======  =======  ==============================  ==========================================

2. Why no port shows them
-------------------------

Mutant 7 loads 0x200000 into ``rank_cell`` at the set's clear. The table is
read only in the estimator's cell step, which comes after ``est_start``,
which waits for ``sort_done``, which follows the ranking cycle that loads
all 24 bits. The estimator is idle from every clear until then, so the
clear value is never read.

Mutant 19 lets ``spec2`` write through to its output, so its read register
holds the written word until the next read. Every host read enables its own
SRAM two cycles before its reply takes the read register, and the estimator
reads only with its own enable. The reply to a host write does reach the
bridge's answer, but the slave loads ``ahb_hrdata`` for reads only.

Mutant 22 reloads the held payload in idle cycles after the 16-cycle guard.
The core takes the payload only at ``start_access``, and in both designs
the payload and the request rise on the same edge. While the slave idles,
the core can still take a payload only after an AHB reset has cut a request
short, within two ``clk_core`` cycles (14.5 ns), long before the guard ends
(160 ns). Only a core clock slower than about 85 ns would show the change.

Mutant 102 lets the total timer run between sets. The timer reaches a port
only through ``TOTAL_CYCLES``, which loads it on ``set_done``. That needs
the record state, which is reached only after a START that clears the timer
in both designs, and ``running`` stays high from that clear to
``set_done``, so the mutated term never differs while it counts.

3. Checks added
---------------

The specification now states each rule (sections 2.2, 5.1 and 7.3), and
``tb/rscp_probes.sv`` binds an assertion for each into the RTL. These name
internal signals, which the sign-off bench may not do, so they run in the
four-state check (``make xcheck``, runs workload and core_reset). The
interface now also states what both counters read between sets, and every
full-flow bench run reads ``TOTAL_CYCLES`` before its set and both counters
again 3,000 cycles after it.

Each mutant was applied by hand to a copy of the RTL under ``build/verif``
and run through ``RTL=build/verif/mut_NAME tb/run_xcheck.sh`` on commit
``602befc``. The results are listed in the following table. On every copy
the bench itself still ended BENCH PASS, which confirms that the ports do
not show the change.

===========  ============================================================  ==========
Mutant       First assertion report                                        Reports
                                                                           (workload)
===========  ============================================================  ==========
7            ``rank tables 200000 and 000000 after the clear``             1
19           ``spec2 read enabled during a write``                         512
22           ``held payload changed with req 0 before and 0 after``        23,191
102          ``total timer moved from 0 to 1 outside a set``               35,655
none         (both runs pass)                                              0
===========  ============================================================  ==========

The new register reads pass on all four mutants, as expected. A copy whose
``TOTAL_CYCLES`` follows a free-running timer (mutant 102 with the
register's clock gate always enabled) failed both: 0x7eea before the set,
and 0x7d9b against 0x7182 after it.

4. Sign-off figures
-------------------

The figures below come from

    signoff run signoff/rscp.toml --only lock,design,bench,coverage,mutants --out build/verif/signoff_fn

on commit ``602befc``, against those of the sign-off run ``full5`` on commit
``94381b3``. Both draws are the same mutants before and after, and the same
four survive. The mutants check took 182 s.

==================  ==============  ==============
Figure              Before          After
==================  ==============  ==============
Whole-design draw   27 of 30        27 of 30
Control draw        19 of 20        19 of 20
Set aside           99, 106         99, 106
Survivors           7, 19, 22, 102  7, 19, 22, 102
Lines covered       99.83%          99.83%
Branches covered    99.21%          99.21%
Bench runs          11              12
==================  ==============  ==============

The check reported::

    PASS  mutants      2 of 2 items passed, 182 s
    90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)

5. Open
-------

The four survivors stay listed in ``signoff/pending`` with the arguments
above, since the sign-off check cannot see the assertions. Mutant 22 is
equivalent only at the specified clocks.
