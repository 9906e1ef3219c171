#!/usr/bin/env python3
# Scan flop with its enable tied low

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# take the 500th scan flop, so the cut lies well inside a chain
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))
if len(flops) < 500:
    sys.exit(f"only {len(flops)} scan flops in {source}")
flop = flops[499]
body, count = re.subn(r"\.SE\(\s*[^)]*?\s*\)", ".SE(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"no SE pin on {flop.group(1)}")
text = text[:flop.start(2)] + body + text[flop.end(2):]
open(target, "w").write(text)
print(f"tied SE of {flop.group(1)} low")
