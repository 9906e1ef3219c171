#!/usr/bin/env python3
# Load back past 2^19 not marked

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Close no slot when the position lies 2^19 or more below the newest start, so a start that a load back
# leaves behind the position reads as waiting once the position is back below it.
edits = [("      map_reach = up_to_newest | {MAP_SLOTS{wide}};\n", "      map_reach = '0;\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
