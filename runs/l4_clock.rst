Clock tree depth of derivative L4
=================================

1. Cause
--------

Each lane clocks its tap squares and sums through a gate that hangs on the
lane gate's output, so those registers sit two gates deep, one more than
any other gated register of the block. At four lanes they are the deepest
branch of ``clk_core``, and the tree builder pads the other branches
towards it. B0's layout record names the same branch as the cause of its
insertion delay over A0's.

2. Fix
------

``l4/14_clock_lane_gates.patch`` clocks ``u_square_gate`` and
``u_sum_gate`` of each lane from the free clock, with the lane enable
ANDed into their enables. The gated clocks have the same edges as before:
the nested form passes an edge when both latched enables are high, the
flat one when their latched AND is high. The held-open check still holds
``square_clock_en`` and ``sum_clock_en`` open on their own.

3. Results
----------

Both layouts were built by ``make l4-final`` in clean clones of commit
83b958c, one with the patch added. The clock figures are those of the
flow's own clock report (``clock_report.txt``), at the slow corner over
register clock pins, before the sign-off extraction.

=============================  ==============  ==============
Figure                         83b958c         with the patch
=============================  ==============  ==============
``clk_core`` mean insertion    2.275 ns        2.090 ns
``clk_core`` latest            2.414 ns        2.237 ns
``clk_core`` skew              0.240 ns        0.332 ns
Result and interrupt flops     2.115 ns        2.001 ns
Setup, slow, final stage       +0.680 ns       +0.886 ns
Hold, fast, final stage        +0.090 ns       +0.095 ns
=============================  ==============  ==============

The patch takes 0.185 ns off the mean insertion delay. The skew rose,
since the tap registers are now among the earliest sinks and the tree is
balanced by its own settings, which the layout record gives. With the
patch, ``make l4-compare`` passes all 13 runs with A1's lines and the
derived cycle counts, ``make l4-xcheck`` finds no unknown control or
macro pin, and ``make l4-gate-open`` catches every enable net held open.
