#!/usr/bin/env python3
"""I/O rail drop, bad input: the first I/O filler of the north edge removed, which opens the ring"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"\n\s*- (IO_FILL_IO_NORTH\S*) sg13g2_Filler\w+ \+ FIXED \( -?\d+ -?\d+ \) \w+ ;", text)
if not match:
    sys.exit("open_io_ring: no I/O filler on the north edge")
damaged = text[:match.start()] + text[match.end():]
count = re.search(r"^COMPONENTS (\d+) ;", damaged, flags=re.M)
damaged = damaged[:count.start(1)] + str(int(count.group(1)) - 1) + damaged[count.end(1):]
open(target, "w").write(damaged)
print(f"open_io_ring: {target}, {match.group(1)} removed")
