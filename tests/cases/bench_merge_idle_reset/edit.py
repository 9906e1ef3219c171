#!/usr/bin/env python3
# Merge idle count reset to 512

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Invert bit 9 of the idle count's reset value, as the surviving mutant 4 did.
block = "      last_channel <= 1'b0;\n      idle_cycles <= '0;\n"
if text.count(block) != 1:
    sys.exit("the reset of idle_cycles not found once in " + source)
Path(target).write_text(text.replace(block, "      last_channel <= 1'b0;\n      idle_cycles <= 14'd512;\n"))
