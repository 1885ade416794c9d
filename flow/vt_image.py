#!/usr/bin/env python3
"""Picture of where an ECO changed cells: the cells whose master differs between two DEFs of one
floorplan (threshold swaps and resizes), and with --added the cells that only the second has, over
the SRAMs and the die outline."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
MARKER_UM = 1.6


def components(path):
    places = {}
    with open(path) as def_file:
        units = 1000.0
        die = None
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = numbers
            else:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    places[name] = (master, float(x) / units, float(y) / units)
    return die, places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--macro-size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--added", action="store_true", help="draw the added cells too, in blue")
    parser.add_argument("--pixels", type=int, default=800)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, start = components(args.start)
    _, final = components(args.final)
    changed = [place for name, place in final.items()
               if name in start and start[name][0] != place[0] and not place[0].startswith("FILLER")]
    added = [place for name, place in final.items()
             if args.added and name not in start and not place[0].startswith(("FILLER", "TAPCELL"))]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("vt_changes")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    markers = layout.layer(3, 0)
    new_cells = layout.layer(4, 0)
    top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))
    for master, x, y in final.values():
        if master == args.macro:
            top.shapes(macros).insert(db.DBox(x, y, x + args.macro_size[0], y + args.macro_size[1]))
    for master, x, y in changed:
        top.shapes(markers).insert(db.DBox(x, y, x + MARKER_UM, y + MARKER_UM))
    for master, x, y in added:
        top.shapes(new_cells).insert(db.DBox(x, y, x + MARKER_UM, y + MARKER_UM))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, color, dither in ((outline, 0x404040, 1), (macros, 0x909090, 2), (markers, 0xd02020, 0),
                                  (new_cells, 0x2040d0, 0)):
        properties = lay.LayerProperties()
        properties.source_layer_index = layer
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    height = args.pixels
    width = int(round(height * (die[2] - die[0] + 4) / (die[3] - die[1] + 4)))
    view.save_image(args.output, width, height)
    print(f"vt_image: {len(changed)} changed cells" + (f" and {len(added)} added cells" if args.added else "")
          + f" drawn in {args.output}")


if __name__ == "__main__":
    main()
