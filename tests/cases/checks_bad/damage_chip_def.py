#!/usr/bin/env python3
"""Chip floorplan, bad input: the east partitions moved away and one partition mirrored"""

import re
import sys

SHIFT_UM = 40.0

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def move(match):
    name, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    if name in ("u_core.u_branch2", "u_core.u_branch3"):
        x += int(SHIFT_UM * units)
    if name == "u_core.u_branch1":
        orient = "N"
    return f"- {name} mrc_branch + FIXED ( {x} {y} ) {orient}"


damaged, count = re.subn(r"- (u_core\.u_branch\d) mrc_branch \+ FIXED \( (-?\d+) (-?\d+) \) (\w+)", move, text)
if count != 4:
    sys.exit(f"damage_chip_def: found {count} partitions, not 4")
open(target, "w").write(damaged)
print(f"damage_chip_def: {target}, u_core.u_branch2 and u_core.u_branch3 moved {SHIFT_UM:g} um east, "
      "u_core.u_branch1 in R0")
