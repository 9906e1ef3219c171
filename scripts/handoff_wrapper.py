#!/usr/bin/env python3
"""Wrapper top that holds the block as one instance of its timing model"""

import argparse
import re
import sys


def module_ports(netlist, top):
    text = open(netlist).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit("FAIL  no module %s in %s" % (top, netlist))
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    if not ports:
        sys.exit("FAIL  module %s in %s has no port declarations" % (top, netlist))
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mcrs")
    parser.add_argument("--wrapper", default="mcrs_wrapper")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports = module_ports(args.netlist, args.top)
    lines = ["module %s (" % args.wrapper]
    lines.append(",\n".join("    %s" % name for _, _, name in ports) + ");")
    for direction, width, name in ports:
        lines.append("  %s %s%s;" % (direction, width + " " if width else "", name))
    lines.append("")
    lines.append("  %s u_%s (" % (args.top, args.top))
    lines.append(",\n".join("    .%s(%s)" % (name, name) for _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrapper %s of %d ports written to %s" % (args.wrapper, len(ports), args.output))


if __name__ == "__main__":
    main()
