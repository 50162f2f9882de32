#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

BENCH_LIST = "tests/stagger/files.f"
CLOCK_CTRL = "rtl/top/pgt_clock_ctrl.v"
SYNC = "pgt_sync.v"
ROOT_GATES = ("u_top_gate", "u_lane0_gate", "u_lane1_gate", "u_lane2_gate", "u_lane3_gate")
SCAN_ENABLE_NETS = ("test_se", "scan_enable")

# Each mutant is a text change of the clock control, or of the file named first, and the failures the
# check must report for it
MUTANTS = {
    "root_test_enable": ([(".test_enable (1'b0)", ".test_enable (scan_enable)")],
                         ["root gate u_top_gate has its test enable on scan_enable", "not tied low"]),
    "short_guard": ([("guard_count <= 3'd4;", "guard_count <= 3'd2;")],
                    ["inside the scan enable guard"]),
    "slot_order": ([("{stagger[4], stagger[0], stagger[1], stagger[2], stagger[3]}",
                     "{stagger[4], stagger[3], stagger[2], stagger[1], stagger[0]}")],
                   ["shift edge pulses"]),
    "raw_test_se": ([("(test_se_synced ^ scan_enable)", "(test_se ^ scan_enable)"),
                     ("scan_enable <= test_se_synced;", "scan_enable <= test_se;")],
                    ["the test_se port of pgt_clock_ctrl reaches", "edges after the edge that took test_se"]),
    "one_stage_sync": (SYNC, [("assign q = second_stage;", "assign q = first_stage;")],
                       ["feeds more than the next stage", "edges after the edge that took test_se"]),
}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise SystemExit(f"STAGGER FAIL: unbalanced parentheses at {text[start:start + 60]!r}")


# Instances of a module as (name, {pin: net}) pairs, with nested parentheses in the connections
def instances(text, module):
    text = strip_comments(text)
    found = []
    for match in re.finditer(r"\b%s\s+" % module, text):
        position = match.end()
        if text.startswith("#", position):
            position = balanced(text, text.index("(", position)) + 1
        name = re.match(r"\s*(\w+)\s*\(", text[position:])
        if not name:
            continue
        start = position + name.end() - 1
        body = text[start + 1:balanced(text, start)]
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", body):
            end = balanced(body, pin.end() - 1)
            pins[pin.group(1)] = " ".join(body[pin.end():end].split())
        found.append((name.group(1), pins))
    return found


# STRUCTURE
# Root gates tie their test enable low, every other gate has it on the scan enable, and the raw test_se
# port reaches only the clock control, and there only the first stage of its synchronizer.
def check_structure(rtl_files, clock_ctrl):
    faults = []
    fine_gates = 0
    for path in [clock_ctrl] + [path for path in rtl_files if os.path.basename(path) != os.path.basename(clock_ctrl)]:
        with open(path) as handle:
            text = handle.read()
        gates = instances(text, "pgt_clock_gate")
        written = len(re.findall(r"\bpgt_clock_gate\s+(?:#|\w+\s*\()", strip_comments(text)))
        if len(gates) != written:
            faults.append(f"read {len(gates)} of the {written} clock gate instances in {path}")

        if path == clock_ctrl:
            names = sorted(name for name, _ in gates)
            if names != sorted(ROOT_GATES):
                faults.append(f"root gates in {path} are {names}, expected {sorted(ROOT_GATES)}")
            for name, pins in gates:
                if pins.get("test_enable") != "1'b0":
                    faults.append(f"root gate {name} has its test enable on {pins.get('test_enable')}")
            continue

        fine_gates += len(gates)
        for name, pins in gates:
            if pins.get("test_enable") not in SCAN_ENABLE_NETS:
                faults.append(f"gate {name} in {path} has its test enable on {pins.get('test_enable')}")

        if os.path.basename(path) == "pgt_top.v":
            users = re.findall(r"\.(\w+)\s*\(\s*test_se\s*\)", strip_comments(text))
            control = dict(instances(text, "pgt_clock_ctrl"))
            if users != ["test_se"] or control.get("u_clock_ctrl", {}).get("test_se") != "test_se":
                faults.append(f"the test_se port of pgt_top feeds {users}, only u_clock_ctrl.test_se expected")

    syncs = [path for path in rtl_files if os.path.basename(path) == SYNC]
    faults += check_raw_test_se(clock_ctrl, syncs[0] if len(syncs) == 1 else None)
    return faults, fine_gates


# RAW TEST_SE
# The port is asynchronous to clk, so it may reach one flop alone: the first stage of a pgt_sync on clk.
def module_body(text):
    header = re.search(r"\bmodule\s+\w+\s*", text)
    if not header:
        return None
    position = header.end()
    if text.startswith("#", position):
        position = balanced(text, text.index("(", position)) + 1
    return text[balanced(text, text.index("(", position)) + 1:]


def check_raw_test_se(clock_ctrl, sync_path):
    faults = []
    with open(clock_ctrl) as handle:
        body = module_body(strip_comments(handle.read()))
    if body is None:
        return [f"no module in {clock_ctrl}"]
    syncs = [name for name, pins in instances(body, "pgt_sync")
             if pins.get("d") == "test_se" and pins.get("clk") == "clk"]
    uses = len(re.findall(r"\btest_se\b", body))
    if len(syncs) != 1 or uses != 1:
        faults.append(f"the test_se port of pgt_clock_ctrl reaches {uses} places, {len(syncs)} of them "
                      f"the d input of a pgt_sync on clk; that input alone expected")

    if sync_path is None:
        return faults + [f"not one {SYNC} in the RTL under check"]
    with open(sync_path) as handle:
        body = module_body(strip_comments(handle.read()))
    if body is None:
        return faults + [f"no module in {sync_path}"]
    takes = re.findall(r"(\w+)\s*<=\s*d\s*;", body)
    if len(takes) != 1 or len(re.findall(r"\bd\b", body)) != 1:
        return faults + [f"the d input of pgt_sync in {sync_path} reaches more than one flop"]
    first = takes[0]
    reads = [match for match in re.finditer(r"\b%s\b" % first, body)
             if not re.match(r"\s*<=", body[match.end():])
             and not re.search(r"\breg\b[^;]*$", body[:match.start()])]
    if len(reads) != 1 or not re.search(r"\w+\s*<=\s*%s\s*;" % first, body):
        faults.append(f"the first stage {first} of pgt_sync in {sync_path} feeds more than the next stage")
    return faults


# SIMULATION
def simulate(sim, file_list, log, args=""):
    command = sim.replace("{files}", file_list).replace("{top}", "stagger_tb").replace("{args}", args)
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=120).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    with open(log) as handle:
        text = handle.read()
    return status, text, time.time() - start


# The bench list names the design's files as in the repository. They are taken from the RTL under check.
def write_list(path, rtl_files, clock_ctrl):
    with open(BENCH_LIST) as handle:
        lines = handle.read().splitlines()
    if CLOCK_CTRL not in lines:
        raise SystemExit(f"STAGGER FAIL: {CLOCK_CTRL} not in {BENCH_LIST}")
    sources = {os.path.basename(path): path for path in rtl_files}
    for index, line in enumerate(lines):
        if line == CLOCK_CTRL:
            lines[index] = clock_ctrl
        elif line.startswith("rtl/"):
            if os.path.basename(line) not in sources:
                raise SystemExit(f"STAGGER FAIL: {line} of {BENCH_LIST} is not in the RTL under check")
            lines[index] = sources[os.path.basename(line)]
    for line in lines:
        name = line.split()[-1].replace("${PDK_ROOT}", os.environ["PDK_ROOT"])
        if not line.startswith("+") and not os.path.isfile(name):
            raise SystemExit(f"STAGGER FAIL: missing {name}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_check(sim, out, rtl_files, clock_ctrl, name):
    file_list = os.path.join(out, f"{name}.f")
    write_list(file_list, rtl_files, clock_ctrl)
    faults, fine_gates = check_structure(rtl_files, clock_ctrl)
    status, text, seconds = simulate(sim, file_list, os.path.join(out, f"{name}.log"))
    messages = faults + [line.strip() for line in text.splitlines()
                         if re.match(r"\s+\d+\.\d+ ns  ", line) or "STAGGER" in line or "ERROR" in line]
    passed = not faults and status == 0 and re.search(r"^STAGGER PASS", text, re.M) \
        and not re.search(r"STAGGER FAIL", text)
    summary = re.search(r"^\d+ shift phases.*$", text, re.M)
    return passed, messages, summary.group(0) if summary else "no summary", status, seconds, fine_gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command with {files}, {top} and {args}")
    parser.add_argument("--out", default="build/checks/stagger")
    parser.add_argument("--mutants", action="store_true", help="expect every mutant of the clock control to fail")
    parser.add_argument("--clock-ctrl", help="another copy of the clock control to check")
    parser.add_argument("--rtl", help="the RTL files under check, separated by spaces (design.json's list by default)")
    options = parser.parse_args()

    os.environ.setdefault("PDK_ROOT", "/opt/pdk")
    os.makedirs(options.out, exist_ok=True)
    if options.rtl:
        rtl_files = options.rtl.split()
    else:
        with open("design.json") as handle:
            rtl_files = json.load(handle)["files"]
    controls = [path for path in rtl_files if os.path.basename(path) == os.path.basename(CLOCK_CTRL)]
    if len(controls) != 1:
        print(f"STAGGER FAIL: {len(controls)} copies of {os.path.basename(CLOCK_CTRL)} in the RTL under check")
        return 1
    clock_ctrl = options.clock_ctrl or controls[0]

    if not options.mutants:
        passed, messages, summary, status, seconds, fine_gates = run_check(
            options.sim, options.out, rtl_files, clock_ctrl, "rtl")
        if passed:
            print(f"STAGGER PASS: five root gates tied low, {fine_gates} fine-grain gate instances on the scan enable, "
                  f"{summary} ({seconds:.1f} s)")
            return 0
        print(f"STAGGER FAIL: exit {status}, {summary}, see {options.out}/rtl.log")
        for line in messages[:25]:
            print("  " + line)
        return 1

    undetected = []
    for name, spec in MUTANTS.items():
        target, changes, expected = spec if len(spec) == 3 else (os.path.basename(CLOCK_CTRL),) + spec
        folder = os.path.join(options.out, "mutants", name)
        os.makedirs(folder, exist_ok=True)
        sources = [clock_ctrl] if target == os.path.basename(CLOCK_CTRL) else \
            [path for path in rtl_files if os.path.basename(path) == target]
        if len(sources) != 1:
            print(f"STAGGER FAIL: mutant {name} cannot be made, {len(sources)} copies of {target}")
            return 1
        mutant = os.path.join(folder, target)
        with open(sources[0]) as handle:
            text = handle.read()
        for old, new in changes:
            if old not in text:
                print(f"STAGGER FAIL: mutant {name} cannot be made, '{old}' is not in {sources[0]}")
                return 1
            text = text.replace(old, new)
        with open(mutant, "w") as handle:
            handle.write(text)
        if target == os.path.basename(CLOCK_CTRL):
            mutant_files, mutant_control = rtl_files, mutant
        else:
            mutant_files = [mutant if path == sources[0] else path for path in rtl_files]
            mutant_control = clock_ctrl
        passed, messages, summary, status, seconds, _ = run_check(options.sim, folder, mutant_files,
                                                                   mutant_control, name)
        seen = [text for text in expected if any(text in line for line in messages)]
        if passed or len(seen) != len(expected):
            undetected.append(name)
            print(f"mutant {name} not detected: exit {status}, expected {expected}, see {folder}")
        else:
            first = next(line for line in messages if expected[0] in line)
            print(f"mutant {name} failed as expected ({seconds:.1f} s): {first}")
    if undetected:
        print(f"STAGGER FAIL: {len(undetected)} of {len(MUTANTS)} mutants not detected")
        return 1
    print(f"the stagger check failed on all {len(MUTANTS)} mutants")
    return 0


if __name__ == "__main__":
    sys.exit(main())
