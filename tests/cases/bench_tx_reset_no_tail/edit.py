#!/usr/bin/env python3
# Transmit side of the crossings leaves reset with the port

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Drop the transmit-side tail, so entries that the core side wrote before it saw a short reset cross after it.
edits = [('  assign tx_fifo_reset_tx = tx_reset_held || core_reset_tx;\n', '  assign tx_fifo_reset_tx = tx_reset || core_reset_tx;\n')]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
