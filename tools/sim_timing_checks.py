#!/usr/bin/env python3
"""The simulator's timing-check violations of one run, in the project's own table

Poppy prints one summary line of its timing checks at the end of a run with
-tchk_report, and writes the report only when a check fired. This script reads
both and writes a table with a header row and the columns time_ps, instance,
cell, check and limit_ps, one row a violation. It fails when the summary line is missing,
when the report is missing or has a row it cannot read, or when the report's
rows do not number what the summary says.
"""

import argparse
import os
import re
import sys

SUMMARY = re.compile(r"^\[tchk\] timing checks \(report-only, unit 1ps\): (\d+) violation\(s\)")
HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the simulator's output")
    parser.add_argument("--report", required=True, help="the file given to -tchk_report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    counts = [int(m.group(1)) for m in (SUMMARY.match(line) for line in open(args.log)) if m]
    if len(counts) != 1:
        sys.exit(f"sim_timing_checks: FAIL, {len(counts)} summary lines of timing checks in {args.log}")
    rows = []
    if counts[0] > 0 or os.path.exists(args.report):
        try:
            lines = open(args.report).read().splitlines()
        except OSError as error:
            sys.exit(f"sim_timing_checks: FAIL, {counts[0]} violations but no report: {error}")
        if not lines or lines[0].split("\t") != HEADER:
            sys.exit(f"sim_timing_checks: FAIL, {args.report} does not start with the expected header")
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            if len(fields) != len(HEADER) or not fields[0].isdigit() or not re.fullmatch(r"-?\d+", fields[6]):
                sys.exit(f"sim_timing_checks: FAIL, line {number} of {args.report} is not a violation: {line[:120]}")
            rows.append((fields[0], fields[1], fields[2], fields[3].lstrip("$"), fields[6]))
    if len(rows) != counts[0]:
        sys.exit(f"sim_timing_checks: FAIL, the summary gives {counts[0]} violations and the report {len(rows)}")
    with open(args.out, "w") as out:
        out.write("time_ps\tinstance\tcell\tcheck\tlimit_ps\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"sim_timing_checks: {len(rows)} violations in {args.out}")


if __name__ == "__main__":
    main()
