"""Manifest of the hand-off: each file's checksum and size, the commit, and excerpts of the sign-off reports."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


# Sign-off configuration of each level in this release
CONFIGURATIONS = {"pdc_chan": "pdc_chan_g140", "pdc_top": "pdc_top_g140"}


# The report's record of the layout it judged, against the layout in the hand-off
def signoff_excerpt(level, folder, handoff_sums):
    configuration = CONFIGURATIONS[level]
    report_path = os.path.join("build", "signoff", configuration, "report.json")
    path = os.path.join(folder, f"signoff-{configuration}-report.txt")
    if not os.path.exists(report_path):
        if os.path.exists(path):
            os.remove(path)
        return None
    with open(report_path) as stream:
        report = json.load(stream)
    inputs = report.get("inputs", {})
    lines = [f"Excerpt of {report_path}, written by scripts/handoff_manifest.py", ""]
    lines.append(f"verdict: {report.get('verdict')}")
    judged = inputs.get(f"build/{level}/final.def")
    handed = handoff_sums.get(f"{level}.def")
    if judged is None:
        lines.append("layout: the report names no DEF of this level")
    elif judged == handed:
        lines.append(f"layout: the DEF that sign-off judged is the one in the hand-off (sha256 {judged})")
    else:
        lines.append(f"layout: sign-off judged another DEF (sha256 {judged}) than the one in the hand-off ({handed})")
    lines += ["", "figures:"]
    lines += [f"  {name} = {value}" for name, value in sorted(report.get("figures", {}).items())]
    lines += ["", "inputs (sha256):"]
    lines += [f"  {name} {digest}" for name, digest in sorted(inputs.items())]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+", help="FILE, or FILE=SOURCE for a copy")
    options = parser.parse_args()
    folder = os.path.dirname(options.out)

    entries = []
    stale = []
    for item in options.files:
        path, _, source = item.partition("=")
        digest = checksum(path)
        if source and checksum(source) != digest:
            stale.append(f"{path} differs from {source}")
        entries.append((path, digest, source))
    if stale:
        sys.exit("files changed after they were copied, so run make handoff again:\n  " + "\n  ".join(stale))

    sums = {os.path.basename(path): digest for path, digest, _ in entries}
    for level in ("pdc_chan", "pdc_top"):
        excerpt = signoff_excerpt(level, folder, sums)
        if excerpt:
            entries.append((excerpt, checksum(excerpt), f"build/signoff/{CONFIGURATIONS[level]}/report.json"))
        else:
            print(f"no sign-off report of {CONFIGURATIONS[level]} under build/signoff, so none is excerpted")

    commit = git("rev-parse", "HEAD")
    changed = [line for line in git("status", "--porcelain").splitlines() if line]
    mark = "+" if changed else ""
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")

    lines = ["Chiemsee-PDC hand-off, listed by scripts/handoff_manifest.py", ""]
    lines.append(f"commit {commit}" + (f", with local changes in {len(changed)} paths" if changed else ""))
    lines.append(f"written {now}")
    lines.append("A '+' after a commit marks a work tree with local changes. Copies name the file they were taken from.")
    lines.append("")
    for path, digest, source in sorted(entries):
        size = os.path.getsize(path)
        line = f"{digest}  {size:>10}  {commit[:12]}{mark}  {os.path.relpath(path, folder)}"
        lines.append(line + (f"  from {source}" if source else ""))

    with open(options.out + ".part", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(options.out + ".part", options.out)
    print(f"wrote {options.out}: {len(entries)} files, commit {commit[:12]}{mark}")


if __name__ == "__main__":
    main()
