#!/usr/bin/env python3
"""Move the first placed component by one site in a copy of a DEF."""

import re
import sys
from pathlib import Path

source, target = map(Path, sys.argv[1:3])
text = source.read_text()
edited = re.sub(r"(\+ PLACED \( )(\d+)", lambda match: match.group(1) + str(int(match.group(2)) + 54), text, count=1)
if edited == text:
    sys.exit(f"no placed component in {source}")
target.write_text(edited)
