#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_bench.py : B0 testbench runs against A1's, line by line
# ------------------------------------------------------------------

import argparse
import json
import os
import sys


def run_names(design):
    with open(design) as handle:
        bench = json.load(handle)["bench"]
    names = []
    for entry in bench["plusargs"]:
        words = [word.lstrip("+") for word in entry.split() if word.startswith("+test=")]
        names.append(",".join(words))
    return names + ["unit=regs"]


def read_log(folder, name):
    path = os.path.join(folder, name + ".log")
    if not os.path.isfile(path):
        return None
    with open(path, errors="replace") as handle:
        return [line.rstrip("\n") for line in handle]


def verdict(lines):
    kept = [line.strip() for line in lines if line.strip()]
    if any(line.startswith("BENCH FAIL") for line in kept):
        return "fail"
    return "pass" if kept and kept[-1] == "BENCH PASS" else "no verdict"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--reference", required=True, help="folder of A1's run logs")
    parser.add_argument("--runs", required=True, help="folder of B0's run logs")
    args = parser.parse_args()

    failed = []
    print("%-22s %-9s %-9s %-34s %s" % ("run", "A1", "B0", "figures", "lines"))
    for name in run_names(args.design):
        reference = read_log(args.reference, name)
        runs = read_log(args.runs, name)
        if reference is None or runs is None:
            print("%-22s missing in %s" % (name, args.reference if reference is None else args.runs))
            failed.append(name)
            continue

        # Figures first, then every other line, times included
        ref_figures = [line for line in reference if line.startswith("FIGURE ")]
        run_figures = [line for line in runs if line.startswith("FIGURE ")]
        figures = " ".join(line.split()[-1] for line in run_figures) or "-"
        if ref_figures != run_figures:
            figures = "A1 %s, B0 %s" % (" ".join(line.split()[-1] for line in ref_figures) or "-", figures)
        differing = [index for index in range(max(len(reference), len(runs)))
                     if index >= len(reference) or index >= len(runs) or reference[index] != runs[index]]
        states = (verdict(reference), verdict(runs))
        good = states == ("pass", "pass") and ref_figures == run_figures and not differing
        lines = "%d equal" % len(runs) if not differing else "%d of %d differ" % (len(differing), len(runs))
        print("%-22s %-9s %-9s %-34s %s" % (name, states[0], states[1], figures, lines))
        if not good:
            failed.append(name)
            for index in differing[:3]:
                print("    A1: %s" % (reference[index] if index < len(reference) else "(none)"))
                print("    B0: %s" % (runs[index] if index < len(runs) else "(none)"))

    if failed:
        print("b0-compare: FAIL, %d runs differ from A1 or did not pass: %s" % (len(failed), ", ".join(failed)))
        return 1
    print("b0-compare: every run passes with A1's figures, records and lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
