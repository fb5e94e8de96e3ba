#!/usr/bin/env python3
# ------------------------------------------------------------------
# targets_pending.py : F1 own-check verdicts against the open items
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
    parser.add_argument("--report", required=True, help="a check's output with PASS and FAIL lines")
    parser.add_argument("--closing", required=True, help="the start of the check's closing line")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--name", required=True, help="the make target, for the messages")
    args = parser.parse_args()

    rows = pending_rows(args.pending)
    verdicts = []
    closing = None
    with open(args.report) as handle:
        for line in handle:
            match = re.match(r"^(PASS|FAIL)  (\S.*?)\s{2,}(\S.*)$", line.rstrip("\n"))
            if match:
                verdicts.append(match.groups())
            elif line.startswith(args.closing):
                closing = line.strip()
    if closing is None or not verdicts:
        sys.exit("%s: %s has no verdicts or no closing line" % (args.name, args.report))

    # A missed target passes only while the open items list it under its
    # own row, and a met target whose row still stands fails, so that the
    # open items never drop a miss or keep a target that is met.
    unlisted = 0
    stale = 0
    for status, name, figure in verdicts:
        row = "f1_" + name.lower().replace(" ", "_")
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
    print("%s: %d of %d targets met, %d missed and listed as open items, %d missed and not listed, "
          "%d met and still listed" % (args.name, len(verdicts) - missed, len(verdicts), missed - unlisted,
                                       unlisted, stale))
    sys.exit(1 if unlisted or stale else 0)


if __name__ == "__main__":
    main()
