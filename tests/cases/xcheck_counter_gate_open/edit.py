#!/usr/bin/env python3
# Receive counter whose clock gate never opens

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from scan_shift import Netlist  # noqa: E402

GATE = r"\u_regs.g_rx_counter[0].u_gate.u_cell"

source, target = sys.argv[1], sys.argv[2]
netlist = Netlist(source)

# find the gate of RX_HEADERS0, the first receive counter
if GATE not in netlist.instances:
    sys.exit(f"no clock gate {GATE[1:]} in {source}; this case needs a netlist with the counters' clock gates")
master, pins = netlist.instances[GATE]
if not master.startswith("ICG") or "ENA" not in pins:
    sys.exit(f"{GATE[1:]} is a {master} without an ENA pin, not a clock gate")

# Tie its enable low, so that not even the reset clocks the counter.
text = Path(source).read_text()
statement = re.search(r"^(\s*" + re.escape(master) + r"\s+" + re.escape(GATE) + r"\s*\()(.*?)\);", text, re.S | re.M)
if not statement:
    sys.exit(f"{GATE[1:]} not found in {source}")
body, count = re.subn(r"\.ENA\(\s*[^)]*?\s*\)", ".ENA(1'b0)", statement.group(2))
if count != 1:
    sys.exit(f"no ENA pin on {GATE[1:]}")
Path(target).write_text(text[:statement.start(2)] + body + text[statement.end(2):])
print(f"tied ENA of {GATE[1:]} ({master}) to 1'b0")
