#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
import tomllib

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SKIPPED_MASTERS = ("sg13g2_fill_", "sg13g2_decap_")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            name = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# Signal pins of each master as {master: {pin: direction}}
def read_lef_pins(paths):
    pins = {}
    for path in paths:
        with open(path) as lef:
            master = pin = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master, pin = words[1], None
                    pins[master] = {}
                elif master and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                    pins[master][pin] = None
                elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[master][pin] = words[1]
                elif master and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    del pins[master][pin]
                    pin = None
    return pins


def read_def(path):
    design = {"components": [], "pins": []}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    design["rows"] = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        design["rows"].append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in components.split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"].append((name, master, float(x) / units, float(y) / units, orient))
        elif re.search(r"- \S+ \S+", entry):
            raise SystemExit(f"unplaced component in {path}: {entry.split()[1]}")
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    design["directions"] = {}
    for entry in re.split(r"\n\s*- ", "\n" + pins)[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\S+)", entry)
        use = use.group(1) if use else "SIGNAL"
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        design["directions"][name] = direction.group(1) if direction else None
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            px, py = float(place.group(1)) / units, float(place.group(2)) / units
            for layer, *box in layers:
                lx, ly, ux, uy = (float(v) / units for v in box)
                design["pins"].append({"name": name, "use": use, "layer": layer,
                                       "box": (px + lx, py + ly, px + ux, py + uy)})
    design["text"] = text
    return design


# Connections of every signal net as {net: [(instance or PIN, pin)]}, from the routed or placed DEF
def read_connections(text):
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise SystemExit("no NETS section in the DEF")
    connections = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", nets.group(1), re.M):
        connections[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return connections


# LINK REPEATERS
# Buffers, inverters and delay cells (one signal input, one output) on the way from a link input port
# to the logic it feeds, or from the logic to a link output port
def link_repeaters(design, lef_pins, masters, patterns):
    connections = read_connections(design["text"])
    sinks, drivers, instance_nets = {}, {}, {}
    for net, pins in connections.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            instance_nets.setdefault(instance, {})[pin] = net
            direction = lef_pins.get(masters.get(instance), {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = instance
            else:
                sinks.setdefault(net, []).append(instance)

    def repeater(instance):
        directions = sorted(lef_pins.get(masters.get(instance), {}).values())
        return directions == ["INPUT", "OUTPUT"]

    def pin_net(instance, wanted):
        pins = lef_pins[masters[instance]]
        return next((net for pin, net in instance_nets[instance].items() if pins.get(pin) == wanted), None)

    ports = [port for port in design["directions"] if any(fnmatch.fnmatch(port, p) for p in patterns)]
    port_nets = {pin: net for net, pins in connections.items() for instance, pin in pins if instance == "PIN"}
    repeaters, link_nets = set(), set()
    for port in ports:
        net = port_nets.get(port)
        if net is None:
            continue
        if design["directions"][port] == "INPUT":
            pending = [net]
            while pending:
                net = pending.pop()
                link_nets.add(net)
                for instance in sinks.get(net, []):
                    if repeater(instance) and instance not in repeaters:
                        repeaters.add(instance)
                        pending += [pin_net(instance, "OUTPUT")]
        else:
            while net is not None:
                link_nets.add(net)
                instance = drivers.get(net)
                if instance is None or not repeater(instance) or instance in repeaters:
                    break
                repeaters.add(instance)
                net = pin_net(instance, "INPUT")
    return repeaters, link_nets, len(ports), instance_nets


def rotated_size(size, orient):
    return (size[1], size[0]) if orient in ("W", "E", "FW", "FE") else size


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_edge(box, die):
    lx, ly, ux, uy = box
    distances = {"west": lx - die[0], "east": die[2] - ux, "south": ly - die[1], "north": die[3] - uy}
    return min(distances, key=distances.get)


def read_chains(path):
    segments, tails = [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "segment":
                segments.append(int(words[2]))
                tails.append(None)
            elif words and not words[0].startswith("#") and tails:
                tails[-1] = words[0]
    return segments, tails


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limits", required=True)
    parser.add_argument("--site-height", type=float, default=3.78)
    parser.add_argument("--utilization", type=float, help="target in percent")
    parser.add_argument("--utilization-max", type=float, help="ceiling in percent, where no target is set")
    parser.add_argument("--utilization-tolerance", type=float, default=5.0)
    parser.add_argument("--halo", type=float, nargs=2, default=(0.0, 0.0), metavar=("X", "Y"))
    parser.add_argument("--pin-side", action="append", default=[], metavar="PATTERN=EDGE",
                        help="ports that match PATTERN lie on EDGE (first match counts)")
    parser.add_argument("--clock-pin", help="port that sits at the middle of its edge")
    parser.add_argument("--macro-orient", action="append", default=[], metavar="MASTER=REGION:ORIENT",
                        help="macros of MASTER in REGION (north, south, west, east, any) have ORIENT")
    parser.add_argument("--column-gap", action="append", default=[], metavar="MASTER=MAX",
                        help="macros of MASTER stacked in one column leave at most MAX um between them")
    parser.add_argument("--channel-links", action="append", default=[], metavar="MASTER=PORTS",
                        help="channels between stacked macros of MASTER hold only repeaters of the ports that match "
                             "the comma-separated patterns PORTS (and fill, decap and diodes on their nets)")
    parser.add_argument("--max-routing-layer", required=True, help="the flow's setting")
    parser.add_argument("--supply-taps", type=int, help="pin shapes per supply net on the supply layer")
    parser.add_argument("--chains", help="chain definitions of the stitch stage")
    parser.add_argument("--chain-count", type=int, default=8)
    parser.add_argument("--sync-first-stage", help="cells that no segment may end on")
    parser.add_argument("--chain-spread", type=float, default=5.0, help="percent")
    parser.add_argument("--lane-chains", help="the lane's chain definitions, for whole chains at the top")
    parser.add_argument("--lanes", type=int, default=0)
    args = parser.parse_args()

    failures = []
    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    die = design["die"]

    # Utilization, over the core that the rows and macros span
    macros, cells = [], []
    cell_area = 0.0
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
            continue
        width, height = rotated_size(sizes[master], orient)
        box = (x, y, x + width, y + height)
        if master.startswith("sg13g2_"):
            if not master.startswith(SKIPPED_MASTERS):
                cell_area += width * height
                cells.append((name, box))
        else:
            macros.append((name, master, box, orient))
    spans = [(x, y, ux, y + args.site_height) for x, y, ux in design["rows"]] + [m[2] for m in macros]
    if not spans:
        raise SystemExit(f"no rows in {args.def_file}")
    core = (min(b[0] for b in spans), min(b[1] for b in spans), max(b[2] for b in spans), max(b[3] for b in spans))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b, _ in macros)
    utilization = 100.0 * cell_area / (core_area - macro_area)
    print(f"utilization {utilization:.2f}% (cells {cell_area:.0f} um2, core {core_area:.0f} um2, macros {macro_area:.0f} um2)")
    if args.utilization is not None and abs(utilization - args.utilization) > args.utilization_tolerance:
        failures.append(f"utilization {utilization:.2f}% is not within {args.utilization_tolerance}% of {args.utilization}%")
    if args.utilization_max is not None and utilization > args.utilization_max:
        failures.append(f"utilization {utilization:.2f}% is over {args.utilization_max}%")

    # Keep-outs
    for name, master, box, _ in macros:
        if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01 or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01:
            failures.append(f"macro {name} leaves the core")
        keep_out = (box[0] - args.halo[0], box[1] - args.halo[1], box[2] + args.halo[0], box[3] + args.halo[1])
        inside = [cell for cell, cell_box in cells if overlaps(cell_box, keep_out)]
        if inside:
            failures.append(f"{len(inside)} cells in the keep-out of {name}, such as {inside[0]}")
        for other, _, other_box, _ in macros:
            if other > name and overlaps(box, other_box):
                failures.append(f"macros {name} and {other} overlap")

    # Macro orientation
    middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    for rule in args.macro_orient:
        master_pattern, placement = rule.split("=")
        region, orient = placement.split(":")
        matched = [m for m in macros if fnmatch.fnmatch(m[1], master_pattern)]
        for name, master, box, actual in matched:
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            here = {"north": centre[1] > middle_y, "south": centre[1] < middle_y,
                    "west": centre[0] < middle_x, "east": centre[0] > middle_x, "any": True}[region]
            if here and actual != orient:
                failures.append(f"macro {name} ({region}) is {actual}, expected {orient}")
        if not matched:
            failures.append(f"no macro of {master_pattern}")

    # Channels between stacked blocks
    for rule in args.column_gap:
        master_pattern, largest = rule.split("=")
        stacked = sorted((m for m in macros if fnmatch.fnmatch(m[1], master_pattern)), key=lambda m: m[2][1])
        for lower in stacked:
            above = [m for m in stacked if m[2][1] >= lower[2][3] and m[2][0] < lower[2][2] and lower[2][0] < m[2][2]]
            if above:
                gap = min(m[2][1] for m in above) - lower[2][3]
                if gap > float(largest) + 0.01:
                    failures.append(f"channel of {gap:.2f} um above {lower[0]}, more than {largest} um")

    # Channel contents
    # Fill and decap are not in the cell list. An antenna diode counts with the repeaters when it sits on
    # a link net.
    masters = {name: master for name, master, *_ in design["components"]}
    for rule in args.channel_links:
        master_pattern, ports = rule.split("=")
        stacked = [m for m in macros if fnmatch.fnmatch(m[1], master_pattern)]
        channels = []
        for lower in stacked:
            above = [m for m in stacked if m[2][1] >= lower[2][3] and m[2][0] < lower[2][2] and lower[2][0] < m[2][2]]
            if above:
                upper = min(above, key=lambda m: m[2][1])
                channels.append((max(lower[2][0], upper[2][0]), lower[2][3], min(lower[2][2], upper[2][2]), upper[2][1]))
        if not channels:
            failures.append(f"no channel between stacked macros of {master_pattern}")
            continue
        lef_pins = read_lef_pins(args.lef)
        repeaters, link_nets, port_count, instance_nets = link_repeaters(design, lef_pins, masters, ports.split(","))
        if not port_count:
            failures.append(f"no port matches {ports}")
        inside = [(name, box) for name, box in cells if any(overlaps(box, channel) for channel in channels)]
        diodes = [name for name, _ in inside if name not in repeaters
                  and lef_pins.get(masters[name], {}).keys() == {"A"} and instance_nets.get(name, {}).get("A") in link_nets]
        others = [name for name, _ in inside if name not in repeaters and name not in diodes]
        print(f"channels {len(channels)}: {len(inside)} cells, {len(inside) - len(diodes) - len(others)} link repeaters of "
              f"{len(repeaters)}, {len(diodes)} diodes on link nets, {len(others)} other cells")
        kinds = {}
        for name, box in sorted(inside):
            if name in others:
                kinds[masters[name]] = kinds.get(masters[name], 0) + 1
                print(f"in a channel: {name} {masters[name]} at ({box[0]:.2f}, {box[1]:.2f})")
        if others:
            listed = ", ".join(f"{count} {master}" for master, count in sorted(kinds.items(), key=lambda k: -k[1]))
            failures.append(f"{len(others)} cells in the channels are not link repeaters: {listed}")

    # Pins and layers
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    if args.max_routing_layer != top_layer:
        failures.append(f"the flow routes up to {args.max_routing_layer}, the limits say {top_layer}")
    top_index = LAYER_ORDER.index(top_layer)
    sides = [rule.split("=") for rule in args.pin_side]
    supply_shapes = {}
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != supply_layer:
                failures.append(f"supply pin {pin['name']} on {pin['layer']}, expected {supply_layer}")
            supply_shapes.setdefault(pin["name"], []).append(pin)
            continue
        if LAYER_ORDER.index(pin["layer"]) > top_index:
            failures.append(f"pin {pin['name']} on {pin['layer']}, above {top_layer}")
        edge = pin_edge(pin["box"], die)
        for pattern, wanted in sides:
            if fnmatch.fnmatch(pin["name"], pattern):
                if edge != wanted:
                    failures.append(f"pin {pin['name']} on the {edge} edge, expected {wanted}")
                break
        else:
            if sides:
                failures.append(f"pin {pin['name']} matches no side rule")
        if pin["name"] == args.clock_pin:
            box = pin["box"]
            along = (box[1] + box[3]) / 2 - middle_y if edge in ("east", "west") else (box[0] + box[2]) / 2 - middle_x
            span = die[3] - die[1] if edge in ("east", "west") else die[2] - die[0]
            if abs(along) > 0.02 * span:
                failures.append(f"clock pin {pin['name']} lies {along:.1f} um from the middle of its edge")
    if args.clock_pin and not any(p["name"] == args.clock_pin for p in design["pins"]):
        failures.append(f"no clock pin {args.clock_pin}")
    if args.supply_taps is not None:
        for net in ("VDD", "VSS"):
            shapes = supply_shapes.get(net, [])
            edges = [pin_edge(p["box"], die) for p in shapes]
            if len(shapes) != args.supply_taps or edges.count("west") != edges.count("east"):
                failures.append(f"{net} has {len(shapes)} taps ({edges.count('west')} west, {edges.count('east')} east), expected {args.supply_taps} split evenly")

    # Scan chains
    if args.chains:
        segments, tails = read_chains(args.chains)
        for index, tail in enumerate(tails):
            if args.sync_first_stage and tail and fnmatch.fnmatch(tail, args.sync_first_stage):
                failures.append(f"segment {index} ends on the synchronizer stage {tail}")
        chains = list(segments)
        if args.lane_chains:
            lane_segments, _ = read_chains(args.lane_chains)
            if len(lane_segments) != len(segments):
                failures.append(f"{len(segments)} top segments against {len(lane_segments)} lane segments")
            chains = [top + args.lanes * lane for top, lane in zip(segments, lane_segments)]
        print(f"chains {len(chains)}, lengths {min(chains, default=0)} to {max(chains, default=0)}")
        if len(chains) != args.chain_count:
            failures.append(f"{len(chains)} chains, expected {args.chain_count}")
        if chains:
            spread = 100.0 * (max(chains) - min(chains)) / max(chains)
            if spread > args.chain_spread:
                failures.append(f"chain lengths spread by {spread:.1f}%, more than {args.chain_spread}%")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
