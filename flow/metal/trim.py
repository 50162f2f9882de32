#!/usr/bin/env python3
"""Takes off the wiring paths of the nets that only lost pins where they end on a cut pin.

A tie net of the spares taken keeps the rest of its wiring, so the held layers keep its shapes. The
branch that served the cut pin goes with it, element by element, up to the first point where other
wiring of the net meets it, since a stub left alone breaks the minimum-area rule. The paths taken
off must lie on the allowed layers, and each such net must keep some wiring.
"""

import argparse
import re
import sys

from splice import elements, fail, section, statements, touches


LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


# An element as its layers and shapes: a path's segments, a via's point on its two layers, a patch's box
def shape(element):
    words = element.split()
    layer = words[0]
    if layer not in LAYERS:
        fail(f"unknown layer in wiring element: {element}")
    rect = re.search(r"\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", element)
    points = []
    x = y = None
    for match in POINT.finditer(element[:rect.start() + 1] if rect else element):
        x = x if match.group(1) == "*" else int(match.group(1))
        y = y if match.group(2) == "*" else int(match.group(2))
        points.append((x, y))
    if not points:
        fail(f"wiring element without a point: {element}")
    if rect:
        (x, y), (a, b, c, d) = points[0], (int(value) for value in rect.groups())
        return {"kind": "patch", "layers": {layer}, "box": (x + a, y + b, x + c, y + d), "points": [],
                "anchor": (x, y)}
    tail = element[element.rindex(")") + 1:].split()
    if tail:
        upper = LAYERS[LAYERS.index(layer) + 1]
        return {"kind": "via", "name": tail[0], "layers": {layer, upper}, "points": [points[0]], "box": None}
    return {"kind": "path", "layers": {layer}, "points": points, "box": None}


def touches_point(item, point, layer):
    if layer not in item["layers"]:
        return False
    x, y = point
    if item["kind"] == "patch":
        xl, yl, xh, yh = item["box"]
        return xl <= x <= xh and yl <= y <= yh
    if item["kind"] == "via":
        return item["points"][0] == point
    if len(item["points"]) == 1:
        return item["points"][0] == point
    for (x0, y0), (x1, y1) in zip(item["points"], item["points"][1:]):
        if min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1):
            return True
    return False


def ends(item):
    return [(point, layer) for point in item["points"] for layer in item["layers"]]


# Elements of a cut branch, from the cut pins to the first junction. Elements on the first metal and
# its vias (a remaining pin's access) and on held layers stop the walk. A patch goes with the branch
# when its anchor was a point of the branch and nothing left touches that point.
def dangling(kept, dropped, allowed):
    items = [shape(element) for element in kept]
    frontier = [end for element in dropped for end in ends(shape(element))]
    walked = set(frontier)
    gone = set()
    while frontier:
        point, layer = frontier.pop()
        touching = [index for index, item in enumerate(items)
                    if index not in gone and item["kind"] != "patch" and touches_point(item, point, layer)]
        if len(touching) != 1:
            continue
        index = touching[0]
        item = items[index]
        base = kept[index].split()[0]
        if base == "Metal1" or base not in allowed or (item["kind"] == "via" and re.match(r"(Via4|TopVia)", item["name"])):
            continue
        gone.add(index)
        # a point met before is looked at again, since a junction there may have lost a branch
        for end in ends(item):
            walked.add(end)
            frontier.append(end)
    for index, item in enumerate(items):
        if item["kind"] != "patch" or kept[index].split()[0] not in allowed:
            continue
        anchor = (item["anchor"], next(iter(item["layers"])))
        if anchor in walked and not any(other not in gone and items[other]["kind"] != "patch"
                                        and touches_point(items[other], *anchor) for other in range(len(items))):
            gone.add(index)
    return gone


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF after the edits")
    parser.add_argument("--trimmed", required=True, help="nets that only lost pins")
    parser.add_argument("--cut-pins", required=True, help="net and box of each pin that the change cut")
    parser.add_argument("--layers", nargs="+", required=True, help="layers whose paths may be taken off")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.patched) as handle:
        text = handle.read()
    with open(options.trimmed) as handle:
        trimmed = [line.strip() for line in handle if line.strip()]
    cut_boxes = {}
    with open(options.cut_pins) as handle:
        for line in handle:
            if line.strip():
                name, *box = line.rstrip("\n").split("\t")
                cut_boxes.setdefault(name, []).append([int(value) for value in box])

    match = section(text, "NETS", options.patched)
    nets, order = statements(match.group(2))
    allowed = set(options.layers)
    dropped_total = 0
    for name in trimmed:
        if name not in nets:
            fail(f"trimmed net {name} is missing from {options.patched}")
        kept = []
        dropped = []
        for element in elements(nets[name]):
            (dropped if touches(element, cut_boxes.get(name, [])) else kept).append(element)
        gone = dangling(kept, dropped, allowed) if dropped else set()
        dropped += [element for index, element in enumerate(kept) if index in gone]
        kept = [element for index, element in enumerate(kept) if index not in gone]
        if not dropped or not kept:
            fail(f"trimmed net {name}: {len(dropped)} paths on cut pins and {len(kept)} left")
        held = [element for element in dropped if element.split()[0] not in allowed
                or re.search(r"\b(Via4|TopVia\d)_", element)]
        if held:
            fail(f"trimmed net {name} would lose paths on held layers: {held[:2]}")
        pins_part = re.sub(r"\s+\+ ROUTED.*", "", nets[name], flags=re.S).rstrip()
        nets[name] = pins_part + "\n      + ROUTED " + "\n      NEW ".join(kept)
        dropped_total += len(dropped)
    body = "".join(f"    {nets[name]} ;\n" for name in order)
    with open(options.out, "w") as handle:
        handle.write(text[:match.start(2)] + body + text[match.end(2):])
    print(f"TRIM PASS: {len(trimmed)} nets lost {dropped_total} paths onto cut pins, all on {', '.join(sorted(allowed))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
