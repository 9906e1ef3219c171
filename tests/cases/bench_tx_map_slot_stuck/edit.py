#!/usr/bin/env python3
# One map slot read as above the position

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Read slot 31 as lying above the position's slot whatever the position, so that a forward pass that lands
# below the newest start never closes a start there, which then reads as waiting after a load back.
edits = [("                    | (slots_at(position[7:1]) & (map_low | {MAP_SLOTS{!position[0]}}));\n",
          "                    | (slots_at(position[7:1]) & (map_low | {MAP_SLOTS{!position[0]}}));\n"
          "    from_position[31] = 1'b1;\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
