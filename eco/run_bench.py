#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_bench.py : A1 testbench runs on the patched RTL
# ------------------------------------------------------------------

import argparse
import glob
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = ["sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              "sg13g2_stdcell/verilog/sg13g2_udp.v"]


def kit_models():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    paths = [os.path.join(kit, model) for model in KIT_MODELS]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        sys.exit("a1-bench: missing %s" % missing[0])
    return paths


def write_list(path, files):
    with open(path, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        for name in files:
            handle.write(name + "\n")


def passed(log, status):
    # as sign-off judges a run: exit 0, no BENCH FAIL, BENCH PASS last
    with open(log, errors="replace") as handle:
        lines = [line.strip() for line in handle if line.strip()]
    return status == 0 and lines and lines[-1] == "BENCH PASS" \
        and not any(line.startswith("BENCH FAIL") for line in lines)


def bound_checks(bench_files):
    # Assertions bound into the RTL may not sit in the sign-off bench, which
    # must not reach inside the design, so they are taken from the file list
    # of the four-state check, which runs the same bench.
    folder = os.path.dirname(bench_files[0])
    listed = os.path.join(folder, "xcheck.f")
    if not os.path.isfile(listed):
        return []
    names = set(os.path.basename(path) for path in bench_files)
    with open(listed) as handle:
        entries = [line.strip() for line in handle if line.strip().startswith("tb/")]
    return [os.path.join(folder, os.path.basename(entry)) for entry in entries
            if os.path.basename(entry) not in names]


def run(files, top, log, plusargs):
    command = [os.path.join(ROOT, "tools", "sim_run.sh"), files, top, log] + plusargs
    status = subprocess.call(command)
    if passed(log, status):
        print("a1-bench %s: pass" % os.path.basename(log)[:-4])
        return True
    print("a1-bench %s: FAIL (exit %d), see %s" % (os.path.basename(log)[:-4], status, log))
    with open(log, errors="replace") as handle:
        for line in [line for line in handle if "BENCH FAIL" in line or "rror" in line][:5]:
            print("  " + line.rstrip())
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="eco/design_a1.json")
    parser.add_argument("--out", default="build/a1/bench")
    parser.add_argument("--at-design-period", action="store_true",
                        help="run clk_core at the design file's period, not the testbench's default")
    args = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)

    with open(args.design) as handle:
        design = json.load(handle)
    rtl = sorted(path for pattern in design["files"] for path in glob.glob(pattern))
    bench = design["bench"]
    if not rtl or not all(os.path.isfile(path) for path in bench["files"]):
        sys.exit("a1-bench: sources of %s missing, run make a1-src" % args.design)
    models = kit_models()

    # Top-level runs, one for each entry of the design's bench
    top_list = os.path.join(args.out, "top.f")
    write_list(top_list, bench["files"] + bound_checks(bench["files"]) + rtl + models)
    # A speed grade runs its bench at its own core period, as sign-off does
    extra = []
    if args.at_design_period:
        periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"]
        if len(periods) != 1:
            sys.exit("a1-bench: %s gives no single clk_core period" % args.design)
        extra = ["+period_ns=%s" % periods[0]]
    results = []
    for entry in bench["plusargs"]:
        plusargs = entry.split() + extra
        name = ",".join(word.lstrip("+") for word in plusargs if word.startswith("+test="))
        results.append(run(top_list, bench["top"], os.path.join(args.out, name + ".log"), plusargs))

    # Register unit, with corr_sat driven directly
    bench_dir = os.path.dirname(bench["files"][0])
    regs = [path for path in rtl if os.path.basename(path) in ("rscp_regs.v", "rscp_clock_gate.v")]
    unit_list = os.path.join(args.out, "unit.f")
    write_list(unit_list, [os.path.join(bench_dir, "rscp_regs_tb.sv")] + regs + models)
    results.append(run(unit_list, "rscp_regs_tb", os.path.join(args.out, "unit=regs.log"), []))

    print("a1-bench: %d of %d runs pass" % (sum(results), len(results)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
