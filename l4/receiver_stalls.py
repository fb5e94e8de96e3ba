#!/usr/bin/env python3
# ------------------------------------------------------------------
# receiver_stalls.py : receiver and bus cycles moved to four lanes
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

# Run and reloads a stream
RUNS = [("spread", 7), ("thresh", 0), ("backpressure", 0)]
WORDS = 32
STALL_CYCLES = 70000
STALL_STEP = 1000
MODE_RANDOM = 2
MODE_SPANS = 3

# The simulator's time step is 1 ps, so the core clock toggles every
# 3.617 ns and its period is 7.234 ns, not 7.2338 ns.
CORE_HALF_PS = 3617
CORE_PS = 2 * CORE_HALF_PS
FABRIC_PS = 10000
DRIVE_PS = 1000

# Bus transfers of the backpressure run between the end of its stall and
# the receiver's spans: START, STATUS, ARM, STATUS, four accesses refused
# with ERROR, the W1C of STATUS, STATUS, CTRL and INT_MASK.
REFUSED_TRANSFERS = "OOOOEEEEOOOO"
PHASE_SEEDS = 97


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


# ------------------------------------------------------------------
# Bus crossing
# ------------------------------------------------------------------

def core_edge(cycle):
    return CORE_HALF_PS + CORE_PS * (cycle - 1)


def first_core_after(time):
    cycle = max(1, (time - CORE_HALF_PS) // CORE_PS + 1)
    while core_edge(cycle) <= time:
        cycle += 1
    return cycle


def bus_cycles(fabric_delay_ps, stall_end, transfers):
    # Core cycles from the stall's end to the receiver's first cycle in
    # spans. Each transfer: the slave raises req two fabric edges after the
    # master takes it, req_sync needs two core edges, the bridge starts on
    # the third and acknowledges on the fifth, ack_sync needs two fabric
    # edges and the slave answers on the third. The next req waits until
    # ack_sync has fallen again.
    first_fabric = fabric_delay_ps + FABRIC_PS // 2

    def fabric_edge(index):
        return first_fabric + FABRIC_PS * index

    def first_fabric_after(time):
        index = max(0, (time - first_fabric) // FABRIC_PS)
        while fabric_edge(index) <= time:
            index += 1
        return index

    taken = first_fabric_after(core_edge(stall_end))
    ack_low = -1
    for kind in transfers:
        raised = max(taken + 2, ack_low + 1)
        acked = first_core_after(fabric_edge(raised)) + 4
        answered = first_fabric_after(core_edge(acked)) + 2
        finished = answered + (2 if kind == "E" else 1)
        ack_fall = first_core_after(fabric_edge(answered)) + 2
        ack_low = first_fabric_after(core_edge(ack_fall)) + 1
        taken = finished + 1
    return first_core_after(fabric_edge(taken) - DRIVE_PS) - stall_end


# ------------------------------------------------------------------
# Probe logs
# ------------------------------------------------------------------

def simulate(files, top, log, plusargs):
    status = subprocess.call([os.path.join(ROOT, "tools", "sim_run.sh"), files, top, log] + plusargs)
    rows = []
    text = []
    with open(log, errors="replace") as handle:
        for line in handle:
            if line.startswith("READY "):
                rows.append([int(word) for word in line.split()[1:]])
            else:
                text.append(line.rstrip("\n"))
    kept = [line.strip() for line in text if line.strip()]
    passed = status == 0 and bool(kept) and kept[-1] == "BENCH PASS" and bool(rows)
    return passed, rows, text


def first_offer(rows):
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
        return None, "no SET_CYCLES line in A1's run"
    set_cycles = int(re.search(r"SET_CYCLES (\d+)", figures[0]).group(1))
    index = first_offer(rows)
    if index is None or rows[index][4] != MODE_RANDOM:
        return None, "no word offered with the receiver at random"
    stalls = stalls_from(rows, index)
    if stalls != set_cycles - two_lane_cycles(reloads):
        return None, "%s stalls by the rule, but A1's SET_CYCLES %d gives %d" % (
            stalls, set_cycles, set_cycles - two_lane_cycles(reloads))
    shift = earlier_by(reloads)
    moved = stalls_from(rows, index - shift)
    line = "%-12s r %d, first word at cycle %d (A1) and %d (four lanes), stalls %d (A1) and %d (four lanes)" % (
        name, reloads, rows[index][0], rows[index - shift][0], stalls, moved)
    return moved, line


def stall_parts(rows, text):
    # Fabric delay, first offered word, START, end of the stall, first
    # cycle in spans and last word of a backpressure run
    delay = re.search(r"delayed (\d+)\.(\d) ns", "\n".join(text))
    figures = [line for line in text if re.search(r"backpressure: TOTAL_CYCLES \d+, measured \d+", line)]
    index = first_offer(rows)
    spans = [row[0] for row in rows if row[4] == MODE_SPANS]
    last = [row[0] for row in rows if row[4] == MODE_SPANS and row[3] == WORDS and row[1] == 1]
    if not delay or len(figures) != 1 or index is None or not spans or not last:
        return None
    measured = int(re.search(r"measured (\d+)", figures[0]).group(1))
    start = last[0] - measured
    return {"delay": int(delay.group(1)) * 1000 + int(delay.group(2)) * 100, "offer": rows[index][0],
            "start": start, "end": stall_end(rows[index][0], start), "spans": spans[0], "last": last[0],
            "measured": measured}


def stall_end(offer, start):
    # The bench sees the first word one edge after the port shows it, then
    # waits in steps of 1,000 cycles until 70,000 have passed since START.
    cycle = offer + 1
    while cycle - start < STALL_CYCLES:
        cycle += STALL_STEP
    return cycle


def backpressure_run(reloads, parts, seeded):
    # The crossing rule must give the bus cycles of every seeded A1 run,
    # whose fabric delays put the stall's end at other phases of clk_fabric.
    misses = [seed for seed, run in seeded
              if bus_cycles(run["delay"], run["end"], REFUSED_TRANSFERS) != run["spans"] - run["end"]]
    tails = sorted(set(run["last"] - run["spans"] for seed, run in seeded + [(None, parts)]))
    if misses or len(tails) != 1:
        return None, "the crossing rule misses seeded runs %s, spans to last word %s" % (misses, tails)
    bus_two = bus_cycles(parts["delay"], parts["end"], REFUSED_TRANSFERS)
    if bus_two != parts["spans"] - parts["end"]:
        return None, "the crossing rule gives %d bus cycles, A1's run %d" % (bus_two, parts["spans"] - parts["end"])
    offer = parts["offer"] - earlier_by(reloads)
    end = stall_end(offer, parts["start"])
    bus_four = bus_cycles(parts["delay"], end, REFUSED_TRANSFERS)
    moved = end - parts["start"] + bus_four + tails[0]
    counts = sorted(set(run["spans"] - run["end"] for seed, run in seeded))
    line = ("%-12s first word at cycle %d (A1) and %d (four lanes), stall ends at %d and %d, bus %d and %d "
            "cycles (%d seeded A1 runs %d to %d, all as the rule gives), last word %d (A1) and %d (four lanes)"
            % ("backpressure", parts["offer"], offer, parts["end"], end, bus_two, bus_four, len(seeded),
               counts[0], counts[-1], parts["measured"], moved))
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
        passed, rows, text = simulate(files, bench["top"], log, ["+test=" + name])
        if not passed:
            lines.append("%-12s FAIL, A1's run with the probe does not pass, see %s" % (name, log))
            failed = True
            continue
        if name != "backpressure":
            moved, line = random_run(name, reloads, rows, text)
        else:
            parts = stall_parts(rows, text)
            seeded = []
            for seed in range(PHASE_SEEDS):
                seed_log = os.path.join(args.out, "phase", "seed=%d.log" % seed)
                os.makedirs(os.path.dirname(seed_log), exist_ok=True)
                seed_passed, seed_rows, seed_text = simulate(files, bench["top"], seed_log,
                                                             ["+test=" + name, "+seed=%d" % seed])
                seed_parts = stall_parts(seed_rows, seed_text) if seed_passed else None
                if seed_parts is None:
                    parts = None
                    break
                seeded.append((seed, seed_parts))
            if parts is None:
                moved, line = None, "a seeded run or its probe lines failed, see %s" % os.path.dirname(seed_log)
            else:
                moved, line = backpressure_run(reloads, parts, seeded)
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
