#!/usr/bin/env python3
# Burst start taken right after a burst end

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Never hold a burst start, so it can follow the last entry of a burst with the enable still 1.
edits = [("  assign held = ended && read_entry[72];\n", "  assign held = 1'b0;\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
