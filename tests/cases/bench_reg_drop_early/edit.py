#!/usr/bin/env python3
# Register request dropped without its acknowledge

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Let the port drop its request whenever reg_req falls, even before reg_ack has risen.
line = "assign drop_request = request && reg_ack && !request_in;"
if line not in text:
    sys.exit("drop_request not found in " + source)
Path(target).write_text(text.replace(line, "assign drop_request = !request_in;"))
