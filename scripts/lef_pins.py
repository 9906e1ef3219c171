#!/usr/bin/env python3
"""Write the pin table of an abstract, or compare an abstract's pins with a table."""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", re.M | re.S)


def pins(path):
    """Every pin's lines of an abstract, whitespace folded, by pin name."""
    if not path.is_file():
        sys.exit(f"lef pins: no abstract {path}")
    found = {}
    for name, body in PIN.findall(path.read_text()):
        found[name] = [" ".join(line.split()) for line in body.splitlines() if line.strip()]
    if not found:
        sys.exit(f"lef pins: no PIN in {path}")
    return found


def read_table(path):
    """Pins of a table written by this script: a line 'PIN name' and its indented lines."""
    if not path.is_file():
        sys.exit(f"lef pins: no table {path}")
    found, name = {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("PIN "):
            name = line.split()[1]
            found[name] = []
        elif line.startswith("  ") and name is not None:
            found[name].append(line.strip())
        else:
            sys.exit(f"lef pins: line {number} of {path} is not part of a table: {line}")
    if not found:
        sys.exit(f"lef pins: no pin in table {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write the table of an abstract to standard output")
    table.add_argument("lef", type=Path)
    table.add_argument("--title", required=True, help="what the abstract is, for the table's header")
    compare = commands.add_parser("compare", help="compare an abstract with a table")
    compare.add_argument("table", type=Path)
    compare.add_argument("lef", type=Path)
    arguments = parser.parse_args()

    # write the table
    if arguments.command == "table":
        found = pins(arguments.lef)
        print(f"# Pins of {arguments.title}: name, direction, use, layers and shapes in um.")
        print(f"# Written by scripts/lef_pins.py table; {len(found)} pins.")
        for name in sorted(found):
            print(f"PIN {name}")
            for line in found[name]:
                print(f"  {line}")
        return

    # compare pin by pin
    reference = read_table(arguments.table)
    other = pins(arguments.lef)
    differ = sorted(name for name in reference.keys() | other.keys() if reference.get(name) != other.get(name))
    for name in differ[:20]:
        where = "only in the table" if name not in other else "only in the abstract" if name not in reference \
            else "differs"
        print(f"FAIL  pin {name} {where}: {arguments.table} against {arguments.lef}")
    if differ:
        sys.exit(f"lef pins: {len(differ)} of {len(reference)} pins differ between {arguments.table} "
                 f"and {arguments.lef}")
    print(f"PASS  {len(reference)} pins of {arguments.lef} equal those of {arguments.table}")


if __name__ == "__main__":
    main()
