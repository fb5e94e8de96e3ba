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

B0 leaves 661 flops of L4's netlist on the free clocks. Four patches put
537 of them behind 11 new clock gates, each an ``rscp_clock_gate`` with its
test enable on ``scan_en`` as in B0, and each with a closed-gate assertion
written from its state.

=================================  =====  ==========  ==============================
Patch                              Gates  Flops       Unit
=================================  =====  ==========  ==============================
``l4/10_power_corr_gate.patch``    2      187 of 187  correlator pass control, energy valid pipeline
``l4/11_power_regs_gate.patch``    3      151 of 154  register file
``l4/12_power_result_gate.patch``  2      98 of 135   result unit
``l4/13_power_ahb_gate.patch``     4      101 of 108  AHB slave (``clk_fabric``)
=================================  =====  ==========  ==============================

The result port and interrupt registers stay on the free clock, because
they keep A0's insertion delay on an early branch of the tree, and
``res_data`` loads in idle cycles. The sticky saturation flag and its mask
stay ungated as in B0, as do the AHB slave's handshake outputs and its
synchronizers.

3. Checks
---------

After the patches (commit of this record, ``make l4-src l4-synth``): 109
clock gates against 98, 1,139,557 um2 of cells against 1,143,565.
``make l4-compare`` passes every one of the 13 runs with A1's lines and
the derived cycle counts, ``make l4-xcheck`` finds no unknown control or
macro pin, and ``make l4-gate-open`` still catches B0's 15 enable nets.
The held-open check of the 11 new gates and the layout's figures follow.
