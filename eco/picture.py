#!/usr/bin/env python3
"""Picture of the ECO'd bank: its macros and cells, the cells that the ECO added and those it took
out, drawn from the start and final DEFs with KLayout."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "outline": (1, 0x3a5f8f, False),
    "macro": (2, 0xd08020, True),
    "cell": (3, 0xc8d4c0, True),
    "removed": (4, 0x3060d0, True),
    "added": (5, 0xd02020, True),
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    found = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return found


def die_area(path):
    for line in open(path):
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            return numbers[:4]
    raise SystemExit(f"picture: no DIEAREA in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    start = components(args.start)
    final = components(args.final)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {name: layout.layer(number, 0) for name, (number, _, _) in STYLE.items()}

    def box(layer, master, x, y):
        width, height = (round(1000 * value) for value in sizes[master])
        top.shapes(layers[layer]).insert(db.Box(x, y, x + width, y + height))

    x0, y0, x1, y1 = die_area(args.final)
    top.shapes(layers["outline"]).insert(db.Box(x0, y0, x1, y1))
    # Cells are drawn unchanged first, then the removed and the added over them.
    for name, (master, x, y) in final.items():
        if master.startswith("fake"):
            box("macro", master, x, y)
        elif not re.match(r"(FILLER|TAPCELL)", master) and start.get(name) == (master, x, y):
            box("cell", master, x, y)
    for name, (master, x, y) in start.items():
        if not re.match(r"(FILLER|TAPCELL|fake)", master) and name not in final:
            box("removed", master, x, y)
    for name, (master, x, y) in final.items():
        if not re.match(r"(FILLER|TAPCELL|fake)", master) and start.get(name) != (master, x, y):
            box("added", master, x, y)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (number, colour, filled) in STYLE.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if filled else 1
        node.width = 2 if name == "outline" else 0
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
