#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_bench.py : L4 testbench runs against A1's and the derivation
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

SECTION = "15. Derivative L4"
TIME = re.compile(r"^\s*\d+ ")
SET_LINE = re.compile(r"^(\S+): SET_CYCLES (\d+), TOTAL_CYCLES (\d+), measured (\d+) from START to last word$")
TOTAL_LINE = re.compile(r"^(\S+): TOTAL_CYCLES (\d+), measured (\d+)$")
FIGURE_LINE = re.compile(r"^FIGURE (set_cycles|set_total_cycles) (\d+)$")


def run_names(design):
    with open(design) as handle:
        bench = json.load(handle)["bench"]
    names = []
    for entry in bench["plusargs"]:
        words = [word.lstrip("+") for word in entry.split() if word.startswith("+test=")]
        names.append(",".join(words))
    return names + ["unit=regs"]


def table_name(run):
    return run[len("test="):] if run.startswith("test=") else run


def derived_table(spec):
    # The table of section 15 whose header names SET_CYCLES and TOTAL_CYCLES
    with open(spec) as handle:
        lines = handle.read().split("\n")
    if SECTION not in lines:
        raise ValueError("%s has no section '%s'" % (spec, SECTION))
    lines = lines[lines.index(SECTION):]
    for index, line in enumerate(lines):
        if index > 0 and index + 1 < len(lines) and re.match(r"^\d+\. ", line) \
                and re.match(r"^=+$", lines[index + 1]):
            lines = lines[:index]
            break
    for index in range(1, len(lines)):
        if "``SET_CYCLES``" in lines[index] and "``TOTAL_CYCLES``" in lines[index] \
                and re.match(r"^=[= ]+$", lines[index - 1]):
            border = lines[index - 1]
            break
    else:
        raise ValueError("section 15 of %s has no table of SET_CYCLES and TOTAL_CYCLES" % spec)
    spans = [match.span() for match in re.finditer(r"=+", border)]
    borders = [position for position in range(index, len(lines)) if lines[position] == border]
    if len(borders) < 2:
        raise ValueError("the cycle table of %s is not closed" % spec)

    def value(text):
        text = text.strip()
        if text in ("", "(none)"):
            return None
        return int(text.replace(",", ""))

    table = {}
    for line in lines[borders[0] + 1:borders[1]]:
        if not line.strip():
            continue
        cells = [line[start:end if number < len(spans) - 1 else len(line)]
                 for number, (start, end) in enumerate(spans)]
        name = cells[0].strip().strip("`")
        if name in table:
            raise ValueError("run %s is twice in the cycle table" % name)
        table[name] = (value(cells[-3]), value(cells[-2]), value(cells[-1]))
    return table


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


def normalize(lines):
    # Time taken off, and the counts of cycle lines replaced by a mark
    result = []
    figures = {"set": [], "total": [], "last": []}
    for line in lines:
        text = TIME.sub("", line, count=1)
        match = SET_LINE.match(text)
        if match:
            figures["set"].append(int(match.group(2)))
            figures["total"].append(int(match.group(3)))
            figures["last"].append(int(match.group(4)))
            text = "%s: SET_CYCLES N, TOTAL_CYCLES N, measured N from START to last word" % match.group(1)
        match = TOTAL_LINE.match(text)
        if match:
            figures["total"].append(int(match.group(2)))
            figures["last"].append(int(match.group(3)))
            text = "%s: TOTAL_CYCLES N, measured N" % match.group(1)
        match = FIGURE_LINE.match(text)
        if match:
            figures["set" if match.group(1) == "set_cycles" else "last"].append(int(match.group(2)))
            text = "FIGURE %s N" % match.group(1)
        result.append(text)
    return result, figures


def shown(value):
    return "-" if value is None else str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--spec", required=True, help="specification with the derived cycle table")
    parser.add_argument("--reference", required=True, help="folder of A1's run logs")
    parser.add_argument("--runs", required=True, help="folder of L4's run logs")
    args = parser.parse_args()

    try:
        table = derived_table(args.spec)
    except (OSError, ValueError) as error:
        print("l4-compare: FAIL, %s" % error)
        return 1

    failed = []
    print("%-18s %-5s %-5s %-21s %-21s %s" % ("run", "A1", "L4", "derived", "L4", "lines"))
    for name in run_names(args.design):
        reference = read_log(args.reference, name)
        runs = read_log(args.runs, name)
        expected = table.get(table_name(name))
        if reference is None or runs is None or expected is None:
            where = "the cycle table of %s" % args.spec if expected is None else \
                args.reference if reference is None else args.runs
            print("%-18s missing in %s" % (name, where))
            failed.append(name)
            continue

        # Each printed count must be the derived one, and a run that the
        # table gives no count must print none.
        reference_lines, _ = normalize(reference)
        run_lines, figures = normalize(runs)
        wrong = []
        for key, derived in zip(("set", "total", "last"), expected):
            printed = sorted(set(figures[key]))
            if (derived is None and printed) or (derived is not None and printed != [derived]):
                wrong.append("%s %s, derived %s" % (key, ",".join(map(str, printed)) or "none", shown(derived)))
        differing = [index for index in range(max(len(reference_lines), len(run_lines)))
                     if index >= len(reference_lines) or index >= len(run_lines)
                     or reference_lines[index] != run_lines[index]]
        states = (verdict(reference), verdict(runs))
        good = states == ("pass", "pass") and not wrong and not differing
        derived_text = "/".join(shown(value) for value in expected)
        printed_text = "/".join(shown(sorted(set(figures[key]))[0] if figures[key] else None)
                                for key in ("set", "total", "last"))
        lines = "%d equal" % len(runs) if not differing else "%d of %d differ" % (len(differing), len(runs))
        print("%-18s %-5s %-5s %-21s %-21s %s" % (name, states[0], states[1], derived_text, printed_text, lines))
        if not good:
            failed.append(name)
            for text in wrong:
                print("    cycles: %s" % text)
            for index in differing[:3]:
                print("    A1: %s" % (reference_lines[index] if index < len(reference_lines) else "(none)"))
                print("    L4: %s" % (run_lines[index] if index < len(run_lines) else "(none)"))

    if failed:
        print("l4-compare: FAIL, %d runs differ from A1's lines or from the derived cycles: %s"
              % (len(failed), ", ".join(failed)))
        return 1
    print("l4-compare: every run passes with A1's lines and the derived cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
