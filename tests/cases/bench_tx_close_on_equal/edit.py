#!/usr/bin/env python3
# Envelope closed on an equal count only

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Close on count == ENVELOPE_MAX - 1, which a count past a lowered limit never meets.
edits = [("close_step = fact.last || (count[channel] >= max_minus_one);", "close_step = fact.last || (count[channel] == max_minus_one);")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{old.strip()!r} not found once in {source}")
    text = text.replace(old, new)
Path(target).write_text(text)
