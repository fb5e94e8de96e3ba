Core reset in step with clk_core
================================

1. Cause
--------

``rst_core_n`` cleared both flops of ``rscp_reset_sync`` at once, so the
core reset ``rst_n`` fell at any moment of a ``clk_core`` cycle. It cleared
``host_en`` and ``host_we`` in ``rscp_regs``, the estimator's address in
``rscp_est_ctrl`` and the window write registers in ``rscp_capture``, and
these drive the enables and addresses of the spectra and window SRAMs. A
reset shortly before the edge at which a macro takes a write therefore
changed ``A_MEN``, ``A_WEN`` and ``A_ADDR`` inside the macro's setup
window, and the macro could write the held data to a mixed address. The
structure was the same in A0, A1, B0, L4 and F1.

The directed testbench ``bench/sram_edges_tb.sv`` asserts ``rst_core_n``
0.6, 2.4, 3.7, 5.0 and 6.4 ns after a ``clk_core`` edge during spectra
writes, captures and sets, 25 resets in all, with a checker bound into
every SRAM wrapper that fails on any input change away from a clock edge.
On the RTL before the change (``make sram-edges-before``, the RTL of
``9004968``) it found 192 such changes. The first ones were::

    u_spectra.spec0 we changed between clock edges at 241041.097 ns, last edge 241040.497 ns, 0.600 ns after it (1 to 0)
    u_spectra.spec0 en changed between clock edges at 241041.097 ns, last edge 241040.497 ns, 0.600 ns after it (1 to 0)
    u_spectra.spec0 addr changed between clock edges at 241041.097 ns, last edge 241040.497 ns, 0.600 ns after it (06 to 00)
    u_capture.cap_mid0 we changed between clock edges at 251371.249 ns, last edge 251370.649 ns, 0.600 ns after it (1 to 0)

2. Fix
------

Commit ``48ec020`` keeps the synchronizer's two flops, which catch a pulse
of any width, and adds two flops without reset behind them. Their output,
``rst_n``, resets the core at the second or third ``clk_core`` edge after
``rst_core_n`` falls, so every SRAM input changes only at an edge. The
second flop's output, ``rst_port_n``, resets only ``irq`` and the result
port's output registers, which the interface requires low at once. The
RTL of A1, B0, L4 and F1 carries the change through their patches (F1's
result patch with its context updated). The reset in ``test_mode`` still
comes from the pin.

The layout steps changed as follows.

* Both synchronizer outputs are built as placed buffer trees
  (``reset_sync_trees``). Left to repair, F1's port reset became a chain of
  40 buffers down the east row-end gap, and global route ended with 31
  tracks of overflow against the flow's limit of 20; as a tree it gave 15.
* The pin placer follows the netlist, and with two more flops it moved
  A0's pins (``ahb_haddr[0]`` by 0.96 um, 452 shapes in all), so the views
  check of B0 and F1 failed against A0's abstract.
  ``flow/floorplan_a0.tcl`` now places A0's pins as release 1.0's abstract
  has them (``flow/b0/pins_a0.tsv``), as B0 does.
* The first sign-off of that A0 layout failed its fanout check on
  ``clkbuf_leaf_0_clk_core`` (9 pins, limit 8), where the SRAM tap step
  had added a tap. A0 now runs B0's clock stage
  (``flow/cts_a0.tcl``), which split the net.
* The A1 spare plan (``flow/spare_usage.py``) found no spare inverter within
  60 um of the saturation path 434 um from the energy unit, and every copy
  of the read-off term at its fanout limit. It now searches a corridor
  twice as wide before it fails, and makes the read-off term from its
  complement through a spare inverter. It also took the reset of its flag
  flops from ``irq``'s flop, which now has the port reset, and chose flops
  1,100 um away on that reset; its own patch check, which does not model
  reset, passed, but the equivalence of A1's netlist with its RTL ended
  with no relation found between the registers. It now takes the status
  registers' reset, the flags sit beside the register file, and the
  equivalence passes.

3. Results
----------

Every build was laid out anew and signed off with ``--record`` on a clean
tree: A0 and A1 at ``44745ce``, B0 at ``6384aa1``, L4 at ``a866854`` (its
only local change was ``runs/signoff.csv`` holding F1's new rows) and F1 at
``43a519c``. All five give SIGNOFF PASS. The following table sets their
main figures beside those of release 1.7's layouts (slack at the slow
corner in ns, hold at the fast corner, power on the workload in mW).

=====  ===============  ===============  ===============  ======================  ==================
Build  Setup, 1.7/1.8   Hold, 1.7/1.8    Power, 1.7/1.8   Utilization, 1.7/1.8    Placed, 1.7/1.8
=====  ===============  ===============  ===============  ======================  ==================
A0     +0.662 / +0.949  +0.102 / +0.101  44.33 / 44.73    52.9% / 52.5%           69,634 / 68,900
A1     +0.346 / +0.637  +0.102 / +0.101  44.33 / 44.73    52.9% / 52.5%           69,634 / 68,900
B0     +0.854 / +0.802  +0.095 / +0.100  28.79 / 29.27    52.0% / 52.1%           68,398 / 68,826
L4     +0.677 / +0.683  +0.107 / +0.112  32.67 / 32.91    53.1% / 53.0%           95,312 / 95,220
F1     +0.544 / +0.329  +0.115 / +0.091  33.65 / 33.06    54.04% / 53.7%          71,887 / 71,282
=====  ===============  ===============  ===============  ======================  ==================

The clock figures moved with the new placements. By sign-off's measure
A0's insertion and skew are 1.560 and 0.156 ns, B0's 1.736 and 0.302 ns
(release 1.7: 1.856 and 0.177 ns), L4's own report gives a mean of 1.740 ns
and a skew of 0.197 ns over its register clock pins (``make l4-clock``),
and F1's gives 1.601 and 0.286 ns (``make f1-clock``; release 1.7: 1.775 and
0.229 ns). B0's skew and F1's setup margin and skew are listed in
``signoff/pending``; F1's utilization, east gap, sign-off insertion and
result registers, and B0's insertion, now meet their targets.

The own checks passed on every layout: floorplan, utilization, cell count,
keep-out, pins and window, clock figures (L4), output paths (F1), scan
flush, equivalence of the placed and routed netlists, four-state checks,
gates held open (L4, and B0's gates on F1), the layers below Metal1 of A1 against A0, and the
views of all five (``make signoff-own``, ``a1-signoff-own``, ``views``,
``b0-signoff-own``, ``views-b0``, ``l4-signoff-own``, ``views-l4``,
``f1-signoff-own``, ``views-f1``). ``make sram-edges-revisions`` finds 0
SRAM input changes between edges on all five revisions, and the A1
testbench runs all pass (``make a1-sim``, 13 of 13). The mutant draws of
the five sign-offs left the same survivors as release 1.7's (rank clear,
spectra read enable in A0 and A1, idle payload, total timer, DwPTS last
chip, sort match in L4).

4. What changed in behaviour
----------------------------

The core runs for two or three ``clk_core`` edges after ``rst_core_n``
falls. In ``short_resets`` at F1's period 7 spectra writes ended ERROR
after the core had made them, against 8 at A1's, and F1's bench comparison
now compares that tally without its number, like the other transfer
tallies of the reset runs. Core-ready reaches the slave about 20
``clk_core`` cycles after ``rst_core_n`` rises, two more than before; the
first OKAY read after a release ended at most 278.2 ns after the rise in
``make sram-edges`` (267.5 ns on the RTL before the change).

5. Not done
-----------

* The SRAM check runs in RTL simulation; no gate-level run with delays was
  made. The reset was not driven in ``test_mode`` in it, nor as a pulse
  shorter than one ``clk_core`` period.
* F1's setup margin (+0.329 ns against 0.5 ns) and skew, and B0's skew,
  were not worked on these layouts.
* Hold buffers by class, power by class and the spend reports were not
  run on the new layouts.
