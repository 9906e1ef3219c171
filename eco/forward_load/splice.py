#!/usr/bin/env python3
"""Forward-load patch: turn the synthesized patch netlist into Tcl data for the ECO."""

import argparse
import re
import sys
from pathlib import Path

ALLOCATOR = "u_tx_alloc."
# the new registers of u_tx_alloc
FLOPS = {"landed", "stepped"}
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
PREFIX = "eco_"

# QN inputs that reach the patch through a buffer of their own, placed at the
# register, so that the register's own net gains one short load. In the trial
# round the patch read them straight from the registers' nets, and the worst
# setup path through the transmit position's registers fell by up to 96 ps
# (position[6], 174.2 to 78.5 ps at SS with sign-off's parasitics), through
# the walk's by up to 45 ps (walk[8], 303.7 to 258.0 ps).
BUFFERED = [f"{name}_n[{bit}]" for name in ("position", "walk") for bit in range(20)]
BUFFER = "BUFx4f_ASAP7_75t_SL"


def tap_of(port):
    """Instance and pin of the routed 2.1 database behind a patch port bit."""
    name, _, bit = port.partition("[")
    bit = int(bit[:-1]) if bit else None
    # ports named *_n read a QN pin, ports named *_next a D pin
    if name.endswith("_n"):
        name = name[:-2]
    if name == "clk":
        return ("input", ALLOCATOR + "behind", "CLK")
    if name == "reset":
        return ("input", "u_core_reset_sync.u_select", "Y")
    if name == "phase":
        return ("input", ALLOCATOR + name, "QN")
    if name == "walk":
        return ("input", f"{ALLOCATOR}walk[{bit}]", "QN")
    if name in {"position", "fraction"}:
        return ("input", f"u_tx_timer.{name}[{bit}]", "QN")
    match = re.fullmatch(r"walk_(next|d)", name)
    if match:
        kind = "input" if match[1] == "next" else "output"
        return (kind, f"{ALLOCATOR}walk[{bit}]", "D")
    match = re.fullmatch(r"(behind|ending)_(next|d)", name)
    if match:
        kind = "input" if match[2] == "next" else "output"
        return (kind, ALLOCATOR + match[1], "D")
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


def word_of(port):
    return re.sub(r"[^\w]", "_", port).strip("_")


def buffered_name(port):
    return word_of(port) + "_buffered"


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
        if net in BUFFERED:
            return f"net:{PREFIX}{buffered_name(net)}"
        if net in port_names:
            return f"port:{net}"
        if re.fullmatch(r"1'[bh][01]", net):
            raise ValueError(f"constant {net} in the patch netlist")
        return f"net:{PREFIX}" + re.sub(r"[^\w]", "_", net).strip("_")

    lines = ["# Forward-load patch data, written by eco/forward_load/splice.py from the patch netlist", ""]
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
            instance = (ALLOCATOR + name).replace("[", "\\[").replace("]", "\\]")
            lines.append(f"  {{flop {tcl_word(instance)} {SCAN_FLOP} {{{connections}}}}}")
            flops += 1
        else:
            lines.append(f"  {{gate {PREFIX}cell_{index} {master} {{{connections}}}}}")
    for port in BUFFERED:
        if port not in port_names:
            raise ValueError(f"buffered input {port} is not a port of the patch")
        lines.append(f"  {{gate {PREFIX}buffer_{word_of(port)} {BUFFER} "
                     f"{{A {tcl_word('port:' + port)} Y {tcl_word(net_word(port))}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_rewire {}")
    lines.append("")
    lines.append("# buffers placed at the register they read")
    lines.append("set eco_at_driver {" + " ".join(f"{PREFIX}buffer_{word_of(port)}" for port in BUFFERED) + "}")
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"splice: wrote {arguments.output}, {len(cells) - flops} gates, {flops} flops and {len(BUFFERED)} input buffers")
    if flops != len(FLOPS):
        sys.exit(f"splice: expected {len(FLOPS)} flops, found {flops}")


if __name__ == "__main__":
    main()
