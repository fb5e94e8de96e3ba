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


def tree_files(folder):
    for root, dirs, files in os.walk(folder):
        dirs[:] = sorted(name for name in dirs if name not in SKIPPED)
        for name in sorted(files):
            if not name.endswith(".pyc"):
                yield os.path.relpath(os.path.join(root, name), folder)


def read_lines(path):
    with open(path) as handle:
        lines = handle.readlines()
    if lines and not lines[-1].endswith("\n"):
        sys.exit("%s: no newline at the end" % path)
    return lines


def folder_patch(base, folder, copy, whole):
    frozen = set(os.path.join(folder, name) for name in tree_files(os.path.join(base, folder)))
    edited = set(os.path.join(folder, name) for name in tree_files(os.path.join(copy, folder)))
    missing = sorted(frozen - edited)
    if missing:
        sys.exit("%s: missing from %s, refresh the copy first" % (missing[0], copy))

    hunks = []
    for path in sorted(frozen | edited):
        if path in whole:
            continue
        before = read_lines(os.path.join(base, path)) if path in frozen else []
        after = read_lines(os.path.join(copy, path))
        hunks.extend(difflib.unified_diff(before, after,
                                          "a/" + path if path in frozen else "/dev/null",
                                          "b/" + path))
    return hunks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="patched and edited copy, such as build/a1/src")
    parser.add_argument("--base", default=".", help="tree that the patches apply to")
    parser.add_argument("--new", default="eco/new", help="A1-only files, kept whole")
    parser.add_argument("--out", default="eco")
    args = parser.parse_args()

    # Files kept whole in eco/new are left out of the patches, since the
    # apply step copies them in.
    whole = set(tree_files(args.new))
    for folder in FOLDERS:
        hunks = folder_patch(args.base, folder, args.copy, whole)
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
