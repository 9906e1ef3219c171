#!/usr/bin/env python3
"""Splice the time-load patch into the synthesized netlist of release 1.0."""

import argparse
import re
import sys
from pathlib import Path

from splice import FLOPS, parse, tap_of

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="synthesized netlist of release 1.0")
    parser.add_argument("patch", type=Path, help="synthesized patch")
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    ports, cells = parse(arguments.patch.read_text())

    # index the registers and cells of the netlist by name
    found = {}
    for match in INSTANCE.finditer(text):
        name = match.group(3).strip().lstrip("\\")
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(4)))
        found[name] = (match, pins)
        base = re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$", "", name)
        found.setdefault(base, (match, pins))

    # resolve the patch ports to nets of the netlist
    nets = {}
    moved = {}
    for direction, port in ports:
        kind, instance, pin = tap_of(port)
        if instance not in found:
            sys.exit(f"splice netlist: no instance {instance}")
        match, pins = found[instance]
        if kind == "input":
            nets[port] = pins[pin] if port != "clk" else "clk_core"
        else:
            wire = "eco_" + re.sub(r"\W", "_", port).strip("_")
            nets[port] = wire
            moved[match.group(3).strip().lstrip("\\")] = wire

    # reconnect each changed register's D pin
    def rewire(match):
        name = match.group(3).strip().lstrip("\\")
        if name not in moved:
            return match.group(0)
        body, count = re.subn(r"\.D\([^()]*\)", f".D({moved[name]})", match.group(4))
        if count != 1:
            sys.exit(f"splice netlist: {name} has no single D pin")
        return match.group(0).replace(match.group(4), body)

    text = INSTANCE.sub(rewire, text)

    # add the patch's cells and nets before the end of the module
    wires = set(wire for wire in moved.values())
    lines = []
    for index, (master, name, pins) in enumerate(cells):
        connections = []
        for pin, net in sorted(pins.items()):
            if net in nets:
                connections.append(f".{pin}({nets[net]})")
            else:
                wire = "eco_" + re.sub(r"\W", "_", net).strip("_")
                wires.add(wire)
                connections.append(f".{pin}({wire})")
        if master.startswith("DFF"):
            base = re.sub(r"\$_\w+_$", "", name)
            instance = "\\" + FLOPS[base] + name[len(base):] + " "
        else:
            instance = f"eco_cell_{index}"
        lines.append(f"  {master} {instance} ({', '.join(connections)});")
    declarations = [f"  wire {wire};" for wire in sorted(wires)]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(declarations + lines) + "\n" + text[end:]
    arguments.output.write_text(text)
    print(f"splice netlist: {len(cells)} cells added and {len(moved)} D pins moved, written to {arguments.output}")


if __name__ == "__main__":
    main()
