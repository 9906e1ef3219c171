#!/usr/bin/env python3
# Starts crossed by a skip stay counted

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Count no start as leaving in a skip step, so that the starts a skip has crossed stay counted under their
# arc or as folded, and the buffer later reads a start that it has not reached as folded, or keeps an arc
# in use that it should start again.
edits = [("  assign leave_skip = skip_step && skip_cross;\n", "  assign leave_skip = 1'b0;\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
