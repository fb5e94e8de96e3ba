Floorplan runs at global placement
==================================

1. Cause and fix
----------------

The first placement used the planned die of 1,806 x 1,354.5 um on the
synthesized netlist of commit ``38689e1`` (57,424 cells). The correlators did
not fit in the centre band and spilled into the streets and the 120 um west
gaps, which became the congested spots. Utilization by the specification's
definition came out at 73.7% placed and 86.6% projected after the clock
tree, hold and repair, against the 53% target, because the cell area is
about 50% over the plan's budget (0.87 mm2 before scan against 0.66 mm2).

The die was grown to 2,080 x 1,560 um (4:3), derived from the measured cell
area in ``flow/settings.tcl``. The next congestion came from the slot inside
row S2 and from the one-row strips between back-to-back macro rows, where
lane logic landed under a bank and had to route round it. The inner rows
were moved 130 um east, each row got a 40 um channel between its two macros,
and the slots between back-to-back rows were blocked so that no row is cut
there. The last run read the open flow platform's views, which sign-off
reads, in place of the kit's technology view, whose via rule names differ.

2. Runs
-------

The following table lists the runs, each at global placement and a global
route for evidence, in the order they were made.

===  ==============================================  ===============  ==========  ===========
Run  Change                                          Utilization      Overflowed  WNS at
                                                     placed /         tracks      placement
                                                     projected                    (ns)
===  ==============================================  ===============  ==========  ===========
1    planned die and rows, 10 um between macros      73.7% / 86.6%    8,777       -1.11
2    die 2,080 x 1,560 um                            47.9% / 53.2%    2,350       -0.47
3    inner rows 130 um east, 40 um channel per row   47.9% / 53.2%    981         -2.41
4    slots between back-to-back rows blocked         48.0% / 53.3%    402         +0.19
5    views that sign-off reads                       47.9% / 53.1%    390         -0.18
===  ==============================================  ===============  ==========  ===========

Run 1 overflowed mostly in the west gap (4,404 tracks) and the band (2,519).
Run 2's worst spot was the slot inside row S2 at 137% of its tracks. In run 5
no gcell of the global route is above 100% by area (the tightest is 104% on
one layer), and the worst path at placement is the energy unit's cross
product in ``u_corr`` (-0.183 ns). Runs 2 to 5 used the netlist of commit
``38689e1``; run 1's route and timing figures come from the netlist before it.

3. Not checked
--------------

The congestion picture is OpenROAD's placement estimate, not the router's
map, and the router's figures are in its log as text. Hold, IR drop and the
equivalence of the placed netlist were not run on these floorplans.
