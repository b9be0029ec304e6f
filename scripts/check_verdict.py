#!/usr/bin/env python3
"""Verdict of a project check from its sessions' logs"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--note", default="")
    parser.add_argument("--key", default="", help="items named in a passing verdict, by regular expression")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    # Collect the figures, and the sessions that did not finish
    items = []
    broken = []
    for path in args.logs:
        try:
            lines = open(path).read().splitlines()
        except OSError:
            broken.append(f"{path} is missing")
            continue
        if "check-done" not in lines:
            broken.append(f"{path} did not finish")
        for line in lines:
            if not line.startswith("check-item "):
                continue
            words = line.split()
            name, value, limit, sense = words[1], float(words[2]), float(words[3]), words[4]
            note = " ".join(words[5:])
            if sense == "max":
                failed = value > limit
            elif sense == "min":
                failed = value < limit
            else:
                failed = abs(value - limit) > 1e-9
            items.append((name, value, limit, sense, note, failed))

    # Write every figure, failures first
    with open(args.summary, "w") as out:
        for name, value, limit, sense, note, failed in sorted(items, key=lambda item: not item[5]):
            bound = {"max": "at most", "min": "at least"}.get(sense, "exactly")
            out.write(f"{'FAIL' if failed else 'pass'} {name} {value:.3f} {note} ({bound} {limit:g})\n")
        for problem in broken:
            out.write(f"FAIL {problem}\n")

    failures = [item for item in items if item[5]]
    note = f" ({args.note})" if args.note else ""
    if broken or not items:
        reason = broken[0] if broken else "no figure reported"
        print(f"{args.name}: FAIL, the check did not run: {reason}{note}")
        sys.exit(1)
    if failures:
        # Lead with the item furthest beyond its limit
        worst = max(failures, key=lambda item: abs(item[1] - item[2]))
        bound = {"max": "at most", "min": "at least"}.get(worst[3], "exactly")
        print(f"{args.name}: FAIL, {worst[0]} {worst[1]:.3f} {worst[4]} against {bound} {worst[2]:g}; "
              f"{len(failures)} of {len(items)} items fail, see {args.summary}{note}")
        sys.exit(1)
    keys = [item for item in items if args.key and re.search(args.key, item[0])]
    if not keys:
        keys = [min(items, key=lambda item: abs(item[1] - item[2]))]
    figures = ", ".join(f"{item[0]} {item[1]:.3f} {item[4]} against {item[2]:g}" for item in keys)
    print(f"{args.name}: PASS, {len(items)} items; {figures}{note}")


if __name__ == "__main__":
    main()
