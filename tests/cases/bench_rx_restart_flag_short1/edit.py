#!/usr/bin/env python3
# Restart flag of channel 1 cleared with the reset

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Clear channel 1's flag of a receive reset as soon as the reset leaves the merge, instead of once the
# channel is ALIGNED again, so that channel 1, restarting first, no longer holds channel 0 behind its line.
edits = [("        if (state[c] == RX_ALIGNED) begin\n          since_reset[c] <= 1'b0;\n",
          "        if ((state[c] == RX_ALIGNED) || (c == 1)) begin\n          since_reset[c] <= 1'b0;\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
