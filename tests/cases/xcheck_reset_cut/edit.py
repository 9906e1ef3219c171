#!/usr/bin/env python3
# Output register without its reset

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from scan_shift import Netlist, is_buffer, is_inverter  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
netlist = Netlist(source)

# walk back from grant_ready through buffers and inverters to its register
net = netlist.resolve("grant_ready")
while True:
    if net not in netlist.driver:
        sys.exit(f"no register found behind grant_ready (net {net})")
    instance = netlist.driver[net][0]
    master = netlist.instances[instance][0]
    if is_buffer(master) or is_inverter(master):
        net = netlist.net(instance, "A")
    elif re.match(r"^(DFF|SDF)", master):
        break
    else:
        sys.exit(f"grant_ready is driven by {master} {instance}, not by a register")

# Feed the register from its own output, so that no reset reaches it.
text = Path(source).read_text()
own = re.escape(instance)
statement = re.search(r"^(\s*" + re.escape(master) + r"\s+" + own + r"\s*\()(.*?)\);", text, re.S | re.M)
if not statement:
    sys.exit(f"{instance} not found in {source}")
output = netlist.instances[instance][1]["QN"][0]
body, count = re.subn(r"\.D\(\s*[^)]*?\s*\)", lambda _: f".D({output})", statement.group(2))
if count != 1:
    sys.exit(f"no D pin on {instance}")
Path(target).write_text(text[:statement.start(2)] + body + text[statement.end(2):])
print(f"fed D of {instance} from its own QN")
