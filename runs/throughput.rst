Set throughput
==============

1. Runs
-------

A set's estimation time depends only on the number of slice reloads r per
stream (specification section 4.3), which runs from 0 to 7. Three bench
runs span that range. The workload case reloads no slice. The spread case
sends its eight cells at offsets of 2 to 90 chips, in a rank order that
makes every cell load its own slice (r = 7), and its receiver drops
``res_ready`` at random. The worst case (``tests/cases/worst``, made by
``model/gen_cases.py worst``) also gives r = 7, with slice starts at least 15
chips apart and one of them clamped to 128, so every cell reloads in any
rank order. Its receiver is always ready, as in the workload run.

Every figure below comes from the bench step of

    signoff run signoff/rscp.toml --only lock,design,bench,coverage,mutants --out build/verif/signoff_fn

on commit ``602befc``. Each run checks its eight records bit-exact against
the model. The worst run printed::

    worst: worst: 8 records of set 14 match
    worst: SET_CYCLES 36256, TOTAL_CYCLES 44616, measured 44609 from START to last word
    FIGURE set_cycles 36256
    FIGURE set_total_cycles 44609

2. Results
----------

The measured cycles are compared with the goals in the following table.
``set_total_cycles`` is counted by the testbench from the end of the START
write to the last accepted word, and the ``TOTAL_CYCLES`` register reads 7
cycles more, because it counts from the core's acceptance of START.

==========  =======  ==============  ==============  ======================
Run         Reloads  ``set_cycles``  ``set_cycles``  ``set_total_cycles``
            r        derived         measured        measured
==========  =======  ==============  ==============  ======================
workload    0        20,660          20,660          29,013
spread      7        36,256          36,268          44,621
worst       7        36,256          36,256          44,609
Goal                                 26,000          120,000
==========  =======  ==============  ==============  ======================

The workload meets the 26,000-cycle estimation goal. The spread and worst
cases miss it, as the specification derives for any set with more than two
reloads per stream, and stay far inside the 120,000-cycle goal for the whole
set. The worst run matches the derived 20,660 + 7 x
2,228 exactly. The spread run adds 12 cycles of receiver stalls, and its
figure moves by a few cycles when the random sequence shifts (36,274 on
commit ``94381b3``).

3. Subframe budget
------------------

The specification leaves 691,200 - 120,960 + 38,016 = 608,256 cycles
between the end of one capture and the start of the next, in which four
sets and the three spectra loads between them must fit. A load takes about
34,000 cycles (derived from the bridge handshake, not measured here). In the
worst case::

    4 x 44,609 + 3 x 34,000 = 178,436 + 102,000 = 280,436 cycles

so four worst-case sets fit the subframe with 327,820 cycles to spare. Four
sets at the 120,000-cycle budget need 582,000 cycles and fit as well.

4. Not checked
--------------

The spectra load time is the specification's estimate. The worst case was
generated and run at ``LANES`` = 2 only.
