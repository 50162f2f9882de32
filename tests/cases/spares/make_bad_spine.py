import argparse
import re
import sys


def split_section(text, name):
    head = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = re.compile(rf"^END\s+{name}\b", re.M).search(text, head.end()) if head else None
    if not head or not end:
        sys.exit(f"make_bad_spine: no {name} section")
    return head, end, text[head.end():end.start()].split(";")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the spare top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True, help="file for the removed cluster and its centre in um")
    parser.add_argument("--end", choices=("south", "north"), default="south")
    parser.add_argument("--side", choices=("west", "east"), default="west")
    parser.add_argument("--cluster", help="remove this cluster (cNN) in place of the edge one")
    parser.add_argument("--row-tolerance", type=float, default=60.0,
                        help="clusters within this many um of the southmost (northmost) one form the end row")
    options = parser.parse_args()

    try:
        with open(options.def_file) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"make_bad_spine: cannot read {options.def_file}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        sys.exit(f"make_bad_spine: no UNITS in {options.def_file}")
    scale = float(units.group(1))

    # CLUSTER CENTRES, from the cells' origins
    head, end, statements = split_section(text, "COMPONENTS")
    origins = {}
    for statement in statements:
        match = re.match(r"\s*-\s+(spare_(c\d{2,3})_\S+)\s+\S+.*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)",
                         statement, re.S)
        if match:
            origins.setdefault(match.group(2), []).append((int(match.group(3)) / scale, int(match.group(4)) / scale))
    if len(origins) < 2:
        sys.exit(f"make_bad_spine: {len(origins)} spare clusters in {options.def_file}")
    centres = {cluster: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for cluster, cells in origins.items()}

    # The end row's cluster on the chosen side closes an outer column.
    ys = [y for _, y in centres.values()]
    edge_y = min(ys) if options.end == "south" else max(ys)
    end_row = [cluster for cluster, (_, y) in centres.items() if abs(y - edge_y) <= options.row_tolerance]
    pick = min if options.side == "west" else max
    removed = pick(end_row, key=lambda cluster: centres[cluster][0])
    if options.cluster:
        if options.cluster not in centres:
            sys.exit(f"make_bad_spine: no cluster {options.cluster}")
        removed = options.cluster
    prefix = f"spare_{removed}_"

    # COMPONENTS without the cluster
    kept = [statement for statement in statements[:-1] if not re.match(rf"\s*-\s+{prefix}", statement)]
    cells = len(statements) - 1 - len(kept)
    text = (text[:head.start()] + f"COMPONENTS {int(head.group(1)) - cells} ;"
            + ";".join(kept + statements[-1:]) + text[end.start():])

    # NETS without the cluster's pins, and without nets that held only those
    head, end, statements = split_section(text, "NETS")
    connection = re.compile(r"\(\s*(\S+)\s+\S+(?:\s+\+\s*SYNTHESIZED)?\s*\)")
    kept, edited, dropped = [], 0, 0
    for statement in statements[:-1]:
        if prefix not in statement:
            kept.append(statement)
            continue
        match = re.match(r"(\s*-\s+\S+)((?:\s*\(\s*\S+\s+\S+(?:\s+\+\s*SYNTHESIZED)?\s*\))*)", statement)
        pins = connection.findall(match.group(2))
        if not any(instance.startswith(prefix) for instance in pins):
            kept.append(statement)
            continue
        left = [pin.group(0) for pin in connection.finditer(match.group(2)) if not pin.group(1).startswith(prefix)]
        if not left:
            dropped += 1
            continue
        edited += 1
        kept.append(match.group(1) + " " + " ".join(left) + statement[match.end():])
    text = (text[:head.start()] + f"NETS {int(head.group(1)) - dropped} ;"
            + ";".join(kept + statements[-1:]) + text[end.start():])

    with open(options.out, "w") as out:
        out.write(text)
    x, y = centres[removed]
    with open(options.record, "w") as out:
        out.write(f"{removed} {x:.3f} {y:.3f}\n")
    where = "as asked" if options.cluster else f"{options.end} end, {options.side} column"
    print(f"make_bad_spine: removed cluster {removed} ({where}, near {x:.1f} {y:.1f} um): "
          f"{cells} cells, pins taken from {edited} nets, {dropped} nets removed, written to {options.out}")


if __name__ == "__main__":
    main()
