#!/usr/bin/env python3
# Dead channel passed behind a reset channel

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Release a channel that is DEAD itself whatever the other channel's restart line, as release 2.3 did.
edits = [('    assign restart_covered[c] = !restart_gap[c][POSITION_BITS-1];\n', '    assign restart_covered[c] = (state[c] == RX_DEAD) || !restart_gap[c][POSITION_BITS-1];\n')]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
