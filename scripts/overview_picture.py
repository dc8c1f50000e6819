"""Overview picture of the routed top: partitions, the macros inside them, the strips' cells and the
top's own signal wires, drawn from the DEFs of all levels with KLayout.

    $PYTHON_EXE scripts/overview_picture.py --top build/hau_top/final.def \
        --partition hau_bank=build/hau_bank/final.def --partition hau_finish=build/hau_finish/final.def \
        --lef LEF ... --png runs/overview.png
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# layer, colour and whether it is filled
STYLE = {
    "partition": (1, 0x3a5f8f, False),
    "macro": (2, 0xd08020, True),
    "cell": (3, 0x6a9a5a, True),
    "M4": (4, 0x9a60b0, True),
    "M5": (5, 0xc04040, True),
    "M6": (6, 0x4080c0, True),
    "M7": (7, 0x40a0a0, True),
}
WIRE_WIDTH = 400  # database units, widened so that the buses show at the picture's scale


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
    """(name, master, x, y) of every placed component of a DEF, in database units."""
    found = []
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                found.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    return found


def wires(path):
    """(layer, x0, y0, x1, y1) of the routed segments of the DEF's signal nets."""
    found = []
    inside = False
    for line in open(path):
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.search(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)", line)
        if match:
            layer, x0, y0, x1, y1 = match.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            found.append((layer, x0, y0, x1, y1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    partition_defs = dict(item.split("=", 1) for item in args.partition)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("overview")
    layers = {name: layout.layer(number, 0) for name, (number, _, _) in STYLE.items()}

    def box(layer, x, y, width, height):
        top.shapes(layers[layer]).insert(db.Box(x, y, x + width, y + height))

    for name, master, x, y in components(args.top):
        width, height = (round(1000 * value) for value in sizes.get(master, (0, 0)))
        if master in partition_defs:
            box("partition", x, y, width, height)
            for _, inner, inner_x, inner_y in components(partition_defs[master]):
                if inner.startswith("fake"):
                    inner_width, inner_height = (round(1000 * value) for value in sizes[inner])
                    box("macro", x + inner_x, y + inner_y, inner_width, inner_height)
        elif width and not re.match(r"(FILLER|TAPCELL|DECAP)", master):
            box("cell", x, y, width, height)
    for layer, x0, y0, x1, y1 in wires(args.top):
        if layer in layers:
            half = WIRE_WIDTH // 2
            top.shapes(layers[layer]).insert(db.Box(min(x0, x1) - half, min(y0, y1) - half,
                                                    max(x0, x1) + half, max(y0, y1) + half))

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
        node.width = 2 if name == "partition" else 0
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * top.bbox().height() / top.bbox().width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
