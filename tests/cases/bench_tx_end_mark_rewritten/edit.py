#!/usr/bin/env python3
# End mark of one entry rewritten by its group

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Rewrite the burst-end mark of entry 129 at every write into its group of eight, so that a skip that comes
# after the next burst's first writes there stops at the wrong entry.
edits = [("        if (selected) begin\n          header_mark[ENTRY] <= sram_write_ctrl[16];\n"
          "          end_mark[ENTRY] <= sram_write_ctrl[18];\n        end\n",
          "        if (selected) begin\n          header_mark[ENTRY] <= sram_write_ctrl[16];\n        end\n"
          "        if (selected || (ENTRY == 129)) begin\n          end_mark[ENTRY] <= sram_write_ctrl[18];\n        end\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
