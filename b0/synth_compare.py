#!/usr/bin/env python3
# ------------------------------------------------------------------
# synth_compare.py : B0 synthesis figures beside A0 and A1
# ------------------------------------------------------------------

import os
import sys

ROWS = ["cells", "buffers", "flops", "clock_gates", "logic", "cell_area_um2",
        "macro_area_um2", "worst_slack_ns"]


def read_summary(path):
    if not os.path.isfile(path):
        return None
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    return figures


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: synth_compare.py A0_SUMMARY A1_SUMMARY B0_SUMMARY")
    names = ["A0", "A1", "B0"]
    tables = [read_summary(path) for path in sys.argv[1:]]
    if tables[2] is None:
        sys.exit("b0-synth: %s missing" % sys.argv[3])
    for name, path, table in zip(names, sys.argv[1:], tables):
        if table is None:
            print("%s: %s not built, its column is empty" % (name, path))

    # Figures of each synthesis, then B0 against A0
    print("%-16s %12s %12s %12s %12s" % ("figure", "A0", "A1", "B0", "B0 - A0"))
    for row in ROWS:
        values = [table.get(row) if table else None for table in tables]
        text = ["%12.1f" % value if value is not None and "area" in row else
                "%12.4f" % value if value is not None and "slack" in row else
                "%12d" % value if value is not None else "%12s" % "-" for value in values]
        if values[0] is not None and values[2] is not None:
            change = values[2] - values[0]
            text.append("%+12.1f" % change if "area" in row else
                        "%+12.4f" % change if "slack" in row else "%+12d" % change)
        else:
            text.append("%12s" % "-")
        print("%-16s %s" % (row, " ".join(text)))

    if tables[0] is not None:
        a0_area = tables[0]["cell_area_um2"]
        b0_area = tables[2]["cell_area_um2"]
        print("B0 cell area is %.2f%% of A0's in synthesis" % (100.0 * b0_area / a0_area))


if __name__ == "__main__":
    main()
