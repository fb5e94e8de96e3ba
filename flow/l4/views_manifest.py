# ------------------------------------------------------------------
# views_manifest.py : manifest of L4's hand-off views
# ------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else None


# A sign-off run holds for the views only if it passed whole, on this
# level, and read the very GDS of the views and the DEF of their layout.
# Anything less is named only on the console, never in the manifest.
def signoff_line(folder, gds_digest, def_digest):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        return None, f"no sign-off report in {folder}"
    with open(report_path) as handle:
        report = json.load(handle)
    inputs = report.get("inputs", {})
    gds_same = [name for name, value in inputs.items() if name.endswith(".gds") and value == gds_digest]
    def_same = [name for name, value in inputs.items() if name.endswith(".def") and value == def_digest]
    reasons = []
    if report.get("name") != "rscp_l4":
        reasons.append(f"level {report.get('name')}")
    if report.get("verdict") != "PASS":
        reasons.append(f"verdict {report.get('verdict')}")
    if report.get("not_run"):
        reasons.append(f"{len(report['not_run'])} checks not run")
    if not gds_same:
        reasons.append("another GDS")
    if not def_same:
        reasons.append("another DEF")
    if reasons:
        return None, f"sign-off in {folder} does not hold for these views: {', '.join(reasons)}"
    commit = "unknown"
    excerpt = folder + ".excerpt.txt"
    if os.path.isfile(excerpt):
        with open(excerpt) as handle:
            for line in handle:
                if line.startswith("# commit:"):
                    commit = line.split(":", 1)[1].strip()
    return f"signed off: SIGNOFF PASS of rscp_l4 in {folder}, commit {commit}, on this GDS and DEF", None


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of L4's hand-off views")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--source", required=True, help="layout folder the views were written from")
    parser.add_argument("--signoff", required=True, help="sign-off run folder of L4")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+", help="view files, relative to the views folder")
    arguments = parser.parse_args()

    commit = git("rev-parse", "HEAD") or "unknown"
    if git("status", "--porcelain", "--untracked-files=no"):
        commit += ", with local changes"
    layout = os.path.join(arguments.source, "final.odb")
    lines = ["rscp hand-off views, derivative L4",
             f"commit {commit}",
             f"layout {digest(layout)}  {layout}"]

    gds_digest = digest(os.path.join(arguments.views, "rscp.gds"))
    signed, reason = signoff_line(arguments.signoff, gds_digest, digest(os.path.join(arguments.source, "final.def")))
    if signed:
        lines.append(signed)
    print(f"views l4: {signed or reason}")

    lines.append("")
    for name in arguments.files:
        path = os.path.join(arguments.views, name)
        value = gds_digest if name == "rscp.gds" else digest(path)
        lines.append(f"{value}  {os.path.getsize(path):11d}  {name}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
