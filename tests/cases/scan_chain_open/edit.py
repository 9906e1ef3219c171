#!/usr/bin/env python3
# Scan flop with its scan input left open

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# take the 2000th scan flop and give its SI a net that nothing drives
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))
if len(flops) < 2000:
    sys.exit(f"only {len(flops)} scan flops in {source}")
flop = flops[1999]
body, count = re.subn(r"\.SI\(\s*[^)]*?\s*\)", ".SI(scan_case_open)", flop.group(2))
if count != 1:
    sys.exit(f"no SI pin on {flop.group(1)}")
text = text[:flop.start(2)] + body + text[flop.end(2):]
open(target, "w").write(text)
print(f"left SI of {flop.group(1)} open")
