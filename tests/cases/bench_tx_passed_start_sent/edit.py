#!/usr/bin/env python3
# Passed burst start sent late

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Release a burst-start header whose start the position has passed, instead of discarding it.
changes = [
    ("        end else if (passed || start_reached || (release_ok && !fits)) begin\n",
     "        end else if (release_ok && !fits) begin\n"),
    ("        end else if (release_ok && !cdc_full) begin\n",
     "        end else if ((release_ok || passed || start_reached) && !cdc_full) begin\n"),
]
for old, new in changes:
    if text.count(old) != 1:
        sys.exit("not found once in " + source + ": " + old.strip())
    text = text.replace(old, new)
Path(target).write_text(text)
