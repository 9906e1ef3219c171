#!/usr/bin/env python3
"""Make every PCS receive input of channel 0 need 20 ps more setup in the model"""

import re
import sys

SHIFT_PS = 20.0
TABLE = re.compile(r'"([-0-9.e]+(?:,[-0-9.e]+)*)"')


def shifted(match):
    return '"%s"' % ",".join("%g" % (float(value) + SHIFT_PS) for value in match.group(1).split(","))


source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
in_pin = False
in_setup = False
depth = 0
timing_depth = None
changed = 0
for number, line in enumerate(lines):
    if re.match(r'^\s*pin\(', line):
        in_pin = line.strip().startswith('pin("pcs_rx0_')
    if in_pin and re.match(r'^\s*timing\(\)', line):
        timing_depth = depth
    if timing_depth is not None and "timing_type : setup_rising" in line:
        in_setup = True
    if in_pin and in_setup and TABLE.search(line):
        lines[number] = TABLE.sub(shifted, line)
        changed += 1
    depth += line.count("{") - line.count("}")
    if timing_depth is not None and depth <= timing_depth:
        timing_depth = None
        in_setup = False
open(target, "w").write("\n".join(lines))
print("moved %d table rows of pcs_rx0 setup checks by %g ps into %s" % (changed, SHIFT_PS, target))
