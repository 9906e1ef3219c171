#!/usr/bin/env python3
"""Compare the pins of two abstracts: names, directions, layers and shapes."""

import argparse
import re
import sys
from pathlib import Path


def pins(path):
    text = path.read_text()
    found = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        lines = [" ".join(line.split()) for line in body.splitlines() if line.strip()]
        found[name] = lines
    if not found:
        sys.exit(f"lef pins: no PIN in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path)
    parser.add_argument("other", type=Path)
    arguments = parser.parse_args()

    reference = pins(arguments.reference)
    other = pins(arguments.other)
    differ = sorted(name for name in reference.keys() | other.keys() if reference.get(name) != other.get(name))
    for name in differ[:20]:
        print(f"FAIL  pin {name} differs between {arguments.reference} and {arguments.other}")
    if differ:
        sys.exit(f"lef pins: {len(differ)} of {len(reference)} pins differ")
    print(f"PASS  {len(reference)} pins of {arguments.other} equal those of {arguments.reference}")


if __name__ == "__main__":
    main()
