#!/usr/bin/env python3
"""Keep only channel 0's line of each passing sweep case in a copy of the testbench."""

import sys
from pathlib import Path

source, target = map(Path, sys.argv[1:3])
text = source.read_text()
line = '$display("SWEEP kind=%s size=%0d channel=%0d result=pass", kind, size, channel);'
if line not in text:
    sys.exit(f"no sweep result line in {source}")
target.write_text(text.replace(line, "if (channel == 0) " + line, 1))
