#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

TOP_GROUP = "top"


def fail(message):
    print(f"STAGGER TIMING FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LIBERTY

def read_liberty(path):
    """Pin directions and the kinds of the kit's cells."""
    cells = {}
    cell = None
    stack = []
    pin = None
    for line in read_text(path).splitlines():
        line = line.split("/*")[0].strip()
        opened = re.match(r'(\w+)\s*\((.*)\)\s*\{', line)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"pins": {}, "functions": {}, "ff": False, "latch": False,
                                               "gate": False, "scan_in": None, "enable": ""})
            elif kind == "pin" and cell is not None:
                pin = name
            elif kind == "ff" and cell is not None and "test_cell" not in stack:
                cell["ff"] = True
            elif kind == "latch" and cell is not None and "test_cell" not in stack:
                cell["latch"] = True
            continue
        if line.startswith("}"):
            for _ in range(line.count("}")):
                if not stack:
                    break
                kind = stack.pop()
                if kind == "pin":
                    pin = None
                if kind == "cell":
                    cell = None
            continue
        if cell is None:
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if not attribute:
            continue
        key, value = attribute.groups()
        if key == "direction" and pin and "test_cell" not in stack:
            cell["pins"][pin] = value
        elif key == "function" and pin and "test_cell" not in stack:
            cell["functions"][pin] = value
        elif key == "signal_type" and value == "test_scan_in" and pin:
            cell["scan_in"] = pin
        elif key == "clock_gating_integrated_cell":
            cell["gate"] = True
        elif key == "enable" and stack and stack[-1] == "latch":
            cell["enable"] = value
    for cell in cells.values():
        inputs = [p for p, d in cell["pins"].items() if d == "input"]
        outputs = [p for p, d in cell["pins"].items() if d == "output"]
        function = cell["functions"].get(outputs[0], "") if len(outputs) == 1 else ""
        cell["repeater"] = (len(inputs) == 1 and len(outputs) == 1 and not cell["ff"] and not cell["latch"]
                            and function.replace("!", "").strip("() ") == inputs[0])
        cell["lockup"] = cell["latch"] and not cell["gate"]
    return cells


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]")


def statements(text):
    """Statements of every module: lists of tokens, escaped names without their backslash."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
    modules = {}
    current = None
    statement = []
    for token in tokens:
        if current is None:
            if token == "module":
                current = []
                statement = ["module"]
            continue
        if token == "endmodule":
            modules[statement_name(current)] = current
            current = None
            continue
        statement.append(token)
        if token == ";":
            current.append(statement)
            statement = []
    return modules


def statement_name(module):
    return module[0][1]


class Module:
    def __init__(self, body):
        self.name = statement_name(body)
        self.ports = {}     # bit name: direction
        self.widths = {}    # bus name: (msb, lsb)
        self.instances = []  # (master, name, {pin: [bits, msb first]})
        self.assigns = []   # (left bits, right bits)
        for statement in body[1:]:
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif head == "assign":
                equal = statement.index("=")
                self.assigns.append((self.bits(statement[1:equal]), self.bits(statement[equal + 1:-1])))
            else:
                self.instance(statement)

    def declare(self, statement):
        words = statement[1:-1]
        msb = lsb = None
        if words and words[0] == "[":
            msb, lsb = int(words[1]), int(words[3])
            words = words[5:]
        for name in [word for word in words if word != ","]:
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if statement[0] != "wire":
                for bit in self.expand(name):
                    self.ports[bit] = statement[0]

    def expand(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def bits(self, tokens):
        """Bits of an expression, msb first; constants give None."""
        tokens = [token for token in tokens if token not in ("{", "}")]
        found = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == ",":
                index += 1
                continue
            if "'" in token:
                width = int(token.split("'")[0])
                found.extend([None] * width)
                index += 1
                continue
            if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
                found.append(f"{token}[{tokens[index + 2]}]")
                index += 4
                continue
            found.extend(self.expand(token))
            index += 1
        return found

    def instance(self, statement):
        master, name = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    token = statement[end]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self.bits(statement[start:end])
                index = end + 1
            else:
                index += 1
        self.instances.append((master, name, pins))


class Design:
    """The top with every lane instance flattened, nets joined across the lane ports."""

    def __init__(self, top, lane, lane_instances, cells):
        self.cells = cells
        self.parent = {}
        self.masters = {}
        self.loads = defaultdict(list)   # net: [(instance, pin)]
        self.outputs = {}                # (instance, pin): net
        self.top_ports = top.ports
        links = []
        self.add(top, "", links, lane_instances, lane)
        for lane_name in lane_instances:
            self.add(lane, lane_name + "/", links, [], None)
        for first, second in links:
            self.join(first, second)
        loads = defaultdict(list)
        for net, pins in self.loads.items():
            loads[self.find(net)].extend(pins)
        self.loads = loads
        self.outputs = {key: self.find(net) for key, net in self.outputs.items()}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def add(self, module, prefix, links, lane_instances, lane):
        for left, right in module.assigns:
            for one, other in zip(left, right):
                if one is not None and other is not None:
                    links.append((prefix + one, prefix + other))
        for master, name, pins in module.instances:
            full = prefix + name
            if name in lane_instances:
                for pin, bits in pins.items():
                    ports = lane.expand(pin)
                    if len(ports) != len(bits):
                        fail(f"{full}.{pin} has {len(bits)} bits, the lane port {len(ports)}")
                    for port, bit in zip(ports, bits):
                        if bit is not None:
                            links.append((prefix + bit, f"{full}/{port}"))
                continue
            cell = self.cells.get(master)
            if cell is None:
                # macros take no part in the chains
                continue
            self.masters[full] = master
            for pin, bits in pins.items():
                if not bits or bits[0] is None:
                    continue
                if cell["pins"].get(pin) == "output":
                    self.outputs[(full, pin)] = prefix + bits[0]
                else:
                    self.loads[prefix + bits[0]].append((full, pin))

    def port_net(self, port):
        return self.find(port)


SPARE_SCAN_MUX = re.compile(r"(?:[^/]+/)?spare_c\d+_scan\d+")


def group_of(name):
    return name.split("/")[0] if "/" in name else TOP_GROUP


def trace_chains(design, scan_in_ports, scan_out_ports):
    """Each chain from its scan input: the flops and latches on it in order, and its end port."""
    cells = design.cells
    scan_outs = {design.port_net(port): port for port in scan_out_ports}

    def successors(net):
        found = []
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_outs:
                found.append(("port", scan_outs[net]))
            for instance, pin in design.loads.get(net, []):
                cell = cells[design.masters[instance]]
                if cell["repeater"]:
                    output = [p for p, d in cell["pins"].items() if d == "output"][0]
                    if (instance, output) in design.outputs:
                        pending.append(design.outputs[(instance, output)])
                elif cell["ff"] and pin == cell["scan_in"]:
                    found.append(("flop", instance))
                elif pin == "A1" and SPARE_SCAN_MUX.fullmatch(instance):
                    # a spare flop built from a plain flop and its scan multiplexer: the multiplexer's
                    # output must feed that flop's D alone
                    loads = design.loads.get(design.outputs.get((instance, "X")), [])
                    flops = [load for load in loads if cells[design.masters[load[0]]]["ff"] and load[1] == "D"]
                    found.append(("flop", flops[0][0]) if len(loads) == 1 and flops else ("scan multiplexer", instance))
                elif cell["lockup"] and pin == "D":
                    found.append(("latch", instance))
        return found

    chains = []
    for port in scan_in_ports:
        elements = []
        visited = set()
        net = design.port_net(port)
        end = None
        while True:
            found = successors(net)
            if len(found) != 1:
                where = elements[-1][1] if elements else port
                fail(f"chain from {port} branches or breaks after {where}: {len(found)} scan loads")
            kind, name = found[0]
            if kind == "port":
                end = name
                break
            if kind == "scan multiplexer":
                fail(f"chain from {port}: the scan multiplexer {name} does not feed its spare flop's D alone")
            if name in visited:
                fail(f"chain from {port} loops at {name}")
            visited.add(name)
            elements.append((kind, name))
            net = design.outputs.get((name, "Q"))
            if net is None:
                fail(f"{name} has no Q net")
        chains.append((port, elements, end))
    return chains


# CHAIN FILES

def read_chain_file(path):
    segments = {}
    order = {}
    current = None
    for line in read_text(path).splitlines():
        if line.startswith("segment "):
            words = line.split()
            current = int(words[1])
            segments[current] = {"length": int(words[2]), "lockup": words[6], "cells": []}
        elif line.startswith("# chain "):
            match = re.match(r"# chain (\d+): top segment (\d+) \(\d+\), then segment (\d+) of (.*), \d+ flops", line)
            if not match:
                fail(f"{path}: cannot read '{line}'")
            order[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4).split())
        elif line.startswith("  ") and current is not None:
            segments[current]["cells"].append(line.strip().replace("\\", ""))
    if not segments:
        fail(f"{path}: no segments")
    for index, segment in segments.items():
        if len(segment["cells"]) != segment["length"]:
            fail(f"{path}: segment {index} lists {len(segment['cells'])} cells, not {segment['length']}")
    return segments, order


# GROUP CLOCKS

def read_registers(path):
    registers = {}
    for line in read_text(path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        pin, master, kind, clocks, early, late = line.split()
        instance = pin.rsplit("/", 1)[0]
        registers[instance] = {"master": master, "kind": kind, "clocks": clocks.split(","),
                               "early": float(early), "late": float(late)}
    if not registers:
        fail(f"{path}: no registers")
    return registers


def read_clocks(path):
    clocks = {}
    for line in read_text(path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        clocks[words[0]] = (float(words[1]), [float(word) for word in words[2:]])
    return clocks


def separations(registers, clocks, group_clocks):
    """Per group the earliest and latest rising arrival at its flops, and the worst pair."""
    spans = {}
    for group, clock in group_clocks.items():
        if clock not in clocks:
            fail(f"no clock {clock} in the shift timing")
        arrivals = [(entry["early"], entry["late"]) for entry in registers.values()
                    if entry["kind"] == "edge_triggered" and entry["clocks"] == [clock]
                    and entry["master"].startswith("sg13g2_")]
        if not arrivals:
            fail(f"no flop is clocked by {clock}")
        spans[group] = (min(a[0] for a in arrivals), max(a[1] for a in arrivals), len(arrivals))
    period = {clocks[clock][0] for clock in group_clocks.values()}
    if len(period) != 1:
        fail(f"the group clocks have different periods: {sorted(period)}")
    period = period.pop()
    worst = None
    for launch, first in group_clocks.items():
        for follow, second in group_clocks.items():
            if launch == follow:
                continue
            wrap = period if clocks[second][1][0] <= clocks[first][1][0] else 0.0
            gap = spans[follow][0] + wrap - spans[launch][1]
            if worst is None or gap < worst[0]:
                worst = (gap, launch, follow)
    return spans, worst


# FAULT

def bridge_lockup(netlist, lockup, out):
    """A copy of the netlist with the latch taken out of its chain and its input net driving its output net."""
    text = read_text(netlist)
    match = re.search(r"(\n\s*\w+\s+" + re.escape(lockup) + r"\s*\((.*?)\);)", text, re.S)
    if not match:
        fail(f"no instance {lockup} in {netlist}")
    block = match.group(1)
    data = re.search(r"\.D\(([^)]*)\)", block).group(1)
    output = re.search(r"\.Q\(([^)]*)\)", block).group(1)
    bridged = block.replace(f".Q({output})", ".Q()").replace(f".D({data})", ".D()") + f"\n assign {output} = {data};"
    with open(out, "w") as handle:
        handle.write(text.replace(block, bridged))
    print(f"wrote {out}: {lockup} bridged, {output.strip()} driven from {data.strip()}")


def unhook_scan_mux(netlist, out):
    """A copy of the netlist in which the first spare scan multiplexer's flop takes its D from the
    multiplexer's tied A0 net, so that the multiplexer's output feeds nothing. Writes no file and
    says so when the netlist holds no spare scan multiplexer."""
    text = read_text(netlist)
    match = re.search(r"\n\s*\w+\s+(spare_c\d+_scan\d+)\s*\((.*?)\);", text, re.S)
    if not match:
        if re.search(r"spare_c\d+_scan", text):
            fail(f"{netlist} names a spare scan multiplexer that the instance pattern does not read")
        print(f"no spare scan multiplexer in {netlist}")
        return
    name, pins = match.group(1), match.group(2)
    tied = re.search(r"\.A0\(([^)]*)\)", pins).group(1).strip()
    output = re.search(r"\.X\(([^)]*)\)", pins).group(1).strip()
    loads = list(re.finditer(r"\.D\(\s*" + re.escape(output) + r"\s*\)", text))
    if len(loads) != 1:
        fail(f"{name}'s output {output} feeds {len(loads)} D pins in {netlist}, not one")
    load = loads[0]
    with open(out, "w") as handle:
        handle.write(text[:load.start()] + f".D({tied})" + text[load.end():])
    print(f"wrote {out}: the flop after {name} takes its D from {tied}, so {output} feeds nothing")


# CHECK

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-chains")
    parser.add_argument("--lane-chains")
    parser.add_argument("--liberty")
    parser.add_argument("--lanes", nargs="+", default=[])
    parser.add_argument("--registers", action="append", default=[], help="CORNER=FILE from a shift session")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--spread-pct", type=float, default=5.0)
    parser.add_argument("--min-ns", type=float, default=6.0)
    parser.add_argument("--bridge-lockup", help="write a copy of the lane netlist with this latch bridged")
    parser.add_argument("--unhook-scan-mux", action="store_true",
                        help="write a copy of the top netlist whose first spare scan multiplexer feeds nothing")
    parser.add_argument("--write", help="where --bridge-lockup and --unhook-scan-mux write")
    options = parser.parse_args()

    if options.bridge_lockup:
        bridge_lockup(options.lane_netlist, options.bridge_lockup, options.write)
        return
    if options.unhook_scan_mux:
        unhook_scan_mux(options.top_netlist, options.write)
        return
    for name in ("top_netlist", "top_chains", "lane_chains", "liberty"):
        if getattr(options, name) is None:
            fail(f"--{name.replace('_', '-')} is missing")
    if not options.lanes or not options.registers:
        fail("--lanes and --registers are needed")

    group_clocks = {TOP_GROUP: "shift_top"}
    group_clocks.update({lane: "shift_" + lane.replace("u_", "") for lane in options.lanes})
    faults = []

    # Structure from the netlists
    cells = read_liberty(options.liberty)
    top_modules = statements(read_text(options.top_netlist))
    lane_modules = statements(read_text(options.lane_netlist))
    if "pgt_top" not in top_modules or "pgt_lane" not in lane_modules:
        fail("the netlists hold no pgt_top or no pgt_lane")
    top = Module(top_modules["pgt_top"])
    lane = Module(lane_modules["pgt_lane"])
    design = Design(top, lane, options.lanes, cells)
    scan_in_ports = sorted((p for p in top.ports if p.startswith("scan_in") and top.ports[p] == "input"),
                           key=lambda p: int(re.sub(r"\D", "", p) or 0))
    scan_out_ports = [p for p in top.ports if p.startswith("scan_out") and top.ports[p] == "output"]
    chains = trace_chains(design, scan_in_ports, scan_out_ports)

    lengths = [sum(1 for kind, _ in elements if kind == "flop") for _, elements, _ in chains]
    ends = [end for _, _, end in chains]
    if len(chains) != options.chains or len(set(ends)) != len(ends):
        faults.append(f"{len(chains)} chains to {len(set(ends))} scan outputs, not {options.chains}")
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    if spread > options.spread_pct:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {spread:.2f}%")
    scan_flops = {name for name, master in design.masters.items() if cells[master]["ff"] and cells[master]["scan_in"]}
    chained = {name for _, elements, _ in chains for kind, name in elements if kind == "flop"}
    if scan_flops - chained:
        faults.append(f"{len(scan_flops - chained)} scan flops on no chain, e.g. {sorted(scan_flops - chained)[0]}")

    # Chain files against the netlist
    top_segments, order = read_chain_file(options.top_chains)
    lane_segments, _ = read_chain_file(options.lane_chains)
    for index, (port, elements, _) in enumerate(chains):
        if index not in order:
            faults.append(f"chain {index} is not in {options.top_chains}")
            continue
        top_segment, lane_segment, lane_order = order[index]
        expected = list(top_segments[top_segment]["cells"])
        for name in lane_order:
            expected.extend(f"{name}/{cell}" for cell in lane_segments[lane_segment]["cells"])
        found = [name for kind, name in elements if kind == "flop"]
        if found != expected:
            first = next((i for i, (a, b) in enumerate(zip(found, expected)) if a != b), min(len(found), len(expected)))
            faults.append(f"chain from {port} differs from the chain files at flop {first}")

    # Timing groups, lockup latches and separation at each corner
    crossings = 0
    report = []
    for item in options.registers:
        corner, _, path = item.partition("=")
        registers = read_registers(path)
        clocks = read_clocks(path.rsplit("/", 1)[0] + "/clocks.txt")

        wrong_group = [name for name in chained
                       if registers.get(name, {}).get("clocks") != [group_clocks[group_of(name)]]]
        if wrong_group:
            faults.append(f"{corner}: {len(wrong_group)} scan flops not on their group clock, e.g. {sorted(wrong_group)[0]}")

        crossings = 0
        for port, elements, _ in chains:
            latches = []
            previous = None
            for kind, name in elements:
                if kind == "latch":
                    latches.append(name)
                    continue
                if previous is not None and group_of(previous) != group_of(name):
                    crossings += 1
                    launch = group_of(previous)
                    clock = group_clocks[launch]
                    good = [latch for latch in latches if group_of(latch) == launch
                            and registers.get(latch, {}).get("clocks") == [clock]
                            and cells[design.masters[latch]]["enable"].startswith("!")]
                    if not good:
                        faults.append(f"{corner}: no lockup latch of {launch} between {previous} and {name}")
                previous = name
                latches = []

        spans, worst = separations(registers, clocks, group_clocks)
        for group, (early, late, count) in spans.items():
            report.append(f"  {corner:16s} {group_clocks[group]:12s} {count:5d} flops, rising edge at {early:.3f} to {late:.3f} ns")
        gap, launch, follow = worst
        report.append(f"  {corner:16s} closest launches: {group_clocks[launch]} then {group_clocks[follow]}, {gap:.3f} ns apart")
        if gap < options.min_ns:
            faults.append(f"{corner}: separation {gap:.3f} ns from {group_clocks[launch]} to {group_clocks[follow]}, under {options.min_ns} ns")

    print("\n".join(report))
    figures = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops ({spread:.2f}%), "
               f"{crossings} group crossings each behind a lockup latch of the launching group")
    if faults:
        for fault in faults[:20]:
            print(f"STAGGER TIMING FAIL: {fault}")
        if len(faults) > 20:
            print(f"STAGGER TIMING FAIL: {len(faults) - 20} more faults")
        sys.exit(1)
    worst_gap = min(float(line.split(",")[-1].split()[0]) for line in report if "closest" in line)
    print(f"STAGGER TIMING PASS: {figures}, launches at least {worst_gap:.3f} ns apart (limit {options.min_ns} ns)")


if __name__ == "__main__":
    main()
