#!/usr/bin/env python3
# Resync left only at a kept header

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Stay in the resync after a transmit reset until a header with d of 4 or more reaches the head.
edits = [("      end else if (leave_resync || drained) begin\n", "      end else if (leave_resync) begin\n"), ("      if (leave_resync || discard || (resync && !tx_reset && drained)) begin\n", "      if (leave_resync || discard) begin\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
