#!/usr/bin/env python3
# Write pointer cleared by a transmit reset

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Clear the write pointer on the third cycle of either domain's reset, as release 2.2 did.
edits = [("    reset_history <= {reset_history[0], clear_core};\n", "    reset_history <= {reset_history[0], reset_core};\n"), ("      if (clear_core && (reset_history == 2'b11)) begin\n", "      if (reset_history == 2'b11) begin\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
