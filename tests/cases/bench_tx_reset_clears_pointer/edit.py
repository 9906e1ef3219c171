#!/usr/bin/env python3
# Transmit reset clears the crossing's write pointer

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Clear the write pointers of the transmit crossings on the third cycle of either domain's reset, as
# release 2.2 did, and let their transmit side leave reset with the port, as release 2.3 did. Either one
# alone keeps a short transmit reset from reading old entries again, so both are undone.
edits = [("    .clear_core   (core_reset),\n", "    .clear_core   (tx_fifo_reset_core),\n"),
         ("  assign tx_fifo_reset_tx = tx_reset_held || core_reset_tx;\n",
          "  assign tx_fifo_reset_tx = tx_reset || core_reset_tx;\n")]
for old, new in edits:
    count = 2 if "clear_core" in old else 1
    if text.count(old) != count:
        sys.exit(f"{old.strip()!r} not found {count} times in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
