#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys

SPARE_KINDS = {
    "sg13g2_nand2_1": "nand2",
    "sg13g2_nor2_1": "nor2",
    "sg13g2_inv_1": "inv",
    "sg13g2_a21oi_1": "aoi21",
    "sg13g2_o21ai_1": "oai21",
    "sg13g2_mux2_1": "mux2",
    "sg13g2_xor2_1": "xor2",
    "sg13g2_buf_4": "buf",
    "sg13g2_dlygate4sd3_1": "dly",
    "sg13g2_sdfrbpq_1": "flop",
}
KIND_ORDER = list(SPARE_KINDS.values())
TIE_KINDS = {"sg13g2_tielo": "tielo", "sg13g2_tiehi": "tiehi"}
SCAN_PINS = ("SCD", "SCE", "CLK")
# Where no gap takes a scan flop near its grid point, the spare stage builds the flop from a plain
# flop with reset (spare_cNN_flopI) and a 2:1 multiplexer in front of its D (spare_cNN_scanI): A0 the
# flop's data, tied while free, A1 the scan data, S the scan enable. The multiplexer is part of the
# flop and no spare of its own.
NARROW_FLOPS = {"sg13g2_dfrbpq_1": "flop"}
SCAN_MUX = ("scan", "sg13g2_mux2_1")
SCAN_MUX_PINS = ("A1", "S")

# The index may follow the kind directly (nand20) or after an underscore (nand2_0).
NAME_KINDS = sorted(KIND_ORDER + list(TIE_KINDS.values()) + [SCAN_MUX[0]], key=len, reverse=True)
SPARE_NAME = re.compile(r"spare_c(\d{2,3})_(" + "|".join(NAME_KINDS) + r")_?(\d+)")

ROTATED = ("W", "E", "FW", "FE")


class DefError(Exception):
    pass


# LEF
# Macro sizes, signal pin directions and site sizes
def read_lefs(paths):
    lef = {"sizes": {}, "pins": {}, "sites": {}}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise DefError(f"cannot read LEF {path}: {error.strerror}")
        with handle:
            macro = site = pin = None
            properties = False
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) >= 2:
                    macro, site, pin = words[1], None, None
                    lef["pins"][macro] = {}
                elif words[0] == "SITE" and len(words) >= 2 and macro is None:
                    site = words[1]
                elif words[0] == "END" and len(words) >= 2 and words[1] == site:
                    site = None
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if site:
                        lef["sites"][site] = size
                    elif macro and pin is None:
                        lef["sizes"][macro] = size
                elif macro and words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    lef["pins"][macro][pin] = None
                elif macro and pin and words[0] == "DIRECTION" and len(words) >= 2:
                    lef["pins"][macro][pin] = words[1]
                elif macro and pin and words[0] == "USE" and len(words) >= 2 and words[1] in ("POWER", "GROUND"):
                    del lef["pins"][macro][pin]
                    pin = None
                elif macro and pin and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) >= 2 and words[1] == macro:
                    macro = None
    return lef


# DEF
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;")
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")
NET_HEAD = re.compile(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+(?:\s+\+\s*SYNTHESIZED)?\s*\))*)\s*")
NET_REST = re.compile(r"\+|$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")


def section(text, name, path):
    head = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    if not head:
        raise DefError(f"no {name} section in {path}")
    end = re.compile(rf"^END\s+{name}\b", re.M).search(text, head.end())
    if not end:
        raise DefError(f"{name} section of {path} has no END")
    body = text[head.end():end.start()]
    statements = [statement for statement in body.split(";") if statement.strip()]
    if len(statements) != int(head.group(1)):
        raise DefError(f"{name} section of {path} holds {len(statements)} statements, its header says {head.group(1)}")
    return statements


# Rows, components and signal nets of a DEF, in um. A statement that does not parse stops the read,
# so that no part of the design is silently left out.
def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise DefError(f"cannot read DEF {path}: {error.strerror}")
    design = {"path": path}
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DefError(f"no UNITS in {path}")
    scale = float(units.group(1))
    design_name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    design["name"] = design_name.group(1) if design_name else "?"
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    design["die"] = tuple(int(value) / scale for value in die.groups()) if die else None

    design["rows"] = []
    for line in re.findall(r"^\s*ROW\b.*$", text, re.M):
        match = ROW.fullmatch(line.strip())
        if not match:
            raise DefError(f"unparsed ROW in {path}: {line.strip()}")
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append({
            "name": name, "site": site, "x": int(x) / scale, "y": int(y) / scale, "orient": orient,
            "count_x": int(count_x or 1), "count_y": int(count_y or 1),
            "step_x": int(step_x or 0) / scale, "step_y": int(step_y or 0) / scale})

    design["components"] = {}
    for statement in section(text, "COMPONENTS", path):
        match = COMPONENT.match(statement)
        if not match:
            raise DefError(f"unparsed component in {path}: {statement.strip()[:120]}")
        place = PLACEMENT.search(statement, match.end())
        location = None
        if place and place.group(1) != "UNPLACED":
            if place.group(2) is None:
                raise DefError(f"unparsed placement in {path}: {statement.strip()[:120]}")
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        design["components"][match.group(1)] = (match.group(2), location)

    design["nets"] = {}
    for statement in section(text, "NETS", path):
        match = NET_HEAD.match(statement)
        if not match or not NET_REST.match(statement, match.end()):
            raise DefError(f"unparsed net in {path}: {statement.strip()[:120]}")
        design["nets"][match.group(1)] = CONNECTION.findall(match.group(2))
    return design


def cell_box(design, lef, name):
    master, location = design["components"][name]
    if location is None:
        raise DefError(f"{name} is not placed")
    if master not in lef["sizes"]:
        raise DefError(f"no LEF size for {master} ({name})")
    width, height = lef["sizes"][master]
    x, y, orient = location
    if orient in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


# SPARES
def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Spares and tie cells by name, and every break of the naming convention
def find_spares(design, lef, not_spare):
    spares, ties, others, errors = {}, {}, [], []
    design["scan_muxes"] = {}
    for name, (master, location) in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in not_spare):
                others.append(name)
            else:
                errors.append(f"{name} ({master}): name does not follow spare_c<NN>_<kind><i>")
            continue
        cluster, word, index = match.groups()
        if word == SCAN_MUX[0]:
            if master != SCAN_MUX[1]:
                errors.append(f"{name}: master {master}, a scan multiplexer is {SCAN_MUX[1]}")
            else:
                design["scan_muxes"][name] = f"spare_c{cluster}_flop{index}"
            continue
        kind = SPARE_KINDS.get(master) or NARROW_FLOPS.get(master) or TIE_KINDS.get(master)
        if kind != word:
            errors.append(f"{name}: master {master} is {kind or 'no spare or tie master'}, the name says {word}")
            continue
        if location is None:
            errors.append(f"{name}: not placed")
            continue
        if master not in lef["pins"]:
            errors.append(f"{name}: no LEF for {master}")
            continue
        entry = {"name": name, "kind": kind, "master": master, "cluster": cluster}
        (ties if master in TIE_KINDS else spares)[name] = entry
    for mux, flop in design["scan_muxes"].items():
        if flop not in spares or spares[flop]["master"] not in NARROW_FLOPS:
            errors.append(f"{mux}: scan multiplexer without the plain spare flop {flop}")
    for name, spare in spares.items():
        if spare["master"] in NARROW_FLOPS and name not in design["scan_muxes"].values():
            errors.append(f"{name}: plain flop {spare['master']} without its scan multiplexer")
    return spares, ties, sorted(others), errors


def pin_nets(design, names):
    nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in names:
                nets[(instance, pin)] = net
    return nets


def net_driver(design, lef, net):
    drivers = []
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            drivers.append(f"PIN:{pin}")
            continue
        master = design["components"].get(instance, (None, None))[0]
        if master not in lef["pins"]:
            raise DefError(f"no LEF for {master} ({instance}) on clock net {net}")
        if lef["pins"][master].get(pin) == "OUTPUT":
            drivers.append(instance)
    return ",".join(drivers) if drivers else "-"


# A flop's Q feeds the next scan input, perhaps through the hold buffers of the scan path.
def reaches_scan_input(design, lef, net, driver, depth=0):
    loads = [entry for entry in design["nets"].get(net, []) if entry != driver]
    if len(loads) != 1 or loads[0][0] == "PIN" or depth > 8:
        return False
    instance, pin = loads[0]
    if pin == "SCD" or (pin == "A1" and instance in design.get("scan_muxes", {})):
        return True
    master = design["components"].get(instance, (None, None))[0]
    if not master or not re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", master):
        return False
    outputs = [name for name, direction in lef["pins"][master].items() if direction == "OUTPUT"]
    next_net = next((other for other, entries in design["nets"].items() if (instance, outputs[0]) in entries), None)
    return next_net is not None and reaches_scan_input(design, lef, next_net, (instance, outputs[0]), depth + 1)


# A spare is free when its inputs other than the flop's scan and clock pins sit on spare tie nets,
# and its output drives nothing (a flop's Q only the next scan input).
def classify(design, lef, spares, ties):
    tie_nets = set()
    for (instance, pin), net in pin_nets(design, set(ties)).items():
        if lef["pins"][ties[instance]["master"]].get(pin) == "OUTPUT":
            tie_nets.add(net)
    muxes = {flop: mux for mux, flop in design.get("scan_muxes", {}).items()}
    nets = pin_nets(design, set(spares) | set(muxes.values()))
    for name, spare in spares.items():
        reasons = []
        x0, y0, x1, y1 = cell_box(design, lef, name)
        spare["x"], spare["y"] = (x0 + x1) / 2, (y0 + y1) / 2
        spare["clock"] = spare["driver"] = "-"
        flop = spare["kind"] == "flop"
        pins = [(name, pin, direction) for pin, direction in sorted(lef["pins"][spare["master"]].items())]
        # A plain flop's D comes from its scan multiplexer alone, whose data input A0 is then judged.
        mux = muxes.get(name)
        if mux:
            link = nets.get((name, "D"))
            if link is None or sorted(design["nets"].get(link, [])) != sorted([(name, "D"), (mux, "X")]):
                reasons.append(f"D is not on {mux}/X alone")
            pins = [entry for entry in pins if entry[1] != "D"]
            pins += [(mux, pin, direction) for pin, direction in sorted(lef["pins"][SCAN_MUX[1]].items())
                     if pin != "X"]
        for owner, pin, direction in pins:
            net = nets.get((owner, pin))
            if owner == mux and pin in SCAN_MUX_PINS:
                if net is None:
                    reasons.append(f"{mux}/{pin} on no net")
                continue
            if owner == mux:
                pin = f"{mux}/{pin}"
            if flop and pin in SCAN_PINS:
                if pin == "CLK" and net:
                    spare["clock"] = net
                    spare["driver"] = net_driver(design, lef, net)
                continue
            if direction == "OUTPUT":
                loads = [entry for entry in design["nets"].get(net, []) if entry != (owner, pin)]
                scan_link = flop and pin == "Q" and reaches_scan_input(design, lef, net, (name, pin))
                if loads and not scan_link:
                    reasons.append(f"{pin} drives {' '.join('/'.join(entry) for entry in loads[:3])}")
            elif net is None:
                reasons.append(f"{pin} on no net")
            elif net not in tie_nets:
                reasons.append(f"{pin} on {net}")
        spare["state"] = "used" if reasons else "free"
        spare["reasons"] = reasons


def load_spares(def_path, lef_paths, not_spare):
    lef = read_lefs(lef_paths)
    design = read_def(def_path)
    spares, ties, others, errors = find_spares(design, lef, not_spare)
    if not errors and not spares:
        errors.append(f"no spare cells in {def_path}")
    if not errors:
        classify(design, lef, spares, ties)
    ordered = sorted(spares.values(), key=lambda spare: (int(spare["cluster"]), natural_key(spare["name"])))
    return design, lef, ordered, ties, others, errors


# VIEW
def write_view(path, spares):
    header = ["instance", "kind", "master", "x_um", "y_um", "cluster", "clock_net", "clock_driver", "state"]
    rows = [[spare["name"], spare["kind"], spare["master"], f"{spare['x']:.3f}", f"{spare['y']:.3f}",
             f"c{spare['cluster']}", spare["clock"], spare["driver"], spare["state"]] for spare in spares]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    with open(path, "w") as out:
        for row in [header] + rows:
            out.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")


def summary(design, spares, ties, others):
    lines = []
    clusters = sorted({spare["cluster"] for spare in spares}, key=int)
    free = sum(spare["state"] == "free" for spare in spares)
    lines.append(f"spares of {design['name']}: {len(spares)} in {len(clusters)} clusters, {free} free, "
                 f"{len(spares) - free} used, {len(ties)} tie cells")
    lines.append(f"{'kind':6s} {'cells':>6s} {'free':>6s} {'used':>6s}")
    for kind in KIND_ORDER:
        cells = [spare for spare in spares if spare["kind"] == kind]
        used = sum(spare["state"] == "used" for spare in cells)
        lines.append(f"{kind:6s} {len(cells):6d} {len(cells) - used:6d} {used:6d}")
    flops = [spare for spare in spares if spare["kind"] == "flop"]
    unclocked = [spare["name"] for spare in flops if spare["clock"] == "-"]
    if flops:
        leaves = {spare["clock"] for spare in flops} - {"-"}
        lines.append(f"flops on {len(leaves)} clock nets, {len(unclocked)} without a clock net")
    for name in unclocked[:10]:
        lines.append(f"  no clock net: {name}")
    for spare in [spare for spare in spares if spare["state"] == "used"][:20]:
        lines.append(f"  used: {spare['name']}: {'; '.join(spare['reasons'][:3])}")
    if others:
        lines.append(f"other cells named spare_*, not spares: {len(others)} ({', '.join(others[:4])}"
                     f"{', ...' if len(others) > 4 else ''})")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes the spare-cell view of a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", default=[], required=True)
    parser.add_argument("--out", required=True, help="view file")
    parser.add_argument("--not-spare", action="append", default=None, metavar="GLOB",
                        help="names under spare_ that are not spares (default the stage's leaf buffers, "
                             "spare_c*_clkbuf)")
    options = parser.parse_args()
    not_spare = options.not_spare if options.not_spare is not None else ["spare_c*_clkbuf"]

    try:
        design, _, spares, ties, others, errors = load_spares(options.def_file, options.lef, not_spare)
    except DefError as error:
        print(f"spare view: error: {error}", file=sys.stderr)
        return 1
    if errors:
        for error in errors[:50]:
            print(f"spare view: error: {error}", file=sys.stderr)
        if len(errors) > 50:
            print(f"spare view: {len(errors) - 50} more errors", file=sys.stderr)
        return 1

    folder = os.path.dirname(options.out)
    if folder:
        os.makedirs(folder, exist_ok=True)
    write_view(options.out, spares)
    for line in summary(design, spares, ties, others):
        print(line)
    print(f"spare view written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
