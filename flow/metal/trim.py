#!/usr/bin/env python3
"""Takes off the wiring paths of the nets that only lost pins where they end on a cut pin.

A tie net of the spares taken keeps the rest of its wiring, so the held layers keep its shapes. The
paths taken off must lie on the allowed layers, and each such net must keep some wiring.
"""

import argparse
import re
import sys

from splice import elements, fail, section, statements, touches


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
