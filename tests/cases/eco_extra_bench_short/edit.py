#!/usr/bin/env python3
"""Drop the last run of the second bench in a copy of a sign-off configuration."""

import re
import sys
from pathlib import Path

source, target = map(Path, sys.argv[1:3])
text = source.read_text()
edited = re.sub(r'(\[\[extra_bench\]\].*?plusargs = \[.*?), "[^"]*"\]', r"\1]", text, count=1, flags=re.S)
if edited == text:
    sys.exit(f"no second bench with two runs or more in {source}")
target.write_text(edited)
