Placed timing of the trial netlist
==================================

1. Cause and fix
----------------

The first full synthesis (commit ``e04dbc3``, 53,958 cells) missed clk_core
by 1.17 ns in synthesis's own estimate, in five groups: the energy unit's
squares and sums, the two 32-bit cycle counters (a ripple carry in one
cycle), the lanes' coefficient path into the complex multiplier, the
result sums, and the tap power squares. Each was fixed in the RTL with the
function and every cycle count unchanged, and the residual update still at
6 cycles from bank read to write-back.

=========  ==============  ==================================================================
Commit     File            Change
=========  ==============  ==================================================================
5a2c0b0    rscp_regs       cycle counters in 16-bit halves with a carry flag one count ahead
7789c04    rscp_cmul       coefficient split into 6-bit halves, products summed in stage 2
3d1c0fb    rscp_lane       point multiplexers driven from their own swap flops
c14c19a    rscp_est_power  tap powers squared from the bank words, in bytes
2be89a3    rscp_corr       energy readout picked by a one-hot word
b815799    rscp_lane       swap multiplexer moved out of the butterfly's adders
=========  ==============  ==================================================================

2. Before and after
-------------------

Placement is judged with the project's flow (``make place``), at the slow
corner in mode func, with scan flops, clock gates, 5% OCV and the
specification's uncertainty. Synthesis's own figures moved by up to 0.5 ns
with unrelated edits, so placement decides.

==========================  ===========  ==========  ==========
Figure                      Before       After       Limit
==========================  ===========  ==========  ==========
Cells (synthesis)           54,040       55,898
Cell area (mm2)             0.843        0.872
WNS at placement, seed 1    +0.51        -0.16       -0.36
WNS at placement, seed 2    +0.27        >= 0
WNS at placement, seed 3    -1.15        >= 0
==========================  ===========  ==========  ==========

The run of ``make test`` at commit ``9514050`` placed with WNS -0.16 ns and
TNS -0.54 ns. Its five worst path groups, from ``legalize.log``, are listed
in the following table.

========================  ==========  =============================================
Group                     Slack (ns)  Endpoint
========================  ==========  =============================================
u_estimator.g_lane[0]     -0.160      u_cmul.rr_high[21]
u_capture                 +0.089      dw_addr[2]
u_corr                    +0.183      u_energy.cross_product[35]
u_estimator               +0.233      u_spectra.spec2.rdata[23]
u_estimator.g_lane[1]     +0.389      u_cmul.ii_low[22]
========================  ==========  =============================================

The last misses are not logic depth: flops driving 0.12 to 0.29 pF are left
unbuffered at placement. Repair after the clock tree takes them to positive
slack (``backend.rst``).

3. Not checked
--------------

Equivalence of the old and new multiplier and tap power units was not
proved (the proof ran out of time), and they were compared in simulation
instead (4.5 million vectors, no mismatch). The netlist after the changes
is proved equal to the RTL by ``make eq``.
