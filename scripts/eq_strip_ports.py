#!/usr/bin/env python3
# Netlist copy without some outputs

import re
import sys


def strip_ports(text, top, ports):
    header = re.compile(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"module {top} not found")
    names = [name.strip() for name in match.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"{top} has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:match.start(1)] + kept + text[match.end(1):]

    # turn each declaration into a wire, so the drivers stay legal
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda found: found.group(1) + "wire" + found.group(2) + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {top}")
        print(f"removed output {port} from {top}")
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: eq_strip_ports.py NETLIST COPY TOP [PORT ...]")
    source, copy, top = sys.argv[1:4]
    ports = sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    if ports:
        text = strip_ports(text, top, ports)
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"wrote {copy}")


if __name__ == "__main__":
    main()
