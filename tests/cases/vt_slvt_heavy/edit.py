#!/usr/bin/env python3
# Placed layout with half its LVT cells in SLVT

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# swap every second LVT logic cell to its SLVT twin, which has the same size
swapped = 0


def swap(found):
    global swapped
    if found.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
        return found.group(0)
    swapped += 1
    if swapped % 2:
        return found.group(0)
    return f"{found.group(1)}{found.group(2)}_ASAP7_75t_SL"


text = re.sub(r"^(\s*-\s+\S+\s+)(\w+?)_ASAP7_75t_L\b", swap, text, flags=re.M)
open(target, "w").write(text)
print(f"swapped {swapped // 2} of {swapped} LVT cells to SLVT")
