#!/usr/bin/env python3

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Layer and colour of each kind of cell
KINDS = {
    "macro": (1, 0xb0b0b0),
    "release": (2, 0x5a7fa8),
    "added": (3, 0xe8a020),
    "moved": (4, 0xe02020),
    "channel": (5, 0x20a040),
}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_report(path):
    added, moved = set(), set()
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) >= 2 and words[0] == "added":
                added.add(words[1])
            elif len(words) >= 2 and words[0] == "moved":
                moved.add(words[1])
    return added, moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True, help="the ECO's patch report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    added, moved = read_report(options.report)
    with open(options.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(number, 0) for kind, (number, _) in KINDS.items()}
    outline = layout.layer(10, 0)
    top.shapes(outline).insert(db.DBox(*die))

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.S):
        name, master, x, y, orient = match.groups()
        if master.startswith(("sg13g2_fill", "sg13g2_decap")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        if not master.startswith("sg13g2_"):
            kind = "macro"
        elif name in moved:
            kind = "moved"
        elif name in added:
            kind = "added"
        else:
            kind = "release"
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))

    # The channels, drawn as the release's soft blockages over them
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for match in re.finditer(r"PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1) if blockages else ""):
        box = db.DBox(*(float(v) / units for v in match.groups()))
        top.shapes(layers["channel"]).insert(box)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for kind, (number, colour) in list(KINDS.items()) + [("outline", (10, 0x000000))]:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if kind in ("channel", "outline") else 0
        node.width = 2 if kind in ("channel", "outline") else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(options.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(options.out, options.width, height)
    print(f"{options.out}: {len(added)} new and {len(moved)} moved cells marked")
    return 0


if __name__ == "__main__":
    main()
