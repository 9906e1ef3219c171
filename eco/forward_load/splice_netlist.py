#!/usr/bin/env python3
"""Splice the forward-load patch into the synthesized netlist of release 2.1."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)
DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s*(?:\[\d+:\d+\])?\s*([^;]+);", re.M)


def tcl_words(text):
    """Split a Tcl list into its words: braces group literally, a backslash escapes outside them."""
    words, index = [], 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index == len(text):
            return words
        if text[index] == "{":
            depth, start = 1, index + 1
            index += 1
            while depth:
                if index == len(text):
                    raise ValueError("unbalanced braces in the patch data")
                if text[index] == "\\":
                    index += 1
                elif text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            words.append(text[start:index - 1])
            if index < len(text) and not text[index].isspace():
                raise ValueError(f"text after a closing brace in the patch data: {text[index:index + 40]!r}")
        elif text[index] == '"':
            raise ValueError("quoted words in the patch data are not read")
        else:
            word = []
            while index < len(text) and not text[index].isspace():
                if text[index] == "\\" and index + 1 < len(text):
                    index += 1
                word.append(text[index])
                index += 1
            words.append("".join(word))


def read_patch(path):
    """The lists that the patch data sets: eco_ports, eco_cells, and the optional eco_rewire and eco_at_driver."""
    data = {}
    script = re.sub(r"^\s*#.*$", "", path.read_text(), flags=re.M)
    for command in split_commands(script):
        words = tcl_words(command)
        if len(words) != 3 or words[0] != "set" or words[1] not in ("eco_ports", "eco_cells", "eco_rewire", "eco_at_driver"):
            raise ValueError(f"unexpected command in {path}: {command.strip()[:60]}")
        # the places of buffers at their drivers concern the layout only
        if words[1] != "eco_at_driver":
            data[words[1]] = [tcl_words(item) for item in tcl_words(words[2])]
    for name in ("eco_ports", "eco_cells"):
        if name not in data:
            raise ValueError(f"{path} sets no {name}")
    data.setdefault("eco_rewire", [])
    return data


def split_commands(script):
    """Top-level commands of a script, one a line outside braces."""
    commands, depth, current = [], 0, []
    for char in script:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "\n" and depth == 0:
            if "".join(current).strip():
                commands.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        commands.append("".join(current))
    return commands


def verilog_name(name):
    """A database instance name as the netlist writes it."""
    plain = name.replace("\\[", "[").replace("\\]", "]")
    return plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else "\\" + plain + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="synthesized netlist of release 2.1")
    parser.add_argument("patch", type=Path, help="patch data of the forward-load fix")
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        sys.exit(f"splice netlist: {arguments.netlist} must hold exactly one module")
    try:
        patch = read_patch(arguments.patch)
    except ValueError as error:
        sys.exit(f"splice netlist: {error}")
    print(f"splice netlist: {len(patch['eco_ports'])} ports, {len(patch['eco_cells'])} cells and "
          f"{len(patch['eco_rewire'])} rewires in {arguments.patch}")

    # index the cells of the netlist by name, and registers also by RTL name
    found = {}
    for match in INSTANCE.finditer(text):
        name = match.group(3).strip().lstrip("\\")
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(4)))
        found[name] = (name, pins)
        base = re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$", "", name)
        found.setdefault(base, (name, pins))
    declared = set()
    for names in DECLARATION.findall(text):
        declared.update(name.strip() for name in names.split(","))

    def instance_of(name):
        key = name.replace("\\[", "[").replace("\\]", "]")
        if key not in found:
            sys.exit(f"splice netlist: no instance {name} in {arguments.netlist}")
        return found[key]

    # resolve the patch inputs to nets, and name the outputs eco_*
    inputs = {}
    moves = {}
    for name, kind, instance, pin in patch["eco_ports"]:
        cell, pins = instance_of(instance)
        if pin not in pins:
            sys.exit(f"splice netlist: {cell} has no connected pin {pin}")
        if kind == "input":
            inputs[name] = pins[pin]
        else:
            moves[(cell, pin)] = "port:" + name

    new_wires = set()

    def net_of(word):
        kind, _, name = word.partition(":")
        if kind == "port" and name in inputs:
            net = inputs[name]
        elif kind == "port":
            net = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name)
        elif kind == "net":
            net = name
        else:
            sys.exit(f"splice netlist: unknown net word {word}")
        if not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net):
            sys.exit(f"splice netlist: net {net} is not a plain name")
        if net not in declared and "[" not in net:
            new_wires.add(net)
        return net

    if patch["eco_rewire"]:
        sys.exit("splice netlist: the forward-load patch rewires no pin of release 2.1's cells")

    # reconnect the moved pins of registers
    moved = 0

    def rewire(match):
        nonlocal moved
        name = match.group(3).strip().lstrip("\\")
        body = match.group(4)
        for (cell, pin), word in moves.items():
            if cell != name:
                continue
            body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net_of(word)})", body)
            if count != 1:
                sys.exit(f"splice netlist: {name} has no single pin {pin}")
            moved += 1
        return match.group(0).replace(match.group(4), body) if body != match.group(4) else match.group(0)

    text = INSTANCE.sub(rewire, text)
    if moved != len(moves):
        sys.exit(f"splice netlist: {moved} of {len(moves)} pins moved")

    # add the patch's cells before the end of the module; its flops go in
    # as plain flops, since the netlist is that of synthesis, before scan
    lines = []
    for kind, name, master, connections in patch["eco_cells"]:
        connections = tcl_words(connections)
        pins = dict(zip(connections[0::2], connections[1::2]))
        if kind == "flop":
            master = re.sub(r"^SDFH", "DFFHQN", master)
            pins = {pin: word for pin, word in pins.items() if pin not in ("SE", "SI")}
        elif kind != "gate":
            sys.exit(f"splice netlist: unknown cell kind {kind} of {name}")
        if verilog_name(name).strip().lstrip("\\") in found:
            sys.exit(f"splice netlist: {name} is in {arguments.netlist} already")
        wiring = ", ".join(f".{pin}({net_of(word)})" for pin, word in sorted(pins.items()))
        lines.append(f"  {master} {verilog_name(name)} ({wiring});")
    # declare the new nets ahead of their first use, after the module header
    declarations = [f"  wire {wire};" for wire in sorted(new_wires)]
    header_end = text.index(");", re.search(r"^\s*module\b", text, re.M).start()) + 2
    end = text.rindex("endmodule")
    text = (text[:header_end] + "\n" + "\n".join(declarations) + text[header_end:end] + "\n".join(lines) + "\n"
            + text[end:])
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"splice netlist: {len(lines)} cells added and {moved} pins moved, written to {arguments.output}")


if __name__ == "__main__":
    main()
