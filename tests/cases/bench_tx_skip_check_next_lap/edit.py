#!/usr/bin/env python3
# Skip assertion on a next-lap write

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Watch every write into the skipped entries, a write of the next lap included.
edits = [("      assert (!(sram_write && !next_lap_write && ((sram_address - skip_from) < (skip_to - skip_from))));\n", "      assert (!(sram_write && ((sram_address - skip_from) < (skip_to - skip_from))));\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
