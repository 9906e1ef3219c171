#!/usr/bin/env python3
# Receive 0 reset straight from its port

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Tie test_mode of the channel 0 synchronizer high, so that the domain leaves reset two edges early.
start = text.find("mcrs_reset_sync u_rx0_reset_sync (")
end = text.find(");", start)
if start < 0 or end < 0:
    sys.exit("u_rx0_reset_sync not found in " + source)
block = text[start:end]
edited = block.replace(".test_mode    (test_mode)", ".test_mode    (1'b1)")
if edited == block:
    sys.exit("no test_mode pin on u_rx0_reset_sync in " + source)
Path(target).write_text(text[:start] + edited + text[end:])
