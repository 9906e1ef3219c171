#!/usr/bin/env python3
# Core view of the transmit reset from its port

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Feed the core-side synchronizer from rst_tx_n instead of the transmit domain's reset, so that the core side
# of the transmit crossings changes two clk_tx edges early, which no port shows.
start = text.find("mcrs_reset_sync u_tx_reset_core_sync (")
end = text.find(");", start)
if start < 0 or end < 0:
    sys.exit("u_tx_reset_core_sync not found in " + source)
block = text[start:end]
edited = block.replace(".reset_n_port (!tx_reset)", ".reset_n_port (rst_tx_n)")
if edited == block:
    sys.exit("no reset_n_port (!tx_reset) on u_tx_reset_core_sync in " + source)
Path(target).write_text(text[:start] + edited + text[end:])
