# RSCP measurement engine

The RSCP engine is the TD-SCDMA neighbour-cell measurement block of a
TD-SCDMA/GSM handset modem. In every 5 ms subframe it captures the TS0
midamble and DwPTS windows of two antennas, times up to 32 cells in sets of
eight by correlating their SYNC-DL codes, and measures each cell's received
signal code power from the midamble, strongest cell first, removing each
measured cell from the residual before the next. It is one hard block,
`rscp`, in IHP SG13G2 at 138.24 MHz, with 12 SRAM macros, an AHB-Lite slave
for control and a valid/ready result port.

The block ships in two revisions. A0 is the base layout. A1 is a metal-only
respin of A0 with two changes: the residual subtractor rounds to nearest
instead of truncating, and a sticky correlator-saturation flag joins
`STATUS` and `INT_MASK` as bit 7. A1 keeps every cell of A0 in its place
and differs from it only on Metal1 and above.

![Floorplan of rscp A0: SRAM macros, process-monitor keep-out, standard-cell density and pins by group](runs/rscp_a0.png)

*Revision A0 of release 1.0 (commit `3ca7d06`), 2,056.32 x 1,542.24 um,
drawn by `make floorplan-picture` from the final DEF of the release
build. Pins are marked outside the edge they stand on.*

Both revisions give **SIGNOFF PASS**: A0 on the layout of commit
`b30e252` and A1 on the ECO of that layout at commit `f9431bf`. Release
1.0 is commit `3ca7d06`, where `make signoff` from a clean checkout
rebuilt both revisions, gave SIGNOFF PASS for both with the
same figures, and passed every own check and view check
([runs/release.rst](runs/release.rst), excerpts in
[runs/signoff_a0.txt](runs/signoff_a0.txt) and
[runs/signoff_a1.txt](runs/signoff_a1.txt)). The RTL of A0 is frozen at
commit `b815799`, and A1's RTL is that RTL with the patches in `eco/`.

## Targets and results

Each figure names the run that made it and the commit it ran on. "Sign-off
A0" is `signoff run signoff/rscp.toml --record` on commit `b30e252`, and
"sign-off A1" is `signoff run signoff/rscp_a1.toml --record` on commit
`f9431bf`. Slack is given at the slow, typical and fast corners in that
order, and TNS is 0 in every mode and corner of both revisions.

| Target | Specification | A0 | A1 | Run, commit |
|---|---|---|---|---|
| Setup, func | +0 with 5% OCV, 0.22 / 0.30 ns uncertainty | +0.662 / +1.732 / +2.193 ns | +0.346 / +1.732 / +2.193 ns | sign-off A0, A1 |
| Setup, shift | +0 | +27.669 / +28.498 / +28.959 ns | same as A0 | sign-off A0, A1 |
| Hold, func and shift | +0, 0.05 ns uncertainty | +0.246 / +0.175 / +0.102 ns | +0.246 / +0.175 / +0.102 ns | sign-off A0, A1 |
| Placed timing | WNS no worse than -0.36 ns | 0.00 ns, TNS 0 | A0's placement | `make place`, c62a75c |
| Die area | at most 3,171,400 um2 | 2,056.32 x 1,542.24 um, 3,171,340 um2 | same outline (frozen) | sign-off A0, A1 |
| Utilization | 53% within one point | 52.9% routed | 52.9% | `make signoff-own`, c62a75c; `make a1-signoff-own`, 722606a |
| Region utilization | within 60% | 58.7% at most | 58.7% at most | same |
| Estimation of one set | at most 26,000 cycles | 20,660 (workload) | 20,660 | sign-off A0, A1 (bench) |
| Estimation, every cell reloading its slice | at most 26,000 cycles | 36,268 spread, 36,256 worst (**missed**, as derived for over two reloads a stream) | not run on A1 | bench `spread`, `worst`, 602befc ([runs/throughput.rst](runs/throughput.rst)) |
| Whole set | at most 120,000 cycles | 29,013 (workload), 44,609 (worst) | 29,013 | sign-off A0, A1; bench `worst`, 602befc |
| Four sets in a subframe | fit | 280,436 of 608,256 cycles in the worst case | same cycle counts | [runs/throughput.rst](runs/throughput.rst), 602befc |
| Placed cells | estimate about 31,000; planned 70,100 within 4% | 69,634 | 69,634 (no cell added) | `make check-routed`, c62a75c; `make a1-signoff-own`, 722606a |
| Spare cells | 3%, every logic cell within 100 um | 3.16%, 94.5 um | 21 spares used: 4 for rounding, 17 for the flag (limit 30 each) | `make signoff-own`, c62a75c; [eco/spare_usage.rst](eco/spare_usage.rst) |
| Keep-out | 150 x 150 um at 0.35 W, no cell or Metal1-Metal3 | 0 shapes | 0 shapes | `make check-routed`, c62a75c; `make a1-signoff-own`, 722606a |
| Static IR drop | within 2% per rail | 0.198% VDD, 0.207% VSS | 0.198% VDD, 0.207% VSS | sign-off A0, A1 |
| DRC, LVS | clean, no waiver | 0 of 590 rules; LVS clean, 163,806 instances | same | sign-off A0, A1 |
| Router markers, antennas | none | 0 and 0 | 0 and 0 | sign-off A0, A1 |
| Equivalence | netlist equal to the RTL | 3,206 of 3,206 points | 3,206 of 3,206 points against the patched RTL | `make eq-place` ([runs/equivalence.rst](runs/equivalence.rst)); `make a1-eq`, 722606a |
| Change below Metal1 | none in A1 | (base) | 10 of 10 layers below Metal1 equal to A0's; frozen placement, base layers, clock tree, pins and outline: 0 changes | `make a1-check-layers`, 722606a; sign-off A1 |
| Scan | 9 chains, core chains within 5%, flushed | 8 x 1,085-1,086 and 114 flops, 0 mismatches | same chains, 0 mismatches | `make signoff-own`, c62a75c; `make a1-signoff-own`, 722606a |
| Coverage | 90% lines and branches | 99.83% and 99.21% | 99.84% and 99.22% | sign-off A0, A1 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 ([runs/mutants.rst](runs/mutants.rst)) | 27 of 30, 19 of 20 | sign-off A0, A1 |
| Power | (reported) | 44.3 mW on the workload (clock 13.2 mW), by class and unit in [runs/power_a0.rst](runs/power_a0.rst) | 44.3 mW | sign-off A0, A1 |

## Closed and open

Closed:

- Both revisions sign off at every target, with the die-area goal in the
  locked limits, and their own checks pass (`make signoff`).
- The planned size is 70,100 placed cells within 4%, derived per unit from
  the measured synthesis and per layout class in section 8.6 of the
  specification. The first estimate of about 31,000 left out that the
  correlator array alone synthesizes to about 25,400 cells and the two
  lanes to about 20,500. The routed count of 69,634 holds to the plan.
- The layout's additions are given by class in
  [runs/layout_cells.rst](runs/layout_cells.rst). The closure run
  ([runs/closure.rst](runs/closure.rst)) replaced the 1,779-cell scan-enable
  chain with a 1,268-buffer tree, took 412 hold buffers out by leading the
  SRAM clocks by 0.8 ns, and restored the routed setup margin from +0.208
  to +0.662 ns by keeping 0.5 ns in hand at repair.
- Revision A1 is a scripted metal-only ECO of A0's routed database
  ([runs/a1_eco.rst](runs/a1_eco.rst)), with its spare-usage list in
  [eco/spare_usage.rst](eco/spare_usage.rst), generated by
  `flow/spare_usage.py`.
- The hand-off views of both revisions (`make views`) and the notes for
  the chip team ([doc/integration.rst](doc/integration.rst)).

Open:

- Sets in which every cell reloads its slice take 36,256 estimation cycles,
  over the 26,000-cycle goal. The workload that the goal is judged on
  takes 20,660, and four worst-case sets still fit the subframe.
- Sign-off's `rtl` check proves 28,054 of its 28,427 compare points on A0
  (28,061 of 28,433 on A1). The other 373, the radix-4 products and
  multi-row sums of the energy unit (78) and of the estimator lanes (295),
  rest on 64 random runs of 20,000 cycles there, while the project's own
  equivalence step and sign-off's `equiv` check prove every point. An RTL
  with written-out carry-save trees proves all 28,427 points, but adds 9%
  of cells and 1.8 points of placed utilization to the frozen RTL, so it
  was not taken ([runs/equivalence.rst](runs/equivalence.rst)).
- Five mutant survivors stay in `signoff/pending`, each with its argument.
  Four are caught by bound RTL assertions in `make xcheck`, which the
  sign-off bench cannot carry, because it may not reach inside the design.
- A1 costs 0.32 ns of setup margin: a drive-1 spare NAND2 drives the
  0.12 pF carry net of lane 0 that a drive-2 NOR2 drove in A0.
- No chip-level flow has read the views yet.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of A0, one module per file, top `rscp` (frozen) |
| `eco/` | A1 patches to the RTL, model and testbench, the A1 testbench parts, the spare-usage list |
| `tb/` | top-level testbench, bound assertions, four-state check, scan flush |
| `model/` | bit-exact reference model, case generator, model tests |
| `tests/cases/` | generated stimulus and expected records |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | floorplan, grid, scan, placement, spares, clock tree, routing, ECO, GDS, views, own checks |
| `tools/` | tool-specific include, synthesis script and hooks ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configurations of A0 and A1, locked limits, open items |
| `release/` | manifest of release 1.0 (sources, layout hashes) and the checks against it |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, sign-off excerpts, recorded figures, pictures |

## Building and testing

The test command, which CI runs, is

    make test

It runs the model tests, the testbench with coverage and mutants through
the sign-off command, the A1 model tests and testbench on the patched RTL,
the four-state check, synthesis, the layout through placement with its
floorplan check, the scan flush, the equivalence of the placed netlist with
the RTL, and the early sign-off of the placed layout.

`make signoff` builds both revisions from a clean checkout: A0 from
synthesis to GDS with the sign-off command on `signoff/rscp.toml` and the
own checks (`check`, `check-final`, `check-routed`, `xcheck`, `scan-flush`
on the final netlist), then the A1 ECO from A0's routed database to its GDS
with the sign-off command on `signoff/rscp_a1.toml` and its own checks
(utilization, cell count, keep-out, the layers below Metal1 against A0,
equivalence with the patched RTL, scan flush), then `make views`. Each
sign-off run leaves its log and a short excerpt beside its folder in
`build/signoff/`. `make views` writes GDS, LEF, Liberty and SPEF for three
corners, the netlist, one self-contained SDC per mode and, for A1, the
spare-usage list into `build/views/a0` and `build/views/a1`, and checks each
view against its layout.

The project needs the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD for pictures,
KLayout and its Python module for the GDS merge and the layer checks,
Python 3 with pytest, the IHP SG13G2 PDK under `$PDK_ROOT`, and the
machine's `signoff` command, whose SIGNOFF PASS alone signs the block off.
