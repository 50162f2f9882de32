#!/usr/bin/env python3
"""Account for every marker of a flat DRC run of the merged top GDS.

The sign-off command takes the kit's SRAMs as black boxes where they stand in the top, but a flat
read of the merged GDS checks the SRAMs inside the partitions as drawn. This check reads such a
run's report.json and marker files (drc/*.lyrdb) and passes only if

  - the run's drc check held the GDS to the database (gds/wires, gds/cells) and ran its deck,
  - every failing item is one of the --rule names, and the run's marker count equals the markers
    in its files,
  - every marker is a single point that is an off-grid vertex (--grid) of a shape on --layer
    drawn in the kit's own GDS of an SRAM, at one of that SRAM's places in the top (inside a
    partition from its DEF, or in the top itself), and
  - every such vertex has its marker (but in an SRAM that the run names as a black box), so the
    deck and this reading agree.

Anything else fails: a marker elsewhere, another rule, an unread value, a missing file or section.

    check_flat_drc_markers.py --run RUN_DIR --top-def TOP.def --partition pgt_lane=LANE.def \
        --kit-gds DIR --kit-lef DIR [--rule metal1_pin_Offgrid] [--layer 8/2] [--grid 0.005]
    check_flat_drc_markers.py --run RUN_DIR --move-one OUT_DIR   (a bad copy: one marker moved 1 um)
"""
import argparse
import collections
import json
import re
import shutil
import sys
from pathlib import Path


def fail(message):
    print(f"FLAT DRC MARKERS FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# PLACES

def def_units(text, path):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail(f"{path} has no UNITS line")
    return int(match.group(1))


def def_die(text, path):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        fail(f"{path} has no rectangular DIEAREA")
    x0, y0, x1, y1 = map(int, match.groups())
    return x1 - x0, y1 - y0


def def_components(text, path):
    """[(instance, master, x, y, orientation)] of placed or fixed components, in DEF units."""
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    found = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        if place:
            found.append((match.group(1), match.group(2), int(place.group(1)), int(place.group(2)), place.group(3)))
    return found


def lef_size(lef_dir, macro):
    path = Path(lef_dir) / f"{macro}.lef"
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", read(path), re.M)
    if not match:
        fail(f"{path} has no SIZE line")
    return float(match.group(1)), float(match.group(2))


def place(point, origin, orientation, size):
    """A point of a cell (nm) in its parent, for a DEF placement whose lower-left corner is origin."""
    x, y = point
    w, h = size
    if orientation == "N":
        pass
    elif orientation == "S":
        x, y = w - x, h - y
    elif orientation == "FN":
        x = w - x
    elif orientation == "FS":
        y = h - y
    elif orientation == "W":
        x, y = h - y, x
    elif orientation == "E":
        x, y = y, w - x
    else:
        fail(f"placement orientation {orientation} is not read by this check")
    return x + origin[0], y + origin[1]


# THE KIT'S OWN OFF-GRID VERTICES

def off_grid_vertices(gds, cell_name, layer, grid_nm):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds))
    if layout.dbu != 0.001:
        fail(f"{gds} has a database unit of {layout.dbu} um, not 0.001")
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"{gds} has no cell {cell_name}")
    index = layout.find_layer(*layer)
    points, owners = set(), collections.Counter()
    if index is None:
        return points, owners
    shapes = cell.begin_shapes_rec(index)
    while not shapes.at_end():
        polygon = shapes.shape().polygon
        if polygon is not None:
            polygon = polygon.transformed(shapes.trans())
            off = [(p.x, p.y) for p in polygon.each_point_hull() if p.x % grid_nm or p.y % grid_nm]
            if off:
                owners[layout.cell(shapes.cell_index()).name] += 1
                points.update(off)
        shapes.next()
    return points, owners


# THE RUN

def read_markers(run):
    files = sorted((run / "drc").glob("*.lyrdb"))
    if not files:
        fail(f"no marker files in {run}/drc")
    markers = []
    for path in files:
        text = read(path)
        for item in re.findall(r"<item>(.*?)</item>", text, re.S):
            category = re.search(r"<category>([^<]*)</category>", item)
            values = re.findall(r"<value>([^<]*)</value>", item)
            if not category or len(values) != 1:
                fail(f"{path.name}: an item without one category and one value")
            numbers = re.fullmatch(r"edge-pair: \(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)[/|]"
                                   r"\(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)", values[0].strip())
            if not numbers:
                markers.append((path.name, category.group(1).strip("'"), None, values[0].strip()))
                continue
            coordinates = [round(float(n) * 1000) for n in numbers.groups()]
            point = (coordinates[0], coordinates[1])
            single = all((coordinates[i], coordinates[i + 1]) == point for i in range(0, 8, 2))
            markers.append((path.name, category.group(1).strip("'"), point if single else None, values[0].strip()))
    return markers


def check_report(run, rules):
    path = run / "report.json"
    try:
        report = json.loads(read(path))
        drc = report["checks"]["drc"]
        items = {item["name"]: item for item in drc["items"]}
        count = drc["figures"]["drc_violations"]["value"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no readable drc check: {error!r}")
    for name in ("gds/wires", "gds/cells", "deck"):
        if items.get(name, {}).get("status") != "pass":
            fail(f"{path}: drc item {name} did not pass")
    failing = [name for name, item in items.items() if item.get("status") != "pass"]
    others = [name for name in failing if name not in {f"rule/{rule}" for rule in rules}]
    if others:
        fail(f"{path}: failing items other than {', '.join(rules)}: {', '.join(others)}")
    return count, failing, drc.get("notes", [])


def move_one(run, out):
    """A copy of the run's report and marker files with the first marker moved 1 um to the east."""
    out = Path(out)
    shutil.rmtree(out, ignore_errors=True)
    (out / "drc").mkdir(parents=True)
    shutil.copy(run / "report.json", out / "report.json")
    moved = False
    for path in sorted((run / "drc").glob("*.lyrdb")):
        text = read(path)
        if not moved:
            match = re.search(r"<value>(edge-pair: [^<]*)</value>", text)
            if match:
                shifted = re.sub(r"\(([-\d.]+),", lambda m: f"({float(m.group(1)) + 1.0:.3f},", match.group(1))
                shifted = re.sub(r";([-\d.]+),", lambda m: f";{float(m.group(1)) + 1.0:.3f},", shifted)
                text, moved = text[:match.start(1)] + shifted + text[match.end(1):], True
        (out / "drc" / path.name).write_text(text)
    if not moved:
        fail(f"no marker to move in {run}/drc")
    print(f"wrote {out}: the first marker moved 1 um to the east")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--partition", action="append", default=[], help="MASTER=DEF of a hardened partition")
    parser.add_argument("--kit-gds")
    parser.add_argument("--kit-lef")
    parser.add_argument("--rule", action="append", default=[])
    parser.add_argument("--layer", default="8/2")
    parser.add_argument("--grid", type=float, default=0.005)
    parser.add_argument("--move-one")
    options = parser.parse_args()
    run = Path(options.run)
    if options.move_one:
        move_one(run, options.move_one)
        return
    for name in ("top_def", "kit_gds", "kit_lef"):
        if getattr(options, name) is None:
            fail(f"--{name.replace('_', '-')} is missing")
    rules = options.rule or ["metal1_pin_Offgrid"]
    layer = tuple(int(n) for n in options.layer.split("/"))
    grid_nm = round(options.grid * 1000)

    count, failing, notes = check_report(run, rules)
    markers = read_markers(run)
    if len(markers) != count:
        fail(f"the run counts {count} markers, its files hold {len(markers)}")

    # Every SRAM of the kit at its places in the top: in the top itself and inside each partition.
    top_text = read(options.top_def)
    top_scale = def_units(top_text, options.top_def)
    partitions = {}
    for entry in options.partition:
        master, _, path = entry.partition("=")
        text = read(path)
        scale = def_units(text, path)
        w, h = def_die(text, path)
        partitions[master] = (def_components(text, path), (w * 1000 // scale, h * 1000 // scale), scale)
    kit = Path(options.kit_gds)
    vertices, owners_of, sizes = {}, {}, {}

    def kit_points(master):
        if master not in vertices:
            vertices[master], owners_of[master] = off_grid_vertices(kit / f"{master}.gds", master, layer, grid_nm)
            w, h = lef_size(options.kit_lef, master)
            sizes[master] = (round(w * 1000), round(h * 1000))
        return vertices[master]

    expected = {}
    places = collections.Counter()
    for name, master, x, y, orientation in def_components(top_text, options.top_def):
        origin = (x * 1000 // top_scale, y * 1000 // top_scale)
        if (kit / f"{master}.gds").is_file():
            for point in kit_points(master):
                expected[place(point, origin, orientation, sizes[master])] = (name, master)
            places[master] += 1
        elif master in partitions:
            inner, size, scale = partitions[master]
            for sub, sub_master, sx, sy, sub_orientation in inner:
                if not (kit / f"{sub_master}.gds").is_file():
                    continue
                sub_origin = (sx * 1000 // scale, sy * 1000 // scale)
                for point in kit_points(sub_master):
                    inside = place(point, sub_origin, sub_orientation, sizes[sub_master])
                    expected[place(inside, origin, orientation, size)] = (f"{name}/{sub}", sub_master)
                places[sub_master] += 1
    if missing := [master for master in partitions if master not in {m for _, m, *_ in def_components(top_text, options.top_def)}]:
        fail(f"{options.top_def} places no {', '.join(missing)}")

    unexplained = [m for m in markers if m[1] not in rules or m[2] is None or m[2] not in expected]
    if unexplained:
        where, rule, point, text = unexplained[0]
        fail(f"{len(unexplained)} of {len(markers)} markers are not at an off-grid vertex of the kit's own SRAM layout, "
             f"e.g. {rule} {text} in {where}")
    # Masters that the run names as black boxes are not checked inside, so their vertices need no marker.
    boxed = {name for note in notes if note.startswith("black boxes, not checked inside:")
             for name in re.findall(r"(\S+) \(the kit's\)", note)}
    seen = {m[2] for m in markers}
    if unmarked := {point for point, (_, master) in expected.items() if master not in boxed} - seen:
        fail(f"{len(unmarked)} off-grid vertices of the kit's SRAMs have no marker, so the deck and this check disagree")
    by_master = collections.Counter(expected[m[2]][1] for m in markers)
    print(f"FLAT DRC MARKERS PASS: {len(markers)} markers of {', '.join(sorted({m[1] for m in markers})) or 'no rule'}, "
          f"every one an off-grid vertex of the kit's own layout on layer {options.layer}")
    for master, number in sorted(by_master.items()):
        cells = ", ".join(f"{cell} ({n} shapes)" for cell, n in sorted(owners_of[master].items()))
        print(f"  {master}: {len(vertices[master])} off-grid vertices in the kit's GDS, in {cells}; "
              f"{places[master]} places, {number} markers")
    for master in sorted(set(places) - set(by_master)):
        why = "a black box in the run" if master in boxed else "no marker expected" if not vertices[master] else "unmarked"
        print(f"  {master}: {len(vertices[master])} off-grid vertices in the kit's GDS; {places[master]} places, "
              f"no marker ({why})")
    for note in notes:
        print(f"  run note: {note}")


if __name__ == "__main__":
    main()
