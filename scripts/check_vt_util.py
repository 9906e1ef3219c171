#!/usr/bin/env python3
# SLVT share and utilization check

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|FILLCELL|TAPCELL|DECAP)")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_lefs(paths):
    """Size and class of every macro, and the size of every site, in um."""
    masters = {}
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no LEF file {path}")
        text = Path(path).read_text()
        for found in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.S | re.M):
            kind, name, body = found.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            category = re.search(r"\bCLASS\s+(\w+)", body)
            if not size or not category:
                fail(f"{kind} {name} in {path} has no SIZE or CLASS")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
            else:
                masters[name] = (width, height, category.group(1))
    print(f"{len(masters)} masters and {len(sites)} sites in {len(paths)} LEF files")
    return masters, sites


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path} has no UNITS or COMPONENTS section")
    scale = float(units.group(1))

    # Each component is one statement: - name master [+ PLACED ( x y ) N] ;
    components = []
    unparsed = 0
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        found = re.match(r"^\s*-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not found:
            unparsed += 1
            continue
        status = re.search(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b", found.group(3))
        components.append((found.group(1), found.group(2), status.group(1) if status else "UNPLACED"))
    if unparsed or len(components) != int(section.group(1)):
        fail(f"{path}: {len(components)} components read of {section.group(1)} declared, {unparsed} not understood")

    placements = {}
    for found in re.finditer(r"^\s*-\s+(\S+)\s+\S+\s+\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                             section.group(2), re.M):
        placements[found.group(1)] = (int(found.group(2)) / scale, int(found.group(3)) / scale, found.group(4))
    rows = [(found.group(1), int(found.group(2)) / scale, int(found.group(3)) / scale,
             int(found.group(4)), int(found.group(5)), int(found.group(6)) / scale)
            for found in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                     r"\s+STEP\s+(\d+)\s+\d+", text, re.M)]
    return components, placements, rows


def core_outline(rows, sites, blocks, placements, masters):
    """The core as the outline of the rows and of the macros.

    The rows are cut around each macro and its halo, and the macros stand flush
    with the core's edges, so neither the rows nor the die alone give it."""
    boxes = []
    for site, x, y, count, lines, step in rows:
        if site not in sites or lines != 1:
            fail(f"row of site {site} with {lines} lines cannot be measured")
        width, height = sites[site]
        boxes.append((x, y, x + count * step, y + height))
    for name, master, _ in blocks:
        if name not in placements:
            fail(f"macro {name} is not placed")
        x, y, orient = placements[name]
        width, height = masters[master][:2]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
    if not rows:
        fail("the DEF has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    components = []
    for found in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        master, name = found.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        components.append((name, master, "NETLIST"))
    return components


def flavor(master):
    found = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[found.group(1)] if found else None


def listed_reason(pending, key):
    if not pending:
        return None
    path = Path(pending)
    if not path.is_file():
        fail(f"no open item list {path}")
    for line in path.read_text().splitlines():
        name, _, reason = line.strip().partition(" ")
        if name == key:
            if not reason.strip():
                fail(f"open item {key} gives no reason")
            return reason.strip()
    return None


def main():
    parser = argparse.ArgumentParser(description="SLVT share and floorplan utilization")
    parser.add_argument("design", help="a DEF, or a netlist for the SLVT share alone")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slvt-limit", type=float, help="largest SLVT share in percent")
    parser.add_argument("--utilization", type=float, help="planned utilization in percent")
    parser.add_argument("--below", type=float, default=0.0, help="points the utilization may lie below the plan")
    parser.add_argument("--above", type=float, default=0.0, help="points the utilization may lie above the plan")
    parser.add_argument("--pending", help="open items; a row utilization_plan turns a utilization miss into a listed one")
    arguments = parser.parse_args()
    if arguments.slvt_limit is None and arguments.utilization is None:
        fail("nothing to check: give --slvt-limit, --utilization or both")
    design = Path(arguments.design)
    if not design.is_file():
        fail(f"no design file {design}")

    masters, sites = read_lefs(arguments.lef)
    is_def = design.suffix == ".def"
    print(f"reading {design}")
    if is_def:
        components, placements, rows = read_def(design)
    else:
        components, placements, rows = read_netlist(design), {}, []

    # sort the instances
    unknown = sorted({master for _, master, _ in components if master not in masters})
    if unknown:
        fail(f"{len(unknown)} masters not in the LEF files: {', '.join(unknown[:8])}")
    cells = [entry for entry in components if masters[entry[1]][2] == "CORE" and not PHYSICAL.match(entry[1])]
    physical = [entry for entry in components if masters[entry[1]][2] == "CORE" and PHYSICAL.match(entry[1])]
    blocks = [entry for entry in components if masters[entry[1]][2] == "BLOCK"]
    others = len(components) - len(cells) - len(physical) - len(blocks)
    placed = [entry for entry in cells if entry[2] in ("PLACED", "FIXED", "NETLIST")]
    placement = f"{len(placed)} placed" if is_def else "a netlist, so all counted as placed"
    print(f"{len(components)} instances: {len(cells)} standard cells ({placement}), "
          f"{len(physical)} fill, tap and decap, {len(blocks)} macros, {others} others")
    failures = 0

    # SLVT share of the placed standard cells
    if arguments.slvt_limit is not None:
        counts = {}
        for _, master, _ in placed:
            counts[flavor(master)] = counts.get(flavor(master), 0) + 1
        if not placed:
            fail("no placed standard cells to count")
        if None in counts:
            fail(f"{counts[None]} standard cells of no known flavor")
        for name in sorted(counts):
            print(f"  {name:5s} {counts[name]:7d}  {100.0 * counts[name] / len(placed):6.2f}%")
        share = 100.0 * counts.get("SLVT", 0) / len(placed)
        good = share <= arguments.slvt_limit
        failures += not good
        print(f"{'PASS' if good else 'FAIL'}  SLVT share {share:.2f}% of {len(placed)} placed standard cells "
              f"(limit {arguments.slvt_limit:g}%)")

    # utilization of the core by the standard cells and macros
    if arguments.utilization is not None:
        if not is_def:
            fail("the utilization needs a DEF")
        left, bottom, right, top = core_outline(rows, sites, blocks, placements, masters)
        core_area = (right - left) * (top - bottom)
        cell_area = sum(masters[master][0] * masters[master][1] for _, master, _ in cells)
        macro_area = sum(masters[master][0] * masters[master][1] for _, master, _ in blocks)
        utilization = 100.0 * (cell_area + macro_area) / core_area
        low, high = arguments.utilization - arguments.below, arguments.utilization + arguments.above
        good = low <= utilization <= high
        print(f"core {right - left:.3f} x {top - bottom:.3f} um from {len(rows)} rows, {core_area:.1f} um2")
        print(f"standard cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")
        result = f"utilization {utilization:.2f}% (plan {arguments.utilization:g}%, allowed {low:.2f}% to {high:.2f}%)"
        reason = listed_reason(arguments.pending, "utilization_plan")
        if good:
            print(f"PASS  {result}")
        elif reason:
            print(f"MISS  {result}, listed as utilization_plan: {reason}")
        else:
            failures += 1
            print(f"FAIL  {result}")

    if failures:
        fail(f"{failures} of the checks on {design} failed")


if __name__ == "__main__":
    main()
