#!/usr/bin/env python3
"""Scan shift, bad input: one flop taken out of a chain"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find the scan flops, their outputs and their scan inputs
flops = {}
for match in re.finditer(r"(sg13g2_sdfrbp\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
    pins = dict(re.findall(r"\.(\w+)\((.*?)\)\s*(?=,|$)", match.group(3), re.S))
    flops[match.group(2).strip()] = (match.start(3), match.end(3), pins)
by_output = {pins["Q"].strip(): name for name, (start, end, pins) in flops.items() if "Q" in pins}

# Take the first flop fed straight from a flop that is itself fed straight from a flop, and skip the middle one
for name, (start, end, pins) in sorted(flops.items(), key=lambda item: item[1][0]):
    middle = by_output.get(pins.get("SCD", "").strip())
    if middle and by_output.get(flops[middle][2].get("SCD", "").strip()):
        skipped_net = pins["SCD"].strip()
        new_net = flops[middle][2]["SCD"].strip()
        body = text[start:end].replace(f".SCD({pins['SCD']})", f".SCD({new_net})", 1)
        open(target, "w").write(text[:start] + body + text[end:])
        print(f"break_scan_chain: {target}, {name} takes its scan input from {new_net}, so {middle} is left out")
        sys.exit(0)
sys.exit("break_scan_chain: no flop fed from two flops in a row")
