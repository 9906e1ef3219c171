#!/usr/bin/env python3
# Reached starts not folded before their arc restarts

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Start the arc again for a start that lies where the position has been, without folding the starts
# already under it, so that a start reached before the load back waits for its slot in the new count.
edits = [("        fold_all = 1'b1;\n", "        fold_all = 1'b0;\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
