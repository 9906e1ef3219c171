#!/usr/bin/env python3
# Run from the position marked everywhere

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Read every slot as lying above the position's, so that a forward pass that lands below the newest start
# closes none of the starts it passed, which then read as waiting after a load back.
edits = [("      slots_above[index] = high_above[index / 16] || (high_equal[index / 16] && low_above[index % 16]);\n",
          "      slots_above[index] = 1'b1;\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
