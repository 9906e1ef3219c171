#!/usr/bin/env python3
# Map checked against each start's own record

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Close no slot when the position lies 2^19 or more below the newest start. The simulation-only record of
# each start must catch the map reading a start that a load back left behind the position as waiting.
edits = [("      map_reach = up_to_newest | {MAP_SLOTS{wide}};\n", "      map_reach = '0;\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
