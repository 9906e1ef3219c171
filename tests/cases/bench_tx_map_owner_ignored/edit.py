#!/usr/bin/env python3
# Slot owner not checked

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Read a start as waiting whenever its slot is open, so a start that a later one at the same position has
# taken the slot from reads as not reached.
edits = [("    read_history <= !(map_open[read_slot] && (map_owner[read_slot] == read_address));\n",
          "    read_history <= !map_open[read_slot];\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
