#!/usr/bin/env python3
"""Picture of the forward-load layout with the cells new in release 2.2 marked."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


def components(path):
    """Placed components of a DEF: name, master, x, y in database units, and the units."""
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        found[name] = (master, int(x), int(y))
    return found, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF of release 2.2")
    parser.add_argument("--start", type=Path, required=True, help="routed DEF of release 2.1")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    # The new cells are those the 2.1 layout lacks, fill aside. The patch's
    # gates are eco_*, its flops keep their register names, and the rest
    # come from the repair round.
    final, units = components(arguments.def_file)
    start, _ = components(arguments.start)
    fill = re.compile(r"^(FILLER|DECAP|TAPCELL)")
    added = {name: place for name, place in final.items() if name not in start and not fill.match(place[0])}
    if not added:
        sys.exit("picture: no new cells found")
    gates = sum(name.startswith("eco_") for name in added)
    flops = sum(place[0].startswith(("SDF", "DFF")) for place in added.values())
    print(f"picture: {len(added)} new cells of {len(final)} components: {gates} patch gates, {flops} flops, "
          f"{len(added) - gates - flops} repair cells")
    if gates == 0:
        sys.exit("picture: no eco_* gate among the new cells, so the start is not the 2.1 layout")

    view = lay.LayoutView()
    view.load_layout(str(arguments.gds), True)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    scale = layout.dbu * units

    # mark each new cell with a box a little larger than a cell
    marker = layout.layer(1000, 0)
    half = int(0.6 / layout.dbu)
    for master, x, y in added.values():
        cx, cy = int(x / scale), int(y / scale)
        top.shapes(marker).insert(db.Box(cx - half, cy - half, cx + 3 * half, cy + 3 * half))
    view.add_missing_layers()

    # show the upper signal metals and the marks in red, and hide the rest,
    # whose rows and rails would cover the die
    shown = {40, 50, 60, 70}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        if properties.source_layer == 1000:
            properties.fill_color = 0xff0000
            properties.frame_color = 0xff0000
            properties.dither_pattern = 0
        else:
            properties.visible = properties.source_layer in shown
            properties.transparent = True
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    height = int(arguments.width * box.height() / box.width())
    view.save_image(str(arguments.output), arguments.width, height)
    print(f"picture: wrote {arguments.output}, {arguments.width} x {height}")


if __name__ == "__main__":
    main()
