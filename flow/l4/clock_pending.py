#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_pending.py : L4 clock verdicts against the open items
# ------------------------------------------------------------------

import argparse
import re
import sys


def pending_rows(path):
    rows = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                rows.add(line.split()[0])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    rows = pending_rows(args.pending)
    verdicts = []
    summary = None
    with open(args.report) as handle:
        for line in handle:
            match = re.match(r"^(PASS|FAIL)  (\S.*?)\s{2,}(\S.*)$", line.rstrip("\n"))
            if match:
                verdicts.append(match.groups())
            elif line.startswith("clock report: "):
                summary = line.strip()
    if summary is None or not verdicts:
        sys.exit("l4-clock: %s has no verdicts or no closing line" % args.report)

    # A missed target passes the make step only while it stands in the
    # open items under its own row, so that it is never dropped silently.
    # A met target whose row still stands fails too, so that the open
    # items never list a target that is met.
    unlisted = 0
    stale = 0
    for status, name, figure in verdicts:
        row = "l4_" + name.lower().replace(" ", "_")
        if status == "PASS" and row in rows:
            print("FAIL     %-22s %s; met, but still listed in %s as %s" % (name, figure, args.pending, row))
            stale += 1
        elif status == "PASS":
            print("PASS     %-22s %s" % (name, figure))
        elif row in rows:
            print("PENDING  %-22s %s; missed, listed in %s as %s" % (name, figure, args.pending, row))
        else:
            print("FAIL     %-22s %s; missed and not listed in %s as %s" % (name, figure, args.pending, row))
            unlisted += 1
    missed = sum(1 for status, _, _ in verdicts if status == "FAIL")
    print("l4-clock: %d of %d targets met, %d missed and listed as open items, %d missed and not listed, "
          "%d met and still listed" % (len(verdicts) - missed, len(verdicts), missed - unlisted, unlisted, stale))
    sys.exit(1 if unlisted or stale else 0)


if __name__ == "__main__":
    main()
