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
its layout of release 1.8, the one signed off at commit `43a519c`, drawn
by `make f1-picture`. The pictures of A0, B0 and L4 are linked from the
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

All five give **SIGNOFF PASS** on the layouts of release 1.8, in which
the core reset asserts in step with `clk_core` (section "Core reset"
below): A0 and A1 at commit `44745ce`, B0 at `6384aa1`, L4 at `a866854`
and F1 at `43a519c` (excerpts in `runs/signoff_*.txt`). The RTL of A0 is
that of commit `b815799` with the core reset of commit `48ec020`; A1's
RTL is A0's with the patches in `eco/`, B0's is A1's with the patches in
`b0/`, L4's is B0's with the patches in `l4/`, and F1's is B0's with the
patch in `f1/`. A0 is laid out anew with release 1.0's pins, and A1 is
again a metal-only ECO of A0's routed database.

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
| 1.8 | the commit that records its runs, [release/release_1.8.manifest](release/release_1.8.manifest) written at `dab6f15` | all five laid out anew with the core reset in step with `clk_core`: A0 and A1 `44745ce`, B0 `6384aa1`, L4 `a866854`, F1 `43a519c` | 5,028 s at `2edc7a4` (released sources equal but for F1's bench comparison script), one CI run beside it at first; SIGNOFF PASS for all five with their recorded figures, every own and view check passed (F1's skew and setup margin only as listed in `signoff/pending`), all five equal to release 1.8's manifest and releases 1.0 to 1.7 equal at their commits | PASS on all five: A0 (29 checks, 801 s), A1 (30, 912 s), B0 (29, 812 s), L4 (29, 1,116 s), F1 (29, 717 s) | [runs/release.rst](runs/release.rst) sections 19 and 20, [runs/release_checks.rst](runs/release_checks.rst) section 15, [runs/reset_mend.rst](runs/reset_mend.rst) |

## Targets and results

Each figure names the run that made it and the commit it ran on, all on
the layouts of release 1.8. "Sign-off A0" is `signoff run
signoff/rscp.toml --record` on commit `44745ce`, "sign-off A1" is
`signoff run signoff/rscp_a1.toml --record` on `44745ce`, "sign-off B0"
is `signoff run signoff/rscp_b0.toml --record` on `6384aa1`, and
"sign-off L4" is `signoff run signoff/rscp_l4.toml --record` on
`a866854` (excerpts in [runs/signoff_a0.txt](runs/signoff_a0.txt),
[runs/signoff_a1.txt](runs/signoff_a1.txt),
[runs/signoff_b0.txt](runs/signoff_b0.txt) and
[runs/signoff_l4.txt](runs/signoff_l4.txt)). The own checks ran on the
same layouts (`make signoff-own`, `a1-signoff-own`, `b0-signoff-own`,
`l4-signoff-own` and the views, at `44745ce` for A0 and A1 and `48ec020`
for B0 and L4, whose layouts did not change after it). Slack is given at
the slow, typical and fast corners in that order, and TNS is 0 in every
mode and corner of every build. A0, A1 and B0 share the limits of
`signoff/rscp.limits.toml` and `rscp_b0.limits.toml`; L4's are
`signoff/rscp_l4.limits.toml`. The figures of release 1.7's layouts
stand beside these in [runs/reset_mend.rst](runs/reset_mend.rst).

| Target | Specification | A0 | A1 | B0 | L4 | Run |
|---|---|---|---|---|---|---|
| Layout | | [runs/rscp_a0.png](runs/rscp_a0.png) | A0's | [runs/rscp_b0.png](runs/rscp_b0.png) | [runs/rscp_l4.png](runs/rscp_l4.png) | `make floorplan-picture`, `make l4-picture` |
| Power on the workload, typical | B0 and L4 at most 36.0 mW | 44.7 mW (clock 13.8 mW) | 44.7 mW | **29.3 mW** (clock 7.8 mW) | **32.9 mW** (clock 12.1 mW) | sign-off A0, A1, B0, L4 |
| Setup, func | +0 with 5% OCV, 0.22 / 0.30 ns uncertainty; B0 and L4 keep 0.5 ns for a metal-only change | +0.949 / +1.847 / +2.262 ns | +0.637 / +1.847 / +2.262 ns | +0.802 / +1.730 / +2.204 ns | +0.683 / +1.722 / +2.170 ns | sign-off A0, A1, B0, L4 |
| Setup, shift | +0 | +27.630 / +28.533 / +29.028 ns | +27.628 / +28.533 / +29.027 ns | +27.311 / +28.308 / +28.883 ns | +27.186 / +28.214 / +28.783 ns | sign-off A0, A1, B0, L4 |
| Hold, func and shift | +0, 0.05 ns uncertainty | +0.295 / +0.189 / +0.101 ns | +0.295 / +0.189 / +0.101 ns | +0.281 / +0.189 / +0.100 ns | +0.255 / +0.187 / +0.112 ns | sign-off A0, A1, B0, L4 |
| `clk_core` insertion and skew by sign-off, slow | B0 within A0's 1.788 and 0.183 ns of release 1.0; L4 at most 2.0 ns and 0.20 ns over register clock pins | 1.560 ns, 0.156 ns | 1.561 ns, 0.156 ns | 1.736 ns, **0.302 ns (listed)** | 1.863 ns, 0.262 ns; over register clock pins mean 1.740 ns, skew 0.197 ns; SRAM leads 0.714 to 0.986 ns | sign-off A0, A1, B0, L4; `make l4-clock` |
| Result and interrupt flops, slow | L4 at most A0's 1.788 ns | (reference) | | | latest 1.695 ns | `make l4-clock` |
| Placed timing | WNS no worse than -0.36 ns | 0.00 ns, TNS 0 | A0's placement | 0.00 ns, TNS 0 | 0.00 ns, TNS 0 | `make place`, `make b0-place`, `make l4-place` |
| Die area | A0 to B0 at most 3,171,400 um2; L4 at most 4,250,000 um2 | 2,056.32 x 1,542.24 um, 3,171,340 um2 | same outline | A0's outline | 2,378.88 x 1,784.16 um, 4,244,303 um2 | sign-off A0, A1, B0, L4 |
| Utilization | 53% within one point | 52.5% routed | 52.5% | 52.1% | 53.0% | `make signoff-own`, `a1-signoff-own`, `b0-check-final`, `l4-check-final` |
| Region utilization | within 60% | 58.9% at most | 58.9% at most | 58.9% at most | 59.5% at most | same |
| Pins, drop-in for A0 | A0: release 1.0's pins; B0: outline, every pin and supply pin equal to A0's | 247 pins placed as release 1.0's abstract has them | (frozen) | equal | not a drop-in (own outline; every pin on its A0 name, side and layer) | `make floorplan`, `make views`, `make b0-check`, `make views-b0`, `make l4-check` |
| Monitor window | B0 and L4: at least 20 x 20 um free of Metal4, Metal5, TopMetal1 | none (known limit) | none | 28.8 x 28.8 um at x 705.6, y 756.0 um, no shape | 28.8 x 28.8 um at x 792.0, y 878.4 um, no shape | `make b0-check-routed`, `make l4-check-routed`, views |
| Estimation of one set | at most 26,000 cycles | 20,660 (workload) | 20,660 | 20,660 | **10,348** | sign-off bench; `make b0-compare`, `make l4-compare` |
| Estimation, every cell reloading its slice | at most 26,000 cycles | 36,256 worst (**missed**, as derived for two lanes) | 36,256 | 36,256 | **18,146 worst** | sign-off bench |
| Whole set | at most 120,000 cycles | 29,013 (workload), 44,609 (worst) | 29,013, 44,609 | 29,013, 44,609 | 18,701, 26,499 | sign-off bench |
| Placed cells | planned 70,100 within 4% (B0 68,700, L4 95,200) | 68,900 | 68,900 (no cell added) | 68,826 | 95,220 | `make check-routed`, `b0-check-routed`, `l4-check-routed` |
| Spare cells | 3%, every logic cell within 100 um | 3.16%, 167 groups, 91.3 um | spares used for the rounding and the flag, listed in [eco/spare_usage.rst](eco/spare_usage.rst) | 3.23%, 170 groups | 3.18%, 223 groups, 96.0 um | own checks; `make a1-spares` |
| Keep-out | 150 x 150 um at 0.35 W, no cell or Metal1-Metal3 | 0 shapes | 0 shapes | 0 shapes | 0 shapes | own checks |
| Static IR drop | within 2% per rail | 0.272% VDD, 0.238% VSS | 0.272% VDD, 0.238% VSS | 0.145% VDD, 0.152% VSS | 0.311% VDD, 0.208% VSS | sign-off A0, A1, B0, L4 |
| DRC, LVS | clean, no waiver | 0 of 590 rules; LVS clean | same | same | same | sign-off A0, A1, B0, L4 |
| Router markers, antennas | none | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | sign-off A0, A1, B0, L4 |
| Equivalence | netlist equal to the RTL | placed and routed EQUIVALENT | EQUIVALENT to the patched RTL | placed and routed EQUIVALENT | placed and routed EQUIVALENT | `make eq-place`, `make a1-eq`, `b0-signoff-own`, `l4-signoff-own` |
| Change below Metal1 | none in A1 | (base) | 10 of 10 layers below Metal1 equal to A0's | (full-layer) | (full-layer) | `make a1-check-layers`; sign-off A1 |
| Scan | 9 chains, core chains within 5%, flushed | 8 x 1,085-1,086 and 110 flops, 0 mismatches | same chains, 0 mismatches | 8 x 1,089-1,090 and 114 flops, 0 mismatches | 8 x 1,330-1,331 and 114 flops, 0 mismatches | own checks (scan flush on the final netlist) |
| Coverage | 90% lines and branches | 99.83% and 99.01% | 99.84% and 99.02% | 99.84% and 99.02% | 99.62% and 98.31% | sign-off A0, A1, B0, L4 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 28 of 30, 18 of 20 | 28 of 30, 17 of 20 | sign-off A0, A1, B0, L4 |
| Gates held open | B0 and L4: each gate's assertion fires | - | - | 15 of 15 enable nets caught | 26 of 26 enable nets caught | `make b0-gate-open`, `make l4-gate-open` |
| SRAM inputs under a core reset | change only at `clk_core` edges | 0 changes between edges over 25 resets | 0 | 0 | 0 | `make sram-edges-revisions` ([runs/sram_edges.rst](runs/sram_edges.rst)) |

The sign-off figures of A0 and B0 of release 1.7 side by side are in
[runs/b0_compare.rst](runs/b0_compare.rst), and those of B0 and L4, with
the set cycles of every testbench run, in
[runs/l4_compare.rst](runs/l4_compare.rst).

## Speed grade F1

F1's figures are listed below against B0's, for its layout of release 1.8
beside that of release 1.7. "Sign-off F1" is `signoff run
signoff/rscp_f1.toml --record` on commit `43a519c`, clean tree
([runs/signoff_f1.txt](runs/signoff_f1.txt)), and F1's own checks ran on
the same layout (`make f1-signoff-own`, `make views-f1`); release 1.7's
figures are those of its sign-off at `3abd743`. Every sign-off figure of
release 1.7 is in [runs/f1_compare.rst](runs/f1_compare.rst), its path
classes, fixes and routed round in [runs/f1_timing.rst](runs/f1_timing.rst),
its layout and the attempts on it in [runs/f1_layout.rst](runs/f1_layout.rst)
and [runs/f1_tree_spend.rst](runs/f1_tree_spend.rst), and its power by
class in [runs/power_f1.rst](runs/power_f1.rst). F1's limits are
`signoff/rscp_f1.limits.toml`: B0's with `clk_core` at 6.1035 ns, a 1.0 ns
slew limit and a ceiling of 143,000 cells.

| Target | Specification | B0 (release 1.8) | F1, release 1.7 | F1, release 1.8 | Run |
|---|---|---|---|---|---|
| Layout | | [runs/rscp_b0.png](runs/rscp_b0.png) | (release 1.7's picture) | picture above | `make f1-picture` |
| Setup, func, slow / typ / fast | +0, with 0.5 ns kept in hand at the slow corner | +0.802 / +1.730 / +2.204 ns | +0.544 / +1.045 / +1.338 ns | **+0.329** (listed) / +0.949 / +1.269 ns | sign-off B0, F1 |
| Setup, shift | +0 | +27.311 / +28.308 / +28.883 ns | +27.143 / +28.239 / +28.804 ns | +26.989 / +28.112 / +28.736 ns | sign-off B0, F1 |
| Hold, func and shift | +0 | +0.281 / +0.189 / +0.100 ns | +0.284 / +0.199 / +0.115 ns | +0.308 / +0.167 / +0.091 ns | sign-off B0, F1 |
| Slew | every data edge within 1.0 ns (F1) | library's 2.5 ns | within 1.0 ns | within 1.0 ns | sign-off F1 (electrical) |
| `clk_core` insertion and skew, slow | within A0's 1.788 and 0.183 ns | 1.736 ns, 0.302 ns by sign-off | 1.913 ns by sign-off, 1.775 ns over register clock pins; skew 0.229 ns (0.190 ns by sign-off) | 1.719 ns by sign-off, 1.601 ns over register clock pins; skew **0.286 ns** (listed; 0.305 ns by sign-off) | sign-off; `make f1-clock` |
| Result and interrupt registers, slow | within A0's 1.788 ns | | 1.777 to 1.828 ns | latest 1.565 ns | `make f1-clock` |
| SRAM leads, slow | within each macro's derived band | | 0.820 to 1.038 ns | 0.608 to 1.024 ns | `make f1-clock` |
| Output paths | registered beside the pin, no cell but the port buffer | | each of the 34 paths holds its port buffer alone | each of the 34 paths holds its port buffer alone (`sg13g2_buf_1`), latest clock-to-output 2.307 ns slow, branch hold at least +0.194 ns fast | `make f1-port-paths` |
| Power on the workload, typical | at most 36.0 mW; at most 34.12 mW, B0's energy per cycle | 29.27 mW | 33.65 mW, 205.4 pJ per cycle | **33.06 mW**, 201.8 pJ per cycle (clock 8.53 mW by sign-off) | sign-off B0, F1 |
| Utilization, regions | 52 to 54%, regions within 60% | 52.1%, 58.9% | 54.04% (listed), east gap 63.0% (listed) | 53.7%; street S 55.9%, band 58.8%, street N 57.5%, west gap 55.6%, east gap 61.6% (within the own check's two points over 60%) | `make f1-check-final` |
| Spare cells | 3%, every logic cell within 100 um | 3.23%, 170 groups | 3.08%, 168 groups | 3.19%, 173 groups, 94.6 um | `make f1-check-final` |
| Placed cells | within 4% of the derived plan | 68,826 (plan 68,700) | 71,887 (plan 70,600) | 71,282 (plan 70,600) | `make f1-check-routed` |
| Estimation of one set | at most 26,000 cycles | 20,660 | 20,660 | 20,660 | sign-off bench, `make f1-compare` |
| Whole set | at most 120,000 cycles | 29,013 | 29,012 | 29,012 | sign-off bench |
| Drop-in, window, keep-out | B0's outline, pins, straps | (reference) | equal; window and keep-out clean | equal (247 pins of release 1.0); window and keep-out clean | `make f1-check f1-check-routed`, `make views-f1` |
| IR drop | within 2% | 0.145% VDD, 0.152% VSS | 0.152% VDD, 0.154% VSS | 0.143% VDD, 0.172% VSS | sign-off B0, F1 |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 18 of 20; 99.84%, 99.02% | 28 of 30, 18 of 20; 99.84%, 99.23% | 28 of 30, 18 of 20; 99.84%, 99.04% | sign-off B0, F1 |
| Equivalence, scan | as B0 | pass | placed and routed EQUIVALENT, 9 chains flushed | routed EQUIVALENT, 9 chains of 1,090-1,091 and 112 flops flushed | `make f1-eq f1-scan-flush` |

F1's RTL is B0's with one patch (`f1/01_result_ready_path.patch`): the
result port's next word is chosen from registers, with `res_ready` as the
last select. Its layout steps are those of release 1.7 (each output
register drives its pin through its port buffer alone, port buffers stand
at their pins before the spare step, scan chains in tree-leaf order, hold
repair 0.05 ns past the uncertainty with the SRAM inputs' 0.10 ns, tree
nets with SRAM taps sized back, one repair round on the routed layout),
with both resets of the synchronizer built as placed trees. The open
items of F1 stand in `signoff/pending`: the setup margin, the skew, the
cycle table read from the runs, and B0's four mutant survivors.

## Core reset

The core reset is specified in section 7.2 of the specification and in
sections 2.2 and 8.2 of the interface. `make sram-edges-revisions` checks
on every revision that no SRAM input moves between `clk_core` edges when
`rst_core_n` falls ([runs/sram_edges.rst](runs/sram_edges.rst)).

## Closed and open

Closed:

- The core reset asserts in step with `clk_core` (section Core reset).
  `make sram-edges-revisions` asserts between edges during spectra writes,
  captures and sets on every revision and finds no SRAM input that moves
  between edges, where the RTL before the change moved 192 of them over
  25 resets (`make sram-edges-before`). All five builds were laid out
  anew with it (release 1.8), A0 with release 1.0's pins and A1 again as
  a metal-only ECO of A0; the run record is
  [runs/reset_mend.rst](runs/reset_mend.rst).
- All five builds sign off at every target of their locked limits, the
  power goal of 36.0 mW of B0 and L4 and L4's 26,000 cycles for every set
  included, and their own checks pass.
- The planned size is 70,100 placed cells within 4%, derived per unit from
  the measured synthesis and per layout class in section 8.6 of the
  specification. The first estimate of about 31,000 left out that the
  correlator array alone synthesizes to about 25,400 cells and the two
  lanes to about 20,500. The routed count of release 1.8, 68,900, holds to
  the plan.
- The layout's additions are given by class in
  [runs/layout_cells.rst](runs/layout_cells.rst). The closure run
  ([runs/closure.rst](runs/closure.rst)) replaced the 1,779-cell scan-enable
  chain with a 1,268-buffer tree, took 412 hold buffers out by leading the
  SRAM clocks by 0.8 ns, and restored the routed setup margin from +0.208
  to +0.662 ns by keeping 0.5 ns in hand at repair.
- Revision A1 is a scripted metal-only ECO of A0's routed database
  ([runs/a1_eco.rst](runs/a1_eco.rst); on release 1.8's A0 layout, see
  [runs/reset_mend.rst](runs/reset_mend.rst)), with its spare-usage list in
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
- The rebuilt layouts of all five builds equal release 1.8's manifest
  (`make release-layouts` in `make signoff`), and CI holds the RTL,
  patches, testbench, directed cases and the held layout steps and
  sign-off configurations to it (`make release-sources`). Every revision
  of releases 1.0 to 1.7 is replaced by release 1.8 (release 1.4's L4 by
  1.5 and release 1.6's F1 by 1.7 before), and its files are compared
  with its release's commit by `make release-history` in `make signoff`,
  since a shallow checkout may lack them
  ([runs/release_checks.rst](runs/release_checks.rst) sections 10, 11, 14
  and 15).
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
- B0's `clk_core` skew at the slow corner is 0.302 ns by sign-off's
  measure on release 1.8's layout, over A0's 0.183 ns of release 1.0,
  where the plan keeps it within A0's (release 1.7's layout read 0.177
  ns); its insertion, 1.736 ns, now meets A0's 1.788 ns. Each gated
  register waits for its gate, and the lanes' nested gates set the deepest
  branch. The tree attempts on earlier layouts are recorded in
  [runs/b0_layout.rst](runs/b0_layout.rst); none was made on this one. The
  chip's tree must use B0's timing models.
- In release 1.5's layout L4 had 757 hold buffers on SRAM inputs against
  678 in release 1.4's layout and 570 in release 1.3's (not counted on
  release 1.8's layout), and 35 of its 287 clock gates still
  drive registers spread over more than 600 um
  ([runs/l4_gate_spans.rst](runs/l4_gate_spans.rst)). Its setup slack at
  the slow corner, +0.683 ns in release 1.8, keeps 0.5 ns in hand. In release 1.5's layout the clock network drew
  11.8 mW against release 1.3's 10.4 mW: the split's gates take 0.5 mW and the SRAM branches' extra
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
- Sign-off's `rtl` check proves all but 379 (A0), 376 (A1), 361 (B0),
  687 (L4, of 35,209) and 370 (F1) compare points in the recorded runs of
  release 1.8; those, the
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
- A1 costs 0.31 ns of setup margin against A0 in release 1.8 (+0.949 to
  +0.637 ns). On release 1.0's layout the cause was a drive-1 spare NAND2
  on the 0.12 pF carry net of lane 0 that a drive-2 NOR2 drove in A0; on
  release 1.8's layout it was not traced.
- The process monitor in A0's and A1's keep-out has no assured path to
  TopMetal2 (known limit in the integration notes); B0 fixes it.
- No chip-level flow has read the views yet.
- F1's layout of release 1.8 keeps +0.329 ns of setup at the slow corner,
  0.17 ns short of the 0.5 ns kept in hand for a metal-only change (lane
  0's `bank_a` read into its register, whose macro clock leads by 0.60
  ns), and its `clk_core` skew over the register clock pins is 0.286 ns
  against A0's 0.183 ns; both are listed in `signoff/pending` and were not
  worked on this layout. Its insertion, result registers, utilization and
  regions now meet their targets, the east row-end gap at 61.6% within
  the own check's allowance over 60%.
- The SRAM check of the core reset runs in RTL simulation, where a
  flop's output changes at the clock edge itself; no gate-level run with
  delays was made, and the reset was not driven in `test_mode` nor as a
  pulse shorter than one `clk_core` period in that check (the testbench's
  `short_resets` run drives short pulses without the SRAM check).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of A0, one module per file, top `rscp` |
| `eco/` | A1 patches to the RTL, model and testbench, the A1 testbench parts, the spare-usage list |
| `b0/` | B0 patches to A1's RTL (clock gating), B0's build, bench comparison, gate and four-state checks |
| `l4/` | L4 patches to B0's RTL (four lanes, power gating, tap gates, clock gate split), L4's build, bench comparison against the derived cycles, gate and four-state checks |
| `f1/` | F1's patch to B0's RTL, F1's build and bench comparison |
| `tb/` | top-level testbench, bound assertions, four-state check, scan flush |
| `bench/` | directed cases of their own: SRAM inputs under core resets between clock edges, AHB reset on the edge that raises the request |
| `model/` | bit-exact reference model, case generator, model tests |
| `tests/cases/` | generated stimulus and expected records |
| `constraints/` | one SDC per mode (`func`, `shift`); `constraints/f1/` F1's |
| `flow/` | floorplan, grid, scan, placement, spares, clock tree, routing, ECO, GDS, views, own checks; `flow/b0/`, `flow/l4/` and `flow/f1/` the steps and checks of B0, L4 and F1 |
| `tools/` | tool-specific include, synthesis script and hooks ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configurations of A0, A1, B0, L4 and F1, locked limits, open items |
| `release/` | manifests of releases 1.0, 1.2, 1.4, 1.5, 1.6, 1.7 and 1.8 (sources, layout hashes) and the checks against them |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, sign-off excerpts, recorded figures, pictures |

## Building and testing

The test command, which CI runs, is

    make test

It checks the released sources against the manifests of releases 1.0,
1.2, 1.4, 1.5, 1.6, 1.7 and 1.8, runs the model tests, the testbench with coverage and mutants through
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
floorplan, pin and window check, equivalence and early sign-off; and last
the directed cases of `bench/` on every revision's RTL: the SRAM inputs
under core resets between clock edges (`make sram-edges-revisions`) and
the AHB reset on the edge that raises the request with the bound
assertions (`make ahb-reset-edge ahb-reset-edge-revisions`). That each
case fails on the input it guards against is shown by `make
sram-edges-before` (the RTL of `9004968`) and by `make ahb-reset-edge
PROBES=build/ahb_reset_edge/old_probes.sv` (the assertions of `602befc`);
both read git history, so they stay out of `make test`.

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
gates held open) and `make views-f1`; and last the comparison of the layouts of all
five builds with release 1.8's manifest. Each sign-off run leaves its log and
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
