Synthesis cell counts
=====================

1. Cells by LANES
-----------------

The block was synthesized at the slow corner (1.08 V, 125 C) with the
functional constraints, once for each LANES value. Every figure below comes
from ``make synth LANES=N`` on commit ``e04dbc3``, read from ``summary.txt``
and the synthesis log in the LANES value's build folder (``build/synth`` for
2, ``build/synth_lanesN`` otherwise).

=====  ======  =============  ======  =====  =====  =========  ======  ==========  =========
LANES  Cells   Without        Logic   Flops  Clock  Cell area  Macros  Macro area  Setup
               buffers, ties                 gates  (um2)              (um2)       miss (ns)
=====  ======  =============  ======  =====  =====  =========  ======  ==========  =========
1      44,247  42,937         35,471  7,403  53     718,041    10      759,332     0.97
2      53,958  51,712         43,457  8,189  54     843,944    12      951,866     1.17
3      63,644  61,703         52,655  8,979  55     968,045    14      1,144,399   1.21
4      72,910  70,871         61,040  9,759  56     1,086,786  16      1,336,932   1.04
=====  ======  =============  ======  =====  =====  =========  ======  ==========  =========

Cells count every instance, macros included. Logic cells are the
combinational cells other than buffers and ties, inverters included. Flops
are plain reset flops, since scan flops are swapped in during layout. The
cell area is the Liberty area of the standard cells. The setup miss is the
synthesis estimate of the layout (wires, clock tree and port buffers) on
``clk_core``. ``clk_fabric`` meets its period at every LANES value.

Each lane adds about 9,600 cells, 790 flops and 0.12 mm2 of cells, plus its
two 256x32 banks. All four LANES values elaborate and map.

2. Against the plan
-------------------

At LANES = 2 the netlist holds 51,712 cells without buffers and ties,
against the 31,500 of the unit table in the specification, and 0.844 mm2 of
standard cells before scan. Scan replacement adds about 15 um2 a flop
(8,189 flops, about 0.12 mm2), which brings the synthesized logic to about
0.97 mm2 against the 0.66 mm2 that the floorplan section of the
specification derives its die from. The clock tree and repair come on top.
The die and utilization figures must be derived again from these counts
before the outline is fixed.

3. Worst paths at LANES = 2
---------------------------

Synthesis times setup with ideal clocks and wires by fan-out. It reports
706 failing endpoints on ``clk_core`` with a total of -228.2 ns. They fall
into the groups of the following table, worst first (``endpoints.txt``).

=======================  ======================================================  ==========  =========
Group                    Paths                                                   Worst (ns)  Endpoints
=======================  ======================================================  ==========  =========
Energy unit              ``u_corr.u_energy`` squares, products and sums          -1.257      31
Cycle counters           ``u_regs.total_timer`` and ``set_timer``, 32 bits       -1.174      44
Lane complex multiplier  ``u_lane.coef_re``, ``coef_im`` to ``u_cmul``           -1.131      119
Result sums              ``u_result.add_valid`` to ``g_sum[*].rscp_sum1``        -0.836      136
Tap power                ``u_lane.swap_q`` to ``u_power_even``, ``u_power_odd``  -0.827      61
=======================  ======================================================  ==========  =========

The next group, the correlator accumulators (``u_corr.code_line`` and
``first_line`` to ``g_offset[*].g_component[*].accumulator``), misses by up
to 0.706 ns on 231 endpoints. The cycle counters are one 32-bit increment
in a single cycle, which synthesis builds as a ripple carry chain.

4. Not run
----------

Hold is not timed by synthesis, and neither is the fast corner. The
equivalence check was run at LANES = 2 only, where it passed in 8 s. LANES 1, 3
and 4 were synthesized but not proved.
