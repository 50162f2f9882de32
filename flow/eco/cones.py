#!/usr/bin/env python3

import argparse
import hashlib
import itertools
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

BUFFER_MASTERS = re.compile(r"sg13g2_(buf|dlygate\w*|dly\w*)_\d+$")
INVERTER_MASTERS = re.compile(r"sg13g2_inv_\d+$")
TIE_MASTERS = re.compile(r"sg13g2_tie(hi|lo)$")
SEQUENTIAL_PINS = {"CLK", "GATE", "GATE_N"}
PHYSICAL_MASTERS = re.compile(r"sg13g2_(antenna\w*|fill_\d+|decap_\d+)$")

# Pins that a gate's function does not tell apart, grouped by name
SYMMETRIC = re.compile(r"sg13g2_(n?and\d|n?or\d|x?n?or2|xor2|a\d+oi|a\d+o|o\d+ai|o\d+a)_\d+$")


def fail(message):
    print(f"ECO CONES FAIL: {message}")
    sys.exit(1)


# LEF PIN DIRECTIONS
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    return directions


def bus_width(directions, master, pin):
    bits = [int(m.group(1)) for name in directions.get(master, {})
            for m in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)] if m]
    return max(bits) + 1 if bits else 0


# NETLIST
# A flat structural netlist: ports, wires, and cell instances joined by bit nets. Escaped names lose
# their backslash and have their brackets escaped, as the layout database stores them.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[(){},.;:\[\]]|\S")


def db_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports = {}        # bit name -> direction
        self.buses = {}        # bus name -> list of bit names, MSB first
        self.insts = {}        # name -> (master, {pin: net})
        self.directions = directions
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
        if not body:
            fail(f"no module in {path}")
        for statement in self.statements(body.group(1)):
            self.read_statement(statement)
        self.index()

    @staticmethod
    def statements(text):
        statement = []
        for token in TOKEN.findall(text):
            if token == ";":
                yield statement
                statement = []
            else:
                statement.append(token)

    def declare(self, kind, words):
        width = None
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            width = (high, low)
            words = words[5:]
        for name in [w for w in words if w != ","]:
            name = db_name(name)
            if width:
                high, low = width
                step = -1 if high >= low else 1
                bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                self.buses[name] = bits
            else:
                bits = [name]
            if kind in ("input", "output", "inout"):
                for bit in bits:
                    self.ports[bit] = kind

    def expression(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            bits, depth, part = [], 0, []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits += self.expression(part)
                    part = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                part.append(token)
            return bits + self.expression(part)
        if len(tokens) == 1 and re.fullmatch(r"\d+'[bhd]\w+", tokens[0]):
            fail(f"{self.path}: constant {tokens[0]} on a pin; ties are expected")
        name = db_name(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) != 1:
            fail(f"{self.path}: cannot read {' '.join(tokens)}")
        return list(self.buses.get(name, [name]))

    def read_statement(self, words):
        if not words:
            return
        if words[0] in ("input", "output", "inout", "wire"):
            self.declare(words[0], words[1:])
            return
        if words[0] == "assign":
            fail(f"{self.path}: assign statements are not read")
        master, name = words[0], db_name(words[1])
        if words[2] != "(":
            fail(f"{self.path}: cannot read instance {name}")
        pins = {}
        i = 3
        while i < len(words) and words[i] == ".":
            pin = words[i + 1]
            depth, j = 0, i + 2
            while True:
                depth += words[j] == "("
                depth -= words[j] == ")"
                j += 1
                if depth == 0:
                    break
            bits = self.expression(words[i + 3:j - 1])
            width = bus_width(self.directions, master, pin)
            if width:
                if len(bits) != width:
                    fail(f"{self.path}: {name}.{pin} has {len(bits)} bits, the LEF {width}")
                for k, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - k}]"] = bit
            elif len(bits) == 1:
                pins[pin] = bits[0]
            elif bits:
                fail(f"{self.path}: {name}.{pin} joins {len(bits)} bits")
            i = j + (1 if j < len(words) and words[j] == "," else 0)
        self.insts[name] = (master, pins)

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            fail(f"{self.path}: no LEF for {master}")
        if pin not in pins:
            fail(f"{self.path}: {master} has no pin {pin}")
        return pins[pin]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for bit, kind in self.ports.items():
            if kind == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, inst):
        return self.insts[inst][0]

    def kind(self, inst):
        master, pins = self.insts[inst]
        if not master.startswith("sg13g2_"):
            return "macro"
        if PHYSICAL_MASTERS.match(master):
            return "physical"
        if SEQUENTIAL_PINS & set(pins) or SEQUENTIAL_PINS & set(self.directions.get(master, {})):
            return "sequential"
        if TIE_MASTERS.match(master):
            return "tie"
        if BUFFER_MASTERS.match(master):
            return "buffer"
        return "gate"

    def inputs(self, inst):
        master, pins = self.insts[inst]
        return {pin: net for pin, net in pins.items() if self.direction(master, pin) == "INPUT"}

    def buffer_input(self, inst):
        inputs = list(self.inputs(inst).values())
        if len(inputs) != 1:
            fail(f"{self.path}: buffer {inst} has {len(inputs)} inputs")
        return inputs[0]


def function(master):
    return re.sub(r"_\d+$", "", master)


def pin_group(master, pin):
    if SYMMETRIC.match(master):
        return re.sub(r"\d+$", "", pin) if re.match(r"[A-Z]\d+$", pin) else "*" if re.fullmatch(r"[A-D]", pin) else pin
    return pin


# CELL FUNCTIONS FROM LIBERTY
def read_functions(path):
    functions = {}
    cell = pin = None
    with open(path) as lib:
        for line in lib:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            value = 1 - unary()
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def both():
        value = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= unary()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    return either()


def truth_rows(expression, inputs):
    rows = []
    for values in itertools.product((0, 1), repeat=len(inputs)):
        if evaluate(expression, dict(zip(inputs, values))):
            rows.append("".join(map(str, values)))
    return rows


def leaf_of(netlist, net):
    source = netlist.driver.get(net)
    if source is None:
        return f"undriven:{net}"
    if source[0] == "port":
        return f"port:{net}"
    return f"out:{source[0]}/{source[1]}"


def prove_equal(old, new, functions, pairs, folder):
    if not pairs:
        return set(), {"equal": 0, "different": 0, "undecided": 0}
    leaf_ids = {}
    for netlist, side in ((old, 0), (new, 1)):
        for pair in pairs:
            for net in cone_leaves(netlist, pair[side]):
                leaf_ids.setdefault(leaf_of(netlist, net), f"l{len(leaf_ids)}")
    write_blif(old, functions, [pair[0] for pair in pairs], leaf_ids, f"{folder}/old.blif")
    write_blif(new, functions, [pair[1] for pair in pairs], leaf_ids, f"{folder}/new.blif")
    script = f"miter -m {folder}/old.blif {folder}/new.blif; fraig -C 20000; write_blif {folder}/miter.blif"
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(f"{folder}/miter.blif"):
        fail(f"the cone miter did not run: {result.stdout[-500:]} {result.stderr[-500:]}")
    equal = constant_zero_outputs(f"{folder}/miter.blif", len(pairs))

    # The sweep gives up on deep arithmetic. Each cone that it leaves open is checked again alone,
    # with a far larger budget; an undecided one counts as changed.
    verdicts = {"equal": 0, "different": 0, "undecided": 0}
    for index in range(len(pairs)):
        if index in equal:
            continue
        write_blif(old, functions, [pairs[index][0]], leaf_ids, f"{folder}/old_one.blif")
        write_blif(new, functions, [pairs[index][1]], leaf_ids, f"{folder}/new_one.blif")
        script = f"cec -C 1000000 -T 120 {folder}/old_one.blif {folder}/new_one.blif"
        result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
        if "are equivalent" in result.stdout:
            equal.add(index)
            verdicts["equal"] += 1
        elif "NOT EQUIVALENT" in result.stdout:
            verdicts["different"] += 1
        else:
            verdicts["undecided"] += 1
    return equal, verdicts


def cone_leaves(netlist, target):
    leaves, seen, stack = set(), set(), [target]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] == "port" or netlist.kind(source[0]) in ("sequential", "macro"):
            leaves.add(net)
        else:
            stack.extend(netlist.inputs(source[0]).values())
    return leaves


def write_blif(netlist, functions, targets, leaf_ids, path):
    ids = {}

    def name(net):
        if net not in ids:
            ids[net] = f"n{len(ids)}"
        return ids[net]

    lines, seen, stack = [], set(), list(targets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] == "port" or netlist.kind(source[0]) in ("sequential", "macro"):
            lines += [f".names {leaf_ids[leaf_of(netlist, net)]} {name(net)}", "1 1"]
            continue
        inst, pin = source
        master = netlist.master(inst)
        inputs = netlist.inputs(inst)
        pins = sorted(inputs)
        expression = functions.get(master, {}).get(pin)
        if expression is None:
            fail(f"no function for {master}/{pin}")
        lines.append(".names " + " ".join([name(inputs[p]) for p in pins] + [name(net)]))
        lines += [f"{row} 1" if pins else "1" for row in truth_rows(expression, pins)]
        stack.extend(inputs.values())
    for index, net in enumerate(targets):
        lines += [f".names {name(net)} o{index:06d}", "1 1"]
    with open(path, "w") as out:
        out.write(".model cones\n")
        out.write(".inputs " + " ".join(sorted(set(leaf_ids.values()))) + "\n")
        out.write(".outputs " + " ".join(f"o{i:06d}" for i in range(len(targets))) + "\n")
        out.write("\n".join(lines) + "\n.end\n")


def constant_zero_outputs(path, count):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    outputs = re.search(r"^\.outputs (.*)$", text, re.M).group(1).split()
    if len(outputs) != count:
        fail(f"the miter has {len(outputs)} outputs for {count} cones")
    covers = {}
    current = None
    for line in text.splitlines():
        if line.startswith(".names"):
            words = line.split()
            current = words[-1]
            covers[current] = {"inputs": words[1:-1], "rows": []}
        elif current and line and not line.startswith("."):
            covers[current]["rows"].append(line.split())
        else:
            current = None if not line.startswith(".names") else current
    equal = set()
    for index, output in enumerate(outputs):
        cover = covers.get(output)
        if cover is not None and not cover["inputs"] and not any(row == ["1"] for row in cover["rows"]):
            equal.add(index)
    return equal


# STRUCTURAL SIGNATURES
# A net's signature is the structure of its cone up to registers, macros, ports and ties, with
# buffers left out. Equal signatures in the old and new netlists mean the same logic.
class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                self.memo[current] = f"undriven:{current}"
                stack.pop()
                continue
            if source[0] == "port":
                self.memo[current] = f"port:{current}"
                stack.pop()
                continue
            inst, pin = source
            kind = netlist.kind(inst)
            if kind in ("sequential", "macro"):
                self.memo[current] = f"out:{inst}/{pin}"
                stack.pop()
                continue
            if kind == "tie":
                self.memo[current] = f"tie:{function(netlist.master(inst))}"
                stack.pop()
                continue
            inputs = netlist.inputs(inst)
            pending = [n for n in inputs.values() if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            master = netlist.master(inst)
            inner = self.inverted(inst)
            if kind == "buffer":
                self.memo[current] = self.memo[netlist.buffer_input(inst)]
            elif inner is not None:
                self.memo[current] = self.memo[inner]
            else:
                terms = sorted(f"{pin_group(master, p)}={self.memo[n]}" for p, n in inputs.items())
                text = f"{function(master)}.{pin}(" + ",".join(terms) + ")"
                self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    # The input of an inverter pair that ends at inst, as the signature leaves such pairs out
    def inverted(self, inst):
        netlist = self.netlist
        if not INVERTER_MASTERS.match(netlist.master(inst)):
            return None
        source = netlist.driver.get(netlist.buffer_input(inst))
        if source is None or source[0] == "port" or not INVERTER_MASTERS.match(netlist.master(source[0])):
            return None
        return netlist.buffer_input(source[0])


# LAYOUT NETLIST
# Nets of the layout by their logical source: a net behind buffers, delay cells and inverter pairs
# belongs to the net that drives the first of them.
class Layout:
    def __init__(self, netlist):
        self.netlist = netlist
        self.root_memo = {}
        self.keys = {}
        self.by_out = {}
        for inst, (master, pins) in netlist.insts.items():
            if netlist.kind(inst) != "gate":
                continue
            outputs = [(p, n) for p, n in pins.items() if netlist.direction(master, p) == "OUTPUT"]
            if len(outputs) != 1:
                continue
            pin, net = outputs[0]
            key = self.key(master, pin, {p: self.root(n) for p, n in netlist.inputs(inst).items()})
            self.keys.setdefault(key, (inst, net))

    @staticmethod
    def key(master, out_pin, roots):
        terms = sorted(f"{pin_group(master, p)}={r}" for p, r in roots.items())
        return f"{function(master)}.{out_pin}(" + ",".join(terms) + ")"

    def inverter_input(self, net):
        source = self.netlist.driver.get(net)
        if source and source[0] != "port" and INVERTER_MASTERS.match(self.netlist.master(source[0])):
            return self.netlist.buffer_input(source[0])
        return None

    def root(self, net):
        chain = []
        while net not in self.root_memo:
            source = self.netlist.driver.get(net)
            inner = self.inverter_input(net)
            outer = self.inverter_input(inner) if inner is not None else None
            if source and source[0] != "port" and self.netlist.kind(source[0]) == "buffer":
                chain.append(net)
                net = self.netlist.buffer_input(source[0])
            elif outer is not None:
                chain.append(net)
                net = outer
            else:
                self.root_memo[net] = net
        for item in chain:
            self.root_memo[item] = self.root_memo[net]
        return self.root_memo[net]


# PLAN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released top")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched top")
    parser.add_argument("--layout", required=True, help="netlist written from the released layout")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", required=True, help="cell functions")
    parser.add_argument("--work", required=True, help="folder for the miter files")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    directions = read_directions(options.lef)
    old = Netlist(options.old, directions)
    new = Netlist(options.new, directions)
    layout = Netlist(options.layout, directions)
    old_sig, new_sig = Signatures(old), Signatures(new)

    # REGISTERS AND MACROS COMPARED BY NAME
    def holders(netlist):
        return {name for name in netlist.insts if netlist.kind(name) in ("sequential", "macro")}

    old_regs, new_regs = holders(old), holders(new)
    added = sorted(new_regs - old_regs)
    removed = sorted(old_regs - new_regs)
    candidates = []
    for name in sorted(old_regs & new_regs):
        if function(old.master(name)) != function(new.master(name)):
            fail(f"{name} is {old.master(name)} in the release and {new.master(name)} after the patch")
        if name not in layout.insts:
            fail(f"register {name} of both netlists is not in the layout")
        for pin, net in sorted(new.inputs(name).items()):
            old_net = old.inputs(name).get(pin)
            if old_net is None:
                fail(f"{name}/{pin} is connected only after the patch")
            if old_sig.of(old_net) != new_sig.of(net):
                candidates.append((name, pin, old_net, net))
    with tempfile.TemporaryDirectory(dir=options.work) as folder:
        equal, verdicts = prove_equal(old, new, read_functions(options.liberty), [(c[2], c[3]) for c in candidates], folder)
    changed = defaultdict(list)
    for index, (name, pin, _, _) in enumerate(candidates):
        if index not in equal:
            changed[name].append(pin)
    print(f"eco cones: {len(candidates)} register inputs differ in structure, {len(equal)} of them proved equal "
          f"({verdicts['equal']} in a second pass), {verdicts['different']} proved different, "
          f"{verdicts['undecided']} undecided and taken as changed")
    for bit, kind in new.ports.items():
        if kind == "output" and old_sig.of(bit) != new_sig.of(bit):
            fail(f"the logic of output {bit} changes, which the plan does not handle")
    if set(new.ports) != set(old.ports):
        fail("the patch changes the ports")
    for name in added:
        if new.kind(name) == "macro":
            fail(f"the patch adds the macro {name}")
    for name in removed:
        if name not in layout.insts:
            fail(f"removed register {name} is not in the layout")

    # NEW CONES
    # Gates are built from the leaves up. A gate whose function and input nets equal those of a gate
    # in the layout takes that gate's output instead.
    view = Layout(layout)
    plan = []
    made_nets = {}
    net_of = {}             # net of the new netlist -> layout net
    new_insts = []
    reused = set()
    taken_names = set(layout.insts)
    layout_nets = set(layout.driver) | set(layout.loads)

    # Cells and nets share one name space in the netlists that sign-off reads.
    def fresh_net(suggestion):
        name = suggestion
        while name in layout_nets or name in made_nets or name in taken_names:
            name += "_"
        made_nets[name] = True
        plan.append(("net", name))
        return name

    def fresh_inst(suggestion):
        name = suggestion
        while name in taken_names or name in layout_nets or name in made_nets:
            name += "_"
        taken_names.add(name)
        return name

    def eco_name(kind, name):
        return f"eco_{kind}{name.strip('_')}" if name.startswith("_") else f"eco_{name}"

    def leaf_net(net):
        source = new.driver.get(net)
        if source is None:
            fail(f"net {net} of the patched netlist has no driver")
        if source[0] == "port":
            return net
        inst, pin = source
        if inst in added:
            return None
        if inst not in layout.insts:
            fail(f"{inst} drives {net} in the patched netlist but is not in the layout")
        layout_net = layout.insts[inst][1].get(pin)
        if layout_net is None:
            return None
        return view.root(layout_net)

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_of:
                stack.pop()
                continue
            source = new.driver.get(current)
            if source is None:
                fail(f"net {current} of the patched netlist has no driver")
            kind = "port" if source[0] == "port" else new.kind(source[0])
            if kind in ("port", "sequential", "macro"):
                root = leaf_net(current)
                if root is None:
                    inst, pin = source
                    root = fresh_net(eco_name("n", current) if current.startswith("_") else current)
                    plan.append(("pending", inst, pin, root))
                net_of[current] = root
                stack.pop()
                continue
            inst = source[0]
            if kind == "buffer" or new_sig.inverted(inst) is not None:
                inner = new.buffer_input(inst) if kind == "buffer" else new_sig.inverted(inst)
                if inner not in net_of:
                    stack.append(inner)
                    continue
                net_of[current] = net_of[inner]
                stack.pop()
                continue
            if kind == "tie":
                name = fresh_inst(f"eco_tie{len(new_insts)}")
                out = fresh_net(f"{name}_net")
                plan.append(("inst", name, new.master(inst)))
                plan.append(("conn", name, source[1], out))
                new_insts.append(name)
                net_of[current] = out
                stack.pop()
                continue
            inputs = new.inputs(inst)
            pending = [n for n in inputs.values() if n not in net_of]
            if pending:
                stack.extend(pending)
                continue
            master = new.master(inst)
            key = view.key(master, source[1], {p: net_of[n] for p, n in inputs.items()})
            if key in view.keys:
                reused_inst, out = view.keys[key]
                reused.add(reused_inst)
                net_of[current] = view.root(out)
            else:
                name = fresh_inst(eco_name("g", inst))
                out = fresh_net(eco_name("n", current))
                plan.append(("inst", name, master))
                for pin, net in inputs.items():
                    plan.append(("conn", name, pin, net_of[net]))
                plan.append(("conn", name, source[1], out))
                new_insts.append(name)
                view.keys[key] = (name, out)
                view.root_memo[out] = out
                net_of[current] = out
            stack.pop()

    # New registers and gates keep their names; their inputs are resolved, then their outputs joined.
    for name in added:
        master, pins = new.insts[name]
        plan.append(("register", name, master))
        taken_names.add(name)
    for name in added:
        for pin, net in new.inputs(name).items():
            resolve(net)
            plan.append(("conn", name, pin, net_of[net]))
    rewired = []
    for name, pins in changed.items():
        for pin in pins:
            net = new.inputs(name)[pin]
            resolve(net)
            rewired.append((name, pin, layout.insts[name][1].get(pin)))
            plan.append(("conn", name, pin, net_of[net]))
    for name in added:
        master, pins = new.insts[name]
        for pin, net in pins.items():
            if new.direction(master, pin) == "OUTPUT":
                if net in net_of:
                    plan.append(("conn", name, pin, net_of[net]))
    pending = [item for item in plan if item[0] == "pending"]
    for _, inst, pin, net in pending:
        if inst not in added:
            fail(f"output {inst}/{pin} is needed but not in the layout")
    plan = [item for item in plan if item[0] != "pending"]

    # SWEEP
    # Layout cells whose outputs no longer reach a load are removed, the cells of removed registers
    # first. Antenna diodes do not count as loads, and go with their net.
    loads = defaultdict(set)
    for net, items in layout.loads.items():
        for inst, pin in items:
            if inst != "port" and layout.kind(inst) == "physical":
                continue
            loads[net].add((inst, pin))
    for name, pin, net in rewired:
        if net is not None:
            loads[net].discard((name, pin))
    for item in plan:
        if item[0] == "conn":
            loads[item[3]].add((item[1], item[2]))
    gone = set()
    work = list(removed)
    for name in removed:
        gone.add(name)
    drivers = set()
    for _, _, net in rewired:
        if net is not None and net in layout.driver:
            drivers.add(layout.driver[net][0])
    while work or drivers:
        for name in work:
            for pin, net in layout.inputs(name).items():
                loads[net].discard((name, pin))
                source = layout.driver.get(net)
                if source and source[0] != "port":
                    drivers.add(source[0])
        work = []
        for inst in drivers:
            if inst in gone or inst == "port" or layout.kind(inst) not in ("gate", "buffer", "tie"):
                continue
            master, pins = layout.insts[inst]
            outputs = [n for p, n in pins.items() if layout.direction(master, p) == "OUTPUT"]
            if all(not loads[n] for n in outputs):
                gone.add(inst)
                work.append(inst)
        drivers = set()
    antennas = set()
    for inst, (master, pins) in layout.insts.items():
        if layout.kind(inst) == "physical" and pins:
            nets = list(pins.values())
            if all(layout.driver.get(n, ("",))[0] in gone for n in nets):
                antennas.add(inst)
    for inst in sorted(gone | antennas):
        plan.append(("drop", inst))

    # OUTPUT
    with open(options.plan, "w") as out:
        for item in plan:
            out.write("\t".join(item) + "\n")
    gates_new = len(new_insts)
    with open(options.report, "w") as out:
        out.write(f"registers_added {len(added)}\n")
        out.write(f"registers_removed {len(removed)}\n")
        out.write(f"registers_changed {len(changed)}\n")
        out.write(f"inputs_differing_in_structure {len(candidates)}\n")
        out.write(f"inputs_proved_equal {len(equal)}\n")
        out.write(f"inputs_proved_different {verdicts['different']}\n")
        out.write(f"inputs_undecided {verdicts['undecided']}\n")
        out.write(f"gates_added {gates_new}\n")
        out.write(f"gates_reused {len(reused)}\n")
        out.write(f"cells_swept {len(gone) - len(removed)}\n")
        out.write(f"antennas_swept {len(antennas)}\n")
        for name in added:
            out.write(f"added {name} {new.master(name)}\n")
        for name in removed:
            out.write(f"removed {name}\n")
        for name, pins in changed.items():
            out.write(f"changed {name} {' '.join(pins)}\n")
        for inst in sorted(gone - set(removed)):
            out.write(f"swept {inst} {layout.master(inst)}\n")
    print(f"eco cones: {len(added)} registers added, {len(changed)} changed, {len(removed)} removed; "
          f"{gates_new} gates added, {len(reused)} layout gates reused, {len(gone) - len(removed)} cells swept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
