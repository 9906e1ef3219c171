#!/usr/bin/env python3
# Floorplan with the data macros swapped for the smaller control macro

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# fakeram7_256x34 is 8.93 um wide against 16.72, which takes about 1,300 um2 off the core's contents
text, count = re.subn(r"^(\s*-\s+\S+\s+)fakeram_256x64\b", r"\1fakeram7_256x34", text, flags=re.M)
if count != 4:
    sys.exit(f"{count} data macros in {source}, four expected")
open(target, "w").write(text)
print(f"swapped {count} data macros for the control macro")
