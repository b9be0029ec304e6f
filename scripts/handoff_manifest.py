#!/usr/bin/env python3
"""Manifest of the hand-off views, checked against the sign-off records"""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *words):
    return subprocess.run(["git", "-C", root, *words], check=True, capture_output=True).stdout


def source_commit(root, recorded):
    """Newest commit at which every recorded source has its recorded checksum"""
    paths = sorted(recorded)
    blob_sums = {}
    for commit in git(root, "log", "--format=%H", "HEAD", "--", *paths).decode().split():
        blobs = {}
        for line in git(root, "ls-tree", "-r", commit, "--", *paths).decode().splitlines():
            meta, path = line.split("\t", 1)
            blobs[path] = meta.split()[2]
        for blob in set(blobs.values()) - set(blob_sums):
            blob_sums[blob] = hashlib.sha256(git(root, "cat-file", "blob", blob)).hexdigest()
        if all(path in blobs and blob_sums[blobs[path]] == recorded[path] for path in paths):
            return commit
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="source tree")
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--rows", required=True, help="file, stage, source and recorded inputs, one a line")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=REPORT")
    parser.add_argument("--allow-changed-sources", action="store_true")
    args = parser.parse_args()
    failures = []

    # sign-off records
    reports = {}
    for item in args.report:
        level, path = item.split("=", 1)
        with open(path) as handle:
            reports[level] = json.load(handle)
        reports[level]["path"] = path
        print(f"handoff_manifest: {level} sign-off {reports[level]['verdict']} in {path}")

    # every view and every checked input against what sign-off read
    rows = []
    with open(args.rows) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind, path, stage, source, claims = words[0], words[1], words[2], words[3], words[4:]
            if not os.path.isfile(path):
                failures.append(f"{path} is missing")
                continue
            digest = sha256(path)
            for claim in claims:
                level, key = claim.split(":", 1)
                recorded = reports[level]["inputs"].get(key)
                if recorded is None:
                    failures.append(f"{level} sign-off did not read {key}")
                elif recorded != digest:
                    failures.append(f"{source} differs from the {key} that {level} sign-off read")
                else:
                    print(f"handoff_manifest: {os.path.basename(path)} is the {key} that {level} sign-off read")
            if kind == "view":
                if os.path.abspath(source).startswith(os.path.abspath(args.root) + os.sep):
                    source = os.path.relpath(source, args.root)
                rows.append((os.path.relpath(path, args.out), stage, source, digest))

    # nothing in the folder without a row
    listed = {row[0] for row in rows}
    for folder, _, names in os.walk(args.out):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), args.out)
            if relative != "MANIFEST.txt" and relative not in listed:
                failures.append(f"{relative} is in the hand-off but has no row")

    # sources that sign-off read against this tree
    recorded = {}
    for level, report in reports.items():
        for key, digest in report["inputs"].items():
            if key.startswith("build/"):
                continue
            if recorded.get(key, digest) != digest:
                failures.append(f"the two sign-off runs read different versions of {key}")
            recorded[key] = digest
    changed = []
    for key, digest in sorted(recorded.items()):
        path = os.path.join(args.root, key)
        if not os.path.isfile(path) or sha256(path) != digest:
            changed.append(key)
    layout_commit = source_commit(args.root, recorded)
    if layout_commit is None:
        failures.append("no commit holds the sources that sign-off read")
    if changed and not args.allow_changed_sources:
        failures.append("the tree's sources differ from those that sign-off read: " + ", ".join(changed))
    for key in changed:
        print(f"handoff_manifest: changed since sign-off: {key}")

    if failures:
        for failure in failures:
            print(f"handoff_manifest: {failure}")
        print(f"handoff_manifest: FAIL, {len(failures)} problems, no manifest written")
        return 1

    # write the manifest
    head = git(args.root, "rev-parse", "HEAD").decode().strip()
    dirty = git(args.root, "status", "--porcelain", "--untracked-files=no").decode().strip()
    with open(os.path.join(args.out, "MANIFEST.txt"), "w") as handle:
        handle.write("# Vestry-MRC hand-off views\n")
        handle.write(f"# written at commit {head}{' with local changes' if dirty else ''}\n")
        handle.write(f"# layout built from the sources of commit {layout_commit}\n")
        for level, report in reports.items():
            handle.write(f"# sign-off {level}: {report['verdict']}, record sha256 {sha256(report['path'])}\n")
        for key in changed:
            handle.write(f"# changed since sign-off: {key}\n")
        handle.write("file,stage,commit,sha256,source\n")
        for path, stage, source, digest in sorted(rows):
            commit = head if stage == "handoff" else layout_commit
            handle.write(f"{path},{stage},{commit},{digest},{source}\n")
    print(f"handoff_manifest: PASS, {len(rows)} files in {os.path.join(args.out, 'MANIFEST.txt')}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, subprocess.CalledProcessError) as error:
        print(f"handoff_manifest: FAIL, {error}")
        sys.exit(1)
