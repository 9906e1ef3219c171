#!/usr/bin/env python3
# Start reached away from the head forgotten

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Judge a start only from the time it reaches the head, so a pass while it waited behind other entries is lost.
edits = [("    read_history <= !(map_open[read_slot] && (map_owner[read_slot] == read_address));\n",
          "    read_history <= 1'b0;\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
