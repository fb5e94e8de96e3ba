=========================
RSCP Engine Design Review
=========================

1. Findings
===========

The architecture of the block was reviewed before design work by working
concrete cases through it and recomputing its budgets. Findings R1 to R11
come from that review, and C1 to C4 from a second reading of the
architecture. Every finding was fixed in the architecture, and the
specification and the interface document state the settled behaviour. The findings are listed in the following table,
in which a bare name in the last column is a testbench run.

+-----+----------------------------------------+----------+------------------------------------+--------------------+
| ID  | Failing case                           | Severity | Fix                                | Covered by         |
+=====+========================================+==========+====================================+====================+
| R1  | The centre band was 179 um tall around | High     | Band raised to 269 um and streets  | Region report and  |
|     | the 150 um keep-out and held 275,000   |          | set to 140 um, energy and result   | congestion map at  |
|     | to 307,000 um2 of cells in 289,000     |          | moved toward the east row ends,    | the first          |
|     | um2, a local density of 95 to 106%     |          | per-region utilization reported,   | placement          |
|     | while the streets sat at 47%.          |          | each within about 60%.             |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| R2  | Abutted rows put ``bank1`` and         | High     | At least 10 um between any two     | Macro spacing      |
|     | ``cap_mid0`` 0.03 to 0.085 um apart on |          | macros, in a row and between rows, | check of the       |
|     | Metal2, Metal4 and NWell, under the    |          | and row heights derived again.     | floorplan script,  |
|     | 0.21 um rules, with no waiver          |          |                                    | DRC                |
|     | possible.                              |          |                                    |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| R3  | The keep-out left 14.5 um slivers, 14  | Medium   | About 59 um clear above and below  | Global-route       |
|     | DwPTS outputs faced it, and over 310   |          | it, midamble copy through the east | overflow over the  |
|     | nets had to cross its columns on about |          | row ends, write register beside    | keep-out columns   |
|     | 400 tracks.                            |          | each window SRAM.                  |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| R4  | The 0.66 mm2 budget left out the clock | Medium   | 0.78 mm2 budget, die about 1,806 x | Utilization script |
|     | tree, hold cells and repair (15 to 20% |          | 1,355 um fixed at RTL freeze,      | after clock tree,  |
|     | more), and 90 spare groups were 2.9%.  |          | about 111 spare groups.            | spare-usage list   |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| R5  | A 140 um spare grid lost the nodes on  | Medium   | Groups placed region by region,    | Spare distance     |
|     | macros and the keep-out, leaving cells |          | and every logic cell's distance to | script             |
|     | 148 to 160 um from a group.            |          | its nearest group measured.        |                    |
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
| R8  | Spare flops on gated leaves, constant  | High     | Spare flops on ungated leaves      | Gated-leaf check   |
|     | reserved bits and a carry module fed   |          | only, reserved bits in live        | of the spare       |
|     | with all fraction bits pushed both A1  |          | registers, one NOR2 per carry      | script, A1         |
|     | changes to 30 and 40 gates.            |          | module with inputs b and L.        | spare-usage list   |
|     |                                        |          |                                    | and equivalence    |
|     |                                        |          |                                    | proof              |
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
|     |                                        |          | sums held per cell.                | simulation at 1    |
|     |                                        |          |                                    | and 4              |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| C1  | One 128-chip slice served all eight    | High     | Per-cell slice rule: reuse for 0   | spread, and the    |
|     | cells, so a cell timed more than 16    |          | <= B_c - Bs <= 8, else write back  | model's test       |
|     | chips from the slice was measured over |          | and reload, about 1,108 cycles a   |                    |
|     | data and read about 3.7 dB low.        |          | stream.                            |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| C2  | The next set could start while the     | Medium   | ``RUNNING`` until the last record  | backpressure       |
|     | previous set's records still waited    |          | is accepted, START refused, code   |                    |
|     | under back-pressure.                   |          | and spectra accesses get ERROR.    |                    |
+-----+----------------------------------------+----------+------------------------------------+--------------------+
| C3  | After a short reset on either side a   | High     | 16-cycle guard plus acknowledge    | short_resets,      |
|     | low acknowledge did not prove that the |          | low after an AHB reset, WAIT_IDLE  | ahb_reset          |
|     | old request had finished, so a stale   |          | in the core bridge after a core    |                    |
|     | acknowledge could complete a new       |          | reset.                             |                    |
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

The testbench has the runs workload, spread, backpressure, core_reset,
ahb_reset, short_resets, arm_rules, errors, sat and thresh, and those named
in the table cover the findings. The physical checks run at the first
placement and at sign-off, and their results are recorded with the runs.
None of the covering runs or checks has been run yet.
