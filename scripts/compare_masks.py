#!/usr/bin/env python3
"""Lists the GDS layers in which two layouts of one block differ, cell by cell.

Cells are compared by name and by their own shapes, layer by layer, and each cell's placements of
other cells are compared too, so the whole die is never flattened. A layer differs where the XOR
of a cell's own shapes on it is not empty, or where a cell placed differently draws on it.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"MASKS FAIL: {message}")
    sys.exit(1)


# Layer names from the kit's layer properties, as "Metal1.drawing" and the like
def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name.split()[0]
    return names


def placements(cell):
    found = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        found.append((instance.cell.name, str(array.trans if not array.is_complex() else array.cplx_trans),
                      array.na, array.nb, str(array.a), str(array.b)))
    return sorted(found)


def layers_drawn(layout, cell_index, cache):
    if cell_index in cache:
        return cache[cell_index]
    cell = layout.cell(cell_index)
    drawn = set()
    for layer in layout.layer_indexes():
        if not cell.begin_shapes_rec(layer).at_end():
            info = layout.get_info(layer)
            drawn.add((info.layer, info.datatype))
    cache[cell_index] = drawn
    return drawn


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="GDS before the change")
    parser.add_argument("--new", required=True, help="GDS after the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--names", required=True, help="KLayout layer properties file of the kit")
    parser.add_argument("--allow", action="append", default=[],
                        help="layer name that may differ; with none, every difference is listed and the run passes")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    names = layer_names(options.names)
    old, new = db.Layout(), db.Layout()
    try:
        old.read(options.old)
        new.read(options.new)
    except RuntimeError as error:
        fail(str(error))
    for layout, path in ((old, options.old), (new, options.new)):
        if not layout.has_cell(options.top):
            fail(f"no cell {options.top} in {path}")

    old_cells = {old.cell(index).name: index for index in old.each_cell_top_down()}
    new_cells = {new.cell(index).name: index for index in new.each_cell_top_down()}
    keys = sorted({(info.layer, info.datatype) for layout in (old, new)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    differ = {}
    drawn_old, drawn_new = {}, {}

    def mark(key, cell_name, count):
        differ.setdefault(key, []).append((cell_name, count))

    for name in sorted(set(old_cells) | set(new_cells)):
        if name not in old_cells or name not in new_cells:
            layout, index = (new, new_cells[name]) if name in new_cells else (old, old_cells[name])
            for key in layers_drawn(layout, index, drawn_new if layout is new else drawn_old):
                mark(key, name + (" (new cell)" if layout is new else " (removed cell)"), -1)
            continue
        old_cell, new_cell = old.cell(old_cells[name]), new.cell(new_cells[name])
        for key in keys:
            old_layer, new_layer = old.find_layer(*key), new.find_layer(*key)
            old_region = db.Region(old_cell.shapes(old_layer)) if old_layer is not None else db.Region()
            new_region = db.Region(new_cell.shapes(new_layer)) if new_layer is not None else db.Region()
            if old_region.count() == 0 and new_region.count() == 0:
                continue
            xor = old_region ^ new_region
            if not xor.is_empty():
                mark(key, name, xor.count())
        old_places, new_places = placements(old_cell), placements(new_cell)
        if old_places != new_places:
            changed = set(old_places) ^ set(new_places)
            for child in sorted({entry[0] for entry in changed}):
                for layout, cells, cache in ((old, old_cells, drawn_old), (new, new_cells, drawn_new)):
                    if child in cells:
                        for key in layers_drawn(layout, cells[child], cache):
                            mark(key, f"{name}: placements of {child}", -1)

    lines = [f"# GDS layers that differ between {options.old} and {options.new} (top {options.top})",
             "# layer, number/datatype, cells where it differs (shapes in the XOR, or -1 for placements)"]
    for key in sorted(differ):
        name = names.get(key, "unnamed")
        cells = ", ".join(f"{cell} {count}" for cell, count in differ[key][:6])
        more = f" and {len(differ[key]) - 6} more" if len(differ[key]) > 6 else ""
        lines.append(f"{name} {key[0]}/{key[1]} {cells}{more}")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]) if len(lines) > 2 else "no layer differs")

    changed = sorted({names.get(key, f"{key[0]}/{key[1]}") for key in differ})
    if options.allow:
        outside = [name for name in changed if name not in options.allow]
        if outside:
            print(f"MASKS FAIL: layers outside {' '.join(options.allow)} differ: {' '.join(outside)}")
            return 1
    print(f"MASKS PASS: {len(changed)} layers differ: {' '.join(changed) if changed else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
