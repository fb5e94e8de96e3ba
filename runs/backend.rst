Back-end runs from placement to GDS
===================================

1. Clock trees
--------------

The stock tree with only the fan-out of 8 spread the clk_core arrivals by
912 ps, because the tree builder spends skew on paths when it is
unbounded. With a skew bound of 0.10 ns, a distance limit between tree
buffers only added depth. Run B1 on the placed database of 57,138 cells
gave the following figures.

==================  =======  =============  =============
Buffer distance     Depth    Latency (ns)   Tree skew (ps)
==================  =======  =============  =============
160 um              39-43    4.89-4.96      73
300 um              22-24    3.23-3.30      71
600 um              11-13    2.18-2.27      93
none                9-11     1.71-1.80      94
==================  =======  =============  =============

The tree is built with no distance limit, a skew bound of 0.10 ns and
leaves of at most 8 sinks (``flow/cts.tcl``).

2. Reset tree and SRAM clock lead
---------------------------------

Placement repair had turned the synchronized core reset (2,223 loads) into
a chain of 451 buffers, 20 deep, with 4.9 ns from the synchronizer to the
last reset pin and a recovery slack of +1.88 ns. It is now a placed tree of
4 levels, kept dont_touch, because timing repair rebuilt an unmarked tree
into a 23-deep chain again (B2), and antenna repair on free nets put 11 slew
buffers on it (B6). Recovery slack is +4.37 ns at the slow corner and
removal +0.52 ns at the fast corner (B7).

Each SRAM's clock pins are taken off the tree before it is built and driven
by a buffer of their own, hung on the tree net that arrives 0.40 ns before
the mean register arrival. Routed leads are 0.28 to 0.47 ns at the slow
corner and 0.13 to 0.21 ns at the fast corner (B8). The tap is chosen in
steps of one tree level, so the lead does not settle closer than about
0.1 ns to its aim. Timing passes with it.

3. Routing
----------

Global route overflows only in the 40 um channels between the two macros of
rows A, B, S2 and N2, which carry every vertical wire between the centre
band and the streets. Lower layer adjustments everywhere cleared the
overflow (6 tracks at 0.45, 0.35, 0.10, 0.10) but crowded Metal2 and lost
0.53 ns of setup after the detailed route (B3), so the kit's adjustments are
kept and the channels alone get their full vertical capacity (B4, 449 to
283 tracks). The detailed route closes with zero markers in 10 to 20 s.
Extracted wires across the macro rows showed slews of up to 3.5 ns, so
repair works with a 30% slew and capacitance margin before the route, and
one repair round runs on the extracted wires with an incremental reroute.
Sign-off's electrical check failed on 90 ports with no buffer (B5), so every
switching port is buffered at the start of the clock-tree stage.

4. Runs
-------

The following table gives the runs' figures at the routed stage. Slacks are
WNS in ns from the flow's own extraction, slow corner for setup and fast
corner for hold.

===  ==========================================  ======  =====  ========  =======  ===========
Run  Change                                      Setup   Hold   Overflow  Markers  Utilization
===  ==========================================  ======  =====  ========  =======  ===========
B3   kit's global-route adjustments              +0.148  n/a    224       1        49.9%
B5   channels at full vertical capacity          +0.080  0.102  183       0        51.1%
B6   port buffers                                +0.409  0.108  201       0        51.2%
B7   reset tree kept whole                       +0.409  0.108  201       0        51.2%
B8   SRAM clock buffers sized to the lead        +0.514  0.106  223       0        51.1%
===  ==========================================  ======  =====  ========  =======  ===========

On B8 sign-off's slack, electrical, clocks, routing and antenna checks pass:
setup +0.489 ns (func, slow), hold +0.107 ns (func, fast), clock latency
2.05 ns, skew 0.367 ns, port skew 0.088 ns, clock slew 56 ps, 4.39 m of wire,
525,295 vias and no signal above Metal5 (``signoff run signoff/rscp.toml
--only slack,electrical,clocks,routing,antenna``). B8 holds 69,341 cells
without fill, among them 1,971 clock buffers, 325 reset-tree buffers, 241
port buffers, about 1,620 hold buffers and 4 antenna diodes.

5. Open
-------

Utilization after the route is 51.1%, against the specification's 53%,
because the floorplan projected 11% of growth for the tree, hold and repair
and about 6.5% came. The channels still show about 200 tracks of global
route overflow against their derated capacity, although the detailed route
is clean. A short between the test_mode pin and VSS on Metal2 at the die's
south edge, where a pin sat on a TopMetal1 strap's via stack, was seen once
(B3) and went away with new pin places. It was not fixed by design.
