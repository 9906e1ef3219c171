#!/usr/bin/env python3
# Header dropped inside a discarded burst left uncounted

import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Let resync gate drop_header, as the surviving mutant 93 did in u_tx_buffer0 by inverting resync
# in its logic alone. A header consumed while dropping is then never counted. The fault also
# counts one where dropping and resync are both set, which never happens, because a transmit
# reset clears dropping as it sets resync.
line = "        drop_header = head_header;\n"
if text.count(line) != 1:
    sys.exit("drop_header = head_header not found once in " + source)
Path(target).write_text(text.replace(line, "        drop_header = head_header && resync;\n"))
