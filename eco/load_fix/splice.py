#!/usr/bin/env python3
"""Load-fix patch: turn the synthesized patch netlist into Tcl data for the ECO."""

import argparse
import re
import sys
from pathlib import Path

ALLOCATOR = "u_tx_alloc."
# the new registers of u_tx_alloc, bit by bit
FLOPS = {f"{name}[{channel}]{bit}" for channel in (0, 1)
         for name, bits in (("burst_start", 10), ("line_position", 10), ("released", 0))
         for bit in ([f"[{index}]" for index in range(bits)] if bits else [""])}
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
PREFIX = "eco2_"

# QN inputs whose nets lie on a path under 100 ps of setup slack in the routed
# 1.1 block (SS, sign-off parasitics of release 1.1, in ps). Each reaches the
# patch through a buffer of its own, placed at the register, and the cells of
# the 1.1 patch that read the same net move behind that buffer, so that the
# register's own net carries only the loads of release 1.0.
BUFFERED = {"position_n[1]": 69.8, "position_n[2]": 53.4, "position_n[4]": 74.3, "walk_n[2]": 94.4}
BUFFER = "BUFx4f_ASAP7_75t_SL"
OLD_PATCH_CELL = re.compile(r"eco_cell_\d+")


def tap_of(port):
    """Instance and pin of the routed 1.1 database behind a patch port bit."""
    name, _, bit = port.partition("[")
    bit = int(bit[:-1]) if bit else None
    # ports named *_n read a QN pin, ports named *_next a D pin
    if name.endswith("_n"):
        name = name[:-2]
    alloc = ALLOCATOR
    if name == "clk":
        return ("input", alloc + "behind", "CLK")
    if name == "reset":
        return ("input", "u_core_reset_sync.u_select", "Y")
    if name in {"phase", "go", "ending", "behind", "waiting"}:
        return ("input", alloc + name, "QN")
    match = re.fullmatch(r"(room|in_burst|open)([01])", name)
    if match:
        return ("input", f"{alloc}{match[1]}[{match[2]}]", "QN")
    match = re.fullmatch(r"credit([01])", name)
    if match:
        return ("input", f"{alloc}credit[{match[1]}][{bit}]", "QN")
    if name == "walk":
        return ("input", f"{alloc}walk[{bit}]", "QN")
    if name in {"position", "fraction"}:
        return ("input", f"u_tx_timer.{name}[{bit}]", "QN")
    match = re.fullmatch(r"envelope_position([01])", name)
    if match:
        return ("input", f"{alloc}envelope_position[{match[1]}][{bit}]", "QN")
    match = re.fullmatch(r"fact_position([01])", name)
    if match:
        return ("input", f"{alloc}facts[{match[1]}][{bit}]", "QN")
    fields = {"covered": 40, "passed": 37}
    match = re.fullmatch(r"fact_(covered|passed)([01])", name)
    if match:
        return ("input", f"{alloc}facts[{match[2]}][{fields[match[1]]}]", "QN")
    match = re.fullmatch(r"(behind|back)_(next|d)", name)
    if match:
        kind = "input" if match[2] == "next" else "output"
        return (kind, alloc + match[1], "D")
    match = re.fullmatch(r"deadline([01])_(next|d)", name)
    if match:
        kind = "input" if match[2] == "next" else "output"
        return (kind, f"{alloc}deadline[{match[1]}]", "D")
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


def old_patch_loads(netlist, port):
    """Input pins of 1.1 patch cells on the net of a QN port in the routed 1.1 netlist."""
    kind, instance, pin = tap_of(port)
    pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(instance) + r"\$\w+_\s*\((.*?)\);", re.M | re.S)
    match = pattern.search(netlist)
    if not match:
        raise ValueError(f"no register {instance} in the 1.1 netlist")
    net = re.search(r"\." + pin + r"\(\s*(\S+?)\s*\)", match[1])[1]
    loads = []
    cell = re.compile(r"^\s*\w+\s+(eco_cell_\d+)\s*\((.*?)\);", re.M | re.S)
    for name, body in cell.findall(netlist):
        for load_pin, load_net in re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", body):
            if load_net == net and load_pin not in ("Y", "CON", "SN", "QN"):
                loads.append((name, load_pin))
    return net, loads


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
    parser.add_argument("--start-netlist", type=Path, required=True, help="routed netlist of release 1.1")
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

    lines = ["# Load-fix patch data, written by eco/load_fix/splice.py from the patch netlist", ""]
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
    lines.append("# 1.1 patch pins moved behind the input buffers")
    lines.append("set eco_rewire {")
    start = arguments.start_netlist.read_text()
    moved = 0
    for port in BUFFERED:
        net, loads = old_patch_loads(start, port)
        for name, load_pin in loads:
            lines.append(f"  {{{name} {load_pin} {tcl_word(net_word(port))}}}")
            moved += 1
        print(f"splice: {port} on net {net}: {len(loads)} pins of 1.1 patch cells move behind its buffer")
    lines.append("}")
    lines.append("")
    lines.append("# buffers placed at the register they read")
    lines.append("set eco_at_driver {" + " ".join(f"{PREFIX}buffer_{word_of(port)}" for port in BUFFERED) + "}")
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"splice: wrote {arguments.output}, {len(cells) - flops} gates, {flops} flops and {len(BUFFERED)} input buffers")
    if flops != len(FLOPS):
        sys.exit(f"splice: expected {len(FLOPS)} flops, found {flops}")


if __name__ == "__main__":
    main()
