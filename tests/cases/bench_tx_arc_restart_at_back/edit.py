#!/usr/bin/env python3
# Current arc restarted at every load back

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Start the current arc again at every step back of the position, so that a start reached
# under it before the load back reads as not reached once the load back carries it ahead.
edits = [
    ("    renew[1] = 1'b0;\n", "    renew[1] = 1'b0;\n    renew[arc] = load_back;\n"),
    ("  assign start_arc = ",
     "  position_t position_before;\n  position_t step_back;\n  logic      load_back;\n\n"
     "  always_ff @(posedge clk) begin\n    position_before <= position;\n  end\n\n"
     "  assign step_back = position_before - position;\n"
     "  assign load_back = (step_back != '0) && !step_back[POSITION_BITS-1];\n\n"
     "  assign start_arc = "),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
