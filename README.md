# RSCP measurement engine

The RSCP engine is the TD-SCDMA neighbour-cell measurement block of a
TD-SCDMA/GSM handset modem. In every 5 ms subframe it captures the TS0
midamble and DwPTS windows of two antennas, times up to 32 cells in sets of
eight by correlating their SYNC-DL codes, and measures each cell's received
signal code power from the midamble, strongest cell first, removing each
measured cell from the residual before the next. It is one hard block,
`rscp`, in IHP SG13G2 at 138.24 MHz, with 12 SRAM macros, an AHB-Lite slave
for control and a valid/ready result port.

![Routed layout of rscp, 2,056 x 1,542 um](runs/rscp_final.png)

The sign-off command gives **SIGNOFF PASS** on the routed layout of commit
`94381b3` (`runs/signoff_final.rst`). The block is **not yet declared
signed off**, because one of the project's own checks misses: the layout
holds 70,121 placed cells against the specification's estimate of about
31,000. That item and the other open ones are listed in `signoff/pending`.
Revision A1 is not built yet.

## Targets and results

Each figure names the run that made it and the commit it ran on. "Sign-off
final" is `signoff run signoff/rscp.toml --record` on commit `94381b3`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Setup, every mode and corner | +0 with 5% OCV, 0.22 / 0.30 ns uncertainty | +0.208 ns (func, slow), TNS 0 | sign-off final, 94381b3 |
| Hold, every mode and corner | +0, 0.05 ns uncertainty | +0.096 ns (func, fast), TNS 0 | sign-off final, 94381b3 |
| Placed timing | WNS no worse than -0.36 ns | 0.00 ns, TNS 0 (first die: -0.16 ns) | `make place`, 94381b3 (9514050) |
| Estimation of one set | at most 26,000 cycles | 20,660 | bench `workload`, 94381b3 |
| Estimation, every cell reloading its slice | at most 26,000 cycles | 36,268 spread, 36,256 worst (**missed**, as derived for over two reloads a stream) | bench `spread`, `worst`, 602befc ([runs/throughput.rst](runs/throughput.rst)) |
| Whole set | at most 120,000 cycles | 29,013 | bench `workload`, 94381b3 |
| Utilization | 53% | 52.6% routed | `make check-final`, 94381b3 |
| Outline | 4:3 | 2,056.32 x 1,542.24 um | `flow/settings.tcl`, 94381b3 |
| Keep-out | 150 x 150 um at 0.35 W, no cell or Metal1-Metal3 | 0 shapes | `make check-routed`, 94381b3 |
| Static IR drop | within 2% per rail | 0.200% VDD, 0.208% VSS | sign-off final, 94381b3 |
| Spare cells | 3%, every logic cell within 100 um | 3.18%, 94.5 um | `make check check-final`, 94381b3 |
| Placed cells | about 31,000 | 70,121 (**missed**) | `make check-routed`, 94381b3 |
| SRAM macros | 12 | 12 | sign-off final, 94381b3 |
| DRC, LVS | clean | both clean | sign-off final, 94381b3 |
| Router markers, antennas | none | 0 and 0 | sign-off final, 94381b3 |
| Scan chains | 9, core chains within 5%, flushed | 8 x 1,085-1,086 and 114 flops, 0 mismatches | `make check`, `make scan-flush`, 94381b3 |
| Coverage | 90% lines and branches | 99.83% and 99.21% | `make test`, 9514050 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20, four survivors equivalent at the ports ([runs/mutants.rst](runs/mutants.rst)) | `signoff run --only lock,design,bench,coverage,mutants`, 602befc |
| Power | (reported) | 45.1 mW on the workload | sign-off final, 94381b3 |

The RTL is frozen at commit `b815799`. The standard-cell area after the
clock tree and repair is 1.156 mm2, and the outline derived from it for 53%
utilization is 2,056.32 x 1,542.24 um (52.6% as routed).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `rscp` |
| `tb/` | top-level testbench, four-state check, scan flush |
| `model/` | bit-exact reference model, case generator, model tests |
| `tests/cases/` | generated stimulus and expected records |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | floorplan, grid, scan, placement, spares, clock tree, routing, GDS, views, own checks |
| `tools/` | tool-specific include, synthesis script and hooks ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration, locked limits, open items, recorded figures |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and pictures |

## Building and testing

The test command, which CI runs, is

    make test

It runs the model tests, the testbench with coverage and mutants through
the sign-off command, the four-state check, synthesis, the layout through
placement with its floorplan check, the scan flush, the equivalence of the
placed netlist with the RTL, and the early sign-off of the placed layout.
`make signoff` builds every stage from a clean checkout to the routed GDS
and runs the sign-off command and the project's own checks
(`check`, `check-final`, `check-routed`, `xcheck`, `scan-flush` on the
final netlist). `make views` writes the hand-off views (GDS, LEF, Liberty
for three corners, netlist, SPEF, SDC) into `build/views/`.

The project needs the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD for pictures,
KLayout and its Python module for the GDS merge and the routed check,
Python 3 with pytest, the IHP SG13G2 PDK under `$PDK_ROOT`, and the
machine's `signoff` command, whose SIGNOFF PASS alone signs the block off.
