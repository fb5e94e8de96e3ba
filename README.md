# RSCP measurement engine

The RSCP engine is the TD-SCDMA neighbour-cell measurement block of a
TD-SCDMA/GSM handset modem. In every 5 ms subframe it captures the TS0
midamble and DwPTS windows of two antennas, times up to 32 cells in sets of
eight by correlating their SYNC-DL codes, and measures each cell's received
signal code power from the midamble, strongest cell first, removing each
measured cell from the residual before the next. It is one hard block,
`rscp`, in IHP SG13G2 at 138.24 MHz, with an AHB-Lite slave for control
and a valid/ready result port.

<img src="runs/rscp_f1.png" width="600" alt="Floorplan of rscp F1: B0's 12 SRAM macros, the monitor keep-out with its window, cell density and pins by group">

*Speed grade F1, 2,056.32 x 1,542.24 um (B0's outline), from the DEF of
its second signed-off layout (flow of commit `9dfb5b7`), drawn by
`make f1-picture`. The pictures of A0, B0 and L4 are linked from the
tables below.*

The block comes in five builds. A0 is the base layout with 12 SRAM macros
and two estimation lanes. A1 is a metal-only respin of A0 with two
changes: the residual subtractor rounds to nearest instead of truncating,
and a sticky correlator-saturation flag joins `STATUS` and `INT_MASK` as
bit 7. A1 keeps every cell of A0 in its place and differs from it only on
Metal1 and above. B0 is the next full-layer revision for the following
chip. It has A1's function, keeps A0's outline, pins, supply straps and
keep-out so that it drops into the same place, clock-gates every register
group by the condition under which it loads, and opens a process-monitor
window in the keep-out on Metal4, Metal5 and TopMetal1. L4 is a derivative
of B0 for another chip, with four estimation lanes so that every set,
those whose cells reload their slices included, is estimated within
26,000 cycles. It has 16 SRAM macros, its own outline and pin positions,
and is not a drop-in for A0, A1 or B0. F1 is the faster speed grade of
B0: the same function, outline, pins, supply straps, keep-out and monitor
window, closed with `clk_core` at 163.84 MHz (6.1035 ns, 128 times the
chip rate), so that every set finishes in 84% of B0's time.

All five give **SIGNOFF PASS**: A0 on the layout of commit `b30e252`, A1
on the ECO of that layout at commit `f9431bf`, B0 on its own layout at
commit `9c39800`, L4 on its own layout at commit `afca03a`, and F1 on its
second layout at commit `3abd743` (29 checks, [runs/signoff_f1.txt](runs/signoff_f1.txt)); F1's
first layout, that of release 1.6, signed off at `a7b23b1`.
The RTL of A0 is frozen at
commit `b815799`, A1's RTL is that RTL with the patches in `eco/`, B0's is
A1's with the patches in `b0/`, L4's is B0's with the patches in
`l4/`, and F1's is B0's with the patch in `f1/`.

The releases are listed in the following table. Each clean `make signoff`
ran in a fresh clone with an empty build folder and an empty HOME, and
"keeps" means that the build's layout equals that of the release whose
bars it keeps.

| Release | Commit | Builds (and the commit of each build's sign-off) | Clean `make signoff` time | `signoff run --release` result | Record section |
|---|---|---|---|---|---|
| 1.0 | `3ca7d06`, [release/release_1.0.manifest](release/release_1.0.manifest) | A0 `b30e252`, A1 `f9431bf` | 1,978 s, every part passed (the first run, at `e720121`, took 2,205 s and failed only A1's view check, on the spare list's header) | A0 PASS (30 checks, 978 s), A1 PASS (31 checks, 1,016 s), on release 1.0's layouts at `c506f4a` | [runs/release.rst](runs/release.rst) sections 2 and 3, [runs/release_bars.rst](runs/release_bars.rst) |
| 1.1 | `e42d1e5`, no manifest of its own (A0's and A1's layouts found equal to release 1.0's, B0's final DEF SHA-256 `08e2240c...`) | A0 `b30e252`, A1 `f9431bf`, B0 `912f1a4` (earlier clock tree) | 2,147 s, every part passed | A0 PASS (30 checks, 985 s), A1 PASS (31 checks, 1,018 s), B0 PASS (30 checks, 1,582 s) | [runs/release.rst](runs/release.rst) sections 4 and 6 |
| 1.2 | `5d56193`, [release/release_1.2.manifest](release/release_1.2.manifest) | A0 `b30e252`, A1 `f9431bf` (as in 1.0), B0 `9c39800` (its clock tree) | 2,538 s, nothing beside the clone; rebuilt all three layouts, SIGNOFF PASS for all three with the recorded figures | B0 PASS (29 checks, 512 s); A0 and A1 not recorded | [runs/release.rst](runs/release.rst) sections 7 and 8 |
| 1.3 | `885343e`, no manifest of its own (A0, A1 and B0 found equal to releases 1.0 and 1.2, L4's rebuilt database and DEF to the hashes of its sign-off) | A0 `b30e252`, A1 `f9431bf` (as in 1.0), B0 `9c39800` (as in 1.2), L4 `ce8c37b` | 2,924 s, no lock beside the clone; all four signed off with their recorded figures, every own and view check passed (L4's clock misses only as listed in `signoff/pending`) | PASS on all four: A0 (29 checks, 625 s), A1 (30 checks, 559 s), B0 (29 checks, 568 s), L4 (29 checks, 670 s) | [runs/release.rst](runs/release.rst) sections 9 and 10 |
| 1.4 | `bb5d7a7`, [release/release_1.4.manifest](release/release_1.4.manifest) written at `bbac2dc` | A0, A1, B0 as before, L4 `e9e4663` (clock tree in levels) | 2,474 s, nothing beside the clone; SIGNOFF PASS for all four with their recorded figures, every own and view check passed (L4's two clock misses only as listed in `signoff/pending`), A0, A1 and B0 equal to their releases and L4 to release 1.4's manifest | L4 PASS (29 checks, 714 s); A0, A1 and B0 keep release 1.3's | [runs/release.rst](runs/release.rst) sections 11 and 12 |
| 1.5 | `13d3710`, [release/release_1.5.manifest](release/release_1.5.manifest) written at `99f17a2`, whose sources `13d3710` holds unchanged | A0, A1, B0 as before, L4 `afca03a` (clock tree built from the pin) | 3,249 s, nothing beside the clone; SIGNOFF PASS for all four with their recorded figures, every own and view check passed with every L4 clock target met, A0, A1 and B0 equal to every release that holds them and L4 to release 1.5's manifest | L4 PASS (29 checks, 890 s); A0, A1 and B0 keep release 1.3's | [runs/release.rst](runs/release.rst) sections 13 and 14 |
| 1.6 | `024fec8`, [release/release_1.6.manifest](release/release_1.6.manifest) written at `a7b23b1`, whose sources `024fec8` holds unchanged | A0, A1, B0, L4 as before, F1 `a7b23b1` | 3,779 s, nothing beside the clone; SIGNOFF PASS for all five with their recorded figures, every own and view check passed (F1's misses only as listed in `signoff/pending`), A0, A1, B0 and L4 equal to every release that holds them and F1 to release 1.6's manifest | F1 PASS (29 checks, 540 s); A0, A1, B0 and L4 keep their releases' | [runs/release.rst](runs/release.rst) sections 15 and 16 |
| 1.7 | `4c7dc0b`, [release/release_1.7.manifest](release/release_1.7.manifest) written at `0f2b390`, whose sources `4c7dc0b` holds unchanged | A0, A1, B0, L4 as before, F1's second layout (flow `9dfb5b7`, sign-off `3abd743`), which replaces release 1.6's | 5,044 s, nothing beside the clone; SIGNOFF PASS for all five with their recorded figures, every own and view check passed (F1's misses only as listed in `signoff/pending`), A0, A1, B0 and L4 equal to every release that holds them, F1 to release 1.7's manifest, and release 1.6's F1 files equal at `a7b23b1` | F1 PASS (29 checks, 694 s); A0, A1, B0 and L4 keep their releases' | [runs/release.rst](runs/release.rst) sections 17 and 18, [runs/release_checks.rst](runs/release_checks.rst) section 14 |

## Targets and results

Each figure names the run that made it and the commit it ran on. "Sign-off
A0" is `signoff run signoff/rscp.toml --record` on commit `b30e252`,
"sign-off A1" is `signoff run signoff/rscp_a1.toml --record` on commit
`f9431bf`, "sign-off B0" is `signoff run signoff/rscp_b0.toml --record` on
commit `9c39800`, whose figures B0's sign-off run in the clean `make
signoff` of release 1.2 (commit `5d56193`) gave again, and "sign-off L4"
is `signoff run signoff/rscp_l4.toml --record` on commit `afca03a`
(excerpts in [runs/signoff_a0.txt](runs/signoff_a0.txt),
[runs/signoff_a1.txt](runs/signoff_a1.txt),
[runs/signoff_b0.txt](runs/signoff_b0.txt) and
[runs/signoff_l4.txt](runs/signoff_l4.txt)). Slack is given at the slow,
typical and fast corners in that order, and TNS is 0 in every mode and
corner of every build. A0, A1 and B0 share the limits of
`signoff/rscp.limits.toml` and `rscp_b0.limits.toml`; L4's are
`signoff/rscp_l4.limits.toml`.

| Target | Specification | A0 | A1 | B0 | L4 | Run, commit |
|---|---|---|---|---|---|---|
| Layout | | [runs/rscp_a0.png](runs/rscp_a0.png) | A0's | [runs/rscp_b0.png](runs/rscp_b0.png) | picture above | `make floorplan-picture`, `make l4-picture` |
| Power on the workload, typical | B0 and L4 at most 36.0 mW | 44.3 mW (clock 13.2 mW) | 44.3 mW | **28.8 mW** (clock 7.5 mW) | **32.7 mW** (clock 11.8 mW) | sign-off A0, A1, B0, L4; by class and unit in [runs/power_b0.rst](runs/power_b0.rst), [runs/power_l4.rst](runs/power_l4.rst), [runs/power_l4_clock.rst](runs/power_l4_clock.rst) |
| Setup, func | +0 with 5% OCV, 0.22 / 0.30 ns uncertainty; B0 and L4 keep 0.5 ns for a metal-only change | +0.662 / +1.732 / +2.193 ns | +0.346 / +1.732 / +2.193 ns | +0.854 / +1.839 / +2.256 ns | +0.677 / +1.786 / +2.203 ns | sign-off A0, A1, B0, L4 |
| Setup, shift | +0 | +27.669 / +28.498 / +28.959 ns | same as A0 | +27.374 / +28.360 / +28.916 ns | +27.475 / +28.387 / +28.896 ns | sign-off A0, A1, B0, L4 |
| Hold, func and shift | +0, 0.05 ns uncertainty | +0.246 / +0.175 / +0.102 ns | +0.246 / +0.175 / +0.102 ns | +0.326 / +0.198 / +0.095 ns | +0.291 / +0.191 / +0.107 ns | sign-off A0, A1, B0, L4 |
| `clk_core` insertion and skew, slow | B0 within A0's; L4 at most 2.0 ns and 0.20 ns over register clock pins | 1.788 ns, 0.183 ns | same as A0 | 1.856 ns (**over A0's**), 0.177 ns | 1.755 ns mean, 0.192 ns (sign-off's mean arrival 1.867 ns); SRAM leads 0.741 to 0.920 ns | sign-off A0, B0 ([runs/b0_layout.rst](runs/b0_layout.rst)); `make l4-clock`, afca03a ([runs/l4_clock.rst](runs/l4_clock.rst)) |
| Result and interrupt flops, slow | L4 at most A0's 1.788 ns | (reference) | | | 1.717 to 1.767 ns, no hold cell on their 34 paths | `make l4-clock`, `make l4-port-paths`, afca03a |
| Placed timing | WNS no worse than -0.36 ns | 0.00 ns, TNS 0 | A0's placement | 0.00 ns, TNS 0 | 0.00 ns, TNS 0 | `make place`, c62a75c; `make b0-place`, 9c39800; `make l4-place`, afca03a |
| Die area | A0 to B0 at most 3,171,400 um2; L4 at most 4,250,000 um2 | 2,056.32 x 1,542.24 um, 3,171,340 um2 | same outline (frozen) | A0's outline | 2,378.88 x 1,784.16 um, 4,244,303 um2 | sign-off A0, A1, B0, L4 |
| Utilization | 53% within one point | 52.9% routed | 52.9% | 52.0% (1,142,784 um2) | 53.1% (1,530,563 um2) | `make signoff-own`, c62a75c; `make a1-signoff-own`, 722606a; `make b0-check-final`, 9c39800; `make l4-check-final`, afca03a |
| Region utilization | within 60% | 58.7% at most | 58.7% at most | 57.7% at most | 59.5% at most | same |
| Drop-in for A0 | B0: outline, every pin and supply pin equal to A0's | (reference) | (frozen) | equal (247 pins, 140 supply shapes) | not a drop-in (own outline; every pin on its A0 name, side and layer; `clk_core` in row N1's east gap at x 1,632.0 um) | `make b0-check`, `make views-b0`, 9c39800; `make l4-check`, afca03a |
| Monitor window | B0 and L4: at least 20 x 20 um free of Metal4, Metal5, TopMetal1 | none (known limit) | none | 28.8 x 28.8 um at x 705.6, y 756.0 um, no shape in the GDS, open in the abstract | 28.8 x 28.8 um at x 792.0, y 878.4 um, no shape in the GDS, open in the abstract | `make b0-check-routed`, `make views-b0`, 9c39800; `make l4-check-routed`, `make views-l4`, afca03a |
| Estimation of one set | at most 26,000 cycles | 20,660 (workload) | 20,660 | 20,660, every run equal to A1's | **10,348**, every run's records equal to A1's | sign-off A0, A1, B0, L4 (bench); `make b0-compare`, `make l4-compare` |
| Estimation, every cell reloading its slice | at most 26,000 cycles | 36,268 spread, 36,256 worst (**missed**, as derived for over two reloads a stream) | 36,256 worst | 36,256 worst | **18,146 worst**, 18,165 spread, as derived for four lanes | bench `spread`, `worst`, 602befc ([runs/throughput.rst](runs/throughput.rst)); `make l4-compare` ([runs/l4_bench.rst](runs/l4_bench.rst)) |
| Whole set | at most 120,000 cycles | 29,013 (workload), 44,609 (worst) | 29,013 | 29,013, 44,609 | 18,701, 26,499 | sign-off A0, A1, B0, L4; bench `worst` |
| Placed cells | planned 70,100 within 4% (B0 68,700, L4 95,200) | 69,634 | 69,634 (no cell added) | 68,398 | 95,312 | `make check-routed`, c62a75c; `make b0-check-routed`, 9c39800; `make l4-check-routed`, afca03a |
| Spare cells | 3%, every logic cell within 100 um | 3.16%, 94.5 um | 21 spares used: 4 for rounding, 17 for the flag (limit 30 each) | 3.24%, 170 groups | 3.20%, 225 groups, 95.0 um | `make signoff-own`, c62a75c; [eco/spare_usage.rst](eco/spare_usage.rst); `make b0-check-final`, 9c39800; `make l4-check l4-check-final`, afca03a |
| Keep-out | 150 x 150 um at 0.35 W, no cell or Metal1-Metal3 | 0 shapes | 0 shapes | 0 shapes | 0 shapes | `make check-routed`, c62a75c; `make b0-check-routed`, 9c39800; `make l4-check-routed`, afca03a |
| Static IR drop | within 2% per rail | 0.198% VDD, 0.207% VSS | 0.198% VDD, 0.207% VSS | 0.17% VDD, 0.15% VSS | 0.15% VDD, 0.18% VSS | sign-off A0, A1, B0, L4 |
| DRC, LVS | clean, no waiver | 0 of 590 rules; LVS clean, 163,806 instances | same | 0 of 590 rules; LVS clean | 0 of 590 rules; LVS clean | sign-off A0, A1, B0, L4 |
| Router markers, antennas | none | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | sign-off A0, A1, B0, L4 |
| Equivalence | netlist equal to the RTL | 3,206 of 3,206 points | 3,206 of 3,206 points against the patched RTL | 3,308 of 3,308 points, placed and routed | equivalent, placed and routed | `make eq-place`; `make a1-eq`, 722606a; `make b0-eq-place b0-eq`, 9c39800; `make l4-eq-place l4-eq`, afca03a |
| Change below Metal1 | none in A1 | (base) | 10 of 10 layers below Metal1 equal to A0's; frozen placement, base layers, clock tree, pins and outline: 0 changes | (full-layer) | (full-layer) | `make a1-check-layers`, 722606a; sign-off A1 |
| Scan | 9 chains, core chains within 5%, flushed | 8 x 1,085-1,086 and 114 flops, 0 mismatches | same chains, 0 mismatches | 8 x 1,089-1,090 and 112 flops, 0 mismatches | 8 x 1,330-1,331 and 112 flops, 0 mismatches | `make signoff-own`, c62a75c; `make b0-scan-flush`, 9c39800; `make l4-scan-flush`, afca03a |
| Coverage | 90% lines and branches | 99.83% and 99.21% | 99.84% and 99.22% | 99.84% and 99.21% | 99.62% and 98.50% | sign-off A0, A1, B0, L4 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 ([runs/mutants.rst](runs/mutants.rst)) | 27 of 30, 19 of 20 | 28 of 30, 18 of 20 | 28 of 30, 17 of 20 | sign-off A0, A1, B0, L4 |
| Gates held open | B0 and L4: each gate's assertion fires | - | - | 15 of 15 enable nets (34 gates) caught | 26 of 26 enable nets caught | `make b0-gate-open` ([runs/b0_gating.rst](runs/b0_gating.rst)); `make l4-gate-open` ([runs/l4_power.rst](runs/l4_power.rst)) |

The sign-off figures of A0 and B0 side by side are in
[runs/b0_compare.rst](runs/b0_compare.rst), and those of B0 and L4, with
the set cycles of every testbench run, in
[runs/l4_compare.rst](runs/l4_compare.rst).

## Speed grade F1

F1's figures are listed below against B0's, for its second layout (the
current one) beside its first (release 1.6). "Sign-off F1" is
`signoff run signoff/rscp_f1.toml --record` on commit `3abd743`, clean
tree, on the second layout, whose flow stands at `9dfb5b7`
([runs/signoff_f1.txt](runs/signoff_f1.txt)); the first layout's is the
same run at `a7b23b1`. Every sign-off figure is in
[runs/f1_compare.rst](runs/f1_compare.rst), the path classes, fixes and
the routed round in [runs/f1_timing.rst](runs/f1_timing.rst), the layout,
where the first layout spent and the attempts on the second in
[runs/f1_layout.rst](runs/f1_layout.rst) and
[runs/f1_tree_spend.rst](runs/f1_tree_spend.rst), the power by class in
[runs/power_f1.rst](runs/power_f1.rst) and what the chip sees in section
12 of [doc/integration.rst](doc/integration.rst). F1's limits are
`signoff/rscp_f1.limits.toml`: B0's with `clk_core` at 6.1035 ns, a 1.0 ns
slew limit and a ceiling of 143,000 cells.

| Target | Specification | B0 | F1, first layout (release 1.6) | F1, second layout | Run, commit |
|---|---|---|---|---|---|
| Layout | | [runs/rscp_b0.png](runs/rscp_b0.png) | (release 1.6's picture) | picture above | `make f1-picture` |
| Setup, func, slow / typ / fast | +0, with 0.5 ns kept in hand at the slow corner | +0.854 / +1.839 / +2.256 ns | +0.550 / +1.037 / +1.326 ns | **+0.544** / +1.045 / +1.338 ns | sign-off B0, F1 |
| Setup, shift | +0 | +27.374 / +28.360 / +28.916 ns | +27.118 / +28.182 / +28.771 ns | +27.143 / +28.239 / +28.804 ns | sign-off B0, F1 |
| Hold, func and shift | +0 | +0.326 / +0.198 / +0.095 ns | +0.265 / +0.125 / +0.053 ns | +0.284 / +0.199 / +0.115 ns | sign-off B0, F1 |
| Slew | every data edge within 1.0 ns (F1) | library's 2.5 ns | within 1.0 ns | within 1.0 ns | sign-off F1 (electrical) |
| `clk_core` insertion and skew, slow | within A0's 1.788 and 0.183 ns, no worse than the first layout | 1.856 ns (listed), 0.177 ns | 1.833 ns by sign-off, 1.704 ns over register clock pins; skew 0.198 ns (0.219 ns by sign-off) | 1.913 ns by sign-off (**listed**), 1.775 ns over register clock pins; skew **0.229 ns** (listed; 0.190 ns by sign-off) | sign-off; `make f1-clock`, a7b23b1 and 9dfb5b7 |
| Result and interrupt registers, slow | within A0's 1.788 ns | | 1.643 to 1.653 ns | 1.777 to 1.828 ns (**listed**) | `make f1-clock` |
| SRAM leads, slow | within each macro's derived band | 0.633 to 0.885 ns | 0.852 to 1.079 ns | 0.820 to 1.038 ns | `make f1-clock` |
| Output paths | registered beside the pin, no cell but the port buffer | | one buffer resized to a delay cell on `irq`'s path | each of the 34 paths holds its port buffer alone (`sg13g2_buf_1`); the registers' other loads on a branch with at least +0.228 ns of hold, fast | `make f1-port-paths` (fails on the first layout) |
| Power on the workload, typical | at most 36.0 mW; second layout at most 34.12 mW, B0's energy per cycle | 28.79 mW, 208.2 pJ per cycle | 34.67 mW, 211.6 pJ per cycle | **33.65 mW**, 205.4 pJ per cycle (clock network 9.07 mW against 9.94) | sign-off B0, F1; [runs/power_f1.rst](runs/power_f1.rst) |
| Utilization, regions | 52 to 54%, regions within 60% | 52.0%, 57.7% | 54.6%, 60.6% and 62.0% | **54.04%** (listed), centre band 59.8%, east gap 63.0% (listed) | `make f1-check-final` |
| Hold buffers | | 1,571 | 1,827 | 789 | `make f1-spend` |
| Spare cells | 3%, every logic cell within 100 um | 3.24%, 170 groups | 3.43%, 189 groups of 91 um | 3.08%, 168 groups of A0's 95 um | `make f1-check-final`, `make f1-spare-reach` |
| Placed cells | within 4% of the derived plan | 68,398 (plan 68,700) | 72,739 (plan 70,600) | 71,887 (plan 70,600) | `make f1-check-routed` |
| Estimation of one set | at most 26,000 cycles | 20,660 | 20,660 (126.1 us against 149.4 us) | 20,660 | sign-off bench, `make f1-compare` |
| Whole set | at most 120,000 cycles | 29,013 | 29,012 | 29,012 | sign-off bench |
| Drop-in, window, keep-out | B0's outline, pins, straps | (reference) | equal; window and keep-out clean | equal; window and keep-out clean | `make f1-check f1-check-routed`, `make views-f1` |
| IR drop | within 2% | 0.168% VDD, 0.150% VSS | 0.210% VDD, 0.191% VSS | 0.152% VDD, 0.154% VSS | sign-off B0, F1 |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 18 of 20; 99.84%, 99.21% | 28 of 30, 18 of 20; 99.84%, 99.23% | 28 of 30, 18 of 20; 99.84%, 99.23% | sign-off B0, F1 |
| Equivalence, scan | as B0 | pass | placed and routed EQUIVALENT, 9 chains flushed | placed and routed EQUIVALENT to release 1.6's RTL, 9 chains in tree-leaf order flushed | `make f1-eq-place f1-eq f1-scan-flush` |

F1's RTL is B0's with one patch (`f1/01_result_ready_path.patch`): the
result port's next word is chosen from registers, with `res_ready` as the
last select. The second layout keeps that RTL unchanged and changes only
the layout: each output register drives its pin through its port buffer
alone, with its other loads on a branch that repair may pad; port buffers
stand at their pins before the spare step, so that the spare groups keep
A0's radius; the scan chains visit each tree leaf's flops in turn after
the tree; hold repair before the route aims 0.05 ns past the uncertainty,
with the SRAM inputs' 0.10 ns kept by the repair stages' own constraints;
tree nets that carry SRAM taps are sized back to their arrival without
them; and one repair round on the routed layout reads the port budgets
over its own wires, takes out hold buffers where hold keeps 0.10 ns
without them and sizes up cells on the late paths. The open items of F1
stand in `signoff/pending` with their attempts: skew, sign-off's
insertion delay, the result registers' insertion, utilization and the
east gap, the cycle table read from the runs, and B0's four mutant
survivors.

## Closed and open

Closed:

- All four builds sign off at every target of their locked limits, the
  power goal of 36.0 mW of B0 and L4 and L4's 26,000 cycles for every set
  included, and their own checks pass (`make signoff`).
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
- A0's power went 35% to flops clocked every cycle and 29% to the clock
  tree ([runs/power_a0.rst](runs/power_a0.rst)). B0 gates capture,
  estimator control, order, spectra, the lanes' tap stages, the SRAM read
  registers and the bridge (34 gates, specification section 14), which
  takes the always-clocked flops from 2,676 to 989 and the workload's power
  from 44.3 to 28.8 mW, with every bench run equal to A1's
  ([runs/b0_gating.rst](runs/b0_gating.rst),
  [runs/b0_layout.rst](runs/b0_layout.rst)).
- The rebuilt A0 and A1 layouts equal release 1.0's, B0's equals
  release 1.2's, L4's the manifest of release 1.5 and F1's that of
  release 1.7
  (`make release-layouts` in `make signoff`), and CI holds A0's RTL,
  A1's patches, the testbench and B0's patches, layout steps and sign-off
  configurations to every manifest that holds them (releases 1.0, 1.2,
  1.4, 1.5, 1.6 and 1.7), L4's to releases 1.5 to 1.7 and F1's to release
  1.7 (`make release-sources`). Release 1.4's L4 files and release 1.6's
  F1 files are compared with their commits `bbac2dc` and `a7b23b1` by
  `make release-history` in `make signoff`, since a shallow checkout may
  lack them ([runs/release_checks.rst](runs/release_checks.rst) sections
  10, 11 and 14).
- Release 1.7 (commit `4c7dc0b`) closes F1's `irq` delay cell: every
  output path holds its port buffer alone, checked cell by cell by `make
  f1-port-paths`, which fails on release 1.6's layout. Its F1 layout also
  draws 33.65 mW against 34.67 mW, within the 34.12 mW that B0's energy
  per cycle gives, with 789 hold buffers against 1,827 and A0's spare
  radius; its open clock and size targets are listed below.
- L4 estimates every set in one round of its four lanes: 10,348 cycles
  for the workload and 18,146 for the `worst` run, against 36,256 at two
  lanes, with every testbench run's records equal to A1's and every cycle
  count equal to the figure that specification section 15 derives for four
  lanes ([runs/l4_bench.rst](runs/l4_bench.rst)). Its floorplan was derived
  from the data flow and judged at global route over six arrangements
  ([runs/l4_floorplan.rst](runs/l4_floorplan.rst)); the spectra broadcast
  keeps over 3.9 ns of slack, so no register stage was added.
- L4's first sign-off read 34.7 mW, over the 34 mW at which the plan takes
  the savings left in B0, so the correlator pass control, register file,
  result unit and AHB slave were gated as well (11 gates, 537 flops), which
  brought the workload's power to 31.3 mW
  ([runs/l4_power.rst](runs/l4_power.rst)).
- L4's clock tree is built by the tree builder from `clk_core`'s pin in
  row N1's east gap (`flow/l4/cts.tcl`), with the clock gates moved to
  their registers before the reset and scan-enable trees, each SRAM lead
  hung through a small buffer at its tap so that it loads the tree no
  more than a register, the result and interrupt registers clocked at
  the registers' mean with their output paths kept from hold repair, and
  the earliest leaves given a smaller cell on the routed layout
  (`flow/l4/route.tcl`). The split of the clock gates
  (`l4/15_clock_gate_split.patch`, 287 gates) is kept, since without it
  the same script gave 0.250 ns of skew. Against release 1.4's tree in
  levels the mean insertion fell from 1.941 to 1.755 ns, the skew from
  0.277 to 0.192 ns and the latest port register from 1.823 to 1.767 ns,
  the result outputs leave up to 0.83 ns earlier, and the workload's power
  fell from 33.5 to 32.7 mW ([runs/l4_clock.rst](runs/l4_clock.rst),
  [runs/power_l4_clock.rst](runs/power_l4_clock.rst)).
- The hand-off views of every build (`make views`, `make views-b0`,
  `make views-l4`) and the notes for the chip teams
  ([doc/integration.rst](doc/integration.rst)).

Open:

- In the clean runs of releases 1.2 and 1.3, sign-off's lock check found
  no lock file beside the checkout and compared nothing, where release
  1.1's run passed it ([runs/release.rst](runs/release.rst) sections 7 and
  9).
- B0's `clk_core` insertion delay at the slow corner, 1.856 ns, is
  0.068 ns over A0's 1.788 ns, where the plan keeps it within A0's (its
  skew, 0.177 ns, is within A0's 0.183 ns). Each gated register waits for
  its gate, and the lanes' nested gates set the deepest branch. The tree
  attempts are recorded in [runs/b0_layout.rst](runs/b0_layout.rst); the
  chip's tree must use B0's timing models.
- B0's routed utilization, 52.0% (1,142,784 um2), is 784 um2 inside the
  52 to 54% window, within the scatter of one layout against another.
- L4 has 757 hold buffers on SRAM inputs against 678 in release 1.4's
  layout and 570 in release 1.3's, and 35 of its 287 clock gates still
  drive registers spread over more than 600 um
  ([runs/l4_gate_spans.rst](runs/l4_gate_spans.rst)). Its setup slack at
  the slow corner, +0.677 ns, is 0.215 ns below release 1.4's, with 0.5 ns
  still in hand. The clock network draws 11.8 mW against release 1.3's
  10.4 mW: the split's gates take 0.5 mW and the SRAM branches' extra
  buffers 0.3 mW ([runs/power_l4_clock.rst](runs/power_l4_clock.rst)).
- L4's step that gives early leaves a smaller cell on the routed layout
  serves a few early leaves only: on the netlist without the gate split,
  whose latest register lies 0.16 ns past the mean, it took 660 of 1,477
  leaves and the skew rose ([runs/l4_clock.rst](runs/l4_clock.rst)).
- At two lanes (A0, A1, B0), sets in which every cell reloads its slice
  take 36,256 estimation cycles, over the 26,000-cycle goal. The workload
  that the goal is judged on takes 20,660, and four worst-case sets still
  fit the subframe. L4 is the build for a schedule that needs every set
  within 26,000 cycles.
- Sign-off's `rtl` check proves all but 373 (A0), 372 (A1) and 362 (B0)
  compare points (L4 655 of 35,203 in its recorded run); those, the
  radix-4 products and multi-row sums of the
  energy unit and of the estimator lanes, rest on 64 random runs of 20,000
  cycles there, while the project's own equivalence step and sign-off's
  `equiv` check prove every point. An RTL with written-out carry-save
  trees proves every point but adds 9% of cells, so it was not taken
  ([runs/equivalence.rst](runs/equivalence.rst)).
- Mutant survivors stay in `signoff/pending`, each with its argument: five
  of A0 and A1, four of B0 and four of L4, of which one in B0 and L4 (an
  ARM during the last DwPTS chip) is a case that no run of the locked
  testbench makes. In L4 the total timer mutant is equivalent at every
  register, since the timers are clocked only through their gate.
- In L4's testbench derivation the backpressure run's total came out one
  cycle over the first derived figure, from the phase at which the bus
  crosses into the core; the derivation was corrected after that run
  ([runs/l4_bench.rst](runs/l4_bench.rst)).
- A1 costs 0.32 ns of setup margin: a drive-1 spare NAND2 drives the
  0.12 pF carry net of lane 0 that a drive-2 NOR2 drove in A0.
- The process monitor in A0's and A1's keep-out has no assured path to
  TopMetal2 (known limit in the integration notes); B0 fixes it.
- No chip-level flow has read the views yet.
- F1's second layout misses its clock and size targets, listed in
  `signoff/pending` with causes and attempts: `clk_core` skew 0.229 ns
  over the register clock pins (first layout 0.198 ns, A0 0.183 ns),
  sign-off's insertion delay 1.913 ns (first layout 1.833 ns, A0 1.788
  ns), the result and interrupt registers at up to 1.828 ns, utilization
  54.04% against 54%, and the east row-end gap at 63.0% against 60%. Its
  sign-off targets, power target and spare rule are met; the setup in hand
  comes first, as the plan orders.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of A0, one module per file, top `rscp` (frozen) |
| `eco/` | A1 patches to the RTL, model and testbench, the A1 testbench parts, the spare-usage list |
| `b0/` | B0 patches to A1's RTL (clock gating), B0's build, bench comparison, gate and four-state checks |
| `l4/` | L4 patches to B0's RTL (four lanes, power gating, tap gates, clock gate split), L4's build, bench comparison against the derived cycles, gate and four-state checks |
| `f1/` | F1's patch to B0's RTL, F1's build and bench comparison |
| `tb/` | top-level testbench, bound assertions, four-state check, scan flush |
| `model/` | bit-exact reference model, case generator, model tests |
| `tests/cases/` | generated stimulus and expected records |
| `constraints/` | one SDC per mode (`func`, `shift`); `constraints/f1/` F1's |
| `flow/` | floorplan, grid, scan, placement, spares, clock tree, routing, ECO, GDS, views, own checks; `flow/b0/`, `flow/l4/` and `flow/f1/` the steps and checks of B0, L4 and F1 |
| `tools/` | tool-specific include, synthesis script and hooks ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configurations of A0, A1, B0, L4 and F1, locked limits, open items |
| `release/` | manifests of releases 1.0, 1.2, 1.4, 1.5, 1.6 and 1.7 (sources, layout hashes) and the checks against them |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, sign-off excerpts, recorded figures, pictures |

## Building and testing

The test command, which CI runs, is

    make test

It checks the released sources against the manifests of releases 1.0,
1.2, 1.4, 1.5, 1.6 and 1.7, runs the model tests, the testbench with coverage and mutants through
the sign-off command, the A1 model tests and testbench on the patched RTL, the
four-state check, synthesis, the layout through placement with its
floorplan check, the scan flush, the equivalence of the placed netlist with
the RTL and the early sign-off of the placed layout, and then B0's part:
A1's testbench runs on B0's RTL held line by line to A1's runs, B0's
four-state check, each clock gate held open in a copy, and B0's layout
through placement with its floorplan, pin and window check, equivalence
and early sign-off; and last L4's part: A1's testbench runs on L4's RTL
held to A1's lines and to the cycle counts derived for four lanes, with
the bench figures against L4's limits, L4's four-state check with the pins
of all 16 macros, each of its 26 gate enables held open in a copy, and
L4's layout through placement with its floorplan check, equivalence and
early sign-off; and then F1's part: A1's testbench runs on F1's RTL at
F1's period, held to A1's lines and to the cycle table of specification
section 16.3, with the bench figures against F1's limits, F1's four-state
check, B0's gates held open, and F1's layout through placement with its
floorplan, pin and window check, equivalence and early sign-off.

`make signoff` builds every revision from a clean checkout: A0 from
synthesis to GDS with the sign-off command on `signoff/rscp.toml` and the
own checks (`check`, `check-final`, `check-routed`, `xcheck`, `scan-flush`
on the final netlist), then the A1 ECO from A0's routed database to its GDS
with the sign-off command on `signoff/rscp_a1.toml` and its own checks
(utilization, cell count, keep-out, the layers below Metal1 against A0,
equivalence with the patched RTL, scan flush), and `make views`; then B0
from its own synthesis to GDS with the sign-off command on
`signoff/rscp_b0.toml`, its own checks (floorplan, pins and window,
utilization, keep-out, cell count, scan flush, equivalence, four-state)
and `make views-b0`; then L4 the same way with `signoff/rscp_l4.toml`,
its own checks (floorplan, pins and window, utilization, keep-out, cell
count, clock figures, scan flush, equivalence, four-state, gates held
open) and `make views-l4`; then F1 the same way with `signoff/rscp_f1.toml`,
its own checks (floorplan, pins and window, utilization, keep-out, cell
count, clock figures, output paths, scan flush, equivalence, four-state,
gates held open) and `make views-f1`; and last the comparison of the layouts of A0,
A1 and B0 with releases 1.0 and 1.2. Each sign-off run leaves its log and
a short excerpt beside its folder in `build/signoff/` (B0's in
`build/b0/signoff/`, L4's in `build/l4/signoff/`). The views are GDS, LEF,
Liberty and SPEF for three corners, the netlist, one self-contained SDC
per mode and, for A1, the spare-usage list, in `build/views/a0`, `a1`,
`b0` and `l4`, each checked against its layout; the abstracts of B0 and
L4 open the monitor window.

The project needs the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD for pictures,
KLayout and its Python module for the GDS merge and the layer checks,
Python 3 with pytest, the IHP SG13G2 PDK under `$PDK_ROOT`, and the
machine's `signoff` command, whose SIGNOFF PASS alone signs the block off.
