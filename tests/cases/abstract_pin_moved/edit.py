#!/usr/bin/env python3
"""Move the first shape of pin clk_core by 0.1 um in a copy of an abstract."""

import re
import sys
from pathlib import Path

source, target = map(Path, sys.argv[1:3])
text = source.read_text()
edited = re.sub(r"(PIN clk_core\b.*?RECT\s+)([\d.]+)", lambda match: match.group(1) + f"{float(match.group(2)) + 0.1:.3f}",
                text, count=1, flags=re.S)
if edited == text:
    sys.exit(f"no shape of pin clk_core in {source}")
target.write_text(edited)
