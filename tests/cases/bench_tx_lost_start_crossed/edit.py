#!/usr/bin/env python3
# Passed start of either channel marked lost on channel 0

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Write the lost start of channel 1 into channel 0's flag, as the surviving mutant 29 did with the
# address of that write. Channel 1 then never holds its flag, and a released burst on channel 0 is
# ended while channel 1 passes its start.
line = "          start_lost[index] <= 1'b1;\n"
if text.count(line) != 1:
    sys.exit("start_lost[index] <= 1'b1 not found once in " + source)
Path(target).write_text(text.replace(line, "          start_lost[0] <= 1'b1;\n"))
