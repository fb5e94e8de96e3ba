#!/usr/bin/env python3
# ------------------------------------------------------------------
# receiver_stalls.py : receiver stalls of A1's runs moved to four lanes
# ------------------------------------------------------------------

import argparse
import glob
import importlib.util
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROBE = "l4/rscp_ready_probe.sv"

# Run, reloads a stream, and the set cycles of A1 with res_ready held high
RUNS = [("spread", 7), ("thresh", 0), ("backpressure", 0)]
WORDS = 32
STALL_CYCLES = 70000
STALL_STEP = 1000
MODE_RANDOM = 2
MODE_SPANS = 3


def two_lane_cycles(reloads):
    return 20660 + 2228 * reloads


def earlier_by(reloads):
    # The estimator of two lanes runs two rounds, that of four lanes one
    return (20625 + 2228 * reloads) - (10313 + 1114 * reloads)


def load_runner():
    spec = importlib.util.spec_from_file_location("run_bench", os.path.join(ROOT, "eco", "run_bench.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_cycles(log):
    rows = []
    text = []
    with open(log, errors="replace") as handle:
        for line in handle:
            if line.startswith("READY "):
                rows.append([int(word) for word in line.split()[1:]])
            else:
                text.append(line.rstrip("\n"))
    return rows, text


def first_offer(rows):
    # Index and cycle of the first word that the result port offers
    for index, row in enumerate(rows):
        if row[2] == 1:
            return index
    return None


def stalls_from(rows, index):
    # Every cycle from the first offer on holds a word, so the words go in
    # the first 32 cycles with res_ready high.
    accepted = 0
    cycles = 0
    while accepted < WORDS:
        if index + cycles >= len(rows):
            return None
        accepted += rows[index + cycles][1]
        cycles += 1
    return cycles - WORDS


def random_run(name, reloads, rows, text):
    figures = [line for line in text if re.search(r"SET_CYCLES \d+, TOTAL_CYCLES \d+", line)]
    if len(figures) != 1:
        return None, "%s: no SET_CYCLES line in A1's run" % name
    set_cycles = int(re.search(r"SET_CYCLES (\d+)", figures[0]).group(1))
    index = first_offer(rows)
    if index is None or rows[index][4] != MODE_RANDOM:
        return None, "%s: no word offered with the receiver at random" % name
    stalls = stalls_from(rows, index)
    if stalls != set_cycles - two_lane_cycles(reloads):
        return None, "%s: %s stalls by the rule, but A1's SET_CYCLES %d gives %d" % (
            name, stalls, set_cycles, set_cycles - two_lane_cycles(reloads))
    shift = earlier_by(reloads)
    moved = stalls_from(rows, index - shift)
    line = "%-12s r %d, first word at cycle %d (A1) and %d (four lanes), stalls %d (A1) and %d (four lanes)" % (
        name, reloads, rows[index][0], rows[index - shift][0], stalls, moved)
    return moved, line


def backpressure_run(name, reloads, rows, text):
    figures = [line for line in text if re.search(r"backpressure: TOTAL_CYCLES \d+, measured \d+", line)]
    if len(figures) != 1:
        return None, "%s: no TOTAL_CYCLES line in A1's run" % name
    measured = int(re.search(r"measured (\d+)", figures[0]).group(1))
    index = first_offer(rows)
    last = [row[0] for row in rows if row[4] == MODE_SPANS and row[3] == WORDS and row[1] == 1]
    if index is None or not last:
        return None, "%s: no offered word or no last word in the spans" % name
    start = last[0] - measured

    # The bench sees the first word one edge after the port shows it, then
    # waits in steps of 1,000 cycles until 70,000 have passed since START.
    def stall_end(offer_cycle):
        cycle = offer_cycle + 1
        while cycle - start < STALL_CYCLES:
            cycle += STALL_STEP
        return cycle

    shift = earlier_by(reloads)
    end_two = stall_end(rows[index][0])
    end_four = stall_end(rows[index][0] - shift)
    moved = measured - (end_two - end_four)
    line = "%-12s first word at cycle %d (A1) and %d (four lanes), stall ends at %d and %d, " \
           "last word %d (A1) and %d (four lanes) after START" % (
               name, rows[index][0], rows[index][0] - shift, end_two, end_four, measured, moved)
    return moved, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="eco/design_a1.json")
    parser.add_argument("--out", default="build/l4/derive")
    args = parser.parse_args()
    os.chdir(ROOT)
    runner = load_runner()
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    rtl = sorted(path for pattern in design["files"] for path in glob.glob(pattern))
    if not rtl or not all(os.path.isfile(path) for path in bench["files"]):
        sys.exit("l4-stalls: sources of %s missing, run make a1-src" % args.design)
    os.makedirs(args.out, exist_ok=True)
    files = os.path.join(args.out, "top.f")
    runner.write_list(files, bench["files"] + runner.bound_checks(bench["files"]) + [PROBE]
                      + rtl + runner.kit_models())

    lines = []
    failed = False
    for name, reloads in RUNS:
        log = os.path.join(args.out, "test=%s.log" % name)
        status = subprocess.call([os.path.join(ROOT, "tools", "sim_run.sh"), files, bench["top"], log,
                                  "+test=" + name])
        rows, text = read_cycles(log)
        kept = [line.strip() for line in text if line.strip()]
        if status != 0 or not kept or kept[-1] != "BENCH PASS" or not rows:
            lines.append("%-12s FAIL, A1's run with the probe does not pass, see %s" % (name, log))
            failed = True
            continue
        if name == "backpressure":
            moved, line = backpressure_run(name, reloads, rows, text)
        else:
            moved, line = random_run(name, reloads, rows, text)
        if moved is None:
            line = "%-12s FAIL, %s" % (name, line)
            failed = True
        lines.append(line)

    lines.append("l4-stalls: %s" % ("FAIL" if failed else "every run derived"))
    with open(os.path.join(args.out, "stalls.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
