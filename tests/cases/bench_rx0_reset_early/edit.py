#!/usr/bin/env python3
# Receive 0 reset straight from its port

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Tie test_mode of the channel 0 synchronizer high, so that the domain leaves reset two edges early.
block = """  mcrs_reset_sync u_rx0_reset_sync (
    .clk          (clk_rx0),
    .reset_n_port (rst_rx0_n),
    .test_mode    (test_mode),"""
if block not in text:
    sys.exit("u_rx0_reset_sync not found in " + source)
Path(target).write_text(text.replace(block, block.replace("(test_mode),", "(1'b1),")))
