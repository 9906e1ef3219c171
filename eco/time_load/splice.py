#!/usr/bin/env python3
"""Time-load patch: turn the synthesized patch netlist into Tcl data for the ECO."""

import argparse
import re
import sys
from pathlib import Path

ALLOCATOR = "u_tx_alloc."
FLOPS = {
    "back": ALLOCATOR + "back",
    "returning": ALLOCATOR + "returning",
    "resuming[0]": ALLOCATOR + "resuming[0]",
    "resuming[1]": ALLOCATOR + "resuming[1]",
}
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"


def tap_of(port):
    """Instance and pin of the routed database behind a patch port bit."""
    name, _, bit = port.partition("[")
    bit = int(bit[:-1]) if bit else None
    # ports named *_n read a QN pin, ports named *_next a D pin
    if name.endswith("_n"):
        name = name[:-2]
    alloc = ALLOCATOR
    simple = {"phase", "go", "ending", "behind", "waiting"}
    if name == "clk":
        return ("input", alloc + "behind", "CLK")
    if name == "reset":
        return ("input", "u_core_reset_sync.u_select", "Y")
    if name in simple:
        return ("input", alloc + name, "QN")
    match = re.fullmatch(r"(room|in_burst)([01])", name)
    if match:
        return ("input", f"{alloc}{match[1]}[{match[2]}]", "QN")
    match = re.fullmatch(r"credit([01])", name)
    if match:
        return ("input", f"{alloc}credit[{match[1]}][{bit}]", "QN")
    if name == "walk":
        return ("input", f"{alloc}walk[{bit}]", "QN")
    if name == "position":
        return ("input", f"u_tx_timer.position[{bit}]", "QN")
    match = re.fullmatch(r"envelope_position([01])", name)
    if match:
        return ("input", f"{alloc}envelope_position[{match[1]}][{bit}]", "QN")
    match = re.fullmatch(r"fact_position([01])", name)
    if match:
        return ("input", f"{alloc}facts[{match[1]}][{bit}]", "QN")
    fields = {"covered": 40, "last": 38, "passed": 37, "continued": 36}
    match = re.fullmatch(r"fact_(covered|last|passed|continued)([01])", name)
    if match:
        return ("input", f"{alloc}facts[{match[2]}][{fields[match[1]]}]", "QN")
    match = re.fullmatch(r"covered([01])_(next|d)", name)
    if match:
        kind = "input" if match[2] == "next" else "output"
        return (kind, f"{alloc}facts[{match[1]}][40]", "D")
    match = re.fullmatch(r"envelope_position([01])_(next|d)", name)
    if match:
        kind = "input" if match[2] == "next" else "output"
        return (kind, f"{alloc}envelope_position[{match[1]}][{bit}]", "D")
    match = re.fullmatch(r"late_(next|d)", name)
    if match:
        kind = "input" if match[1] == "next" else "output"
        return (kind, alloc + "event_late_grant", "D")
    match = re.fullmatch(r"start([01])_next", name)
    if match:
        return ("input", f"u_tx_buffer{match[1]}.head_data[{24 + bit}]", "D")
    match = re.fullmatch(r"(passed|keep)([01])_(next|d)", name)
    if match:
        kind = "input" if match[3] == "next" else "output"
        return (kind, f"u_tx_buffer{match[2]}.{match[1]}", "D")
    raise ValueError(f"no tap for patch port {port}")


def parse(text):
    """Ports with their widths, and cells as (master, name, {pin: net})."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports += [(direction, f"{name}[{bit}]") for bit in range(low, high + 1)]
            else:
                ports.append((direction, name))
    cells = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        cells.append((master, name.lstrip("\\").strip(), pins))
    if re.search(r"^\s*assign\b", text, re.M):
        raise ValueError("the patch netlist holds an assign, which the splice does not take")
    return ports, cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    ports, cells = parse(arguments.netlist.read_text())
    port_names = {name for _, name in ports}
    print(f"splice: {len(ports)} port bits and {len(cells)} cells in {arguments.netlist}")

    # name every net of the patch
    def net_word(net):
        if net in port_names:
            return f"port:{net}"
        if re.fullmatch(r"1'[bh][01]", net):
            raise ValueError(f"constant {net} in the patch netlist")
        return "net:eco_" + re.sub(r"[^\w]", "_", net).strip("_")

    lines = ["# Time-load patch data, written by eco/time_load/splice.py from the patch netlist", ""]
    lines.append("set eco_ports {")
    for direction, name in ports:
        kind, instance, pin = tap_of(name)
        if (direction == "input") != (kind == "input"):
            raise ValueError(f"port {name} is an {direction} but taps as {kind}")
        lines.append(f"  {{{tcl_word(name)} {kind} {tcl_word(instance)} {pin}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_cells {")
    flops = 0
    for index, (master, name, pins) in enumerate(cells):
        connections = " ".join(f"{pin} {tcl_word(net_word(net))}" for pin, net in sorted(pins.items()))
        if master.startswith("DFF"):
            base = re.sub(r"\$_\w+_$", "", name)
            if base not in FLOPS:
                raise ValueError(f"unexpected register {name} in the patch")
            # the database keeps the brackets of a register's name escaped
            instance = (FLOPS[base] + name[len(base):]).replace("[", "\\[").replace("]", "\\]")
            lines.append(f"  {{flop {tcl_word(instance)} {SCAN_FLOP} {{{connections}}}}}")
            flops += 1
        else:
            lines.append(f"  {{gate eco_cell_{index} {master} {{{connections}}}}}")
    lines.append("}")
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"splice: wrote {arguments.output}, {len(cells) - flops} gates and {flops} flops")
    if flops != len(FLOPS):
        sys.exit(f"splice: expected {len(FLOPS)} flops, found {flops}")


if __name__ == "__main__":
    main()
