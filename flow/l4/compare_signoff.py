#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_signoff.py : B0 and L4 sign-off figures and set cycles
# ------------------------------------------------------------------

import argparse
import hashlib
import importlib.util
import json
import os
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, os.path.join(ROOT, path))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


signoff = load("compare_signoff", "flow/compare_signoff.py")
bench = load("compare_bench", "l4/compare_bench.py")

# The runs of A1's testbench, in the order of its design description
RUNS = bench.run_names(os.path.join(ROOT, "l4/design_l4.json"))


def fail(message):
    print(f"l4-compare-signoff: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def sinks(folder, corner):
    # Clock arrival at every clock sink of the func mode, as the timing
    # check lists them
    path = os.path.join(folder, "timing", "func", corner, "sta.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                arrivals.setdefault(fields[1], []).append(float(fields[3]))
    missing = [clock for clock in signoff.CLOCKS if clock not in arrivals]
    if missing:
        fail(f"{path}: no sinks of {missing[0]}")
    return arrivals


def skew_rows(folder, report, label):
    rows = []
    worst = 0.0
    for clock in signoff.CLOCKS:
        for corner in signoff.CORNERS:
            values = sinks(folder, corner)[clock]
            spread = max(values) - min(values)
            rows.append((f"skew, {clock}, {corner} (ns)", spread, "{:.3f}"))
            if corner == signoff.CORNERS[0]:
                worst = max(worst, spread)

    # The sinks must give the report's own worst skew, or they are not
    # the figures that the report was made from
    if abs(worst - signoff.figure(report, label, "clock_skew_ns")) > 0.001:
        fail(f"{label}: sink arrivals give a skew of {worst:.3f} ns, the report "
             f"{signoff.figure(report, label, 'clock_skew_ns'):.3f} ns")
    return rows


def bench_rows(report, label):
    get = lambda name: signoff.figure(report, label, name)
    return [("bench_set_cycles (workload)", get("bench_set_cycles"), "{:,.0f}"),
            ("bench_max_set_cycles", get("bench_max_set_cycles"), "{:,.0f}"),
            ("bench_max_set_total_cycles", get("bench_max_set_total_cycles"), "{:,.0f}")]


def cycles(folder, label):
    # Set cycles, TOTAL_CYCLES and last word of every run, each printed
    # exactly once or not at all
    figures = {}
    for run in RUNS:
        lines = bench.read_log(folder, run)
        if lines is None:
            fail(f"{label}: {os.path.join(folder, run + '.log')} is missing")
        if bench.verdict(lines) != "pass":
            fail(f"{label}: {run} does not pass in {folder}")
        _, printed = bench.normalize(lines)
        values = []
        for key in ("set", "total", "last"):
            found = sorted(set(printed[key]))
            if len(found) > 1:
                fail(f"{label}: {run} prints {key} counts {found}")
            values.append(found[0] if found else None)
        figures[run] = values
    return figures


def difference(first, second, fmt):
    return "{:+,.0f}".format(second - first) if "," in fmt else fmt.format(second - first)


def count(value):
    return "(none)" if value is None else f"{value:,}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("LABEL", "SIGNOFF_DIR", "SOURCE", "BENCH_DIR"))
    parser.add_argument("--bench-source", action="append", required=True,
                        help="the make target of each run's testbench logs, in the order of --run")
    parser.add_argument("--note", default="", help="a sentence after the table of runs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.run) != 2 or len(args.bench_source) != 2:
        fail("give exactly two runs, each with its bench source")

    columns = []
    for (label, folder, source, logs), bench_source in zip(args.run, args.bench_source):
        path = os.path.join(folder, "report.json")
        report = signoff.load(path)
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()[:16]
        rows = signoff.rows_of(report, label)
        at = [row[0] for row in rows].index("clock skew, worst clock (ns)")
        rows[at:at + 1] = skew_rows(folder, report, label)
        rows += bench_rows(report, label)
        columns.append({"label": label, "report": report, "source": source, "digest": digest, "rows": rows,
                        "logs": logs, "bench_source": bench_source, "cycles": cycles(logs, label)})

    labels = [column["label"] for column in columns]
    body = []
    for index, (name, _, fmt) in enumerate(columns[0]["rows"]):
        values = [column["rows"][index][1] for column in columns]
        body.append([name] + [fmt.format(value) for value in values] + [difference(*values, fmt)])

    out = [".. Generated by flow/l4/compare_signoff.py (make l4-compare-signoff) from the report.json",
           "   and timing tables of each sign-off run and the testbench logs named below. Do not edit.",
           ""]
    title = f"Sign-off figures of {labels[0]} and {labels[1]}"
    out += [title, "=" * len(title), ""]

    out += ["1. Runs", "-------", "",
            "The figures come from the sign-off runs listed in the following table, in",
            "which the power check uses the workload run's activity at the typical",
            "corner.", ""]
    source_rows = [[column["label"], column["source"], column["report"]["verdict"], column["digest"]]
                   for column in columns]
    out += [signoff.table(["Revision", "Run", "Verdict", "report.json SHA-256"], source_rows), ""]
    if args.note:
        out += textwrap.wrap(args.note, width=78, break_on_hyphens=False) + [""]

    out += ["2. Sign-off figures", "-------------------", "",
            "The figures of both runs and their difference are listed in the following",
            "table. Utilization is the cell area over the core less the macros and the",
            "150 x 150 um keep-out. Insertion delay is the mean clock arrival at the",
            "clock's sinks in the func mode, and skew the spread of those arrivals,",
            "from each run's timing tables. The bench figures are those of the",
            "sign-off bench.", ""]
    out += [signoff.table(["Figure", labels[0], labels[1], f"{labels[1]} - {labels[0]}"], body), ""]

    out += ["3. Set cycles of every run", "--------------------------", ""]
    for column in columns:
        out.append(f"The counts of {column['label']} are those of {column['bench_source']}, in {column['logs']}.")
    out += ["``SET_CYCLES`` and ``TOTAL_CYCLES`` are the registers read after each set,",
            "and the last word is the testbench's count from START to the last accepted",
            "word. They are listed in the following table.", ""]
    cycle_rows = []
    for run in RUNS:
        first, second = columns[0]["cycles"][run], columns[1]["cycles"][run]
        change = second[0] - first[0] if first[0] is not None and second[0] is not None else None
        cycle_rows.append([bench.table_name(run), count(first[0]), count(second[0]),
                           "" if change is None else f"{change:+,}", count(first[1]), count(second[1]),
                           count(first[2]), count(second[2])])
    headers = ["Run"] + [f"{label} set" for label in labels] + ["Change"] \
        + [f"{label} total" for label in labels] + [f"{label} last word" for label in labels]
    out += [signoff.table(headers, cycle_rows), ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"l4-compare-signoff: {args.out}, {len(body)} figures, {len(RUNS)} runs")


if __name__ == "__main__":
    main()
