#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_bench.py : F1 testbench runs against A1's and the cycle table
# ------------------------------------------------------------------

import argparse
import importlib.util
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("l4_compare", os.path.join(HERE, "..", "l4", "compare_bench.py"))
bench = importlib.util.module_from_spec(spec)
spec.loader.exec_module(bench)
bench.SECTION = "16. Speed grade F1"

# F1 runs at its own core period, so the opening line that names the
# clocks differs from A1's by the period alone
CLOCKS = re.compile(r"^(\S+: clk_core )[0-9.]+( ns, clk_fabric .*)$")


# The host's transfers cross to the core by a four-phase handshake, which
# F1's faster core answers sooner, so the lines that count them in fabric
# cycles, ns or ended transfers are compared without their numbers
HOST_TIMING = re.compile(r"ERROR responses before the core was ready|first write held \d+ cycles"
                         r"|one write takes [0-9.]+ ns|(bus|core) resets over (writes|reads): "
                         r"|spectra writes ended ERROR after the core had made them")
NUMBER = re.compile(r"\d+(\.\d+)?")


def normalize(lines):
    result, figures = bench.normalize(lines)
    result = [CLOCKS.sub(r"\1P\2", line) for line in result]
    return [NUMBER.sub("N", line) if HOST_TIMING.search(line) else line for line in result], figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--spec", required=True, help="specification with F1's cycle table")
    parser.add_argument("--reference", required=True, help="folder of A1's run logs")
    parser.add_argument("--runs", required=True, help="folder of F1's run logs")
    args = parser.parse_args()

    try:
        table = bench.derived_table(args.spec)
    except (OSError, ValueError) as error:
        print("f1-compare: FAIL, %s" % error)
        return 1

    failed = []
    print("%-18s %-5s %-5s %-21s %-21s %s" % ("run", "A1", "F1", "table", "F1", "lines"))
    for name in bench.run_names(args.design):
        reference = bench.read_log(args.reference, name)
        runs = bench.read_log(args.runs, name)
        expected = table.get(bench.table_name(name))
        if reference is None or runs is None or expected is None:
            where = "the cycle table of %s" % args.spec if expected is None else \
                args.reference if reference is None else args.runs
            print("%-18s missing in %s" % (name, where))
            failed.append(name)
            continue

        # Every line but for its time and the clock line equal to A1's, and
        # each printed count the table's
        reference_lines, _ = normalize(reference)
        run_lines, figures = normalize(runs)
        wrong = []
        for key, listed in zip(("set", "total", "last"), expected):
            printed = sorted(set(figures[key]))
            if (listed is None and printed) or (listed is not None and printed != [listed]):
                wrong.append("%s %s, table %s" % (key, ",".join(map(str, printed)) or "none", bench.shown(listed)))
        differing = [index for index in range(max(len(reference_lines), len(run_lines)))
                     if index >= len(reference_lines) or index >= len(run_lines)
                     or reference_lines[index] != run_lines[index]]
        states = (bench.verdict(reference), bench.verdict(runs))
        good = states == ("pass", "pass") and not wrong and not differing
        listed_text = "/".join(bench.shown(value) for value in expected)
        printed_text = "/".join(bench.shown(sorted(set(figures[key]))[0] if figures[key] else None)
                                for key in ("set", "total", "last"))
        lines = "%d equal" % len(runs) if not differing else "%d of %d differ" % (len(differing), len(runs))
        print("%-18s %-5s %-5s %-21s %-21s %s" % (name, states[0], states[1], listed_text, printed_text, lines))
        if not good:
            failed.append(name)
            for text in wrong:
                print("    cycles: %s" % text)
            for index in differing[:3]:
                print("    A1: %s" % (reference_lines[index] if index < len(reference_lines) else "(none)"))
                print("    F1: %s" % (run_lines[index] if index < len(run_lines) else "(none)"))

    if failed:
        print("f1-compare: FAIL, %d runs differ from A1's lines or from the cycle table: %s"
              % (len(failed), ", ".join(failed)))
        return 1
    print("f1-compare: every run passes with A1's lines and the cycle table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
