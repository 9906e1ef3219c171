#!/usr/bin/env python3
# Register acknowledge that never rises

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from scan_shift import Netlist, is_buffer, is_inverter  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
netlist = Netlist(source)

# walk back from reg_ack through buffers and inverters to its register
net = netlist.resolve("reg_ack")
inversions = 0
while True:
    if net not in netlist.driver:
        sys.exit(f"no register found behind reg_ack (net {net})")
    instance = netlist.driver[net][0]
    master = netlist.instances[instance][0]
    if is_buffer(master) or is_inverter(master):
        inversions += is_inverter(master)
        net = netlist.net(instance, "A")
    elif re.match(r"^(DFF|SDF)", master) and netlist.driver[net][1] == "QN":
        break
    else:
        sys.exit(f"reg_ack is driven by {master} {instance}, not by a register's QN")

# Tie the register's D so that reg_ack stays at 0 from the first edge, with
# QN and each inverter on the way counted.
level = "1'b0" if inversions % 2 else "1'b1"
text = Path(source).read_text()
statement = re.search(r"^(\s*" + re.escape(master) + r"\s+" + re.escape(instance) + r"\s*\()(.*?)\);", text, re.S | re.M)
if not statement:
    sys.exit(f"{instance} not found in {source}")
body, count = re.subn(r"\.D\(\s*[^)]*?\s*\)", f".D({level})", statement.group(2))
if count != 1:
    sys.exit(f"no D pin on {instance}")
Path(target).write_text(text[:statement.start(2)] + body + text[statement.end(2):])
print(f"tied D of {instance} to {level}, so that reg_ack stays low")
