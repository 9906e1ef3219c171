#!/usr/bin/env python3
# Reached start carried far ahead by a load back

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Judge the start at the head by its difference alone, so a load back of nearly 2^19 leaves it waiting.
edits = [("        end else if (passed || start_reached || (release_ok && !fits)) begin\n", "        end else if (passed || (release_ok && !fits)) begin\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
