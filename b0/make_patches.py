#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_patches.py : rewrite the B0 patches from an edited copy
# ------------------------------------------------------------------

import argparse
import difflib
import glob
import os
import sys

FOLDERS = ["rtl", "model", "tb", "tests"]
SKIPPED = ("__pycache__", ".pytest_cache")
MARK = "# Written by b0/make_patches.py"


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


def patch_name(path):
    stem = os.path.splitext(path)[0]
    return stem.replace(os.sep, "_") + ".patch"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="edited copy of build/b0/src")
    parser.add_argument("--base", required=True, help="A1 sources that the patches apply to")
    parser.add_argument("--out", default="b0")
    args = parser.parse_args()

    for folder in FOLDERS:
        if not os.path.isdir(os.path.join(args.base, folder)):
            sys.exit("%s/%s: missing, run make b0-src" % (args.base, folder))
        if not os.path.isdir(os.path.join(args.copy, folder)):
            sys.exit("%s/%s: missing, run make b0-edit" % (args.copy, folder))

    # One patch per changed file, so each module's change stands alone
    written = set()
    for folder in FOLDERS:
        base = set(os.path.join(folder, name) for name in tree_files(os.path.join(args.base, folder)))
        edited = set(os.path.join(folder, name) for name in tree_files(os.path.join(args.copy, folder)))
        missing = sorted(base - edited)
        if missing:
            sys.exit("%s: missing from %s, B0 removes no file" % (missing[0], args.copy))
        for path in sorted(base | edited):
            before = read_lines(os.path.join(args.base, path)) if path in base else []
            after = read_lines(os.path.join(args.copy, path))
            hunks = list(difflib.unified_diff(before, after,
                                              "a/" + path if path in base else "/dev/null",
                                              "b/" + path))
            if not hunks:
                continue
            name = os.path.join(args.out, patch_name(path))
            with open(name, "w") as handle:
                handle.write("# " + "-" * 66 + "\n")
                handle.write("# %s : B0 change of %s\n" % (os.path.basename(name), path))
                handle.write("# " + "-" * 66 + "\n")
                handle.write(MARK + " (make b0-patches), for patch -p1.\n")
                handle.write("\n")
                handle.writelines(hunks)
            written.add(name)
            print("%s: %d lines" % (name, len(hunks)))

    # Patches of files that are back to A1's are removed
    for name in sorted(glob.glob(os.path.join(args.out, "*.patch"))):
        if name in written:
            continue
        with open(name) as handle:
            if MARK not in handle.read(400):
                sys.exit("%s: not written by this script, left alone" % name)
        os.remove(name)
        print("%s: removed" % name)


if __name__ == "__main__":
    main()
