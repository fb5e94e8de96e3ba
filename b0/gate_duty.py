#!/usr/bin/env python3
# ------------------------------------------------------------------
# gate_duty.py : clocked flops per cycle of a revision's workload
# ------------------------------------------------------------------

import argparse
import collections
import importlib.util
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Bound beside every clock gate and the top, in a copy only
MONITOR = """`timescale 1ns/1ps
module rscp_gate_duty (input wire gclk);
    longint opens = 0;
    always @(posedge gclk) opens = opens + 1;
    final $display("DUTY %m %0d", opens);
endmodule

module rscp_core_cycles (input wire clk_core);
    longint cycles = 0;
    always @(posedge clk_core) cycles = cycles + 1;
    final $display("CORE %0d", cycles);
endmodule

bind rscp_clock_gate rscp_gate_duty duty (.gclk(gclk));
bind rscp rscp_core_cycles core_cycles (.clk_core(clk_core));
"""


def load_runner():
    spec = importlib.util.spec_from_file_location("run_bench", os.path.join(ROOT, "eco", "run_bench.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def netlist_clocks(path):
    # Flops per clock net, and each clock gate's output, input and name
    text = open(path).read()
    cell = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    flops = collections.Counter()
    gates = {}
    for kind, name, body in cell.findall(text):
        pins = dict((key, value.strip()) for key, value in pin.findall(body))
        if kind.startswith("sg13g2_slgcp"):
            gates[pins["GCLK"]] = (name.lstrip("\\").rstrip(), pins["CLK"])
        elif kind.startswith(("sg13g2_df", "sg13g2_sdf")):
            flops[pins["CLK"]] += 1
    return flops, gates


def simulate(runner, design, source, folder, test):
    copy = os.path.join(folder, "copy")
    shutil.rmtree(copy, ignore_errors=True)
    for name in ("rtl", "tb"):
        shutil.copytree(os.path.join(source, name), os.path.join(copy, name))
    monitor = os.path.join(folder, "gate_duty.sv")
    with open(monitor, "w") as handle:
        handle.write(MONITOR)
    bench = [os.path.join(copy, "tb", os.path.basename(path)) for path in design["bench"]["files"]]
    rtl = sorted(os.path.join(copy, "rtl", name) for name in os.listdir(os.path.join(copy, "rtl"))
                 if name.endswith(".v"))
    files = os.path.join(folder, "duty.f")
    runner.write_list(files, bench + runner.bound_checks(bench) + [monitor] + rtl + runner.kit_models())
    log = os.path.join(folder, "test=%s.log" % test)
    status = subprocess.call([os.path.join(ROOT, "tools", "sim_run.sh"), files, design["bench"]["top"], log,
                              "+test=" + test], timeout=1800)
    # The monitor prints after BENCH PASS, so its lines are left out of the verdict
    with open(log, errors="replace") as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith(("DUTY ", "CORE "))]
    if status != 0 or not lines or lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        sys.exit("b0-gate-duty: test=%s does not pass on %s, see %s" % (test, source, log))
    opens, cycles = {}, None
    for line in open(log, errors="replace"):
        words = line.split()
        if len(words) == 3 and words[0] == "DUTY":
            path = re.sub(r"^.*?\.dut\.", "", words[1])
            opens[re.sub(r"\.duty$", "", path) + ".u_cell"] = int(words[2])
        elif len(words) == 2 and words[0] == "CORE":
            cycles = int(words[1])
    if not cycles or not opens:
        sys.exit("b0-gate-duty: no duty lines in %s" % log)
    return opens, cycles


def group(name):
    # Unit of a gate, from its instance path
    parts = name.split(".")
    return ".".join(part for part in parts[:2] if not part.startswith("u_cell"))


def measure(runner, design, source, netlist, folder, test):
    os.makedirs(folder, exist_ok=True)
    flops, gates = netlist_clocks(netlist)
    opens, cycles = simulate(runner, design, source, folder, test)
    by_name = dict((name, net) for net, (name, _) in gates.items())
    missing = sorted(set(by_name) - set(opens))
    if missing:
        sys.exit("b0-gate-duty: no duty for the clock gate %s" % missing[0])
    rows = collections.OrderedDict()
    edges = float(flops.get("clk_core", 0))
    rows["ungated"] = [flops.get("clk_core", 0), float(flops.get("clk_core", 0))]
    for net, (name, parent) in sorted(gates.items(), key=lambda item: item[1][0]):
        count = flops.get(net, 0)
        share = count * opens[name] / float(cycles)
        edges += share
        row = rows.setdefault(group(name), [0, 0.0])
        row[0] += count
        row[1] += share
    return rows, edges, cycles, sum(value for net, value in flops.items() if net != "clk_fabric")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/b0/scratch/duty")
    parser.add_argument("--test", default="workload")
    args = parser.parse_args()
    os.chdir(ROOT)
    runner = load_runner()

    revisions = [("A1", "eco/design_a1.json", "build/a1/src", "build/a1/synth/rscp.v"),
                 ("B0", "b0/design_b0.json", "build/b0/src", "build/b0/synth/rscp.v")]
    results = {}
    for name, design, source, netlist in revisions:
        for path in (design, netlist, os.path.join(source, "src.sha")):
            if not os.path.isfile(path):
                sys.exit("b0-gate-duty: %s missing" % path)
        with open(design) as handle:
            results[name] = measure(runner, json.load(handle), source, netlist,
                                    os.path.join(args.out, name.lower()), args.test)

    # Clocked core flops per cycle, by unit
    lines = ["%-24s %7s %9s %7s %9s" % ("clock of the flops", "A1", "A1 edges", "B0", "B0 edges")]
    names = list(results["A1"][0]) + [key for key in results["B0"][0] if key not in results["A1"][0]]
    for key in names:
        first = results["A1"][0].get(key, [0, 0.0])
        second = results["B0"][0].get(key, [0, 0.0])
        lines.append("%-24s %7d %9.1f %7d %9.1f" % (key, first[0], first[1], second[0], second[1]))
    lines.append("%-24s %7d %9.1f %7d %9.1f" % ("core flops, edges/cycle", results["A1"][3], results["A1"][1],
                                                results["B0"][3], results["B0"][1]))
    lines.append("test=%s: %d core cycles (A1), %d (B0)" % (args.test, results["A1"][2], results["B0"][2]))
    with open(os.path.join(args.out, "duty.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
