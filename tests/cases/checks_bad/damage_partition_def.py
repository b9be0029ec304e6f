#!/usr/bin/env python3
"""Routed partition, bad input: every row a tenth longer, so the core is too large for 52%"""

import re
import sys

GROWTH = 1.1

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def grow(match):
    return f"{match.group(1)}DO {int(int(match.group(2)) * GROWTH)} BY"


damaged, count = re.subn(r"^(ROW .*?)DO (\d+) BY", grow, text, flags=re.MULTILINE)
if count == 0:
    sys.exit("damage_partition_def: found no rows")
open(target, "w").write(damaged)
print(f"damage_partition_def: {target}, {count} rows made {GROWTH:g} times as long")
