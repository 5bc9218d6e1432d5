#!/usr/bin/env python3
# ==============================================================================
# eco_map.py -- picture of the cells that a change adds to a routed slice
# ==============================================================================

# Draws the die, the memories (boxes from their LEF) and the cells whose
# names begin with each of the given prefixes, one colour a prefix, from a
# routed DEF. Each marked
# cell is drawn as a square of a few microns, so that single gates show at
# the scale of the die. Runs with a Python that has the klayout module.

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [0xd62728, 0x1f77b4, 0x2ca02c, 0xff7f0e]
MARK_UM = 1.5


def read_def(path):
    """Die box, database units, and (name, master, x, y) of each placed component."""
    units = None
    die = None
    components = []
    in_components = False
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = tuple(int(v) for v in box.groups())
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    for record in text[start:end].split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          record, re.S)
        if found:
            name, master, x, y = found.groups()
            components.append((name.replace("\\", ""), master, int(x), int(y)))
    if not components:
        raise SystemExit(f"eco_map: no placed component in {path}")
    return units, die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--prefix", action="append", required=True,
                        help="name prefix of a change's cells; repeat for each change")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of a memory, whose SIZE gives its box; repeat for each")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    units, die, components = read_def(args.def_path)
    sizes = {}
    for path in args.lef:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              text, re.S | re.M):
            sizes[name] = (round(float(width) * units), round(float(height) * units))
    if not sizes:
        raise SystemExit("eco_map: no memory size was read (--lef)")
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco_map")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    mark_layers = [layout.layer(10 + index, 0) for index in range(len(args.prefix))]
    top.shapes(die_layer).insert(db.Box(*die))

    counts = [0] * len(args.prefix)
    half = int(MARK_UM * units / 2)
    for name, master, x, y in components:
        if master in sizes:
            width, height = sizes[master]
            top.shapes(macro_layer).insert(db.Box(x, y, x + width, y + height))
            continue
        for index, prefix in enumerate(args.prefix):
            if name.startswith(prefix):
                top.shapes(mark_layers[index]).insert(db.Box(x - half, y - half, x + half, y + half))
                counts[index] += 1
                break
    if not all(counts):
        missing = [prefix for prefix, count in zip(args.prefix, counts) if count == 0]
        raise SystemExit(f"eco_map: no cell begins with {', '.join(missing)}")

    # The memories of the slice stand in their north or south orientation,
    # whose box starts at the placed corner either way.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "eco_map"
    view.add_missing_layers()
    colours = {1: 0x000000, 2: 0x7f7f7f}
    for number, colour in zip(range(10, 10 + len(args.prefix)), COLOURS):
        colours[number] = colour
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        number = properties.source_layer
        colour = colours.get(number, 0x000000)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if number == 1 else 0
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.zoom_fit()
    view.max_hier()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    for prefix, count in zip(args.prefix, counts):
        print(f"eco_map: {count} cells begin with {prefix}")


if __name__ == "__main__":
    sys.exit(main())
