#!/usr/bin/env python3

import argparse
import copy
import math
import os
import re
import sys
from collections import defaultdict

import numpy as np
from itertools import combinations_with_replacement, product

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import spare_view  # noqa: E402
import check_spare_spread  # noqa: E402

MAX_VARS = 24


class PlanError(Exception):
    pass


# LIBERTY
LIB_ITEM = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;)', re.S)
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    cells, stack, position = {}, [], 0
    max_fanout = None
    cell = pin = None
    while position < len(text):
        match = LIB_ITEM.match(text, position)
        if not match:
            if text[position:].strip():
                raise PlanError(f"{path}: cannot read Liberty near {text[position:position + 80]!r}")
            break
        position = match.end()
        group, argument, opener, closer, attribute, value = match.groups()
        if closer:
            if not stack:
                raise PlanError(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind == "pin":
                pin = None
            continue
        if group and opener == "{":
            stack.append(group)
            name = argument.strip().strip('"')
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "functions": {}, "sequential": False})
            elif group == "pin" and cell is not None and stack[-2] == "cell":
                pin = name
            elif group in SEQUENTIAL_GROUPS and cell is not None:
                cell["sequential"] = True
            continue
        if attribute:
            value = value.strip().strip('"')
            if attribute == "default_max_fanout" and len(stack) == 1:
                max_fanout = int(float(value))
            elif cell is not None and pin is not None and stack[-1] == "pin":
                if attribute == "direction":
                    cell["pins"][pin] = value
                elif attribute == "function":
                    cell["functions"][pin] = value
            elif cell is not None and attribute == "clock_gating_integrated_cell":
                cell["sequential"] = True
    if stack:
        raise PlanError(f"{path}: {len(stack)} groups left open")
    if max_fanout is None:
        raise PlanError(f"{path}: no default_max_fanout")
    return cells, max_fanout


# Liberty functions become Python expressions over bit-parallel truth tables; ~x is written M ^ x.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[()!'*&+|^])")


def compile_function(expression):
    tokens, position = [], 0
    while position < len(expression):
        match = FUNCTION_TOKEN.match(expression, position)
        if not match:
            if expression[position:].strip():
                raise PlanError(f"cannot read function {expression!r}")
            break
        tokens.append(match.group(1))
        position = match.end()
    names = []
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            code = either()
            if take() != ")":
                raise PlanError(f"unbalanced function {expression!r}")
        elif token == "!":
            code = f"(M ^ {primary()})"
        elif token == "0":
            code = "0"
        elif token == "1":
            code = "M"
        elif token and re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in names:
                names.append(token)
            code = f"v[{token!r}]"
        else:
            raise PlanError(f"cannot read function {expression!r}")
        while peek() == "'":
            take()
            code = f"(M ^ {code})"
        return code

    def exclusive():
        code = primary()
        while peek() == "^":
            take()
            code = f"({code} ^ {primary()})"
        return code

    def both():
        code = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            code = f"({code} & {exclusive()})"
        return code

    def either():
        code = both()
        while peek() in ("+", "|"):
            take()
            code = f"({code} | {both()})"
        return code

    code = either()
    if index != len(tokens):
        raise PlanError(f"cannot read function {expression!r}")
    return eval(f"lambda v, M: {code}"), names


# NETLIST
# A flat netlist of kit cells and macros. Escaped names are kept without the backslash; the layout
# database writes their brackets escaped, which db_name restores.
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){},.;:\[\]]|\S")


class Netlist:
    def __init__(self, path, library, lef_pins):
        self.path = path
        self.library = library
        self.lef_pins = lef_pins
        self.escaped = set()
        self.buses = {}
        self.ports = {}
        self.insts = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = re.search(r"\bmodule\b[^;]*;(.*)\bendmodule\b", text, re.S)
        if not body:
            raise PlanError(f"{path}: no module")
        statement = []
        for token in VERILOG_TOKEN.findall(body.group(1)):
            if token == ";":
                self.read_statement(statement)
                statement = []
            else:
                statement.append(token)
        if statement:
            raise PlanError(f"{path}: text after the last statement")
        self.index()

    def name(self, token):
        if token.startswith("\\"):
            self.escaped.add(token[1:])
            return token[1:]
        return token

    def db_name(self, name):
        return name.replace("[", "\\[").replace("]", "\\]") if name in self.escaped else name

    def read_statement(self, words):
        if not words:
            return
        if words[0] in ("input", "output", "inout", "wire"):
            rest = words[1:]
            width = None
            if rest and rest[0] == "[":
                if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                    raise PlanError(f"{self.path}: cannot read {' '.join(words[:8])}")
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in [word for word in rest if word != ","]:
                name = self.name(token)
                bits = [name]
                if width:
                    high, low = width
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                    self.buses[name] = bits
                if words[0] != "wire":
                    for bit in bits:
                        self.ports[bit] = words[0]
            return
        if words[0] == "assign" or len(words) < 3 or words[2] != "(":
            raise PlanError(f"{self.path}: cannot read statement {' '.join(words[:8])}")
        master, inst = words[0], self.name(words[1])
        pins = {}
        i = 3
        while i < len(words) and words[i] == ".":
            pin = words[i + 1]
            if words[i + 2] != "(":
                raise PlanError(f"{self.path}: cannot read pin {pin} of {inst}")
            depth, j = 0, i + 2
            while True:
                depth += words[j] == "("
                depth -= words[j] == ")"
                j += 1
                if depth == 0:
                    break
            bits = self.expression(words[i + 3:j - 1], inst)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            i = j + (1 if j < len(words) and words[j] == "," else 0)
        if i != len(words) - 1 or words[i] != ")":
            raise PlanError(f"{self.path}: cannot read the pins of {inst}")
        if inst in self.insts:
            raise PlanError(f"{self.path}: instance {inst} twice")
        self.insts[inst] = (master, pins)

    def expression(self, tokens, inst):
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                raise PlanError(f"{self.path}: cannot read a concatenation on {inst}")
            bits, part, depth = [], [], 0
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits += self.expression(part, inst)
                    part = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                part.append(token)
            return bits + self.expression(part, inst)
        constant = re.fullmatch(r"(\d+)'[bB]([01]+)", tokens[0])
        if constant and len(tokens) == 1:
            return [f"1'b{bit}" for bit in constant.group(2).zfill(int(constant.group(1)))]
        if "'" in tokens[0]:
            raise PlanError(f"{self.path}: constant {tokens[0]} on {inst}")
        name = self.name(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) != 1:
            raise PlanError(f"{self.path}: cannot read {' '.join(tokens)} on {inst}")
        return list(self.buses.get(name, [name]))

    def direction(self, master, pin):
        cell = self.library.get(master)
        if cell is not None:
            direction = cell["pins"].get(pin)
        else:
            direction = self.lef_pins.get(master, {}).get(pin)
            if master not in self.lef_pins:
                raise PlanError(f"{self.path}: no Liberty or LEF for {master}")
        if direction is None:
            raise PlanError(f"{self.path}: {master} has no pin {pin}")
        return direction.lower()

    def index(self):
        self.driver = {}
        self.sinks = defaultdict(list)
        for bit, kind in self.ports.items():
            if kind == "input":
                self.driver[bit] = ("PIN", bit)
            else:
                self.sinks[bit].append(("PIN", bit))
        for inst, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    if net in self.driver:
                        raise PlanError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                elif not net.startswith("1'b"):
                    self.sinks[net].append((inst, pin))

    def net(self, inst, pin):
        net = self.insts[inst][1].get(pin)
        if net is None:
            raise PlanError(f"{self.path}: {inst}/{pin} is on no net")
        return net

    def is_logic(self, inst):
        cell = self.library.get(self.insts[inst][0])
        return cell is not None and not cell["sequential"]

    def fanout(self, net):
        return len(self.sinks.get(net, []))


# REGISTERS AND LEAVES
# A flop is named after its register, with the synthesized cell type behind a dollar sign.
def register_name(inst):
    return re.sub(r"\$_[A-Z0-9_]+$", "", inst)


def registers(netlist):
    found = {}
    for inst, (master, _) in netlist.insts.items():
        cell = netlist.library.get(master)
        if cell and cell["sequential"] and "Q" in cell["pins"]:
            name = register_name(inst)
            if name in found:
                raise PlanError(f"{netlist.path}: two flops of register {name}")
            found[name] = inst
    return found


class Cones:
    """Supports and bit-parallel functions of nets, stopping at flops, macros, ports and cut nets."""

    def __init__(self, netlist, cuts=None, aliases=None):
        self.netlist = netlist
        self.cuts = cuts or {}
        self.aliases = aliases or {}
        self.compiled = {}
        self.support_cache = {}

    def leaf(self, net):
        if net in self.cuts:
            return self.cuts[net]
        source = self.netlist.driver.get(net)
        if source is None:
            raise PlanError(f"net {net} has no driver")
        inst, pin = source
        if inst == "PIN":
            name = f"port:{net}"
        elif self.netlist.insts[inst][0] in self.netlist.library:
            name = register_name(inst) if pin == "Q" else f"{register_name(inst)}/{pin}"
        else:
            name = f"macro:{inst}/{pin}"
        return self.aliases.get(name, name)

    def gate(self, net):
        if net.startswith("1'b") or net in self.cuts:
            return None
        source = self.netlist.driver.get(net)
        if source is None:
            raise PlanError(f"net {net} has no driver")
        inst, pin = source
        if inst == "PIN" or not self.netlist.is_logic(inst):
            return None
        master, pins = self.netlist.insts[inst]
        key = (master, pin)
        if key not in self.compiled:
            expression = self.netlist.library[master]["functions"].get(pin)
            if expression is None:
                raise PlanError(f"no function for {master}/{pin}")
            self.compiled[key] = compile_function(expression)
        function, names = self.compiled[key]
        inputs = {}
        for name in names:
            if name not in pins:
                raise PlanError(f"{inst}: pin {name} of {master} is not connected")
            inputs[name] = pins[name]
        return function, inputs

    def walk(self, net):
        """Nets of the cone, every gate's inputs ahead of its output."""
        order, state, stack = [], {}, [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                state[current] = 2
                order.append(current)
                continue
            if state.get(current):
                if state[current] == 1:
                    raise PlanError(f"combinational loop through {current}")
                continue
            state[current] = 1
            stack.append((current, True))
            gate = self.gate(current)
            if gate:
                stack.extend((source, False) for source in gate[1].values() if not state.get(source))
        return order

    def support(self, net):
        if net not in self.support_cache:
            for current in self.walk(net):
                if current in self.support_cache:
                    continue
                gate = self.gate(current)
                if gate is None:
                    leaves = frozenset() if current.startswith("1'b") else frozenset([self.leaf(current)])
                else:
                    leaves = frozenset().union(*[self.support_cache[source] for source in gate[1].values()])
                self.support_cache[current] = leaves
        return self.support_cache[net]

    def evaluate(self, nets, values, mask, cache=None):
        """Truth tables of nets; values maps leaf names to truth tables over one list of variables."""
        cache = {} if cache is None else cache
        for net in nets:
            for current in self.walk(net):
                if current in cache:
                    continue
                gate = self.gate(current)
                if gate is None:
                    if current.startswith("1'b"):
                        cache[current] = mask if current == "1'b1" else 0
                    else:
                        leaf = self.leaf(current)
                        if leaf not in values:
                            raise PlanError(f"leaf {leaf} of {net} has no value")
                        cache[current] = values[leaf]
                else:
                    function, inputs = gate
                    cache[current] = function({pin: cache[source] for pin, source in inputs.items()}, mask)
        return [cache[net] for net in nets]

    def reduce(self, net, fixed):
        """Constant or remaining support of a net with some leaves fixed to 0 or 1.

        A gate input counts only if it can change the gate's output for some value of the gate's
        other open inputs, so the remaining support may be far smaller than the structural one.
        """
        known = {}
        for current in self.walk(net):
            gate = self.gate(current)
            if gate is None:
                if current.startswith("1'b"):
                    known[current] = (int(current[-1]), frozenset())
                else:
                    leaf = self.leaf(current)
                    known[current] = (fixed[leaf], frozenset()) if leaf in fixed else (None, frozenset([leaf]))
                continue
            function, inputs = gate
            open_pins = [pin for pin, source in inputs.items() if known[source][0] is None]
            values = {pin: known[source][0] for pin, source in inputs.items() if known[source][0] is not None}
            outputs = {}
            for code in range(1 << len(open_pins)):
                values.update({pin: (code >> k) & 1 for k, pin in enumerate(open_pins)})
                outputs[code] = function(values, 1)
            if len(set(outputs.values())) == 1:
                known[current] = (outputs[0], frozenset())
                continue
            relevant = [pin for k, pin in enumerate(open_pins)
                        if any(outputs[code] != outputs[code ^ (1 << k)] for code in outputs)]
            known[current] = (None, frozenset().union(*[known[inputs[pin]][1] for pin in relevant]))
        return known[net]


def variables(names):
    """Truth tables of each variable over all assignments of the list, as Python integers."""
    count = len(names)
    if count > MAX_VARS:
        raise PlanError(f"{count} variables, more than {MAX_VARS}")
    size = 1 << count
    mask = (1 << size) - 1
    values = {}
    for position, name in enumerate(names):
        block = 1 << position
        word, span = ((1 << block) - 1) << block, block * 2
        while span < size:
            word |= word << span
            span *= 2
        values[name] = word & mask
    return values, mask


def satisfying(function, names):
    """Assignments of names where a function given over them is 1."""
    table, mask = function
    return [{name: (row >> k) & 1 for k, name in enumerate(names)}
            for row in range(mask.bit_length()) if (table >> row) & 1]


# RTL TERMS
# The decode of pgt_regs.v as patched for STATUS.MER_READY, over the registers that feed it.
STATE = ["u_regs.state[0]", "u_regs.state[1]"]
REQUEST_SYNC = "u_regs.u_request_sync.second_stage"
ADDRESS = [f"u_apb.request_addr[{bit}]" for bit in range(14)]
REQUEST_WRITE = "u_apb.request_write"
CLEAR_BIT = "u_apb.request_wdata[9]"
COPY = "u_rxmer.stage2_last"
FLAG = "u_regs.mer_ready"
ANSWER = "u_regs.answer_rdata[9]"
RELEASED_D = "released:answer_rdata[9]/D"
DECODE_VARS = STATE + [REQUEST_SYNC] + ADDRESS
SEARCHED = [f"u_regs.answer_rdata[{bit}]" for bit in range(32)] + [
    "u_regs.core_reset", "u_regs.gap_lost", "u_regs.arm_refused", "u_regs.access_refused",
    "u_regs.answer", "u_regs.answer_error", "u_regs.state[0]", "u_regs.state[1]"]
CORE_RESET_REGISTERS = [ANSWER, "u_regs.core_reset"]


def equals(bits, value, mask):
    result = mask
    for position, bit in enumerate(bits):
        result &= bit if (value >> position) & 1 else mask ^ bit
    return result


def decode(v, mask):
    address = [v[name] for name in ADDRESS]
    terms = {}
    terms["take"] = equals([v[name] for name in STATE], 1, mask) & v[REQUEST_SYNC]
    terms["register_hit"] = equals(address[3:], 0, mask) & (address[1] | address[2])
    terms["mer_hit"] = equals(address[2:], 2, mask) & (mask ^ (address[0] & address[1]))
    terms["load"] = terms["take"] & (terms["register_hit"] | terms["mer_hit"])
    terms["address_is_3"] = equals(address, 3, mask)
    terms["select_status"] = equals(address[:4], 3, mask)
    terms["status_read"] = terms["load"] & terms["select_status"]
    if REQUEST_WRITE in v:
        terms["status_write"] = terms["take"] & v[REQUEST_WRITE] & terms["address_is_3"]
    if REQUEST_WRITE in v and CLEAR_BIT in v:
        terms["status_clear"] = terms["status_write"] & v[CLEAR_BIT]
    return terms


def flag_next(v, mask):
    clear = decode(v, mask)["status_clear"]
    return v[COPY] | (v[FLAG] & (mask ^ clear))


def answer_next(v, mask):
    read = decode(v, mask)["status_read"]
    return (read & v[FLAG]) | ((mask ^ read) & v[RELEASED_D])


# MATCHING
# A net is compared with the terms over a list of registers. Its cone may reach further registers as
# long as the net does not depend on them, which is checked on every assignment.
def project(cones, nets, names):
    tables, skipped = {}, 0
    groups = defaultdict(list)
    for net in nets:
        extra = cones.support(net) - set(names)
        if len(names) + len(extra) > MAX_VARS:
            skipped += 1
            continue
        groups[tuple(sorted(extra))].append(net)
    base = 1 << len(names)
    for extra, members in groups.items():
        values, mask = variables(list(names) + list(extra))
        for net, table in zip(members, cones.evaluate(members, values, mask)):
            if all((table & values[name]) == (table & (mask ^ values[name])) << (base << position)
                   for position, name in enumerate(extra)):
                tables[net] = table & ((1 << base) - 1)
    return tables, skipped


def widen(table, count, more):
    """A truth table over count variables, extended to more variables appended after them."""
    size = 1 << count
    for _ in range(more):
        table |= table << size
        size *= 2
    return table


def fanin_nets(netlist, cones, names, register_map):
    nets = set()
    for name in names:
        if name not in register_map:
            raise PlanError(f"no flop of register {name}")
        nets.update(cones.walk(netlist.net(register_map[name], "D")))
    return nets


# Nets equal to a register's output: its Q net and the buffers that copy it
def register_copies(netlist, cones, inst):
    net = netlist.net(inst, "Q")
    copies, stack = [], [net]
    while stack:
        current = stack.pop()
        copies.append(current)
        for sink, _ in netlist.sinks.get(current, []):
            if sink != "PIN" and netlist.is_logic(sink):
                outputs = [pin for pin, direction in netlist.library[netlist.insts[sink][0]]["pins"].items()
                           if direction == "output"]
                gate = cones.gate(netlist.net(sink, outputs[0]))
                if gate and len(gate[1]) == 1:
                    stack.append(netlist.net(sink, outputs[0]))
    names = [register_name(inst)]
    values, mask = variables(names)
    return [net for net, result in zip(copies, cones.evaluate(copies, values, mask)) if result == values[names[0]]]


# SPARE GATE SEARCH
# Every circuit of at most two spare gates over the given literals and the tie levels is tried.
# Literals are abstracted to variables of their own; the target must be a function of them, with
# the combinations that never occur left free.
LOGIC_KINDS = ["inv", "nand2", "nor2", "xor2", "aoi21", "oai21", "mux2"]


def gate_kinds(library, masters):
    kinds = {}
    for kind in LOGIC_KINDS:
        master = masters[kind]
        cell = library[master]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
        function, _ = compile_function(cell["functions"][outputs[0]])
        # pins that can be swapped without changing the function
        values, mask = variables(inputs)
        base = function(values, mask)
        groups = []
        for pin in inputs:
            for group in groups:
                swapped = dict(values, **{pin: values[group[0]], group[0]: values[pin]})
                if function(swapped, mask) == base:
                    group.append(pin)
                    break
            else:
                groups.append([pin])
        kinds[kind] = {"master": master, "output": outputs[0], "inputs": inputs, "groups": groups,
                       "function": function}
    return kinds


def abstract(literals, target, care, mask):
    """Target as a function of the literals, or None; with the care set of literal combinations."""
    count = len(literals)
    table = care_table = 0
    for code in range(1 << count):
        region = care
        for position, (_, value) in enumerate(literals):
            region &= value if (code >> position) & 1 else mask ^ value
        if not region:
            continue
        ones = region & target
        if ones and ones != region:
            return None
        care_table |= 1 << code
        if ones:
            table |= 1 << code
    return table, care_table


def pin_choices(kind, signals):
    per_group = [list(combinations_with_replacement(range(len(signals)), len(group))) for group in kind["groups"]]
    for picks in product(*per_group):
        assignment = {}
        for group, pick in zip(kind["groups"], picks):
            assignment.update(zip(group, pick))
        yield assignment


def search_circuit(kinds, inventory, literals, target, care, mask, most=2):
    abstracted = abstract(literals, target, care, mask)
    if abstracted is None:
        return None, "not a function of the literals"
    table, care_table = abstracted
    small_values, small_mask = variables([name for name, _ in literals])
    signals = [(name, small_values[name]) for name, _ in literals] + [("tielo", 0), ("tiehi", small_mask)]

    def build(kind, assignment, pool):
        values = {pin: pool[index][1] for pin, index in assignment.items()}
        return kinds[kind]["function"](values, small_mask)

    def fits(value):
        return (value ^ table) & care_table == 0

    for kind in LOGIC_KINDS:
        if inventory.get(kind, 0) < 1:
            continue
        for assignment in pin_choices(kinds[kind], signals):
            if fits(build(kind, assignment, signals)):
                return [(kind, {pin: signals[index][0] for pin, index in assignment.items()})], None
    if most < 2:
        return None, "no circuit of one gate"
    for first in LOGIC_KINDS:
        if inventory.get(first, 0) < 1:
            continue
        for first_pins in pin_choices(kinds[first], signals):
            if len(set(first_pins.values()) & set(range(len(literals)))) == 0:
                continue
            pool = signals + [("g1", build(first, first_pins, signals))]
            for second in LOGIC_KINDS:
                if inventory.get(second, 0) < 1 + (second == first):
                    continue
                for second_pins in pin_choices(kinds[second], pool):
                    if len(pool) - 1 not in second_pins.values():
                        continue
                    if fits(build(second, second_pins, pool)):
                        return [(first, {pin: signals[index][0] for pin, index in first_pins.items()}),
                                (second, {pin: pool[index][0] for pin, index in second_pins.items()})], None
    return None, "no circuit of one or two gates"


# PLACES
def centre(design, lef, netlist, inst):
    name = netlist.db_name(inst)
    if name not in design["components"]:
        raise PlanError(f"{inst} is not in the DEF")
    x0, y0, x1, y1 = spare_view.cell_box(design, lef, name)
    return (x0 + x1) / 2, (y0 + y1) / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def net_distance(design, lef, netlist, net, point):
    pins = [netlist.driver[net]] + netlist.sinks.get(net, [])
    places = [centre(design, lef, netlist, inst) for inst, _ in pins if inst != "PIN"]
    if not places:
        raise PlanError(f"net {net} joins no instance")
    return min(distance(place, point) for place in places)


def read_view(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    header = ["instance", "kind", "master", "x_um", "y_um", "cluster", "clock_net", "clock_driver", "state"]
    if not lines or lines[0] != header:
        raise PlanError(f"{path}: the header is not {' '.join(header)}")
    rows = []
    for words in lines[1:]:
        if len(words) != len(header):
            raise PlanError(f"{path}: cannot read {' '.join(words)}")
        row = dict(zip(header, words))
        row["x"], row["y"] = float(row["x_um"]), float(row["y_um"])
        rows.append(row)
    if not rows:
        raise PlanError(f"{path}: no spare cells")
    return rows


def clusters_of(rows):
    clusters = defaultdict(list)
    for row in rows:
        clusters[row["cluster"]].append(row)
    found = {}
    for name, members in clusters.items():
        free = defaultdict(list)
        for row in sorted(members, key=lambda row: spare_view.natural_key(row["instance"])):
            row["real_leaf"] = re.match(r"clkbuf_leaf_", row["clock_driver"]) is not None
            # A flop built with a scan multiplexer takes its data on the multiplexer, which this plan
            # does not wire, so it is left for a later change.
            if row["state"] == "free" and row["master"] not in spare_view.NARROW_FLOPS:
                free[row["kind"]].append(row)
        # flops on a register leaf first
        free["flop"].sort(key=lambda row: not row["real_leaf"])
        flop = free["flop"][0] if free["flop"] else None
        found[name] = {
            "name": name,
            "centre": (sum(row["x"] for row in members) / len(members),
                       sum(row["y"] for row in members) / len(members)),
            "clock": flop["clock_net"] if flop else "-", "driver": flop["clock_driver"] if flop else "-",
            "free": free, "real_leaf": bool(flop and flop["real_leaf"])}
    return found


# CELL COUNTS
# Every cell but macros, and the logic cells without buffers and ties, as the size check counts them
def cell_counts(path, library, lef_pins):
    netlist = Netlist(path, library, lef_pins)
    counts = defaultdict(int)
    for master, _ in netlist.insts.values():
        cell = library.get(master)
        if cell is None:
            counts["macros"] += 1
            continue
        counts["cells"] += 1
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if master.startswith("sg13g2_tie"):
            counts["ties"] += 1
        elif len(inputs) == 1 and len(outputs) == 1 and cell["functions"].get(outputs[0]) == inputs[0]:
            counts["buffers"] += 1
        if cell["sequential"] and "Q" in cell["pins"]:
            counts["registers"] += 1
    counts["logic"] = counts["cells"] - counts["buffers"] - counts["ties"]
    return counts


def tool_counts(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and re.fullmatch(r"\d+", words[1]):
                counts[words[0]] = int(words[1])
    for key in ("cells_all", "cells_logic", "buffers", "ties", "macros"):
        if key not in counts:
            raise PlanError(f"{path}: no {key} line")
    return counts


# PLAN
class Report:
    def __init__(self):
        self.lines = []

    def __call__(self, text=""):
        print(text)
        self.lines.append(text)


def net_line(netlist, net, added, limit):
    inst, pin = netlist.driver[net]
    master = netlist.insts[inst][0] if inst != "PIN" else "port"
    fanout = netlist.fanout(net)
    return (f"{netlist.db_name(net)}  driver {netlist.db_name(inst)}/{pin} ({master})  fanout {fanout}  "
            f"room {limit - fanout}  after the patch {fanout + added}")


def describe(circuit):
    return "; ".join(f"g{index} = {kind}(" + ", ".join(f"{pin}={signal}" for pin, signal in sorted(pins.items())) + ")"
                     for index, (kind, pins) in enumerate(circuit, 1))


def choose_net(design, lef, netlist, candidates, point, needed, limit):
    usable = [net for net in candidates if netlist.fanout(net) + needed <= limit]
    if not usable:
        return None
    return min(usable, key=lambda net: (net_distance(design, lef, netlist, net, point), net))


def main():
    parser = argparse.ArgumentParser(description="Plans the metal-only change for STATUS.MER_READY on the spare top.")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the spare top")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the spare top")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells, macros and lanes")
    parser.add_argument("--view", required=True, help="spare view of the spare top")
    parser.add_argument("--synth", required=True, help="resynthesized patched top")
    parser.add_argument("--synth-base", required=True, help="synthesized top of the release")
    parser.add_argument("--leaf-reach", type=float, default=300.0)
    parser.add_argument("--reach", type=float, default=200.0, help="um, Manhattan, of the spare-spread check")
    parser.add_argument("--max-distance", type=float, default=250.0,
                        help="um, Manhattan, from the answer register to a cluster that may be taken")
    parser.add_argument("--avoid", nargs="*", default=[],
                        help="spares not to use, such as one whose pin the held routing cannot reach")
    parser.add_argument("--out", required=True, help="plan file")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    for path in (options.out, options.report):
        if os.path.exists(path):
            os.remove(path)
    try:
        report = plan(options)
    except (PlanError, spare_view.DefError, OSError) as error:
        print(f"METAL PLAN FAIL: {error}")
        return 1
    with open(options.report, "w") as out:
        out.write("\n".join(report.lines) + "\n")
    return 0


def plan(options):
    say = Report()
    library, limit = read_liberty(options.liberty)
    lef = spare_view.read_lefs(options.lef)
    design = spare_view.read_def(options.def_file)
    netlist = Netlist(options.netlist, library, lef["pins"])
    register_map = registers(netlist)
    for name in DECODE_VARS + [REQUEST_WRITE, CLEAR_BIT, COPY, ANSWER] + CORE_RESET_REGISTERS:
        if name not in register_map:
            raise PlanError(f"no flop of register {name} in {options.netlist}")
    if FLAG in register_map:
        raise PlanError(f"{options.netlist} already has a flop of {FLAG}")
    cones = Cones(netlist)
    answer_flop = register_map[ANSWER]
    released_d = netlist.net(answer_flop, "D")
    answer_place = centre(design, lef, netlist, answer_flop)
    say(f"netlist {options.netlist}: {len(netlist.insts)} instances, {len(register_map)} registers, "
        f"fanout limit {limit}")
    say(f"{ANSWER}: flop {netlist.db_name(answer_flop)} at ({answer_place[0]:.1f}, {answer_place[1]:.1f}) um, "
        f"released D {netlist.db_name(released_d)}")

    # SEARCH
    searched = fanin_nets(netlist, cones, SEARCHED, register_map)
    logic_nets = sorted(net for net in searched if cones.gate(net) is not None)
    say(f"searched the fan-in of {len(SEARCHED)} registers: {len(logic_nets)} gate outputs")
    decode_values, decode_mask = variables(DECODE_VARS)
    terms = decode(decode_values, decode_mask)
    write_names = DECODE_VARS + [REQUEST_WRITE]
    write_values, write_mask = variables(write_names)
    clear_names = write_names + [CLEAR_BIT]
    clear_values, clear_mask = variables(clear_names)
    bases = {"decode": (DECODE_VARS, decode_mask), "write": (write_names, write_mask),
             "clear": (clear_names, clear_mask)}
    projected = {}
    for base, (names, _) in bases.items():
        projected[base], skipped = project(cones, logic_nets, names)
        say(f"  {len(projected[base])} nets depend on {base} registers only ({len(names)}), "
            f"{skipped} reach more than {MAX_VARS} registers")
    term_tables = [(term, "decode", table) for term, table in terms.items()]
    term_tables.append(("status_write", "write", decode(write_values, write_mask)["status_write"]))
    term_tables.append(("status_clear", "clear", decode(clear_values, clear_mask)["status_clear"]))
    matches = {}
    for term, base, table in term_tables:
        mask = bases[base][1]
        found = sorted((net, result == table) for net, result in projected[base].items()
                       if result in (table, mask ^ table))
        matches[term] = found
        listed = ", ".join(f"{'' if positive else '~'}{netlist.db_name(net)}" for net, positive in found) or "none"
        say(f"  {term:14s} {listed}")

    # Pairs of nets whose AND, with either polarity, is the status read
    tables = projected["decode"]
    status_read = terms["status_read"]
    by_function = defaultdict(list)
    for net, table in tables.items():
        by_function[(table, True)].append(net)
        by_function[(decode_mask ^ table, False)].append(net)
    pairs = []
    keys = sorted(by_function, key=lambda key: (by_function[key][0], key[1]))
    for index, first in enumerate(keys):
        if first[0] & status_read != status_read or first[0] == status_read:
            continue
        for second in keys[index + 1:]:
            if first[0] & second[0] == status_read and second[0] != status_read:
                pairs += [((one, first[1]), (other, second[1]))
                          for one in by_function[first] for other in by_function[second] if one != other]
    say(f"  pairs of nets whose AND is status_read: {len(pairs)}")
    for pair in pairs:
        say("    " + " & ".join(f"{'' if positive else '~'}{netlist.db_name(net)}" for net, positive in pair))

    copies = {name: register_copies(netlist, cones, register_map[name]) for name in (CLEAR_BIT, COPY)}
    for name, nets in copies.items():
        say(f"  {name} on " + ", ".join(netlist.db_name(net) for net in nets))

    # GATES
    masters = {kind: master for master, kind in spare_view.SPARE_KINDS.items()}
    kinds = gate_kinds(library, masters)
    rows = read_view(options.view)
    for row in rows:
        if row["instance"] in options.avoid:
            row["state"] = "avoided"
    clusters = clusters_of(rows)
    inventory = defaultdict(int)
    for row in rows:
        if row["cluster"] == rows[0]["cluster"]:
            inventory[row["kind"]] += 1

    # answer side: the status read from one net or from a pair
    answer_vars = DECODE_VARS + [FLAG, RELEASED_D]
    answer_values, answer_mask = variables(answer_vars)
    net_tables = {net: widen(table, len(DECODE_VARS), 2) for net, table in tables.items()}
    providers = [[(net, positive)] for net, positive in matches["status_read"]] + [list(pair) for pair in pairs]

    def answer_side(stock):
        found = []
        for provider in providers:
            circuit_literals = [("released_d", answer_values[RELEASED_D]), ("flag", answer_values[FLAG])]
            circuit_literals += [(net, net_tables[net]) for net, _ in provider]
            circuit, _ = search_circuit(kinds, stock, circuit_literals, answer_next(answer_values, answer_mask),
                                        answer_mask, answer_mask)
            if circuit is None:
                continue
            uses = defaultdict(int)
            for _, pins in circuit:
                for signal in pins.values():
                    uses[signal] += 1
            if any(netlist.fanout(net) + uses[net] > limit for net, _ in provider):
                continue
            spread = sum(net_distance(design, lef, netlist, net, answer_place) for net, _ in provider)
            found.append((len(circuit), spread, [net for net, _ in provider], provider, circuit))
        if not found:
            return None, None
        found.sort(key=lambda option: option[:3])
        return found[0][4], found[0][3]

    # flag side
    flag_vars = DECODE_VARS + [REQUEST_WRITE, CLEAR_BIT, COPY, FLAG]
    flag_values, flag_mask = variables(flag_vars)
    copy_net = choose_net(design, lef, netlist, copies[COPY], answer_place, 1, limit)
    clear_net = choose_net(design, lef, netlist, copies[CLEAR_BIT], answer_place, 1, limit)
    if copy_net is None or clear_net is None:
        raise PlanError(f"no copy of {COPY} or {CLEAR_BIT} with room below the fanout limit")
    flag_literals = [("copy", flag_values[COPY]), ("flag", flag_values[FLAG])]
    for net, _ in matches["status_clear"]:
        if netlist.fanout(net) < limit:
            flag_literals.append((net, widen(projected["clear"][net], len(clear_names), 2)))
    for net, _ in matches["status_write"]:
        if netlist.fanout(net) < limit:
            flag_literals.append((net, widen(projected["write"][net], len(write_names), 3)))
    flag_literals.append((clear_net, flag_values[CLEAR_BIT]))
    writes = [net for net, positive in matches["status_write"] if positive]
    write_net = choose_net(design, lef, netlist, writes, answer_place, 1, limit)

    # Forms of three to five gates for when no circuit of one or two gates exists, each with the
    # names of its nets; the first takes the cluster's one AOI, the others only two-input gates, an
    # inverter pair and the OAI, so that a cluster whose AOI is used or cannot be reached still serves.
    def flag_templates():
        if write_net is None:
            return []
        clear = ("nand2", {"A": write_net, "B": clear_net})
        return [
            ([clear, ("aoi21", {"A1": "flag", "A2": "g1", "B1": "copy"}), ("inv", {"A": "g2"})],
             ["mer_ready_clear_n", "mer_ready_next_n", "mer_ready_next"]),
            ([clear, ("nand2", {"A": "flag", "B": "g1"}), ("inv", {"A": "copy"}),
              ("oai21", {"A1": "g3", "A2": "tielo", "B1": "g2"})],
             ["mer_ready_clear_n", "mer_ready_hold_n", "mer_ready_copy_n", "mer_ready_next"]),
            ([clear, ("nand2", {"A": "flag", "B": "g1"}), ("inv", {"A": "g2"}), ("nor2", {"A": "copy", "B": "g3"}),
              ("inv", {"A": "g4"})],
             ["mer_ready_clear_n", "mer_ready_hold_n", "mer_ready_hold", "mer_ready_next_n", "mer_ready_next"]),
        ]

    def fits_stock(circuit, stock):
        count = defaultdict(int)
        for kind, _ in circuit:
            count[kind] += 1
        return all(stock.get(kind, 0) >= number for kind, number in count.items())

    def flag_side(stock):
        circuit, _ = search_circuit(kinds, stock, flag_literals, flag_next(flag_values, flag_mask), flag_mask,
                                    flag_mask)
        if circuit is not None:
            return [(circuit, [f"mer_ready_next_{index}" for index in range(1, len(circuit))] + ["mer_ready_next"])]
        return [(template, labels) for template, labels in flag_templates() if fits_stock(template, stock)]

    def remaining(circuit):
        left = dict(inventory)
        for kind, _ in circuit or []:
            left[kind] -= 1
        return left

    # Either side may take the cluster's one mux; both orders are tried. Every arrangement is kept,
    # fewest gates first, since a cluster may lack a spare that the smallest one needs.
    arrangements = []
    answer_circuit, provider = answer_side(inventory)
    if answer_circuit:
        for flag_circuit, flag_names in flag_side(remaining(answer_circuit)):
            arrangements.append((len(answer_circuit) + len(flag_circuit), 0, answer_circuit, provider, flag_circuit,
                                 flag_names))
    for flag_circuit, flag_names in flag_side(inventory):
        answer_circuit, provider = answer_side(remaining(flag_circuit))
        if answer_circuit:
            arrangements.append((len(answer_circuit) + len(flag_circuit), 1, answer_circuit, provider, flag_circuit,
                                 flag_names))
    if not arrangements:
        raise PlanError("no net or pair of nets gives the status read within two spare gates and the fanout limit, "
                        "or the flag has no circuit")
    arrangements.sort(key=lambda item: item[:2])
    for total, order, answer_circuit, _, flag_circuit, _ in arrangements:
        say(f"{'answer' if order == 0 else 'flag'} side first: {total} gates")
        say(f"  answer: {describe(answer_circuit)}")
        say(f"  flag: {describe(flag_circuit)}")

    def needs(arrangement):
        needed = defaultdict(int)
        for kind, _ in arrangement[2] + arrangement[4]:
            needed[kind] += 1
        needed["flop"] += 1
        return needed

    def fits(cluster, needed):
        return all(len(cluster["free"].get(kind, [])) >= count for kind, count in needed.items())

    # CLUSTER
    fitting = [cluster for cluster in clusters.values() if any(fits(cluster, needs(item)) for item in arrangements)]
    if not fitting:
        raise PlanError("no cluster has the spares of any arrangement free")
    by_distance = sorted(fitting, key=lambda cluster: (distance(cluster["centre"], answer_place), cluster["name"]))
    leaf_clusters = [cluster for cluster in by_distance if cluster["real_leaf"]]
    say(f"clusters with the spares of an arrangement free: {len(fitting)}")
    for cluster in by_distance[:4]:
        say(f"  {cluster['name']} at ({cluster['centre'][0]:.1f}, {cluster['centre'][1]:.1f}) um, "
            f"{distance(cluster['centre'], answer_place):.0f} um, clock {cluster['clock']} from {cluster['driver']}")
    say("  clusters on a register leaf of the tree: " + (", ".join(
        f"{cluster['name']} {distance(cluster['centre'], answer_place):.0f} um ({cluster['driver']})"
        for cluster in leaf_clusters) or "none"))
    within = [cluster for cluster in leaf_clusters if distance(cluster["centre"], answer_place) <= options.leaf_reach]

    # REACH
    # The spares taken must leave every spine site within reach of a free spare of each kind, as before
    # the change: a cluster and arrangement whose loss puts more sites beyond reach, for any kind
    # given up, are passed.
    spread_design, spread_lef, spread_spares, _, _, spread_errors = check_spare_spread.load_spares(
        options.def_file, options.lef, ["spare_c*_clkbuf"])
    if spread_errors:
        raise PlanError(f"spare cells of the DEF: {spread_errors[0]}")
    bounds, _ = check_spare_spread.spine_bounds(spread_design, spread_lef, "pgt_lane")
    lines = check_spare_spread.row_sites(spread_design, spread_lef, bounds)
    all_kinds = sorted({kind for item in arrangements for kind in needs(item)})

    def beyond(removed):
        counts = {}
        for kind in all_kinds:
            members = sorted((spare for spare in spread_spares if spare["kind"] == kind and spare["state"] == "free"
                              and spare["name"] not in removed), key=lambda spare: spare["x"])
            spare_x = np.array([spare["x"] for spare in members])
            spare_y = np.array([spare["y"] for spare in members])
            counts[kind] = sum(int((check_spare_spread.row_distances(xs, y, spare_x, spare_y) > options.reach).sum())
                               for _, _, xs, y in lines)
        return counts

    def taken_from(cluster, needed):
        return {row["instance"] for kind, count in needed.items() for row in cluster["free"][kind][:count]}

    before = beyond(set())
    say("sites beyond reach before the change: " + ", ".join(f"{kind} {count}" for kind, count in sorted(before.items())))
    # Only clusters within max_distance of the answer register are taken: the taps' branches on weak
    # drivers run to the cluster and back, and at 470 um they broke the slew limit and setup.
    chosen = arrangement = None
    near = [cluster for cluster in within + [cluster for cluster in by_distance if cluster not in within]
            if distance(cluster["centre"], answer_place) <= options.max_distance]
    if not near:
        raise PlanError(f"no cluster with the spares needed lies within {options.max_distance:.0f} um")
    for cluster in near:
        for item in arrangements:
            needed = needs(item)
            if not fits(cluster, needed):
                continue
            after = beyond(taken_from(cluster, needed))
            worse = {kind: after[kind] - before[kind] for kind in after if after[kind] > before[kind]}
            if worse:
                say(f"  {cluster['name']} with {item[0]} gates passed: it would put more sites beyond reach ("
                    + ", ".join(f"{kind} +{count}" for kind, count in sorted(worse.items())) + ")")
                continue
            chosen, arrangement = cluster, item
            break
        if chosen is None:
            say(f"  {cluster['name']}: no arrangement whose spares are free keeps the reach")
        else:
            break
    if chosen is None:
        chosen = near[0]
        arrangement = next(item for item in arrangements if fits(chosen, needs(item)))
        after = beyond(taken_from(chosen, needs(arrangement)))
        say(f"REACH LOSS: every cluster within {options.max_distance:.0f} um puts sites beyond reach; the nearest, "
            f"{chosen['name']}, is taken, with sites beyond reach after the change: "
            + ", ".join(f"{kind} {after[kind]} (before {before[kind]})" for kind in sorted(after)))
    _, _, answer_circuit, provider, flag_circuit, flag_names = arrangement
    say(f"arrangement: answer {describe(answer_circuit)}; flag {describe(flag_circuit)}")
    if chosen in within:
        say(f"cluster {chosen['name']}: the nearest on a register leaf that keeps the reach")
    else:
        say(f"cluster {chosen['name']}: the nearest that keeps the reach; no cluster on a register leaf within "
            f"{options.leaf_reach:.0f} um does, so its flops are on {chosen['clock']} from {chosen['driver']}")
    site = chosen["centre"]
    clock_chain = []
    for net in (chosen["clock"], netlist.net(answer_flop, "CLK")):
        driver = netlist.driver[net][0]
        clock_chain.append((driver, netlist.insts[driver][0], netlist.insts[driver][1].get("A", "-")))
    say(f"clock: the spare flops' {clock_chain[0][0]} ({clock_chain[0][1]}) and the leaf {clock_chain[1][0]} "
        f"({clock_chain[1][1]}) of {ANSWER} are fed by {clock_chain[0][2]} and {clock_chain[1][2]}")

    # RESET
    reset_nets = {netlist.net(register_map[name], "RESET_B") for name in CORE_RESET_REGISTERS}
    reset_cones = Cones(netlist)
    reference = sorted(reset_nets)[0]
    reset_vars = sorted(reset_cones.support(reference))
    reset_values, reset_mask = variables(reset_vars)
    reference_table = reset_cones.evaluate([reference], reset_values, reset_mask)[0]
    reset_candidates = set()
    for name, inst in register_map.items():
        if not name.startswith("u_regs.") or "RESET_B" not in netlist.insts[inst][1]:
            continue
        net = netlist.net(inst, "RESET_B")
        if reset_cones.support(net) == set(reset_vars):
            reset_candidates.add(net)
    reset_candidates = sorted(net for net in reset_candidates
                              if reset_cones.evaluate([net], reset_values, reset_mask)[0] == reference_table)
    for net in reset_nets:
        if net not in reset_candidates:
            raise PlanError(f"the RESET_B nets of {', '.join(CORE_RESET_REGISTERS)} differ")
    roomy = sorted((net for net in reset_candidates if netlist.fanout(net) < limit),
                   key=lambda net: (net_distance(design, lef, netlist, net, site), net))
    say(f"core reset: {len(reset_candidates)} RESET_B nets of u_regs equal to that of {ANSWER} "
        f"(over {', '.join(reset_vars)}), {len(roomy)} below {limit} sinks; nearest to {chosen['name']}:")
    for net in roomy[:5]:
        say(f"  {netlist.db_name(net)}  fanout {netlist.fanout(net)}  "
            f"{net_distance(design, lef, netlist, net, site):.0f} um")
    if not roomy:
        raise PlanError("no core reset net with room below the fanout limit")
    reset_net = roomy[0]

    # CELLS AND NETS
    taken = defaultdict(int)

    def take(kind):
        row = chosen["free"][kind][taken[kind]]
        taken[kind] += 1
        clock = f", clock {row['clock_net']} from {row['clock_driver']}" if kind == "flop" else ""
        say(f"  {row['instance']} ({row['master']}) at ({row['x']:.1f}, {row['y']:.1f}) um{clock}")
        return row["instance"]

    say(f"spares taken in {chosen['name']}:")

    flop = take("flop")
    # The flag stays on the flop's own Q net, which keeps its wiring and the scan link to the next flop.
    flop_q = netlist.net(flop, "Q")
    names = {"flag": flop_q, "released_d": released_d, "copy": copy_net}
    operations = [("use", flop, netlist.insts[flop][0])]
    new_nets = []
    answer_names = [f"mer_ready_read_{index}" for index in range(1, len(answer_circuit))] + ["mer_ready_rdata"]
    if len(answer_circuit) == 2 and set(answer_circuit[0][1].values()) <= set(tables):
        kind, pins = answer_circuit[0]
        first = kinds[kind]["function"]({pin: tables[net] for pin, net in pins.items()}, decode_mask)
        if first == decode_mask ^ status_read:
            answer_names[0] = "mer_ready_read_n"
        elif first == status_read:
            answer_names[0] = "mer_ready_read"
    for circuit, labels in ((answer_circuit, answer_names), (flag_circuit, flag_names)):
        local = {}
        for position, (kind, pins) in enumerate(circuit):
            inst = take(kind)
            output = labels[position]
            operations.append(("use", inst, netlist.insts[inst][0]))
            operations.append(("net", output))
            new_nets.append(output)
            local[f"g{position + 1}"] = output
            for pin, signal in sorted(pins.items()):
                if signal in ("tielo", "tiehi"):
                    tie = netlist.insts[inst][1][pin]
                    source = netlist.driver.get(tie, ("", ""))[0]
                    if not netlist.insts.get(source, ("",))[0] == f"sg13g2_{signal}":
                        raise PlanError(f"{inst}/{pin} should stay on a {signal} net, but is on {tie}")
                    continue
                net = local.get(signal) or names.get(signal) or signal
                operations.append(("cut", inst, pin))
                operations.append(("conn", inst, pin, net))
            operations.append(("conn", inst, kinds[kind]["output"], output))
        if circuit is answer_circuit:
            answer_output = local[f"g{len(circuit)}"]
        else:
            flag_output = local[f"g{len(circuit)}"]
    operations += [("cut", flop, "D"), ("conn", flop, "D", flag_output),
                   ("cut", flop, "RESET_B"), ("conn", flop, "RESET_B", reset_net),
                   ("cut", answer_flop, "D"), ("conn", answer_flop, "D", answer_output)]

    for operation in operations:
        if operation[0] == "cut" and operation[1] != answer_flop:
            tie = netlist.net(operation[1], operation[2])
            if not netlist.insts[netlist.driver[tie][0]][0].startswith("sg13g2_tie"):
                raise PlanError(f"spare pin {operation[1]}/{operation[2]} is on {tie}, not on a tie net")

    # PATCHED NETLIST
    patched = apply(netlist, operations)
    aliases = {register_name(flop): FLAG}
    check_patched(netlist, patched, operations, limit)

    # flag: the whole cone, over every register that feeds it
    flag_cones = Cones(patched, aliases=aliases)
    flag_d = patched.net(flop, "D")
    names = flag_vars + sorted(flag_cones.support(flag_d) - set(flag_vars))
    values, mask = variables(names)
    if flag_cones.evaluate([flag_d], values, mask)[0] != flag_next(values, mask):
        raise PlanError("the patched flag D differs from the RTL's next state")
    say(f"proved: {flop}/D = {COPY} | ({FLAG} & ~(status_write & {CLEAR_BIT})) over {len(names)} "
        f"registers, {mask.bit_length()} assignments")

    # answer: the released D kept as a free variable, so the proof holds for whatever it computes
    answer_cones = Cones(patched, cuts={released_d: RELEASED_D}, aliases=aliases)
    answer_d = patched.net(answer_flop, "D")
    names = answer_vars + sorted(answer_cones.support(answer_d) - set(answer_vars))
    values, mask = variables(names)
    if answer_cones.evaluate([answer_d], values, mask)[0] != answer_next(values, mask):
        raise PlanError("the patched answer_rdata[9] D differs from status_read ? mer_ready : released D")
    say(f"proved: {netlist.db_name(answer_flop)}/D = status_read ? {FLAG} : released D, over "
        f"{len(names)} variables with the released D free, {mask.bit_length()} assignments")

    # the released D is 0 whenever the status is read, so the OR form holds too
    read_rows = satisfying((status_read, decode_mask), DECODE_VARS)
    if not 0 < len(read_rows) <= 64:
        raise PlanError(f"status_read holds on {len(read_rows)} assignments of {len(DECODE_VARS)} registers")
    released_cones = Cones(netlist)
    for fixed in read_rows:
        constant, rest = released_cones.reduce(released_d, fixed)
        if constant is None:
            rest = sorted(rest)
            values, mask = variables(rest)
            leaves = {leaf: 0 for leaf in released_cones.support(released_d)}
            leaves.update({name: mask * bit for name, bit in fixed.items()})
            leaves.update(values)
            constant = 0 if released_cones.evaluate([released_d], leaves, mask)[0] == 0 else 1
        if constant != 0:
            raise PlanError("the released answer_rdata[9] D is not 0 in a status read")
    say(f"proved: the released D is 0 on the {len(read_rows)} assignment(s) of a status read "
        f"({len(released_cones.support(released_d))} leaves in its cone), so the new D is also released D | "
        f"(status_read & {FLAG})")

    cross_check(options, library, lef, say)

    # TAPPED NETS
    say(f"tapped nets (fanout = sink pins, limit {limit}):")
    touched = sorted({op[3] for op in operations if op[0] == "conn"} - set(new_nets) - {flop_q})
    tapped = [net for net in touched if net in netlist.driver]
    for net in tapped:
        say("  " + net_line(netlist, net, patched.fanout(net) - netlist.fanout(net), limit) +
            f"  {net_distance(design, lef, netlist, net, site):.0f} um from {chosen['name']}")
    say(f"  {FLAG} on {netlist.db_name(flop_q)}: fanout {netlist.fanout(flop_q)}, after the patch "
        f"{patched.fanout(flop_q)}")
    for net in new_nets:
        inst, pin = patched.driver[net]
        say(f"  new {net}: {inst}/{pin} to {', '.join(f'{i}/{p}' for i, p in patched.sinks[net])}")
    tie_nets = sorted({netlist.net(op[1], op[2]) for op in operations if op[0] == "cut" and op[1] != answer_flop})
    say(f"tie nets losing pins: {', '.join(tie_nets)}")
    for net in tapped + [flop_q]:
        pins = design["nets"].get(netlist.db_name(net))
        if pins is None or len(pins) != netlist.fanout(net) + 1:
            raise PlanError(f"net {netlist.db_name(net)} has {len(pins) if pins else 0} pins in the DEF, "
                            f"{netlist.fanout(net) + 1} in the netlist")

    # SIZE AND ROUTING
    counts = {}
    for label, path in (("release 1.1", options.synth_base), ("release 1.2", options.synth)):
        counts[label] = cell_counts(path, library, lef["pins"])
        tool = tool_counts(os.path.join(os.path.dirname(path), "synth_counts.txt"))
        mine = counts[label]
        if (mine["cells"] + mine["macros"], mine["logic"], mine["buffers"], mine["ties"], mine["macros"]) != \
                (tool["cells_all"], tool["cells_logic"], tool["buffers"], tool["ties"], tool["macros"]):
            raise PlanError(f"{path}: counted {dict(mine)}, the synthesis counted {tool}")
        say(f"{label} synthesized top {path}: {mine['cells']} cells, {mine['logic']} logic cells, "
            f"{mine['buffers']} buffers, {mine['ties']} ties, {mine['macros']} macros")
    say(f"resynthesis of the change: {counts['release 1.2']['cells'] - counts['release 1.1']['cells']:+d} cells, "
        f"{counts['release 1.2']['logic'] - counts['release 1.1']['logic']:+d} logic cells")
    rerouted = len(new_nets) + 1 + len(tapped) + len(tie_nets)
    say(f"nets to reroute: {len(new_nets)} new, the flag's net, {len(tapped)} tapped, {len(tie_nets)} tie nets, "
        f"{rerouted} in all, {math.ceil(rerouted * 1.25)} with a quarter more for neighbours")

    # PLAN FILE
    write_plan(options.out, netlist, operations, chosen, design)
    say(f"plan written to {options.out}")
    return say


def write_plan(path, netlist, operations, chosen, design):
    order = {"net": 0, "cut": 1, "conn": 2}
    lines = [
        "# Metal-only change for STATUS.MER_READY on the spare top, written by flow/metal/plan.py",
        "# Tab-separated, in the layout database's names, new nets first and cuts ahead of joins:",
        "#   net <name>                   new net",
        "#   cut <instance> <pin>         pin leaves its net (a tie net or the released D net)",
        "#   conn <instance> <pin> <net>  pin joins a net",
        f"# cluster {chosen['name']}, flops clocked by {chosen['clock']} from {chosen['driver']}"]
    lines += [f"# spare {netlist.db_name(op[1])} {op[2]}" for op in operations if op[0] == "use"]
    for operation in sorted((op for op in operations if op[0] in order), key=lambda op: order[op[0]]):
        kind, words = operation[0], list(operation[1:])
        if kind in ("cut", "conn"):
            words[0] = netlist.db_name(words[0])
            if words[0] not in design["components"]:
                raise PlanError(f"{words[0]} is not in the DEF")
        if kind == "conn":
            words[2] = netlist.db_name(words[2])
        lines.append("\t".join([kind] + words))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def apply(netlist, operations):
    patched = copy.copy(netlist)
    patched.insts = dict(netlist.insts)

    def pins_of(inst):
        master, pins = patched.insts[inst]
        if pins is netlist.insts[inst][1]:
            pins = dict(pins)
            patched.insts[inst] = (master, pins)
        return pins

    for operation in operations:
        if operation[0] == "net":
            if operation[1] in netlist.driver or operation[1] in netlist.sinks:
                raise PlanError(f"net {operation[1]} exists already")
        elif operation[0] == "cut":
            inst, pin = operation[1:]
            if pin not in pins_of(inst):
                raise PlanError(f"{inst}/{pin} is on no net to cut")
            del pins_of(inst)[pin]
        elif operation[0] == "conn":
            inst, pin, net = operation[1:]
            if pin in pins_of(inst):
                raise PlanError(f"{inst}/{pin} is joined twice")
            pins_of(inst)[pin] = net
    patched.index()
    return patched


def check_patched(netlist, patched, operations, limit):
    cuts = {(op[1], op[2]) for op in operations if op[0] == "cut"}
    joins = {(op[1], op[2]) for op in operations if op[0] == "conn"}
    if cuts - joins:
        raise PlanError(f"pins cut and left open: {sorted(cuts - joins)}")
    nets = {op[3] for op in operations if op[0] == "conn"}
    for net in nets:
        if net not in patched.driver:
            raise PlanError(f"net {net} has no driver after the patch")
        if not patched.sinks.get(net):
            raise PlanError(f"net {net} drives nothing after the patch")
        if patched.fanout(net) > limit:
            raise PlanError(f"net {net} has {patched.fanout(net)} sinks after the patch, more than {limit}")
    for inst in {op[1] for op in operations if op[0] == "use"}:
        master, pins = patched.insts[inst]
        for pin, direction in patched.library[master]["pins"].items():
            if direction == "input" and pin not in pins:
                raise PlanError(f"{inst}/{pin} is on no net after the patch")


# Targets against the resynthesized patched top: its flag flop, and its answer flop in a status read
def cross_check(options, library, lef, say):
    synth = Netlist(options.synth, library, lef["pins"])
    register_map = registers(synth)
    for name in (FLAG, ANSWER):
        if name not in register_map:
            raise PlanError(f"no flop of {name} in {options.synth}")
    cones = Cones(synth)
    flag_d = synth.net(register_map[FLAG], "D")
    names = DECODE_VARS + [REQUEST_WRITE, CLEAR_BIT, COPY, FLAG]
    if cones.support(flag_d) - set(names):
        raise PlanError(f"{options.synth}: {FLAG} D depends on {sorted(cones.support(flag_d) - set(names))}")
    values, mask = variables(names)
    if cones.evaluate([flag_d], values, mask)[0] != flag_next(values, mask):
        raise PlanError(f"{options.synth}: {FLAG} D differs from the planned next state")
    answer_d = synth.net(register_map[ANSWER], "D")
    decode_values, decode_mask = variables(DECODE_VARS)
    rows = satisfying((decode(decode_values, decode_mask)["status_read"], decode_mask), DECODE_VARS)
    for fixed in rows:
        constant, rest = cones.reduce(answer_d, fixed)
        if constant is not None or rest != {FLAG}:
            raise PlanError(f"{options.synth}: {ANSWER} D in a status read is not {FLAG} alone")
        values, mask = variables([FLAG])
        leaves = {leaf: 0 for leaf in cones.support(answer_d)}
        leaves.update({name: mask * bit for name, bit in fixed.items()})
        leaves.update(values)
        if cones.evaluate([answer_d], leaves, mask)[0] != values[FLAG]:
            raise PlanError(f"{options.synth}: {ANSWER} D in a status read is not {FLAG}")
    say(f"cross-check on {options.synth}: its {FLAG} D equals the planned next state, and its {ANSWER} D "
        f"is {FLAG} in a status read")


if __name__ == "__main__":
    sys.exit(main())
