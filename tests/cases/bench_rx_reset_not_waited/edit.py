#!/usr/bin/env python3
# Channel in receive reset passed at once

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Pass the other channel at once while a channel is DEAD, reset or not.
edits = [("    assign passes[c] = ((state[O] == RX_DEAD) && !restart_wait[O]) || (state[O] == RX_FAULTED);\n", "    assign passes[c] = (state[O] == RX_DEAD) || (state[O] == RX_FAULTED);\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
