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
SOURCES_F1 = ["f1/**", "flow/f1/**", "flow/f1.mk", "flow/f1_views.mk", "signoff/rscp_f1.toml",
              "signoff/rscp_f1.limits.toml", "constraints/f1/**"]
SOURCES_BENCH = ["bench/**"]
RELEASES = {
    "1.0": (SOURCES_1_0, ["a0", "a1"]),
    "1.2": (SOURCES_1_0 + SOURCES_B0, ["a0", "a1", "b0"]),
    "1.4": (SOURCES_1_0 + SOURCES_B0 + SOURCES_L4, ["a0", "a1", "b0", "l4"]),
    "1.5": (SOURCES_1_0 + SOURCES_B0 + SOURCES_L4, ["a0", "a1", "b0", "l4"]),
    "1.6": (SOURCES_1_0 + SOURCES_B0 + SOURCES_L4 + SOURCES_F1, ["a0", "a1", "b0", "l4", "f1"]),
    "1.7": (SOURCES_1_0 + SOURCES_B0 + SOURCES_L4 + SOURCES_F1, ["a0", "a1", "b0", "l4", "f1"]),
    "1.8": (SOURCES_1_0 + SOURCES_BENCH + SOURCES_B0 + SOURCES_L4 + SOURCES_F1, ["a0", "a1", "b0", "l4", "f1"]),
}

# The revisions that build from each released path. A1 patches A0's RTL,
# B0 patches A1's copy, and L4 patches B0's copy and runs B0's stage
# settings, spares and view window. F1 patches B0's copy and runs B0's
# stages and views, B0's four-state probes and L4's legalization, so a
# file counts for every revision that reads it. A held file that no rule
# takes fails every check. F1 runs only legalize.tcl of flow/l4, but the
# whole folder counts for it, so that a stage F1 later takes from L4 is
# not left out when a later release replaces L4 alone.
SOURCE_REVISIONS = [
    ("rtl/**", ["a0", "a1", "b0", "l4", "f1"]),
    ("tb/**", ["a0", "a1", "b0", "l4", "f1"]),
    ("tests/cases/**", ["a0", "a1", "b0", "l4", "f1"]),
    ("bench/**", ["a0", "a1", "b0", "l4", "f1"]),
    ("eco/*.patch", ["a1", "b0", "l4", "f1"]),
    ("eco/new/**", ["a1", "b0", "l4", "f1"]),
    ("b0/*.patch", ["b0", "l4", "f1"]),
    ("b0/b0.mk", ["b0", "l4", "f1"]),
    ("b0/*.sv", ["b0", "f1"]),
    ("b0/design_b0.json", ["b0"]),
    ("flow/b0/**", ["b0", "l4", "f1"]),
    ("signoff/rscp_b0*.toml", ["b0"]),
    ("signoff/rscp_common.toml", ["b0", "l4"]),
    ("l4/**", ["l4"]),
    ("flow/l4/**", ["l4", "f1"]),
    ("flow/l4*.mk", ["l4"]),
    ("signoff/rscp_l4*.toml", ["l4"]),
    ("f1/**", ["f1"]),
    ("flow/f1/**", ["f1"]),
    ("flow/f1*.mk", ["f1"]),
    ("signoff/rscp_f1*.toml", ["f1"]),
    ("constraints/f1/**", ["f1"]),
]

# Compiled Python caches are ignored by git and written by any run.
IGNORED = ["*/__pycache__/*", "*.pyc"]

REVISIONS = {"a0": "flow", "a1": os.path.join("a1", "flow"), "b0": os.path.join("b0", "flow"),
             "l4": os.path.join("l4", "flow"), "f1": os.path.join("f1", "flow")}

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


def source_revisions(path):
    revisions = set()
    for pattern, readers in SOURCE_REVISIONS:
        if covered(path, [pattern]):
            revisions.update(readers)
    if not revisions:
        raise Failure(f"{path}: no revision rule takes it")
    return revisions


def release_key(release):
    return tuple(int(part) for part in release.split("."))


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
COMMIT = re.compile(r"^# commit ([0-9a-f]{40})$")


# The release is read from the title line, and every revision of that
# release must have its layout in the manifest, so that a manifest cut
# short cannot pass by comparing fewer layouts.
def read_manifest(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    entries = {"source": {}, "gds": {}, "def": {}}
    patterns = []
    release = None
    commit = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if number == 1:
                match = TITLE.match(text)
                release = match.group(1) if match else None
            match = COMMIT.match(text)
            if match:
                commit = match.group(1)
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
    entries["release"] = release
    entries["commit"] = commit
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
    for path in sources:
        source_revisions(path)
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
# Replaced revisions
# ------------------------------------------------------------------

REPLACING = re.compile(r"^release_(\S+)\.manifest$")


def read_all(paths):
    manifests = {}
    failed = 0
    for path in paths:
        try:
            manifests[path] = read_manifest(path)
        except Failure as error:
            print(f"FAIL {error}")
            failed += 1
    return manifests, failed


# A replacement reads MANIFEST:REVISION:REPLACING_MANIFEST. The replacing
# manifest may not be written yet, and the revision is then compared with
# no manifest, so its name must be that of a later known release in the
# same folder, to avoid a misspelt name that passes as not written. Once
# the file exists it must be among the manifests compared and hold the
# revision.
def read_replacements(texts, paths, manifests):
    replaced = {}
    for text in texts:
        parts = text.split(":")
        if len(parts) != 3 or not all(parts):
            raise Failure(f"replacement {text}: expected MANIFEST:REVISION:REPLACING_MANIFEST")
        path, revision, replacing = parts
        if path not in paths:
            raise Failure(f"replacement {text}: {path} is not among the manifests compared")
        if path not in manifests:
            raise Failure(f"replacement {text}: {path} cannot be read")
        if revision not in REVISIONS:
            raise Failure(f"replacement {text}: unknown revision {revision}")
        if revision not in manifests[path]["revisions"]:
            raise Failure(f"replacement {text}: {path} holds no {revision}")
        if revision in replaced.get(path, {}):
            raise Failure(f"replacement {text}: {revision} of {path} is replaced twice")

        match = REPLACING.match(os.path.basename(replacing))
        if not match or match.group(1) not in RELEASES:
            raise Failure(f"replacement {text}: {replacing} is not the manifest of a known release")
        if os.path.dirname(os.path.normpath(replacing)) != os.path.dirname(os.path.normpath(path)):
            raise Failure(f"replacement {text}: {replacing} is not in the folder of {path}")
        release = match.group(1)
        if release_key(release) <= release_key(manifests[path]["release"]):
            raise Failure(f"replacement {text}: release {release} is not later than release "
                          f"{manifests[path]['release']}")

        if replacing in paths:
            if replacing not in manifests:
                raise Failure(f"replacement {text}: {replacing} cannot be read")
            if manifests[replacing]["release"] != release:
                raise Failure(f"replacement {text}: {replacing} is the manifest of release "
                              f"{manifests[replacing]['release']}")
            if revision not in manifests[replacing]["revisions"]:
                raise Failure(f"replacement {text}: {replacing} holds no {revision}, so it cannot replace it")
        elif os.path.exists(replacing):
            raise Failure(f"replacement {text}: {replacing} exists but is not among the manifests compared, "
                          f"so {revision} would be compared with no manifest")
        replaced.setdefault(path, {})[revision] = replacing
    return replaced


def describe(check, path, manifest, left):
    compared = [revision for revision in manifest["revisions"] if revision not in left]
    line = f"release {check}: {path} compares {', '.join(compared) or 'no revision'}"
    for revision, replacing in left.items():
        line += f", leaves out {revision}: replaced by a later release ({replacing})"
    print(line)
    return compared


def summarize(check, paths, manifests, replaced, folders=None):
    for revision in REVISIONS:
        comparing = [path for path in paths if path in manifests
                     and revision in manifests[path]["revisions"] and revision not in replaced.get(path, {})]
        if comparing:
            print(f"release {check}: {revision}: compared with {', '.join(comparing)}")
            continue
        pending = sorted({left[revision] for left in replaced.values() if revision in left})
        if pending:
            line = f"release {check}: {revision}: held by no current manifest ({', '.join(pending)} not written yet)"
        else:
            line = f"release {check}: {revision}: held by no manifest compared"
        if folders and folders[revision]:
            line += f", {folders[revision]} not read"
        print(line)


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def sources_in_tree(root, patterns):
    found = {}
    for top in sorted({pattern.split("/")[0] for pattern in patterns}):
        for folder, _, names in os.walk(os.path.join(root, top)):
            for name in names:
                path = os.path.relpath(os.path.join(folder, name), root)
                if covered(path, patterns):
                    found[path] = file_sha256(os.path.join(root, path))
    return found


# A file is set aside when every revision of the manifest that reads it is
# replaced. A file that another revision of the manifest reads is compared
# as before.
def split_sources(path, names, manifest, left):
    held = set(manifest["revisions"])
    kept, set_aside = [], []
    failed = 0
    for name in sorted(names):
        try:
            readers = source_revisions(name) & held
        except Failure as error:
            print(f"FAIL {error}")
            failed += 1
            continue
        if not readers:
            print(f"FAIL {name}: {path} holds none of the revisions that read it")
            failed += 1
        elif readers <= set(left):
            set_aside.append(name)
        else:
            kept.append(name)
    return kept, set_aside, failed


# The files of replaced revisions are compared by the history check with
# the manifest's own commit, so here those that the working tree has
# changed, removed or added are only listed.
def compare_sources(path, manifest, left, root):
    describe("sources", path, manifest, left)
    entries = manifest["source"]
    found = sources_in_tree(root, manifest["paths"])
    kept, set_aside, failed = split_sources(path, set(entries) | set(found), manifest, left)

    for name in kept:
        if name not in found:
            print(f"FAIL missing {name}")
            failed += 1
        elif name not in entries:
            print(f"FAIL extra {name}")
            failed += 1
        elif found[name] != entries[name]:
            print(f"FAIL changed {name}")
            failed += 1
    held_kept = sum(name in entries for name in kept)
    verdict = f"{failed} failed" if failed else "all equal"
    print(f"release sources: {held_kept} files of {path} in {root}, {verdict}")
    if not set_aside:
        return failed

    revisions = ", ".join(left)
    changes = {"changed": 0, "missing": 0, "extra": 0}
    for name in set_aside:
        state = ("extra" if name not in entries else "missing" if name not in found
                 else "changed" if found[name] != entries[name] else None)
        if state:
            print(f"left out {state} {name}")
            changes[state] += 1
    print(f"release sources: {revisions} of {path} not compared in {root}: {changes['changed']} changed, "
          f"{changes['missing']} missing, {changes['extra']} extra")
    held_aside = sum(name in entries for name in set_aside)
    commit = manifest["commit"]
    if commit is None:
        print(f"FAIL {path}: no commit line, so the files of {revisions} cannot be compared with it")
        return failed + 1
    print(f"release sources: {held_aside} files of {revisions} of {path} are compared with its commit "
          f"{commit[:7]} by make release-history")
    return failed


def check_sources(arguments):
    manifests, failed = read_all(arguments.manifests)
    replaced = read_replacements(arguments.replaced, arguments.manifests, manifests)
    for path in arguments.manifests:
        if path in manifests:
            failed += compare_sources(path, manifests[path], replaced.get(path, {}), arguments.root)
    summarize("sources", arguments.manifests, manifests, replaced)
    return 1 if failed else 0


# The files that a manifest holds for its replaced revisions are compared
# with the manifest's own commit, so that the replaced revision stays
# buildable from it. The commit must be in the clone's history, and a
# shallow clone, which lacks it, fails.
def compare_history(path, manifest, left, root):
    entries = manifest["source"]
    _, set_aside, failed = split_sources(path, entries, manifest, left)
    revisions = ", ".join(left)
    commit = manifest["commit"]
    if commit is None:
        print(f"FAIL {path}: no commit line, so the files of {revisions} cannot be compared with it")
        return failed + 1
    try:
        git("-C", root, "cat-file", "-e", f"{commit}^{{commit}}")
    except Failure:
        shallow = git("-C", root, "rev-parse", "--is-shallow-repository").decode().strip() == "true"
        reason = " (a shallow clone, git fetch --unshallow fetches the history)" if shallow else ""
        print(f"FAIL {path}: commit {commit[:7]} is not in the repository at {root}{reason}, "
              f"so the files of {revisions} cannot be compared with it")
        return failed + 1

    unequal = 0
    for name in set_aside:
        try:
            digest = sha256(git("-C", root, "cat-file", "blob", f"{commit}:{name}"))
        except Failure as error:
            print(f"FAIL {error}")
            unequal += 1
            continue
        if digest != entries[name]:
            print(f"FAIL {name} at {commit[:7]} differs from {path}")
            unequal += 1
    verdict = f"{unequal} failed" if unequal else "all equal"
    print(f"release history: {len(set_aside)} files of {revisions} of {path} at its commit {commit[:7]}, "
          f"{verdict}")
    return failed + unequal


def check_history(arguments):
    if not arguments.replaced:
        raise Failure("release history: no replaced revision given, so no file is compared with a commit")
    manifests, failed = read_all(arguments.manifests)
    replaced = read_replacements(arguments.replaced, arguments.manifests, manifests)
    for path in arguments.manifests:
        if path in manifests and path in replaced:
            failed += compare_history(path, manifests[path], replaced[path], arguments.root)
    return 1 if failed else 0


# Every manifest is given the folders of every revision and compares the
# layouts it holds and does not leave out. Each folder is read once.
def check_layouts(arguments):
    manifests, failed = read_all(arguments.manifests)
    replaced = read_replacements(arguments.replaced, arguments.manifests, manifests)
    folders = {revision: getattr(arguments, revision) for revision in REVISIONS}
    read = {}
    for path in arguments.manifests:
        if path not in manifests:
            continue
        entries = manifests[path]
        compared = describe("layouts", path, entries, replaced.get(path, {}))
        failures = 0
        for revision in compared:
            folder = folders[revision]
            if not folder:
                print(f"FAIL {revision}: no folder given for the layout of {path}")
                failures += 1
                continue
            if revision not in read:
                try:
                    read[revision] = layout_hashes(folder, None)
                except Failure as error:
                    read[revision] = error
            hashes = read[revision]
            if isinstance(hashes, Failure):
                print(f"FAIL {revision}: {hashes}")
                failures += 1
                continue
            for kind, name in (("gds", "final.gds"), ("def", "final.def")):
                state = "PASS" if hashes[kind] == entries[kind][revision] else "FAIL"
                failures += state == "FAIL"
                print(f"{state} {revision} {os.path.join(folder, name)} {kind} {hashes[kind][:16]}"
                      f" release {entries[kind][revision][:16]}")
        verdict = f"{failures} failed" if failures else "all equal"
        print(f"release layouts: {', '.join(compared) or 'no revision'} of {path}, {verdict}")
        failed += failures
    summarize("layouts", arguments.manifests, manifests, replaced, folders)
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
                         help="LABEL=FOLDER, a clean build folder holding flow/, a1/flow/, b0/flow/, "
                              "l4/flow/ and f1/flow/, or REVISION=FOLDER, that revision's flow folder")
    command.add_argument("--out", required=True)
    command.set_defaults(run=write)

    command = commands.add_parser("sources", help="compare the working tree with the manifests")
    command.add_argument("--manifest", dest="manifests", action="append", required=True)
    command.add_argument("--replaced", action="append", default=[],
                         help="MANIFEST:REVISION:REPLACING_MANIFEST, a revision that a later release replaces")
    command.add_argument("--root", default=".", help="repository checkout to compare")
    command.set_defaults(run=check_sources)

    command = commands.add_parser("history", help="compare the files of replaced revisions with "
                                  "their manifest's commit")
    command.add_argument("--manifest", dest="manifests", action="append", required=True)
    command.add_argument("--replaced", action="append", default=[],
                         help="MANIFEST:REVISION:REPLACING_MANIFEST, a revision that a later release replaces")
    command.add_argument("--root", default=".", help="repository clone whose history holds the commits")
    command.set_defaults(run=check_history)

    command = commands.add_parser("layouts", help="compare flow folders with the manifests")
    command.add_argument("--manifest", dest="manifests", action="append", required=True)
    command.add_argument("--replaced", action="append", default=[],
                         help="MANIFEST:REVISION:REPLACING_MANIFEST, a revision that a later release replaces")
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
