#!/usr/bin/env python3
# Marks of one entry rewritten by its group

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Rewrite the header and end marks of entry 129 at every write into its group of eight, so that a skip over
# that entry counts the marks of another entry.
edits = [("        if (selected) begin\n          header_mark[ENTRY] <= sram_write_ctrl[16];\n",
          "        if (selected || (ENTRY == 129)) begin\n          header_mark[ENTRY] <= sram_write_ctrl[16];\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
