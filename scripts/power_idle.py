#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

BENCH_LIST = "tests/power/files.f"
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
TIMEOUT_S = 600
MIN_PINS_PCT = 95.0
RUNS = {"workload": [], "idle": [], "shift": ["+window_cycles=2500"]}
GROUPS = ["sequential", "combinational", "clock", "macro", "pad"]


def fail(message, check="POWER ACTIVITY"):
    print(f"{check} FAIL: {message}")
    sys.exit(1)


# NETLIST PINS
# Every net of a module with the pins on it, as OpenSTA names them (instance/pin)
TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bdh][0-9a-fA-FxzXZ_]+|\d+|\S")


def sta_name(name):
    if not name.startswith("\\"):
        return name
    return re.sub(r"([\[\]/\\])", r"\\\1", name[1:])


def module_pins(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        fail(f"no module {module} in {netlist}")
    end = text.index("endmodule", start.end())
    pins = {}
    for statement in text[start.end():end].split(";"):
        words = statement.split(None, 1)
        if len(words) < 2 or words[0] in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        tokens = TOKEN.findall(words[1])
        if "(" not in tokens:
            continue
        instance = sta_name(tokens[0])
        i = tokens.index("(") + 1
        while i < len(tokens):
            if tokens[i] != ".":
                i += 1
                continue
            pin = tokens[i + 1]
            i += 3
            nets = []
            depth = 0
            while i < len(tokens) and not (tokens[i] == ")" and depth == 0):
                if tokens[i] == "{":
                    depth += 1
                elif tokens[i] == "}":
                    depth -= 1
                elif tokens[i] != ",":
                    nets.append(tokens[i])
                i += 1
            # a concatenation lists the bits from the most significant down
            for bit, net in enumerate(nets):
                name = f"{pin}[{len(nets) - 1 - bit}]" if len(nets) > 1 else pin
                pins.setdefault(net.rstrip(), []).append(f"{instance}/{name}")
    return pins


def scope_label(scope):
    return "top" if scope == "power_tb/dut" else scope.split("/")[-1]


# VCD PINS
# The simulator dumps nets. OpenSTA reads activity on pins only, so each one-bit net of a scope is
# listed again under the name of every pin on it, with the same identifier. Each scope gets a file
# of its own with the value changes of its identifiers, so that a session reads only what it needs.
# Returns, for each scope, the pins listed and the pins of the netlist.
def split_vcd(raw, folder, run, scopes):
    files = {scope: open(os.path.join(folder, f"{run}.{scope_label(scope)}.vcd"), "wb") for scope in scopes}
    targets = {}
    counts = {}
    with open(raw, "rb") as source:
        preamble = []
        path = []
        bodies = {scope: [] for scope in scopes}
        for line in source:
            words = line.split()
            if words[:1] == [b"$scope"]:
                path.append(words[2].decode())
            elif words[:1] == [b"$upscope"]:
                path.pop()
            elif words[:1] == [b"$var"]:
                scope = "/".join(path)
                if scope in scopes:
                    bodies[scope].append(line)
                    targets.setdefault(words[3], []).append(files[scope])
                    if words[2] == b"1":
                        for pin in scopes[scope].get(words[4].decode(), []):
                            bodies[scope].append(b"$var wire 1 " + words[3] + b" " + pin.encode() + b" $end\n")
            elif words[:1] == [b"$enddefinitions"]:
                break
            elif not path:
                preamble.append(line)

        for scope, handle in files.items():
            handle.writelines(preamble)
            for name in scope.split("/"):
                handle.write(b"$scope module " + name.encode() + b" $end\n")
            handle.writelines(bodies[scope])
            handle.write(b"$upscope $end\n" * len(scope.split("/")))
            handle.write(b"$enddefinitions $end\n")
            listed = {line.split()[4] for line in bodies[scope] if b"/" in line.split()[4]}
            total = {pin for pins in scopes[scope].values() for pin in pins}
            counts[scope] = (len(listed), len(total))

        every = list(files.values())
        for line in source:
            first = line[0]
            if first == 35 or first == 36:
                for handle in every:
                    handle.write(line)
                continue
            key = line.split()[1] if first in (98, 66, 114, 82) else line[1:].rstrip()
            for handle in targets.get(key, ()):
                handle.write(line)
    for handle in files.values():
        handle.close()
    return counts


# WATCHED GATES
# The clock gating cells of the top netlist whose names match the patterns, for the bench to count
def watch_gates(netlist, patterns, folder):
    with open(netlist) as handle:
        text = handle.read()
    names = sorted(name for name in re.findall(r"^\s*sg13g2_\w*lgcp_\d+\s+\\?(\S+)", text, re.M)
                   if any(fnmatch.fnmatch(name, pattern) for pattern in patterns))
    if not names:
        fail(f"no clock gate of {netlist} matches {' '.join(patterns)}")
    clocks = ", ".join(f"dut.\\{name} .GCLK" for name in reversed(names))
    quoted = ", ".join(f'"{name}"' for name in names)
    with open(os.path.join(folder, "watched_gates.svh"), "w") as handle:
        handle.write(f"`define WATCHED_COUNT {len(names)}\n"
                     f"wire [{len(names) - 1}:0] watched_clock = {{{clocks}}};\n"
                     f"string watched_names [0:{len(names) - 1}] = '{{{quoted}}};\n")
    return names


def simulate(options):
    for path in (options.top_netlist, options.lane_netlist, BENCH_LIST):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    simulator = shlex.split(options.sim)[0] if options.sim.strip() else ""
    if not shutil.which(simulator):
        fail(f"simulator '{simulator}' not found")
    os.makedirs(options.out, exist_ok=True)

    # FILE LIST
    # Kit models and bench from the test folder, the lane netlist ahead of the top
    file_list = os.path.join(options.out, f"{options.run}.files.f")
    lines = []
    with open(BENCH_LIST) as handle:
        for line in handle.read().splitlines():
            line = line.replace("${PDK_ROOT}", os.environ.get("PDK_ROOT", "/opt/pdk"))
            path = line.split()[-1]
            if not line.startswith("+") and not os.path.isfile(path):
                fail(f"missing {path}")
            lines.append(line)
    bench = lines.pop()
    # each run has its own include folder, since the three runs start together
    if options.gates:
        include = os.path.join(options.out, f"{options.run}.gates")
        os.makedirs(include, exist_ok=True)
        lines += ["+define+WATCHED_GATES", f"+incdir+{include}"]
        watch_gates(options.top_netlist, options.gates, include)
    lines += [options.lane_netlist, options.top_netlist, bench]
    with open(file_list, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    raw = os.path.join(options.out, f"{options.run}.nets.vcd")
    log = os.path.join(options.out, f"{options.run}.log")
    for name in os.listdir(options.out):
        if name.startswith(f"{options.run}.") and name.endswith(".vcd"):
            os.remove(os.path.join(options.out, name))
    args = " ".join([f"+run={options.run}", f"+vcd={raw}"] + RUNS[options.run] + [f"+{arg}" for arg in options.plusarg])
    command = options.sim.replace("{files}", file_list).replace("{top}", "power_tb").replace("{args}", args)
    with open(os.path.join(options.out, f"{options.run}.command"), "w") as handle:
        handle.write(command + "\n")

    # the pins are read with the simulation, so that both see the same netlists
    scopes = {"power_tb/dut": module_pins(options.top_netlist, "pgt_top")}
    lane = module_pins(options.lane_netlist, "pgt_lane")
    for instance in LANES:
        scopes[f"power_tb/dut/{instance}"] = lane

    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        status = f"time-out after {TIMEOUT_S} s"
    seconds = time.time() - start
    with open(log) as handle:
        text = handle.read()
    if status != 0 or not re.search(r"^POWER BENCH PASS", text, re.M):
        for line in [line for line in text.splitlines() if line.startswith("ERROR")][:8]:
            print("  " + line)
        fail(f"{options.run} simulation: exit {status} after {seconds:.0f} s, see {log}")
    if not os.path.isfile(raw):
        fail(f"{options.run} simulation wrote no {raw}")

    counts = split_vcd(raw, options.out, options.run, scopes)
    os.remove(raw)
    window = re.search(r"^window \S+: .*", text, re.M)
    print(f"{options.run} simulation: {seconds:.0f} s, {window.group(0) if window else 'no window line'}")
    for line in text.splitlines():
        if line.startswith(("root gate edges", "watched gate edges", "dm_ beats")):
            print("  " + line)
    for scope, (listed, total) in counts.items():
        share = 100.0 * listed / total
        print(f"  {scope}: {listed} of {total} pins on dumped nets ({share:.1f}%)")
        if share < MIN_PINS_PCT:
            fail(f"{options.run}: only {share:.1f}% of the pins of {scope} get activity, {MIN_PINS_PCT}% needed")
    return 0


# VERDICT
# power.txt of each level has lines: mode scope group internal switching leakage total (W)
def read_power(path):
    table = {}
    if not os.path.isfile(path):
        fail(f"missing {path}", "IDLE POWER")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 7 and words[2] in GROUPS:
                table[(words[0], words[1], words[2])] = [float(value) for value in words[3:]]
    return table


def cell_power(table, mode, scopes):
    # internal, switching, leakage, total and the clock part, standard cells only
    split = [0.0] * 4
    clock = 0.0
    for scope in scopes:
        for group in GROUPS[:3]:
            values = table.get((mode, scope, group))
            if values is None:
                fail(f"no {group} power of {scope} in the {mode} run", "IDLE POWER")
            split = [a + b for a, b in zip(split, values)]
        clock += table[(mode, scope, "clock")][3]
    return split, clock


def judge(options):
    lane = read_power(options.lane_power)
    top = read_power(options.top_power)
    figures = {}
    for mode in ("workload", "idle"):
        lane_split, lane_clock = cell_power(lane, mode, LANES)
        top_split, top_clock = cell_power(top, mode, ["top"])
        figures[mode] = ([a + b for a, b in zip(lane_split, top_split)], lane_clock + top_clock,
                         lane_split[3], top_split[3])
    if figures["workload"][0][3] <= 0.0:
        fail("no full-load power", "IDLE POWER")
    ratio = 100.0 * figures["idle"][0][3] / figures["workload"][0][3]

    for mode, label in (("workload", "full load"), ("idle", "idle")):
        (internal, switching, leakage, total), clock, lanes, top_total = figures[mode]
        print(f"{label:9s} {total * 1e3:8.3f} mW: internal {internal * 1e3:.3f}, switching {switching * 1e3:.3f}, "
              f"leakage {leakage * 1e3:.4f}, clock network {clock * 1e3:.3f}; four lanes {lanes * 1e3:.3f}, "
              f"top {top_total * 1e3:.3f}")
    verdict = "PASS" if ratio <= options.limit_pct else "FAIL"
    print(f"IDLE POWER {verdict}: idle {figures['idle'][0][3] * 1e3:.3f} mW is {ratio:.2f}% of full load "
          f"{figures['workload'][0][3] * 1e3:.3f} mW, limit {options.limit_pct:g}% "
          "(standard cells, typ_1p20V_25C, estimate)")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("simulate")
    run.add_argument("--run", choices=sorted(RUNS), required=True)
    run.add_argument("--sim", required=True, help="simulator command with {files}, {top} and {args}")
    run.add_argument("--top-netlist", required=True)
    run.add_argument("--lane-netlist", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--gates", action="append", default=[], metavar="PATTERN",
                     help="clock gates of the top netlist that the bench counts and that must stay closed in idle")
    run.add_argument("--plusarg", action="append", default=[], metavar="NAME=VALUE", help="passed to the bench")
    verdict = commands.add_parser("judge")
    verdict.add_argument("--lane-power", required=True)
    verdict.add_argument("--top-power", required=True)
    verdict.add_argument("--limit-pct", type=float, default=15.0)
    options = parser.parse_args()
    if options.command == "simulate":
        return simulate(options)
    return judge(options)


if __name__ == "__main__":
    sys.exit(main())
