#!/usr/bin/env python3
# Pass near the newest start not marked

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Close no slot when the position lies within 255 below the newest start, so a start that the position
# passes while it waits reads as waiting after a load back.
edits = [("      map_reach = ~up_to_newest | at_position;\n", "      map_reach = '0;\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
