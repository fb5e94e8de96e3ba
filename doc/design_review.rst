=========================
RSCP Engine Design Review
=========================

1. Findings
===========

The architecture of the block was reviewed before design work by working
concrete cases through it and recomputing its budgets. Findings R1 to R11
come from that review, and C1 to C4 from a second reading of the
architecture. Every finding was fixed in the architecture, and the
specification and the interface document state the settled behaviour. The
findings are listed in the following table, in which a bare name in the
last column is a testbench run.

+-----+----------------------------------------+----------+------------------------------------+--------------------+
| ID  | Failing case                           | Severity | Fix                                | Covered by         |
+=====+========================================+==========+====================================+====================+
| R1  | The centre band was 179 um tall around | High     | Band raised to 269 um and streets  | Region report of   |
|     | the 150 um keep-out and held 275,000   |          | set to 140 um, energy and result   | the floorplan      |
|     | to 307,000 um2 of cells in 289,000     |          | moved toward the east row ends,    | check,             |
|     | um2, a local density of 95 to 106%     |          | per-region utilization reported,   | global-route       |
|     | while the streets sat at 47%.          |          | each within about 60%.             | congestion at      |
|     |                                        |          |                                    | placement          |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| R2  | Abutted rows put ``bank1`` and         | High     | At least 10 um between any two     | Macro spacing of   |
|     | ``cap_mid0`` 0.03 to 0.085 um apart on |          | macros, in a row and between rows, | the floorplan      |
|     | Metal2, Metal4 and NWell, under the    |          | and row heights derived again.     | check, DRC         |
|     | 0.21 um rules, with no waiver          |          |                                    |                    |
|     | possible.                              |          |                                    |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| R3  | The keep-out left 14.5 um slivers, 14  | Medium   | At least 50 um clear above and     | Global-route       |
|     | DwPTS outputs faced it, and over 310   |          | below it (about 160 um as built),  | overflow over the  |
|     | nets had to cross its columns on about |          | midamble copy through the east row | keep-out columns   |
|     | 400 tracks.                            |          | ends, write register beside each   |                    |
|     |                                        |          | window SRAM.                       |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| R4  | The 0.66 mm2 budget left out the clock | Medium   | Budget with the tree, hold cells   | Utilization and    |
|     | tree, hold cells and repair (15 to 20% |          | and repair, die derived again from | spare share of the |
|     | more), and 90 spare groups were 2.9%.  |          | the measured placed area (2,080 x  | floorplan check,   |
|     |                                        |          | 1,560 um) and fixed at RTL freeze, | utilization after  |
|     |                                        |          | spare groups counted from the      | clock tree,        |
|     |                                        |          | projected area.                    | spare-usage list   |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| R5  | A 140 um spare grid lost the nodes on  | Medium   | Groups placed region by region,    | Spare distance of  |
|     | macros and the keep-out, leaving cells |          | and every logic cell's distance to | the floorplan      |
|     | 148 to 160 um from a group.            |          | its nearest group measured.        | check              |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| R6  | A synchronized AHB reset held the      | High     | ``ahb_hresetn`` drives the slave   | ahb_reset          |
|     | slave two cycles after ``ahb_hresetn`` |          | directly and is timed for recovery |                    |
|     | rose, so a first transfer completed    |          | and removal, only the core reset   |                    |
|     | OKAY and a write was lost.             |          | is synchronized.                   |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| R7  | A one-sided reset cleared held data    | High     | Four-phase handshake, held payload | core_reset,        |
|     | (the core wrote 0), a toggle handshake |          | without reset, synchronized        | ahb_reset, errors  |
|     | made a phantom request, and a core     |          | core-ready with ERROR while it is  |                    |
|     | reset hung ``ahb_hreadyout`` low.      |          | low.                               |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| R8  | Spare flops on gated leaves, constant  | High     | Spare flops on ungated leaves      | Spare script,      |
|     | reserved bits and a carry module fed   |          | only, reserved bits in live        | which stops on a   |
|     | with all fraction bits pushed both A1  |          | registers, one NOR2 per carry      | gated spare flop,  |
|     | changes to 30 and 40 gates.            |          | module with inputs b and L.        | A1 spare-usage     |
|     |                                        |          |                                    | list and           |
|     |                                        |          |                                    | equivalence proof  |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| R9  | A core reset after word 1 of a record  | Medium   | Records frame themselves with bit  | core_reset         |
|     | shifted every later record at the      |          | 31 and carry set and cell numbers  |                    |
|     | receiver.                              |          | in word 0.                         |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| R10 | With ``res_ready`` held low a late set | Medium   | Capture writes only while armed,   | arm_rules          |
|     | met the next capture and read two      |          | and arming during a set or         |                    |
|     | subframes, or lost samples, without a  |          | starting during capture is refused |                    |
|     | flag.                                  |          | and flagged.                       |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| R11 | ``LANES`` = 1 needed 640 bank words in | Low      | Each lane takes its streams in     | Synthesis at each  |
|     | 512 with all four residuals kept.      |          | turn and keeps one residual, RSCP  | ``LANES``,         |
|     |                                        |          | sums held per cell.                | estimator          |
|     |                                        |          |                                    | simulation at 1, 2 |
|     |                                        |          |                                    | and 4              |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| C1  | One 128-chip slice served all eight    | High     | Per-cell slice rule: reuse for 0   | spread, sat, edge, |
|     | cells, so a cell timed more than 16    |          | <= B_c - Bs <= 8, else write back  | and the model's    |
|     | chips from the slice was measured over |          | and reload, 1,114 cycles a stream. | test               |
|     | data and read about 3.7 dB low.        |          |                                    |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| C2  | The next set could start while the     | Medium   | ``RUNNING`` until the last record  | backpressure       |
|     | previous set's records still waited    |          | is accepted, START refused, code   |                    |
|     | under back-pressure.                   |          | and spectra accesses get ERROR.    |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| C3  | After a short reset on either side a   | High     | 16-cycle guard plus acknowledge    | short_resets,      |
|     | low acknowledge did not prove that the |          | low after an AHB reset, 16-cycle   | ahb_reset,         |
|     | old request had finished, so a stale   |          | WAIT_IDLE in the core bridge after | core_reset         |
|     | acknowledge could complete a new       |          | a core reset.                      |                    |
|     | transfer or the core could perform one |          |                                    |                    |
|     | answered with ERROR.                   |          |                                    |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| C4  | An arm inside the midamble window      | Medium   | Chip counter runs when unarmed,    | arm_rules          |
|     | mixed two subframes without a flag.    |          | arm sampled only at chip           |                    |
|     |                                        |          | ``MID_OFFSET``, a later arm waits  |                    |
|     |                                        |          | for the next subframe.             |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+

2. Coverage
===========

The testbench has eleven runs: workload, spread, backpressure, core_reset,
ahb_reset, short_resets, arm_rules, errors, sat, thresh and edge. The edge
run times a cell at offset 192, runs the chip counter to its stop at 8,191
and moves ``MID_OFFSET`` during a capture. All eleven pass, in under 4 s of
simulation, both in ``signoff run signoff/rscp.toml --only bench`` at commit
3daa14b and in ``make test`` at commit 9514050. The three bank hazards are
checked by concurrent assertions in the RTL, each of which was seen to fire
on a copy of the RTL broken on purpose.

The results of the checks that cover the findings are listed in the
following table. The figures of the front end come from ``make test`` at
commit 9514050, which runs the lock, design, bench, coverage and mutant
checks of the sign-off command and the project's own checks. The figures of
the layout come from the closed A0 layout (flow of commit d7cdbe5), through
the project's own checks (``make signoff-own`` at commit c62a75c), the
flow's global route and the sign-off run at commit b30e252 (``signoff run
signoff/rscp.toml --record``, excerpt in ``runs/signoff_a0.txt``), which
gives SIGNOFF PASS. The routed layout of commit 94381b3 passed the same
checks before it.

==============================  ==============================================  ========
Check                           Result                                          Status
==============================  ==============================================  ========
Testbench runs                  11 of 11 pass                                   pass
Line and branch coverage        99.83% of lines, 99.21% of branches             pass
Mutants, whole design           27 of 30 caught, at least 26 needed             pass
Mutants, control                18 or 19 of 20 caught, at least 14 needed,      pass
                                one proof runs out of time on a busy machine
Four-state check                no control output unknown after either reset    pass
                                (``make xcheck``)
Scan flush                      9 chains, 0 mismatches (``make scan-flush``)    pass
Equivalence of the placed       equivalent                                      pass
netlist
Floorplan check at placement    macro spacing 10.0 um, regions within 55.6%,    pass
                                utilization 49.5% placed and 52.8% projected,
                                spare share 3.17%, farthest cell 94.5 um
Utilization after the clock     52.9% routed (1,162,849 of 2,196,973 um2),      pass
tree                            regions within 58.7% (``make check-final``)
Keep-out contents               no cell, row or grid shape on Metal1 to         pass
                                Metal3 at placement, 0 shapes routed
                                (``make check`` and ``make check-routed``)
Global route over the keep-out  3 tracks over the adjusted capacity, none       pass
columns                         without free tracks, 0 markers after the
                                detailed route
DRC                             0 violations of 590 rules, macros as black      pass
                                boxes
LVS                             163,806 instances and 70,442 nets               pass
                                compared, 0 opens, 0 shorts
Static IR drop                  0.20% on VDD (2.38 mV), 0.21% on VSS            pass
                                (2.48 mV), at most 2%
Estimator at ``LANES`` 1, 2, 4  cycle counts of section 4.4 of the              pass
                                specification, unit simulation
Synthesis at ``LANES`` 1 to 4   all four map, run record *Synthesis cell        pass
                                counts*
==============================  ==============================================  ========

The DRC ran the kit's main rules without its extra rules and without the
density check, and neither DRC nor LVS looks inside the SRAM macros.
Revision A1 is built as a metal-only change of the closed layout. Its
spare-usage list names 4 spares for the rounding change and 17 for the
saturation flag (``eco/spare_usage.rst``), its netlist is proved equal to
the patched RTL at 3,206 of 3,206 points (``make a1-eq`` at commit
722606a), its layers below Metal1 equal A0's (``make a1-check-layers``),
and its sign-off run at commit f9431bf gives SIGNOFF PASS with the frozen
check, so R4 and R8 are covered. The scan flush passes on the routed netlist of the closed layout as well
(``make signoff-own`` at commit c62a75c), and the comparison of RTL and
netlist in the sign-off run at commit b30e252 rests 373 of 28,427 points
(in the energy unit's cross products) on 20,000 random cycles instead of a
proof. The estimator's unit simulation is not part of the repository's
tests.

3. Revision B0
==============

The plan of revision B0 (lower power by clock gating, A1's function, A0's
place on the chip) was reviewed before its RTL and layout by reviewers
who had no part in it and read only the requirements and the plan. Cases
B1 to B5 were found in a first reading and fixed in the plan. A second
review worked the clock gating, the tree, the power budget and the
utilization window through concrete cases, and its findings G1 to G10 were
fixed in the RTL, the layout or the checks. The findings are listed in the
following table, in which a bare target name is a make target.

+-----+----------------------------------------+----------+------------------------------------+--------------------+
| ID  | Failing case                           | Severity | Fix                                | Covered by         |
+=====+========================================+==========+====================================+====================+
| B1  | The fixed outline turns 52 to 54% into | Medium   | Each power step judged at global   | ``make             |
|     | 1,142,000 to 1,186,000 um2 of cells;   |          | placement for area, repair keeps   | b0-check-final``   |
|     | taking 22% out of the tree and repair  |          | A0's margin, a B0 outside the      |                    |
|     | puts B0 below 52%.                     |          | window is listed, never padded.    |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| B2  | A gate held open restores A1's         | High     | One assertion per gate, written    | ``make             |
|     | clocking, so records and cycle counts  |          | from the pass or step state, that  | b0-gate-open``,    |
|     | stay the same and every run passes.    |          | the gate is closed while its       | mutants of B0's    |
|     |                                        |          | registers must hold.               | sign-off           |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| B3  | Repaired only to need, B0 ends near    | Medium   | B0's repair keeps 0.5 ns in hand   | B0's sign-off      |
|     | +0.2 ns, and an A1-type change (0.32   |          | at the slow corner.                | setup slack        |
|     | ns) then fails setup.                  |          |                                    |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| B4  | B0 patches on A1's copy make the next  | Medium   | B0 builds in ``build/b0`` from A0's| ``make             |
|     | release build run A1's bench and       |          | files, A1's patches and its own;   | release-sources``  |
|     | equivalence on B0's RTL.               |          | A0's and A1's files are read-only. | (CI), ``make       |
|     |                                        |          |                                    | release-layouts``  |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| B5  | Gating the 336 spare flops breaks the  | Low      | Spare flops stay on ungated        | Spare check of     |
|     | spare rule and a sticky flag that      |          | leaves, and their 2.1 mW counts in | ``make             |
|     | needs a clock every cycle.             |          | the 36.0 mW.                       | b0-check-final``,  |
|     |                                        |          |                                    | power table        |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| G1  | The planned groups save at most 7.75   | High     | Every register group gated by the  | ``make             |
|     | mW against the 8.3 mW needed, since    |          | condition under which it loads,    | b0-gate-duty``,    |
|     | the estimator control and lanes run    |          | the 512 SRAM read registers and    | power check of     |
|     | whenever the estimator runs; the new   |          | the bridge added, and the clocked  | B0's sign-off,     |
|     | gates draw power of their own.         |          | core flops per workload cycle      | ``runs/power_b0    |
|     |                                        |          | counted from the netlist and the   | .rst``             |
|     |                                        |          | gate openings before the layout.   |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| G2  | A gate placed by its flops but fed by  | High     | Each gate drives a subtree of its  | Power table by     |
|     | an ungated leaf leaves the leaf and    |          | own, built by the tree builder     | class and tree     |
|     | everything above it switching; leaf    |          | below the gate; see section 14 of  | level,             |
|     | buffers draw only 42% of the tree's    |          | the specification for the tree.    | ``clocks`` check   |
|     | 12.8 mW.                               |          |                                    | of B0's sign-off   |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| G3  | A valid bit or write strobe behind a   | High     | SRAM enables, write enables, valid | ``make             |
|     | gate that its own stage closes never   |          | bits and pulse registers stay on   | b0-compare`` (13   |
|     | falls: a lane rewrites bin 123 while   |          | the ungated clock; a gate whose    | runs equal to      |
|     | the next pass reads it, a window       |          | registers end its condition also   | A1's), the bank    |
|     | write enable stays set into the next   |          | opens on the condition that starts | hazard assertions  |
|     | set.                                   |          | it (``est_start``, ``arm_set``).   | of the RTL         |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| G4  | With the spectra gated by pass or      | High     | Only the broadcast register and    | ``make             |
|     | step, a host write or read of the      |          | the SRAM read registers are gated; | b0-compare``       |
|     | spectra between sets is lost or        |          | a read register opens in the cycle |                    |
|     | answered with a stale word.            |          | after any read, host or estimator. |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| G5  | A registered ``smp_valid`` opens the   | Medium   | ``u_input_gate`` takes             | ``make             |
|     | input gate one edge late, so every     |          | ``smp_valid`` from its port, and   | b0-compare``,      |
|     | chip is lost.                          |          | the enable path is timed by the    | gating checks of   |
|     |                                        |          | sign-off command.                  | B0's sign-off      |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| G6  | A gated control register without reset | Medium   | No RTL change needed; the          | ``make             |
|     | keeps an unknown start-up value until  |          | four-state check watches every     | b0-xcheck``        |
|     | its gate first opens, which the check  |          | SRAM pin after each core reset.    |                    |
|     | of the block's outputs does not see.   |          |                                    |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| G7  | The closed-gate assertions are not in  | Medium   | Each assertion fails its run; each | ``make             |
|     | the RTL that the mutants read, so a    |          | of the 15 enable nets is held open | b0-gate-open``,    |
|     | held-open mutant passes the sign-off   |          | in a copy, which must fail on its  | mutants of B0's    |
|     | bench.                                 |          | assertion; the sign-off command    | sign-off           |
|     |                                        |          | replaces a mutant that changes no  |                    |
|     |                                        |          | output.                            |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| G8  | The bench fails only above 26,000      | Medium   | Every log line of every B0 run is  | ``make             |
|     | cycles, so a late enable adding 80     |          | held to A1's run.                  | b0-compare``       |
|     | cycles a set passes unseen.            |          |                                    |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| G9  | Dropping the enable multiplexers of    | Medium   | Area measured after synthesis and  | ``make b0-synth``, |
|     | 3,320 gated flops (about 18 um2 each)  |          | on the routed layout, and a B0     | ``make             |
|     | can take B0 below 1,142,000 um2, and   |          | outside the window listed, never   | b0-check-final``   |
|     | global placement cannot show the tree  |          | padded.                            |                    |
|     | and hold share that decides it.        |          |                                    |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| G10 | The plan gives no pitch for the Metal5 | Low      | Metal5 straps stand over the       | ``make             |
|     | straps, so a window between two        |          | macros only; the window check      | b0-check-routed``, |
|     | TopMetal1 straps might still lie under |          | reads every Metal4, Metal5,        | ``make views-b0``  |
|     | Metal5.                                |          | TopMetal1 and via shape in B0's    |                    |
|     |                                        |          | GDS and abstract.                  |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+

The results of the checks that cover these findings are listed in the
following table. The sign-off figures come from the sign-off run of B0 at
commit 9c39800 (``signoff run signoff/rscp_b0.toml --record``, excerpt in
``runs/signoff_b0.txt``), which gives SIGNOFF PASS, the own checks of the
layout from ``make b0-check b0-check-final b0-check-routed b0-scan-flush
b0-eq`` on that layout, and the RTL checks from the B0 bench targets at
commits afbc859 and f77a1b4.

==============================  ==============================================  ========
Check                           Result                                          Status
==============================  ==============================================  ========
Power on the workload           28.79 mW at the typical corner, goal 36.0 mW    pass
                                (A0 44.33 mW, ``runs/power_b0.rst``)
Clocked core flops per          1,398.4 of 8,381 against A1's 3,098.1 of        pass
workload cycle                  8,355 (``make b0-gate-duty``)
Bench against A1                13 of 13 runs, every log line equal to A1's     pass
                                (``make b0-compare``)
Gates held open                 15 of 15 enable nets (34 gates) fail            pass
                                ``test=errors`` on their own assertion
                                (``make b0-gate-open``)
Four-state check                0 unknown control outputs, 0 unknown macro      pass
                                pins on 16 ports (``make b0-xcheck``)
Mutants                         28 of 30 and 18 of 20 caught; survivor 104      pass
                                (an ARM during the last DwPTS chip) listed
                                in ``signoff/pending``
Setup at the slow corner        +0.854 ns (A0 +0.662 ns), 0.5 ns kept for a     pass
                                metal-only change
Utilization                     52.0% routed (1,142,784 um2), regions within    pass
                                57.7%
Spare cells                     3.24%, 170 groups, spare flops ungated          pass
Monitor window                  28.8 x 28.8 um, no Metal4, Metal5, TopMetal1    pass
                                or via shape in the GDS, open in the abstract
Drop-in against A0              outline, 247 pins and 140 supply shapes equal   pass
``clk_core`` insertion, skew    1.856 ns at the slow corner, over A0's 1.788    open
                                ns (``signoff/pending``); skew 0.177 ns,
                                within A0's 0.183 ns
==============================  ==============================================  ========

G2 is fixed by the tree's structure, but B0's insertion delay stays
0.068 ns over A0's, because each gated register waits for its gate and the
lanes' nested gates set the deepest branch (``runs/b0_layout.rst``
section 3). The bench of B0 is A1's and is locked, so no new run covers
G4 beyond the host loads of the spectra that every run makes.

4. Derivative L4
================

The plan of derivative L4 (four lanes so that every set is estimated
within 26,000 cycles, on an outline of its own) was read before its RTL
and layout by two reviewers who had no part in it, each on their own,
with the requirements, the plan and L4's locked limits. Both found the
cases L1 to L5, which were fixed in the plan and then covered by the
checks and runs named in the following table.

+-----+----------------------------------------+----------+------------------------------------+--------------------+
| ID  | Failing case                           | Severity | Fix                                | Covered by         |
+=====+========================================+==========+====================================+====================+
| L1  | The same work in about 54,400 instead  | High     | The estimate splits B0's power     | Power check of     |
|     | of 64,708 cycles raises the power that |          | into the part that follows the     | L4's sign-off,     |
|     | follows the work by 1.19, so L4 comes  |          | work and the part paid every       | ``make             |
|     | to about 34 mW, not 33, against 36.0.  |          | cycle, and names the savings left  | l4-power-table``   |
|     |                                        |          | in B0, taken with B0's assertions  |                    |
|     |                                        |          | if the first sign-off reads over   |                    |
|     |                                        |          | 34 mW.                             |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| L2  | ``res_*`` and ``irq`` leave 3.01 ns    | High     | The result and interrupt output    | Port budgets of    |
|     | for insertion, clock-to-output and the |          | registers keep A0's 1.788 ns or    | L4's sign-off,     |
|     | path to the pin; a 2.0 ns tree leaves  |          | less, by an early branch where     | ``make l4-clock``  |
|     | about 0.36 ns, under the 0.5 ns kept   |          | needed.                            |                    |
|     | for a metal-only change.               |          |                                    |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| L3  | A skew limit over every clock sink     | Medium   | Skew and insertion are taken over  | ``make l4-clock``  |
|     | counts the SRAM clocks' planned lead   |          | register clock pins, and the SRAM  |                    |
|     | as skew and breaks 0.20 ns by itself.  |          | clock pins are held to their lead. |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| L4  | A register stage on the spectra path   | Medium   | Any stage goes into all four       | ``make             |
|     | of street N alone makes lanes 2 and 3  |          | lanes' paths alike, decided at the | l4-compare``,      |
|     | multiply bin k by the spectrum of bin  |          | first placement, with the cycle    | ``make             |
|     | k - 1.                                 |          | counts derived again.              | l4-spectra-timing``|
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| L5  | A row with a spectra macro and two     | Medium   | Three-macro rows only on the outer | Global route of    |
|     | banks leaves about 350 um open for two |          | edges; each row's open width,      | each arrangement,  |
|     | lanes' traffic to the band, and only   |          | crossing signals and vertical      | overflow by row    |
|     | Metal5 crosses a macro.                |          | tracks derived before the first    | (``make            |
|     |                                        |          | placement; an outline that cannot  | l4-groute``)       |
|     |                                        |          | be routed in the window is listed  |                    |
|     |                                        |          | after three arrangements, never    |                    |
|     |                                        |          | enlarged.                          |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+

The results of those checks on L4's layout signed off at commit e9e4663
(sign-off with ``--record``, 29 checks, and ``make l4-clock``, ``make
l4-clock-levels`` and ``make l4-check-final`` on that layout) and of the
RTL checks at commits 99cf719 and 7b3f6db are listed in the following
table. The spectra slack of L4's row comes from the placements named
there.

=====  ==================================================  ========
Case   Result                                              Status
=====  ==================================================  ========
L1     The first sign-off read 34.70 mW, so the four       pass
       savings were taken (11 gates, 537 flops, 26 of 26
       enables caught held open); the recorded sign-off
       reads 33.46 mW against the goal of 36.0 mW
       (``runs/l4_power.rst``, ``runs/power_l4.rst``)
L2     The port budgets pass in sign-off at afca03a, and   pass
       its port register skew reads 0.066 ns against
       0.5 ns. The result and interrupt flops are
       clocked at 1.717 to 1.767 ns, at about the
       register mean of 1.755 ns and within A0's
       1.788 ns (``make l4-clock`` on the layout of
       4d500f0), so ``l4_port_flop_insertion`` left
       ``signoff/pending``
L3     The fix holds: skew and insertion are measured      pass
       over register clock pins, and the SRAM leads,
       0.623 to 0.942 ns, keep their band of 0.80 +- 0.25
       ns. The skew target itself, 0.277 ns against 0.20
       ns at e9e4663, is met at 0.192 ns on the layout of
       4d500f0, with leads of 0.741 to 0.920 ns
L4     No stage was needed: the spectra paths keep at      pass
       least 3.99 ns of slack at the first placement and
       4.06 ns on a later one, sign-off's setup holds
       +0.892 ns at e9e4663, and 13 of 13 runs give A1's
       records with the derived cycle counts
L5     Six arrangements judged at global route, with 200,  pass
       58, 12, 148, 76 and 14 tracks of overflow placed;
       the sixth (lane 0 and lane 2 banks west, capture
       rows' west gaps without cells, slits closed) was
       taken and routes at 53.6% with 6 tracks over after
       the tree and 0 router markers at e9e4663
       (``runs/l4_floorplan.rst``)
=====  ==================================================  ========

L2 was open at e9e4663, whose routed register mean of 1.941 ns left the
port registers at 1.801 to 1.823 ns. The tree from the pin (section 6)
brought the mean to 1.755 ns, so the port registers meet 1.788 ns at the
mean without a branch of their own.

5. L4 clock structure
=====================

The clock structure of L4 (pin in its own place, a trunk, a matched top
level with the SRAM taps, clock gates split in the RTL, and a late port
branch) was reviewed before it was built by one reviewer, with the
requirements, the plan's sections on L4, cases L1 to L5 and L4's clock
records. The cases C1 to C5 of that review, distinct from cases C1 to C4
of section 1, were fixed in the plan and then covered by the checks and
runs named in the following table.

+-----+----------------------------------------+----------+------------------------------------+--------------------+
| ID  | Failing case                           | Severity | Fix                                | Covered by         |
+=====+========================================+==========+====================================+====================+
| C1  | Row N1 blocks Metal1 to Metal4 at the  | High     | ``clk_core`` in N1's east gap      | ``make l4-check``, |
|     | middle of the north edge (``spec3``)   |          | between ``spec3`` and ``bank6``,   | entry figures of   |
|     | and Metal5 runs east-west, so a pin    |          | in line with the N2 corridor and   | release 1.4's      |
|     | there cannot be reached and a          |          | the capture rows' gap; trunk on    | ``make             |
|     | north-south trunk cannot be drawn on   |          | Metal4 and Metal5; its saving      | l4-clock-levels``  |
|     | Metal5.                                |          | estimated again.                   |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| C2  | SRAM lead buffers hung on the nets     | High     | The SRAM branches belong to the    | Arm spread after   |
|     | nearest the wanted lead load the arms  |          | top level, each on an arm of its   | the SRAM taps and  |
|     | of a matched top level unequally, and  |          | region, and the arms are matched   | routed, SRAM leads |
|     | corner banks may find no such net      |          | with those loads counted.          | (``make l4-clock``)|
|     | within 900 um and lose their lead.     |          |                                    | and hold buffers   |
|     |                                        |          |                                    | on SRAM inputs     |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| C3  | Sign-off reads the clock 0.17 to 0.20  | High     | Sign-off's port register check     | Sign-off's clock   |
|     | ns later than the project's report, so |          | first: the branch leads the routed | checks, port flop  |
|     | with a routed mean near 2.0 ns the     |          | mean by at most 0.15 ns with the   | figure of ``make   |
|     | port registers cannot reach 1.788 ns   |          | 34 registers close together, and   | l4-clock``         |
|     | and keep sign-off's port register skew |          | 1.788 ns is claimed only with a    |                    |
|     | of 0.5 ns.                             |          | mean under about 1.94 ns.          |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| C4  | Gates added in the clock stage after   | Medium   | Every gate exists in the RTL       | Electrical check   |
|     | the scan-enable tree put their test    |          | before the scan-enable tree and    | of sign-off,       |
|     | enables over its fanout limit or, left |          | the clock tree are built.          | ``make             |
|     | off it, stop shift from clocking their |          |                                    | l4-scan-flush``    |
|     | registers.                             |          |                                    |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| C5  | A gate copied by the layout has no     | Medium   | The split is written into L4's RTL | ``make             |
|     | partner in the RTL, so both            |          | by one patch with groups from the  | l4-eq-place``,     |
|     | equivalence routes end without a       |          | RTL's structure, checked on the    | ``make l4-eq``,    |
|     | verdict, and groups taken from one     |          | next placement against about 600   | sign-off's         |
|     | placement go stale on the next.        |          | um and refined once.               | ``equiv``, ``make  |
|     |                                        |          |                                    | l4-gate-spans``    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+

The results on the layout signed off at commit e9e4663, and of the gate
split of ``l4/15_clock_gate_split.patch`` at commit f1df901, are listed
in the following table. C1 and C3 are brought up to the layout of
4d500f0, signed off at afca03a.

=====  ==================================================  ========
Case   Result                                              Status
=====  ==================================================  ========
C1     ``clk_core`` stands on Metal2 at x 1,632.0 um in    pass
       the gap. ``make l4-check`` holds every pin side by
       L4's own rule since 7d88c24 and a779c22, with
       ``clk_core`` within the gap between ``spec3`` and
       ``bank6``, and passes all 15 verdicts with no FAIL
       line on the layout of 4d500f0. Until then it ran
       A0's check first and overruled A0's pin-side
       verdict on ``clk_core``. With the pin at release
       1.3's place it fails with ``misplaced: clk_core``
       and ``astray: clk_core``
       (``runs/l4_pin_check.rst``).
       Release 1.4's trunk of about 1,310 um needed no
       repeater, and its root output read 0.421 ns after
       the tree and 0.365 ns routed. The tree from the
       pin has no trunk
C2     The arms lie within 0.054 ns of each other after    pass
       the SRAM taps and 0.045 ns routed, and the SRAM
       leads, 0.623 to 0.942 ns, keep their band. The
       layout holds 678 hold buffers on SRAM inputs
       against 570 in release 1.3, 272 of them on lane
       2's banks
C3     The port registers are clocked at 1.717 to 1.767    pass
       ns, at about the routed mean of 1.755 ns and
       within 1.788 ns (``make l4-clock`` on the layout
       of 4d500f0), and sign-off's port register skew
       reads 0.066 ns at afca03a (0.158 ns at e9e4663,
       where a mean of 1.941 ns left the latest at
       1.823 ns)
C4     Every gate is in the RTL before the scan-enable     pass
       tree is built. Sign-off's electrical check passes
       (19 of 19), and ``make l4-scan-flush`` traces and
       flushes all 9 chains of the routed netlist with 0
       mismatches
C5     ``make l4-eq-place`` (f1df901) and ``make l4-eq``   pass
       (e9e4663) give EQUIVALENT, and sign-off's
       ``equiv`` passes. The groups were refined once,
       and 35 of 287 gates still drive registers over
       more than 600 um (largest 1,442 um, mean 390 um
       against 825 um before), so the span rule is only
       partly met (``make l4-gate-spans``)
=====  ==================================================  ========

The verdict of C5 is a pass because both equivalence routes now give a
verdict. The span rule stays partly met because the remaining wide gates
each drive one register whose bits the placer spreads along their path,
or feed all four clusters of the correlator's offsets, and no group from
the RTL's structure shortens them.

6. L4 clock tree from the pin
=============================

The clock tree from the pin (the tree builder over the whole die from
``clk_core``'s pin, the gate split kept only if its figures favour it,
port registers judged at the pins, and the remaining spread closed at
its causes) was reviewed before it was built by two reviewers, each on
their own, with the requirements, the plan's sections on L4, L4's clock
records, its pending rows, limits and scripts, the port constraints and
the integration notes. The cases D1 to D7 of that review were fixed in
the plan and then covered by the checks and runs named in the following
table.

+-----+----------------------------------------+----------+------------------------------------+--------------------+
| ID  | Failing case                           | Severity | Fix                                | Covered by         |
+=====+========================================+==========+====================================+====================+
| D1  | The port target can be met while the   | High     | The port registers are judged at   | ``make             |
|     | outputs leave later: port registers    |          | the pins, at about the register    | l4-port-paths``,   |
|     | that lead the mean draw hold delay     |          | mean, with no delay cell beyond    | ``make l4-clock``  |
|     | cells on the output paths (34 of 34 at |          | release 1.3's two and              |                    |
|     | e9e4663, clock-to-output up to 3.525   |          | clock-to-output no later than      |                    |
|     | ns).                                   |          | 3.152 ns.                          |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| D2  | The port stage could only hang the     | High     | The port stage moves the branch    | ``make l4-clock``, |
|     | branch on earlier nets, so registers   |          | later as well as earlier, steered  | sign-off's port    |
|     | already ahead of the mean could not be |          | by the earliest and the latest     | register check     |
|     | made later.                            |          | port register.                     |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| D3  | The gate split was kept although it    | High     | Both netlists are laid out as      | Attempts table     |
|     | cost the first tree from the pin 0.076 |          | attempts and the better one is     | with both          |
|     | ns of mean.                            |          | kept.                              | netlists, the      |
|     |                                        |          |                                    | split's checks     |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| D4  | The scan-enable tree was built before  | Medium   | Gates move before the reset and    | Electrical check   |
|     | the gates moved, leaving test-enable   |          | scan-enable trees are built;       | of sign-off,       |
|     | leaves behind them.                    |          | test-enable slew and capacitance   | ``make             |
|     |                                        |          | are read after the tree stage.     | l4-scan-flush``    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| D5  | The mean's ceiling is set by the ports | High     | The budget takes these ceilings,   | ``make l4-clock``, |
|     | (about 1.79 ns with no delay cell) and |          | the port registers lead by at most | sign-off's port    |
|     | the SRAM band, not by 2.0 ns.          |          | 0.15 ns, and sign-off's port       | register check     |
|     |                                        |          | register figure, input side        |                    |
|     |                                        |          | included, is read first.           |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| D6  | A wider rule on the upper levels       | High     | The rule is a trial, decided       | Attempts with and  |
|     | brings back the routing offset that    |          | before the SRAM taps are hung and  | without the rule,  |
|     | the tree builder cannot balance.       |          | kept only if its routed figures    | routed against     |
|     |                                        |          | are no worse.                      | estimate by        |
|     |                                        |          |                                    | distance           |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| D7  | Editing                                | High     | Patch 15 stays as released; a      | Release checks of  |
|     | ``l4/15_clock_gate_split.patch`` to    |          | regrouping is a new, separately    | release 1.4, the   |
|     | regroup would leave release 1.4        |          | named patch and a new baseline     | split's checks     |
|     | unbuildable.                           |          | attempt.                           |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+

The results on the layout of 4d500f0, signed off at afca03a, and of the
attempts of ``runs/l4_clock.rst`` section 10, are listed in the
following table.

=====  ==================================================  ========
Case   Result                                              Status
=====  ==================================================  ========
D1     No hold cell on the 34 output paths and the latest  pass
       clock-to-output at 3.001 ns slow (``make
       l4-port-paths`` at 4d500f0), against 3.525 ns at
       e9e4663 and 3.152 ns in release 1.3. The 70 nets
       from register to pin are kept from hold repair,
       and the registers read 1.717 to 1.767 ns at a mean
       of 1.755 ns
D2     The port stage moves the branch both ways from      pass
       attempt s2 on. In the released layout it builds no
       branch, because the tree stage puts the 34
       registers at 1.86 to 1.89 ns against a mean of
       1.878 ns. Sign-off's port register skew reads
       0.066 ns at afca03a
D3     Both netlists were laid out with five of the        pass
       attempts' scripts (``runs/l4_clock.rst`` section
       10). At the released script the split gives 0.192
       against 0.250 ns of skew, 1.755 against 1.824 ns
       of mean and 1.767 against 1.794 ns at the latest
       port register, so it is kept. ``make l4-compare``
       passes 13 of 13 runs, ``make l4-gate-open``
       catches 26 of 26 enables, ``make l4-xcheck`` finds
       no unknown, and ``make l4-eq-place`` and ``make
       l4-eq`` give EQUIVALENT
D4     The tree stage reads 287 gate pins on 248           pass
       scan-enable nets, slew at most 0.129 ns and
       capacitance at most 0.0362 pF. Sign-off's
       electrical check passes 19 of 19 at afca03a, and
       ``make l4-scan-flush`` flushes 9 chains with 0
       mismatches
D5     The routed mean is 1.755 ns, under the 1.79 ns      pass
       that outputs without delay cells allow. The
       earliest port register leads it by 0.038 ns,
       sign-off's port register skew over 182 registers,
       input side included, reads 0.066 ns, and the SRAM
       leads are 0.741 to 0.920 ns
D6     The rule was dropped at attempt s3, which took the  pass
       skew from 0.276 to 0.268 ns and setup from +0.655
       to +0.821 ns. Routed arrivals gain more with
       distance from the pin with the rule (0.109 to
       0.163 ns) and without it (0.099 to 0.177 ns), so
       the offset has another cause, which the leaf step
       after routing now takes up
D7     ``l4/`` has not changed since release 1.4 (no       pass
       difference from bb5d7a7 at 7397d1f), and no
       regrouping was made. 35 of 287 gates still span
       over 600 um, and the latest registers sit behind
       ``u_write_gate_mid0_low`` (598 um). The release
       checks were not run for this change
=====  ==================================================  ========

The split's RTL and the sign-off report of afca03a also give 99.62% of
lines and 98.50% of branches covered, and 28 of 30 mutants caught (17 of
20 in control), with survivors 10, 21, 99, 102 and 104. D7 is a pass on
the unchanged patch alone, because no regrouping was needed to meet the
targets.

7. Speed grade F1
=================

The plan for F1 was read against the requirements, the specification's
lane passes and SRAM leads, the closure and B0 layout records, B0's
sign-off excerpt, the constraints and the kit's SRAM timing. The cases S1
to S3 of that reading were fixed in the plan and then covered by the
checks and runs named in the following table.

+-----+----------------------------------------+----------+------------------------------------+--------------------+
| ID  | Failing case                           | Severity | Fix                                | Covered by         |
+=====+========================================+==========+====================================+====================+
| S1  | The spectra read cannot be closed by   | High     | Each macro's lead band is derived  | ``make             |
|     | the clock lead, which would put the    |          | from its read and write paths and  | f1-classes``, the  |
|     | SRAM clocks earlier than the root      |          | the earliest tap before the first  | clock report       |
|     | buffer's own output.                   |          | tree; the spectra read is closed   | (``make            |
|     |                                        |          | by structure, bank reads read      | f1-clock``),       |
|     |                                        |          | first and never given a stage.     | sign-off's setup   |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| S2  | 0.31 ns in hand is below the one       | High     | F1 keeps 0.5 ns in hand and A0's   | Sign-off's setup   |
|     | metal-only change on record (0.316     |          | clock targets, with B0's listed    | at the slow        |
|     | ns).                                   |          | insertion as the start.            | corner, ``make     |
|     |                                        |          |                                    | f1-clock``         |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| S3  | Placement repair passes the RTL gate,  | High     | The RTL is judged on a placement   | ``make             |
|     | so sizing buys the budget and leaves   |          | without setup repair with the      | f1-classes``,      |
|     | the utilization window.                |          | derived leads counted in, classes  | ``make             |
|     |                                        |          | restructured before repair.        | f1-check-final``   |
+-----+----------------------------------------+----------+------------------------------------+--------------------+

The results on the layout of ``a7b23b1``, signed off at the same commit,
are listed in the following table.

=====  ==================================================  ========
Case   Result                                              Status
=====  ==================================================  ========
S1     On F1's placement without setup repair the          pass
       spectra read keeps +0.714 ns in 3 stages with
       F1's lead counted in, since its read register
       stands beside the macro, so neither an extra stage
       nor an earlier fetch was needed. The reads' bands
       with 0.5 ns in hand start at 0.49 to 0.76 ns, the
       tree offers up to 1.29 ns, and the routed leads
       are 0.852 to 1.079 ns, each within its macro's
       band. The bank reads, read first, are within 5% of
       the period before repair and take no stage
S2     Sign-off keeps +0.550 ns of setup at the slow       pass
       corner in func, over the 0.5 ns. The clock
       targets are not all met: the skew reads 0.198 ns
       against 0.183 ns, and sign-off's insertion 1.833
       ns against 1.788 ns (1.704 ns over the register
       clock pins by F1's own report); both stand as open
       items after their attempts
S3     The classes were judged before any repair. With     open
       B0's netlist the worst was -0.814 ns; synthesized
       against F1's period, with the ready-path patch,
       the RTL classes lie within 5% of the period, the
       two worse ones being unbuffered wire that the
       placement stage's repair buffers (-0.384 ns).
       Repair then still costs more than the window
       allows: 54.6% routed and regions up to 62.0%, with
       2,994 more repair buffers than B0's layout; listed
       as open items
=====  ==================================================  ========


8. F1 second layout
===================

The plan for F1's second layout (same RTL and level, released as 1.7)
was read against the plan's sections 13 and 17, F1's layout, timing and
power records and its open items. The cases R1 to R5 of that reading were
fixed in the plan and then covered by the checks and runs named in the
following table.

+-----+----------------------------------------+----------+------------------------------------+--------------------+
| ID  | Failing case                           | Severity | Fix                                | Covered by         |
+=====+========================================+==========+====================================+====================+
| R1  | The size targets collide with the 0.5  | High     | Precedence stated: +0.5 ns on      | Sign-off's setup   |
|     | ns in hand: at 0.5 points per 0.155    |          | every func path at the slow corner | at the slow        |
|     | ns, reaching 53% by cutting repair     |          | is never traded for area or power, | corner, ``make     |
|     | costs about 0.50 ns of setup, and the  |          | and a size target that cannot be   | f1-check-final``   |
|     | one trial at 54.0% ended near +0.37 to |          | met with it is listed. The window  |                    |
|     | +0.42 ns as sign-off reads.            |          | stays 52 to 54%.                   |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| R2  | Keeping the output registers' nets     | High     | From the registers' move at global | ``make             |
|     | from repair locks hold on their other  |          | placement on, only the branch from | f1-port-paths``,   |
|     | fanout (``irq`` into its chain         |          | each register to its port buffer   | sign-off's hold at |
|     | neighbour at +0.053 ns), and keeping   |          | is kept, from new cells and sizing | the fast corner    |
|     | cells from sizing leaves the buffer on |          | alike. The other loads hang on a   |                    |
|     | ``irq``'s path.                        |          | branch buffer that hold repair may |                    |
|     |                                        |          | reach.                             |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| R3  | The power comparison was derived       | Medium   | Figures corrected. The tree, setup | F1's power table   |
|     | wrongly: the classes other than tree,  |          | repair and spares are budgeted     | by class against   |
|     | setup repair and spares lie 1.72 mW    |          | against their own B0 class, 34.12  | B0 and the first   |
|     | below B0 scaled, not within 0.6 mW,    |          | mW is the target and 36.0 mW stays | layout             |
|     | and 34.67 mW was called a miss of the  |          | the limit.                         |                    |
|     | 36.0 mW limit.                         |          |                                    |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| R4  | Recovering tree and spare power pulls  | Medium   | Order stated: sign-off and spare   | ``make             |
|     | against the skew floor and the 100 um  |          | distance, then the clock, then     | f1-spare-reach``,  |
|     | rule: the one spare change on record   |          | size and power. Spare groups are   | ``make f1-clock``  |
|     | moved skew from 0.258 to 0.201 ns, and |          | placed where late cells land, not  | on every attempt   |
|     | B0's cheaper tree gave 0.257 ns.       |          | made fewer, and the routed skew of |                    |
|     |                                        |          | every tree or spare change is      |                    |
|     |                                        |          | recorded.                          |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| R5  | "Same RTL" with a re-freeze allowed    | Medium   | No RTL change. Every netlist of    | ``make             |
|     | lets the second layout ship in B0's    |          | the second layout is proved        | f1-eq-place``,     |
|     | place with a function other than       |          | equivalent to release 1.6's RTL,   | ``make f1-eq``,    |
|     | release 1.6's.                         |          | and an RTL cause is listed for a   | release 1.6's      |
|     |                                        |          | later job. The first layout stays  | manifest           |
|     |                                        |          | buildable from release 1.6's       |                    |
|     |                                        |          | commit instead of being rebuilt    |                    |
|     |                                        |          | beside the second.                 |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+

The results on the second layout (flow of ``9dfb5b7``, records at
``3abd743``), signed off at ``3abd743``, are listed in the following
table.

=====  ==================================================  ========
Case   Result                                              Status
=====  ==================================================  ========
R1     Sign-off keeps +0.544 ns of setup at the slow       open
       corner in func (recorded run at ``3abd743``). The
       routed round took 12 hold buffers out and sized
       118 cells up to keep it before any size target was
       considered. Utilization reads 54.04% routed and
       the east row-end gap 63.0%, both listed
       (``f1_utilization``, ``f1_region_utilization``)
R2     Each output path holds one sg13g2_buf_1 (34 of 34)  pass
       and each register has its branch buffer, with a
       worst branch hold of +0.228 ns at the fast corner.
       ``make f1-port-paths`` was seen to fail on the
       first layout (``irq`` buf_1 + dlygate4sd3_1,
       ``res_valid`` two buf_1, no branch buffers) and
       passes on the second. Sign-off's hold at the fast
       corner rose from +0.053 to +0.115 ns
R3     ``runs/power_f1.rst`` gives the power table by      pass
       class against B0 and the first layout. The second
       layout draws 33.65 mW on the workload (recorded
       sign-off) against the 34.12 mW target and the 36.0
       mW limit, with 9.07 mW in the clock network (first
       layout 34.67 and 9.94 mW)
R4     The port buffers stand at their pins before the     open
       spare step, so the groups cover the cells that
       land late: 168 groups against 189 at A0's 95 um
       radius, farthest logic cell 94.2 um placed and
       90.3 um routed, none over 100 um. The skew of
       every tree and spare attempt is recorded in
       ``runs/f1_layout.rst`` section 11. The skew reads
       0.229 ns against 0.183 ns and the first layout's
       0.198 ns (``f1_clock_skew``)
R5     ``git diff --stat 024fec8 HEAD -- rtl eco           pass
       b0/*.patch f1/*.patch f1/design_f1.json`` prints
       nothing, so the RTL, the ECO patches, B0's and
       F1's patches and F1's design file are those of
       release 1.6. ``make f1-eq-place`` on the placed
       netlist and ``make f1-eq`` on the routed netlist
       of the flow of ``9dfb5b7`` both ended with an
       equivalent verdict (``build/f1/eq/run.log``,
       ``build/f1/eq_final/run.log``)
=====  ==================================================  ========
