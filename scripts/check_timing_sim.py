#!/usr/bin/env python3
"""Verdict of one chip testbench run on the routed netlists with back-annotated delays

The run passes when the testbench ended with BENCH PASS and no BENCH FAIL, the
simulator exited 0, and every timing check that fired is one of these:

- before --settle-ns, while rst_n is still low at the start and the registers
  settle from unknown values,
- on the first stage of a synchronizer named by --first-stage NAME:WIDTH, whose
  data comes from an asynchronous clock and which the constraints leave untimed
  for that reason. NAME ends the instance path before '.stage[', and the first
  stage holds the flattened bits 0 to WIDTH - 1.

Any other violation, a violation table that can't be read, or a run output
without the simulator's exit line fails the run.
"""

import argparse
import re
import sys
from collections import Counter


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True, help="the run's output, ending with a line 'exit N'")
    parser.add_argument("--table", required=True, help="violations: time_ps, instance, cell, check")
    parser.add_argument("--settle-ns", type=float, required=True)
    parser.add_argument("--first-stage", action="append", default=[], help="NAME:WIDTH")
    args = parser.parse_args()

    faults = []
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"check_timing_sim: {args.name}: FAIL, no run output: {error}")
        return 1
    exits = [line for line in lines if re.fullmatch(r"exit \d+", line)]
    if len(exits) != 1:
        faults.append("the run output has no exit line")
    elif exits[0] != "exit 0":
        faults.append(f"the simulator ended with {exits[0]}")
    if "BENCH PASS" not in lines:
        faults.append("the testbench did not print BENCH PASS")
    if any(line.startswith("BENCH FAIL") for line in lines):
        faults.append("the testbench printed BENCH FAIL")
    for line in lines:
        if " ERROR " in line and len(faults) < 8:
            faults.append(f"testbench: {line.strip()[:160]}")

    stages = []
    for item in args.first_stage:
        name, _, width = item.rpartition(":")
        stages.append((name, int(width)))
    settled = Counter()
    crossing = Counter()
    others = []
    try:
        rows = open(args.table).read().splitlines()
    except OSError as error:
        print(f"check_timing_sim: {args.name}: FAIL, no violation table: {error}")
        return 1
    if not rows or rows[0].split("\t") != ["time_ps", "instance", "cell", "check"]:
        print(f"check_timing_sim: {args.name}: FAIL, {args.table} has no header")
        return 1
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 4 or not fields[0].isdigit():
            print(f"check_timing_sim: {args.name}: FAIL, unreadable row in {args.table}: {row[:120]}")
            return 1
        time_ps, instance, cell, check = int(fields[0]), fields[1], fields[2], fields[3]
        if time_ps < args.settle_ns * 1000.0:
            settled[check] += 1
            continue
        match = re.search(r"^(.*)\.stage\[(\d+)\]", instance)
        allowed = None
        if match:
            for name, width in stages:
                if match.group(1).endswith(name) and int(match.group(2)) < width:
                    allowed = name
                    break
        if allowed:
            crossing[f"{allowed} {check}"] += 1
        else:
            others.append(f"{time_ps / 1000.0:.3f} ns {check} at {instance} ({cell})")

    if others:
        faults.append(f"{len(others)} timing violations outside the synchronizers' first stages, first: {others[0]}")
        for other in others[1:5]:
            faults.append(f"also: {other}")
    crossing_text = ", ".join(f"{key} {count}" for key, count in sorted(crossing.items())) or "none"
    print(f"check_timing_sim: {args.name}: {sum(settled.values())} violations before {args.settle_ns} ns; "
          f"on first synchronizer stages: {crossing_text}")
    if faults:
        for fault in faults:
            print(f"check_timing_sim: {args.name}: {fault}")
        print(f"check_timing_sim: {args.name}: FAIL")
        return 1
    print(f"check_timing_sim: {args.name}: PASS, BENCH PASS and no other timing violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
