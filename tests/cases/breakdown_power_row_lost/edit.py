#!/usr/bin/env python3
# Sign-off power table without one flop's row

import os
import sys

source, target = sys.argv[1], sys.argv[2]
path = os.path.join(target, "power", "instances.tsv")

# drop the first scan flop's row, as a power run that lost an instance would
lines = open(os.path.join(source, "power", "instances.tsv")).readlines()
for index, line in enumerate(lines):
    if line.split("\t")[1].startswith("SDFH"):
        dropped = lines.pop(index)
        break
else:
    sys.exit("no scan flop in instances.tsv")

if os.path.lexists(path):
    os.remove(path)
open(path, "w").writelines(lines)
print(f"dropped the power row of {dropped.split()[0]}")
