#!/usr/bin/env python3
# Forward jump ends a burst without the resume flag

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Set the resume flag only for an end by a load back or by the channel itself.
edits = [("  assign resume_here = (step_ending || end_here) && in_burst[channel];\n", "  assign resume_here = ((step_ending && step_returning) || end_here) && in_burst[channel];\n")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
