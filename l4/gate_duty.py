#!/usr/bin/env python3
# ------------------------------------------------------------------
# gate_duty.py : clocked flops per cycle, B0 against L4
# ------------------------------------------------------------------

import argparse
import importlib.util
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

REVISIONS = [("B0", "b0/design_b0.json", "build/b0/src", "build/b0/synth/rscp.v"),
             ("L4", "l4/design_l4.json", "build/l4/src", "build/l4/synth/rscp.v")]


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, os.path.join(ROOT, path))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def fabric_groups(duty, netlist):
    # Units of the clock gates that clk_fabric feeds
    _, gates = duty.netlist_clocks(netlist)
    return set(duty.group(name) for name, parent in gates.values() if parent == "clk_fabric")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/l4/scratch/duty")
    parser.add_argument("--test", default="workload")
    args = parser.parse_args()
    os.chdir(ROOT)
    runner = load("run_bench", "eco/run_bench.py")
    duty = load("gate_duty", "b0/gate_duty.py")

    results = {}
    fabric = {}
    for name, design, source, netlist in REVISIONS:
        for path in (design, netlist, os.path.join(source, "src.sha")):
            if not os.path.isfile(path):
                sys.exit("l4-gate-duty: %s missing" % path)
        with open(design) as handle:
            results[name] = duty.measure(runner, json.load(handle), source, netlist,
                                         os.path.join(args.out, name.lower()), args.test)
        fabric[name] = fabric_groups(duty, netlist)

    # B0's method adds the flops behind the AHB slave's gates to the core
    # edges, so they are taken out and listed apart
    core = {}
    for name, (rows, edges, cycles, count) in results.items():
        gated = [rows[key] for key in fabric[name] if key in rows]
        core[name] = (edges - sum(row[1] for row in gated), count - sum(row[0] for row in gated))

    # Clocked core flops per cycle, by unit
    lines = ["%-30s %7s %9s %7s %9s" % ("clock of the flops", "B0", "B0 edges", "L4", "L4 edges")]
    names = list(results["B0"][0]) + [key for key in results["L4"][0] if key not in results["B0"][0]]
    for key in [key for key in names if key not in fabric["B0"] | fabric["L4"]]:
        first = results["B0"][0].get(key, [0, 0.0])
        second = results["L4"][0].get(key, [0, 0.0])
        lines.append("%-30s %7d %9.1f %7d %9.1f" % (key, first[0], first[1], second[0], second[1]))
    lines.append("%-30s %7d %9.1f %7d %9.1f" % ("core flops, edges/cycle", core["B0"][1], core["B0"][0],
                                                core["L4"][1], core["L4"][0]))

    # Gated clk_fabric flops, with their gate's openings per core cycle
    for key in [key for key in names if key in fabric["B0"] | fabric["L4"]]:
        first = results["B0"][0].get(key, [0, 0.0])
        second = results["L4"][0].get(key, [0, 0.0])
        lines.append("%-30s %7d %9.1f %7d %9.1f" % (key + " (fabric)", first[0], first[1], second[0], second[1]))
    lines.append("test=%s: %d core cycles (B0), %d (L4)" % (args.test, results["B0"][2], results["L4"][2]))
    with open(os.path.join(args.out, "duty.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
