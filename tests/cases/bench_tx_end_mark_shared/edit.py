#!/usr/bin/env python3
# End mark of entry 232 taken by every write to its group

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Hold the entry's select at 1 for its end mark alone, as the surviving mutant 99 did in
# u_tx_buffer1. The mark clock still ticks only on a write to entries 232 to 239 or in reset.
block = """        if (selected) begin
          header_mark[ENTRY] <= sram_write_ctrl[16];
          end_mark[ENTRY] <= sram_write_ctrl[18];
        end
"""
edited = """        if (selected) begin
          header_mark[ENTRY] <= sram_write_ctrl[16];
        end
        if (selected || (ENTRY == 232)) begin
          end_mark[ENTRY] <= sram_write_ctrl[18];
        end
"""
if text.count(block) != 1:
    sys.exit("the mark writes not found once in " + source)
Path(target).write_text(text.replace(block, edited))
