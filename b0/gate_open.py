#!/usr/bin/env python3
# ------------------------------------------------------------------
# gate_open.py : every B0 clock gate held open must fail the bench
# ------------------------------------------------------------------

import argparse
import importlib.util
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Gate, file, enable net and the assertion that must fire when it is open
GATES = [
    ("capture input",     "rtl/rscp_capture.v",      "input_clock_en",   "input_gate_closed"),
    ("capture count",     "rtl/rscp_capture.v",      "count_clock_en",   "count_gate_closed"),
    ("capture window",    "rtl/rscp_capture.v",      "window_clock_en",  "window_gate_closed"),
    ("capture write",     "rtl/rscp_capture.v",      "write_clock_en",   "write_gate_closed"),
    ("sram_1p read",      "rtl/rscp_sram_1p_256x48.v", "read_clock_en",  "read_gate_closed"),
    ("sram_2p read",      "rtl/rscp_sram_2p_256x32.v", "read_clock_en",  "read_gate_closed"),
    ("order store",       "rtl/rscp_order.v",        "store_clock_en",   "store_gate_closed"),
    ("order sort",        "rtl/rscp_order.v",        "sort_clock_en",    "sort_gate_closed"),
    ("order rank",        "rtl/rscp_order.v",        "rank_clock_en",    "rank_gate_closed"),
    ("spectra broadcast", "rtl/rscp_spectra.v",      "est_clock_en",     "est_gate_closed"),
    ("estimator control", "rtl/rscp_est_ctrl.v",     "ctrl_clock_en",    "ctrl_gate_closed"),
    ("lane squares",      "rtl/rscp_lane.v",         "square_clock_en",  "square_gate_closed"),
    ("lane sums",         "rtl/rscp_lane.v",         "sum_clock_en",     "sum_gate_closed"),
    ("bridge payload",    "rtl/rscp_bridge.v",       "payload_clock_en", "payload_gate_closed"),
    ("bridge answer",     "rtl/rscp_bridge.v",       "answer_clock_en",  "answer_gate_closed"),
]


def load_runner():
    spec = importlib.util.spec_from_file_location("run_bench", os.path.join(ROOT, "eco", "run_bench.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def hold_open(path, net):
    # The one assign of the enable net is replaced by a constant 1
    with open(path) as handle:
        lines = handle.readlines()
    pattern = re.compile(r"^(\s*assign\s+%s(\[[^\]]*\])?\s*=\s*)(.*);\s*$" % re.escape(net))
    found = [index for index, line in enumerate(lines) if pattern.match(line)]
    if len(found) != 1:
        raise RuntimeError("%s: %d assigns of %s, expected one" % (path, len(found), net))
    before = lines[found[0]].strip()
    lines[found[0]] = pattern.sub(r"\g<1>1'b1;", lines[found[0]].rstrip("\n")) + "\n"
    with open(path, "w") as handle:
        handle.writelines(lines)
    return before


def copy_sources(source, folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in ("rtl", "tb"):
        shutil.copytree(os.path.join(source, name), os.path.join(folder, name))


def simulate(runner, design, copy, log, test):
    bench = [os.path.join(copy, "tb", os.path.basename(path)) for path in design["bench"]["files"]]
    rtl = sorted(os.path.join(copy, "rtl", name) for name in os.listdir(os.path.join(copy, "rtl"))
                 if name.endswith(".v"))
    files = os.path.join(os.path.dirname(log), os.path.basename(copy) + ".f")
    runner.write_list(files, bench + runner.bound_checks(bench) + rtl + runner.kit_models())
    command = [os.path.join(ROOT, "tools", "sim_run.sh"), files, design["bench"]["top"], log, "+test=" + test]
    try:
        status = subprocess.call(command, timeout=600)
    except subprocess.TimeoutExpired:
        return None
    return runner.passed(log, status)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="b0/design_b0.json")
    parser.add_argument("--source", default="build/b0/src")
    parser.add_argument("--out", default="build/b0/scratch/gate_open")
    parser.add_argument("--test", default="errors", help="one short testbench run")
    args = parser.parse_args()
    os.chdir(ROOT)
    runner = load_runner()
    with open(args.design) as handle:
        design = json.load(handle)
    if not os.path.isfile(os.path.join(args.source, "src.sha")):
        sys.exit("b0-gate-open: %s is not built, run make b0-src" % args.source)
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)

    # The unchanged copy must pass the same run, or no verdict below means
    # anything
    copy = os.path.join(args.out, "unchanged")
    copy_sources(args.source, copy)
    log = os.path.join(args.out, "unchanged.log")
    if simulate(runner, design, copy, log, args.test) is not True:
        print("b0-gate-open: FAIL, the unchanged copy does not pass test=%s, see %s" % (args.test, log))
        return 1

    results = []
    for name, path, net, label in GATES:
        tag = name.replace(" ", "_")
        copy = os.path.join(args.out, tag)
        copy_sources(args.source, copy)
        try:
            before = hold_open(os.path.join(copy, path), net)
        except (OSError, RuntimeError) as error:
            results.append((name, label, "FAIL", "not mutated: %s" % error))
            continue
        log = os.path.join(args.out, tag + ".log")
        outcome = simulate(runner, design, copy, log, args.test)
        with open(log, errors="replace") as handle:
            text = handle.read()
        fired = re.search(r"\b%s\b" % re.escape(label), text) is not None
        if outcome is None:
            results.append((name, label, "FAIL", "timed out"))
        elif outcome:
            results.append((name, label, "FAIL", "the run passed with '%s' held at 1" % before))
        elif not fired:
            results.append((name, label, "FAIL", "the run failed, but not on %s, see %s" % (label, log)))
        else:
            count = len(re.findall(r"\b%s\b" % re.escape(label), text))
            results.append((name, label, "pass", "test=%s failed, %d reports of %s" % (args.test, count, label)))
        shutil.rmtree(copy)

    # Each held-open copy builds an image of its own, which no later run reuses
    shutil.rmtree(os.path.join(args.out, "cache"), ignore_errors=True)

    lines = ["%-18s %-23s %-5s %s" % ("gate", "assertion", "check", "outcome")]
    lines += ["%-18s %-23s %-5s %s" % result for result in results]
    failed = [result for result in results if result[2] != "pass"]
    lines.append("b0-gate-open: %s, %d of %d held-open gates fail test=%s on their assertion"
                 % ("FAIL" if failed else "PASS", len(results) - len(failed), len(results), args.test))
    with open(os.path.join(args.out, "results.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
