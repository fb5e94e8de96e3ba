#!/usr/bin/env python3
# ------------------------------------------------------------------
# gate_open.py : every L4 clock gate held open must fail
# ------------------------------------------------------------------

import argparse
import importlib.util
import json
import os
import re
import shutil
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Gates of L4's power patches: gate, file, enable net and the assertion
# that must fire when it is open. B0's gates come first, from B0's list.
SAVINGS = [
    ("corr pass",     "rtl/rscp_corr.v",      "pass_clock_en",    "pass_gate_closed"),
    ("energy valid",  "rtl/rscp_energy.v",    "valid_clock_en",   "valid_gate_closed"),
    ("regs access",   "rtl/rscp_regs.v",      "access_clock_en",  "access_gate_closed"),
    ("regs timer",    "rtl/rscp_regs.v",      "timer_clock_en",   "timer_gate_closed"),
    ("regs wrap",     "rtl/rscp_regs.v",      "wrap_clock_en",    "wrap_gate_closed"),
    ("result add",    "rtl/rscp_result.v",    "add_clock_en",     "add_gate_closed"),
    ("result record", "rtl/rscp_result.v",    "record_clock_en",  "record_gate_closed"),
    ("ahb guard",     "rtl/rscp_ahb_slave.v", "guard_clock_en",   "guard_gate_closed"),
    ("ahb address",   "rtl/rscp_ahb_slave.v", "address_clock_en", "address_gate_closed"),
    ("ahb request",   "rtl/rscp_ahb_slave.v", "request_clock_en", "request_gate_closed"),
    ("ahb rdata",     "rtl/rscp_ahb_slave.v", "rdata_clock_en",   "rdata_gate_closed"),
]


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, os.path.join(ROOT, path))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def hold_open(path, net):
    # The enable's one assign, which may run over several lines (the access
    # gate's does), is replaced by a constant 1
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*assign\s+%s(\[[^\]]*\])?\s*=\s*)([^;]*);" % re.escape(net), re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        raise RuntimeError("%s: %d assigns of %s, expected one" % (path, len(found), net))
    before = " ".join((found[0][0] + found[0][2]).split()) + ";"
    with open(path, "w") as handle:
        handle.write(pattern.sub(r"\g<1>1'b1;", text))
    return before


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="l4/design_l4.json")
    parser.add_argument("--source", default="build/l4/src")
    parser.add_argument("--out", default="build/l4/scratch/gate_open")
    parser.add_argument("--test", default="errors", help="one short testbench run")
    args = parser.parse_args()
    os.chdir(ROOT)
    method = load("gate_open", "b0/gate_open.py")
    runner = method.load_runner()
    with open(args.design) as handle:
        design = json.load(handle)
    if not os.path.isfile(os.path.join(args.source, "src.sha")):
        sys.exit("l4-gate-open: %s is not built, run make l4-src" % args.source)
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    started = time.time()

    # The unchanged copy must pass the same run, or no verdict below means
    # anything
    copy = os.path.join(args.out, "unchanged")
    method.copy_sources(args.source, copy)
    log = os.path.join(args.out, "unchanged.log")
    if method.simulate(runner, design, copy, log, args.test) is not True:
        print("l4-gate-open: FAIL, the unchanged copy does not pass test=%s, see %s" % (args.test, log))
        return 1

    results = []
    for name, path, net, label in method.GATES + SAVINGS:
        tag = name.replace(" ", "_")
        copy = os.path.join(args.out, tag)
        method.copy_sources(args.source, copy)
        try:
            before = hold_open(os.path.join(copy, path), net)
        except (OSError, RuntimeError) as error:
            results.append((name, label, "FAIL", "not mutated: %s" % error))
            continue
        log = os.path.join(args.out, tag + ".log")
        outcome = method.simulate(runner, design, copy, log, args.test)
        with open(log, errors="replace") as handle:
            count = len(re.findall(r"\b%s\b" % re.escape(label), handle.read()))
        if outcome is None:
            results.append((name, label, "FAIL", "timed out"))
        elif outcome:
            results.append((name, label, "FAIL", "the run passed with '%s' held at 1" % before))
        elif not count:
            results.append((name, label, "FAIL", "the run failed, but not on %s, see %s" % (label, log)))
        else:
            results.append((name, label, "pass", "test=%s failed, %d reports of %s" % (args.test, count, label)))
        shutil.rmtree(copy)

    # Each held-open copy builds an image of its own, which no later run reuses
    shutil.rmtree(os.path.join(args.out, "cache"), ignore_errors=True)

    lines = ["%-18s %-23s %-5s %s" % ("gate", "assertion", "check", "outcome")]
    lines += ["%-18s %-23s %-5s %s" % result for result in results]
    failed = [result for result in results if result[2] != "pass"]
    lines.append("l4-gate-open: %s, %d of %d held-open enables (%d of B0, %d of L4) fail test=%s on their "
                 "assertion, %.0f s" % ("FAIL" if failed else "PASS", len(results) - len(failed), len(results),
                                        len(method.GATES), len(SAVINGS), args.test, time.time() - started))
    with open(os.path.join(args.out, "results.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
