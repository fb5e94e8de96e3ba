#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_patches.py : rewrite the A1 patches from an edited copy
# ------------------------------------------------------------------

import argparse
import difflib
import os
import sys

FOLDERS = ["rtl", "model", "tb", "tests"]
SKIPPED = ("__pycache__", ".pytest_cache")


def frozen_files(folder):
    for root, dirs, files in os.walk(folder):
        dirs[:] = sorted(name for name in dirs if name not in SKIPPED)
        for name in sorted(files):
            if not name.endswith(".pyc"):
                yield os.path.join(root, name)


def read_lines(path):
    with open(path) as handle:
        lines = handle.readlines()
    if lines and not lines[-1].endswith("\n"):
        sys.exit("%s: no newline at the end" % path)
    return lines


def folder_patch(folder, copy):
    hunks = []
    for path in frozen_files(folder):
        edited = os.path.join(copy, path)
        if not os.path.exists(edited):
            sys.exit("%s: missing from %s" % (path, copy))
        hunks.extend(difflib.unified_diff(read_lines(path), read_lines(edited),
                                          "a/" + path, "b/" + path))
    return hunks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="patched and edited copy, such as build/a1/src")
    parser.add_argument("--out", default="eco")
    args = parser.parse_args()

    # Only files of the frozen folders are compared. A1-only files live
    # whole in eco/ and are copied in by the apply step.
    for folder in FOLDERS:
        hunks = folder_patch(folder, args.copy)
        path = os.path.join(args.out, folder + ".patch")
        if not hunks:
            if os.path.exists(path):
                os.remove(path)
            continue
        with open(path, "w") as handle:
            handle.write("# " + "-" * 66 + "\n")
            handle.write("# %s : A1 change of %s/\n" % (os.path.basename(path), folder))
            handle.write("# " + "-" * 66 + "\n")
            handle.write("# Written by eco/make_patches.py (make a1-patches), for patch -p1.\n")
            handle.write("\n")
            handle.writelines(hunks)
        print("%s: %d lines" % (path, len(hunks)))


if __name__ == "__main__":
    main()
