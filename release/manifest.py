# ------------------------------------------------------------------
# manifest.py : release manifest of sources and layouts
# ------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import os
import re
import struct
import subprocess
import sys
import tomllib

# Released sources of each release, as path patterns from the repository
# root. A pattern ending in /** takes every file below that folder. A
# manifest lists its patterns, except that of release 1.0, which predates
# the list and takes the first set.
SOURCES_1_0 = ["rtl/**", "eco/*.patch", "eco/new/**", "tb/**", "tests/cases/**"]
SOURCES_B0 = ["b0/*.patch", "b0/*.sv", "b0/design_b0.json", "b0/b0.mk", "flow/b0/**",
              "signoff/rscp_b0.toml", "signoff/rscp_b0.limits.toml", "signoff/rscp_common.toml"]
SOURCES_L4 = ["l4/*.patch", "l4/design_l4.json", "l4/l4.mk", "flow/l4/**", "flow/l4.mk",
              "flow/l4_views.mk", "signoff/rscp_l4.toml", "signoff/rscp_l4.limits.toml"]
RELEASES = {
    "1.0": (SOURCES_1_0, ["a0", "a1"]),
    "1.2": (SOURCES_1_0 + SOURCES_B0, ["a0", "a1", "b0"]),
    "1.4": (SOURCES_1_0 + SOURCES_B0 + SOURCES_L4, ["a0", "a1", "b0", "l4"]),
}

# Compiled Python caches are ignored by git and written by any run.
IGNORED = ["*/__pycache__/*", "*.pyc"]

REVISIONS = {"a0": "flow", "a1": os.path.join("a1", "flow"), "b0": os.path.join("b0", "flow"),
             "l4": os.path.join("l4", "flow")}

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATES = 24


class Failure(Exception):
    pass


def covered(path, patterns):
    if any(fnmatch.fnmatch(path, pattern) for pattern in IGNORED):
        return False
    for pattern in patterns:
        if pattern.endswith("/**"):
            if path.startswith(pattern[:-2]):
                return True
        elif fnmatch.fnmatch(path, pattern) and "/" not in path[len(pattern.split("*")[0]):]:
            return True
    return False


def sha256(data):
    return hashlib.sha256(data).hexdigest()


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ------------------------------------------------------------------
# GDS without its dates
# ------------------------------------------------------------------

# The writer stamps BGNLIB and BGNSTR with the time of writing, so two
# writes of the same layout differ there. The hash runs over every record
# up to ENDLIB with those two date fields zeroed.
def gds_sha256(path):
    with open(path, "rb") as handle:
        data = handle.read()
    view = memoryview(data)
    digest = hashlib.sha256()
    position = 0
    start = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise Failure(f"{path}: truncated record header at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2:
            raise Failure(f"{path}: record of length {length} at byte {position}")
        if position + length > len(data):
            raise Failure(f"{path}: record at byte {position} runs past the end")
        if position == 0 and kind != 0x00:
            raise Failure(f"{path}: no HEADER record at the start")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise Failure(f"{path}: date record of length {length} at byte {position}")
            digest.update(view[start:position + 4])
            digest.update(bytes(DATES))
            start = position + length
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise Failure(f"{path}: no ENDLIB record")
    if any(data[position:]):
        raise Failure(f"{path}: data after ENDLIB")
    digest.update(view[start:position])
    return digest.hexdigest()


def layout_hashes(folder, revision):
    flow = folder if revision is None else os.path.join(folder, REVISIONS[revision])
    hashes = {}
    for kind, name in (("gds", "final.gds"), ("def", "final.def")):
        path = os.path.join(flow, name)
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
        hashes[kind] = gds_sha256(path) if kind == "gds" else file_sha256(path)
    return hashes


# ------------------------------------------------------------------
# Manifest file
# ------------------------------------------------------------------

ENTRY = re.compile(r"^(source|gds|def)\s+([0-9a-f]{64})\s+(\S+)$")
PATTERN = re.compile(r"^paths\s+(\S+)$")
TITLE = re.compile(r"^# \S+ : sources and layouts of release (\S+)$")


# The release is read from the title line, and every revision of that
# release must have its layout in the manifest, so that a manifest cut
# short cannot pass by comparing fewer layouts.
def read_manifest(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    entries = {"source": {}, "gds": {}, "def": {}}
    patterns = []
    release = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if number == 1:
                match = TITLE.match(text)
                release = match.group(1) if match else None
            if not text.strip() or text.startswith("#"):
                continue
            match = PATTERN.match(text)
            if match:
                patterns.append(match.group(1))
                continue
            match = ENTRY.match(text)
            if not match:
                raise Failure(f"{path}:{number}: unparsed line: {text}")
            kind, digest, name = match.groups()
            if name in entries[kind]:
                raise Failure(f"{path}:{number}: {kind} {name} listed twice")
            entries[kind][name] = digest
    if not entries["source"]:
        raise Failure(f"{path}: no source entries")
    if release is None:
        raise Failure(f"{path}: the first line names no release")
    if release not in RELEASES:
        raise Failure(f"{path}: release {release} has no list of sources and revisions")
    for revision in RELEASES[release][1]:
        for kind in ("gds", "def"):
            if revision not in entries[kind]:
                raise Failure(f"{path}: no {kind} entry for {revision}, which release {release} holds")
    for revision in set(entries["gds"]) | set(entries["def"]):
        if revision not in REVISIONS:
            raise Failure(f"{path}: unknown revision {revision}")
        if revision not in entries["gds"] or revision not in entries["def"]:
            raise Failure(f"{path}: {revision} lacks its gds or def entry")
    entries["paths"] = patterns or SOURCES_1_0
    entries["revisions"] = [revision for revision in REVISIONS if revision in entries["gds"]]
    return entries


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True)
    if result.returncode:
        raise Failure(f"git {' '.join(arguments)}: {result.stderr.decode().strip()}")
    return result.stdout


# Every sign-off configuration that a release holds must have its includes
# held as well, since sign-off reads them as part of the configuration.
def check_includes(commit, release, sources):
    for path in sources:
        if not (path.startswith("signoff/") and path.endswith(".toml")):
            continue
        try:
            config = tomllib.loads(git("cat-file", "blob", f"{commit}:{path}").decode())
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{path} at {commit[:7]}: {error}")
        for include in config.get("include", []):
            if include not in sources:
                raise Failure(f"{path} includes {include}, which release {release} does not hold")


# A build is either a clean build folder under any label, from which every
# revision of the release is read at its own place, or a revision's name
# with that revision's flow folder alone.
def read_layouts(builds, release, revisions):
    layouts = {}
    for label, folder in builds:
        if label in REVISIONS:
            if label not in revisions:
                raise Failure(f"release {release} holds no layout of {label}")
            read = {label: layout_hashes(folder, None)}
            print(f"manifest: layout of {label} read from {folder}")
        else:
            read = {revision: layout_hashes(folder, revision) for revision in revisions}
            print(f"manifest: layouts of {label} read from {folder}")
        for revision, hashes in read.items():
            first = layouts.setdefault(revision, (folder, hashes))
            if first[1] != hashes:
                raise Failure(f"{revision}: the layout in {folder} differs from that in {first[0]}: "
                              f"{hashes} against {first[1]}")
    for revision in revisions:
        if revision not in layouts:
            raise Failure(f"{revision}: no build or flow folder given for release {release}")
    return {revision: hashes for revision, (_, hashes) in layouts.items()}


def write(arguments):
    if arguments.release not in RELEASES:
        raise Failure(f"release {arguments.release} has no list of sources and revisions")
    patterns, revisions = RELEASES[arguments.release]
    commit = git("rev-parse", "--verify", arguments.commit + "^{commit}").decode().strip()
    paths = [path for path in git("ls-tree", "-r", "-z", "--name-only", commit).decode().split("\0")
             if path and covered(path, patterns)]
    sources = {path: sha256(git("cat-file", "blob", f"{commit}:{path}")) for path in sorted(paths)}
    check_includes(commit, arguments.release, sources)
    layouts = read_layouts(arguments.builds, arguments.release, revisions)

    builds = ", ".join(label for label, _ in arguments.builds if label not in REVISIONS)
    folders = [revision for revision in revisions
               if any(label == revision for label, _ in arguments.builds)]
    lines = [
        f"# {os.path.basename(arguments.out)} : sources and layouts of release {arguments.release}",
        "# generated by release/manifest.py write (make release-manifest)",
        f"# commit {commit}",
        "# source  SHA-256 of the file at that commit",
        "# gds     SHA-256 of final.gds up to ENDLIB, BGNLIB and BGNSTR dates zeroed",
        "# def     SHA-256 of final.def",
    ]
    if builds:
        lines.append(f"# layouts equal in the clean builds of {builds}")
    if folders:
        lines.append(f"# layouts of {', '.join(folders)} read from their flow folders")
    lines.append("")
    # Release 1.0's manifest was written without its patterns.
    if arguments.release != "1.0":
        lines[3:3] = ["# paths   released path patterns"]
        lines += [f"paths   {pattern}" for pattern in patterns]
        lines.append("")
    lines += [f"source  {digest}  {path}" for path, digest in sources.items()]
    lines.append("")
    for revision in revisions:
        lines.append(f"gds     {layouts[revision]['gds']}  {revision}")
        lines.append(f"def     {layouts[revision]['def']}  {revision}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {arguments.out}, {len(sources)} sources, layouts of {len(revisions)} revisions")
    return 0


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check_sources(arguments):
    manifest = read_manifest(arguments.manifest)
    entries = manifest["source"]
    found = {}
    for top in sorted({pattern.split("/")[0] for pattern in manifest["paths"]}):
        for folder, _, names in os.walk(os.path.join(arguments.root, top)):
            for name in names:
                path = os.path.relpath(os.path.join(folder, name), arguments.root)
                if covered(path, manifest["paths"]):
                    found[path] = file_sha256(os.path.join(arguments.root, path))

    failed = 0
    for path, digest in sorted(entries.items()):
        if path not in found:
            print(f"FAIL missing {path}")
            failed += 1
        elif found[path] != digest:
            print(f"FAIL changed {path}")
            failed += 1
    for path in sorted(set(found) - set(entries)):
        print(f"FAIL extra {path}")
        failed += 1
    verdict = f"{failed} failed" if failed else "all equal"
    print(f"release sources: {len(entries)} files of {arguments.manifest} in {arguments.root}, {verdict}")
    return 1 if failed else 0


# Every manifest is given the folders of every revision and compares the
# layouts it holds. A folder of a revision that it does not hold is not read.
def check_layouts(arguments):
    entries = read_manifest(arguments.manifest)
    folders = {revision: getattr(arguments, revision) for revision in REVISIONS}
    failed = 0
    for revision in entries["revisions"]:
        folder = folders[revision]
        if not folder:
            print(f"FAIL {revision}: no folder given for the layout of {arguments.manifest}")
            failed += 1
            continue
        try:
            hashes = layout_hashes(folder, None)
        except Failure as error:
            print(f"FAIL {revision}: {error}")
            failed += 1
            continue
        for kind, name in (("gds", "final.gds"), ("def", "final.def")):
            state = "PASS" if hashes[kind] == entries[kind][revision] else "FAIL"
            failed += state == "FAIL"
            print(f"{state} {revision} {os.path.join(folder, name)} {kind} {hashes[kind][:16]}"
                  f" release {entries[kind][revision][:16]}")
    verdict = f"{failed} failed" if failed else "all equal"
    print(f"release layouts: {', '.join(entries['revisions'])} of {arguments.manifest}, {verdict}")
    return 1 if failed else 0


def print_gds_hash(arguments):
    for path in arguments.gds:
        print(f"{gds_sha256(path)}  {path}")
    return 0


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def build_pair(text):
    label, _, folder = text.partition("=")
    if not folder:
        raise argparse.ArgumentTypeError(f"{text}: expected LABEL=FOLDER")
    return label, folder


def main():
    parser = argparse.ArgumentParser(description="Release manifest of sources and layouts")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("write", help="write the manifest of a release commit and its builds")
    command.add_argument("--commit", required=True)
    command.add_argument("--release", required=True)
    command.add_argument("--build", dest="builds", type=build_pair, action="append", required=True,
                         help="LABEL=FOLDER, a clean build folder holding flow/, a1/flow/, b0/flow/ and "
                              "l4/flow/, or REVISION=FOLDER, that revision's flow folder")
    command.add_argument("--out", required=True)
    command.set_defaults(run=write)

    command = commands.add_parser("sources", help="compare the working tree with the manifest")
    command.add_argument("--manifest", required=True)
    command.add_argument("--root", default=".", help="repository checkout to compare")
    command.set_defaults(run=check_sources)

    command = commands.add_parser("layouts", help="compare flow folders with the manifest")
    command.add_argument("--manifest", required=True)
    for revision in REVISIONS:
        command.add_argument(f"--{revision}", help=f"flow folder of {revision}'s final GDS and DEF")
    command.set_defaults(run=check_layouts)

    command = commands.add_parser("gds-hash", help="print the hash of GDS files without their dates")
    command.add_argument("gds", nargs="+")
    command.set_defaults(run=print_gds_hash)

    arguments = parser.parse_args()
    try:
        status = arguments.run(arguments)
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
