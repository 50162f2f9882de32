#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

BENCH_LIST = "tests/scan_shift/files.f"
CHAINS = 8
TIMEOUT_S = 300
WINDOW = 48
DUMPS = 4

# Each fault is made from the given netlists and must show on its chains: wrong bits for the first two,
# cells out of place for the third
SWAP = {"links": ((7, 100), (3, 300)), "chains": (3, 7)}
STUCK = {"segment": (7, 200), "chains": (7,)}
REORDER = {"segment": (5, 200), "chains": (5,)}


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# CHAIN DEFINITIONS
# Segments as {index: (length, [cells])}, and the lane instances the top chains run through
def read_chains(path):
    segments = {}
    lanes = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("segment"):
                current = int(words[1])
                segments[current] = (int(words[2]), [])
            elif line.startswith("  ") and current is not None and words:
                segments[current][1].append(words[0])
            match = re.match(r"# chain (\d+): top segment \d+ \((\d+)\), then segment \d+ of (.*), (\d+) flops", line)
            if match:
                lanes[int(match.group(1))] = (match.group(3).split(), int(match.group(4)))
    for index, (length, cells) in segments.items():
        if length != len(cells):
            fail(f"{path}: segment {index} is {length} long but lists {len(cells)} cells")
    if sorted(segments) != list(range(CHAINS)):
        fail(f"{path}: segments {sorted(segments)}, 0 to {CHAINS - 1} expected")
    return segments, lanes


def chain_lengths(top_chains, lane_chains):
    top, lanes = read_chains(top_chains)
    lane, _ = read_chains(lane_chains)
    if sorted(lanes) != list(range(CHAINS)):
        fail(f"{top_chains} has no chain summary for every chain")
    lengths = []
    for i in range(CHAINS):
        names, total = lanes[i]
        length = top[i][0] + len(names) * lane[i][0]
        if length != total:
            fail(f"chain {i}: {top_chains} gives {total} flops, its segments and {lane_chains} give {length}")
        lengths.append(length)
    return lengths, top, lane, lanes[0][0]


# Cell names in the chain files escape brackets; the netlist writes them as escaped identifiers
def netlist_name(name):
    return "\\" + name.replace("\\", "") + " "


# The netlist escapes a name only where it needs it, so a plain one (a spare flop) is also searched bare
def find_instance(text, cell):
    match = re.search(re.escape(netlist_name(cell)) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        bare = cell.replace("\\", "")
        match = re.search(r"(?<=\s)" + re.escape(bare) + r"\s*\((.*?)\);", text, re.S)
    return match


# FAULTS
# Gives each named cell the scan data net of another, in one pass over the netlist text
def rewire(lane_netlist, cells):
    with open(lane_netlist) as handle:
        text = handle.read()
    spans = {}
    for cell in cells:
        name = netlist_name(cell)
        match = find_instance(text, cell)
        pin = match and re.search(r"\.SCD\(([^()]*)\)", match.group(1))
        if not pin:
            fail(f"no scan data pin of {name.strip()} in {lane_netlist}")
        start = match.start(1) + pin.start(1)
        spans[cell] = (start, start + len(pin.group(1)), pin.group(1))
    return text, spans


def write_rewired(text, spans, nets, path):
    for cell in sorted(spans, key=lambda cell: -spans[cell][0]):
        start, end, _ = spans[cell]
        text = text[:start] + nets[cell] + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    return path


def swap_links(lane_netlist, lane, folder):
    a, b = (lane[segment][1][position] for segment, position in SWAP["links"])
    text, spans = rewire(lane_netlist, (a, b))
    print(f"fault: scan data of {netlist_name(a).strip()} and {netlist_name(b).strip()} swapped "
          f"in a copy of the lane netlist")
    return write_rewired(text, spans, {a: spans[b][2], b: spans[a][2]}, os.path.join(folder, "pgt_lane.swapped.v"))


# Cells p and p + 1 of a segment change places: p + 1 takes the data of p - 1, p that of p + 1, and p + 2 that of p
def reorder_cells(lane_netlist, lane, folder):
    segment, position = REORDER["segment"]
    first, second, after = lane[segment][1][position:position + 3]
    text, spans = rewire(lane_netlist, (first, second, after))
    nets = {second: spans[first][2], first: spans[after][2], after: spans[second][2]}
    print(f"fault: cells {position} and {position + 1} of lane segment {segment} change places "
          f"in a copy of the lane netlist")
    return write_rewired(text, spans, nets, os.path.join(folder, "pgt_lane.reordered.v"))


# The cell's output net is taken over by a tie cell, and its own output is left open
def stuck_cell(top_netlist, top, folder):
    segment, position = STUCK["segment"]
    name = netlist_name(top[segment][1][position])
    with open(top_netlist) as handle:
        text = handle.read()
    match = find_instance(text, top[segment][1][position])
    pin = match and re.search(r"\.Q\(([^()]*)\)", match.group(1))
    if not pin or "endmodule" not in text:
        fail(f"no output pin of {name.strip()} in {top_netlist}")
    start = match.start(1) + pin.start(1)
    net = pin.group(1).strip() + " "
    text = text[:start] + "scan_fault_open" + text[start + len(pin.group(1)):]
    end = text.rindex("endmodule")
    text = text[:end] + f" wire scan_fault_open;\n sg13g2_tiehi scan_fault_tie (.L_HI({net}));\n" + text[end:]
    path = os.path.join(folder, "pgt_top.stuck.v")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"fault: output of {name.strip()}, cell {position} of top segment {segment}, tied to 1 in a copy "
          f"of the top netlist")
    return path


# CELL ORDER
# The bench writes Q of every scan cell in chain order, so the chain files can be checked cell by cell
def write_cells(top, lane, lanes, folder):
    lines = ["task automatic dump_cells(input integer file);"]
    for c in range(CHAINS):
        lines.append(f'  $fwrite(file, "cells {c} ");')
        names = [f"dut.{netlist_name(cell)}" for cell in top[c][1]]
        for instance in lanes:
            names += [f"dut.{instance}.{netlist_name(cell)}" for cell in lane[c][1]]
        for start in range(0, len(names), 64):
            lines.append('  $fwrite(file, "%b", {' + ", ".join(f"{name}.Q" for name in names[start:start + 64]) + "});")
        lines.append('  $fwrite(file, "\\n");')
    lines.append("endtask")
    with open(os.path.join(folder, "scan_cells.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def cell_names(top, lane, lanes, c):
    names = [cell for cell in top[c][1]]
    for instance in lanes:
        names += [f"{instance}.{cell}" for cell in lane[c][1]]
    return names


# TRACE
def read_trace(path):
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    cells = {}
    phase = -1
    dump = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "phase":
                phase = int(words[1])
            elif words[0] == "dump":
                dump = int(words[1])
            elif words[0] == "cells":
                cells[(dump, int(words[1]))] = words[2] if len(words) > 2 else ""
            elif phase == 0:
                target = inputs if words[0] == "i" else outputs
                for c in range(CHAINS):
                    target[c].append(words[2][CHAINS - 1 - c])
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs], cells


# Finds for every scan_out which scan_in it repeats and after how many shifts, in the first data phase
def sources(inputs, outputs):
    found = []
    for c in range(CHAINS):
        window = outputs[c][-WINDOW:]
        first = len(outputs[c]) - WINDOW + 1
        matches = []
        if len(window) == WINDOW and re.fullmatch("[01]+", window):
            for s in range(CHAINS):
                start = inputs[s].find(window)
                while start >= 0:
                    if first - (start + 1) > 0:
                        matches.append((s, first - (start + 1)))
                    start = inputs[s].find(window, start + 1)
        found.append(matches)
    return found


# RUN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command with {files}, {top} and {args}")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--fault", choices=("swapped-links", "reordered-cells", "stuck-cell"),
                        help="expect the check to fail on it")
    options = parser.parse_args()

    os.environ.setdefault("PDK_ROOT", "/opt/pdk")
    for path in (options.top_netlist, options.lane_netlist, options.top_chains, options.lane_chains, BENCH_LIST):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    simulator = shlex.split(options.sim)[0] if options.sim.strip() else ""
    if not shutil.which(simulator):
        fail(f"simulator '{simulator}' not found")

    name = options.fault or "clean"
    folder = os.path.join(options.out, name)
    os.makedirs(folder, exist_ok=True)
    lengths, top, lane, lanes = chain_lengths(options.top_chains, options.lane_chains)
    cells_at = max(lengths) + 20
    write_cells(top, lane, lanes, folder)

    lane_netlist = options.lane_netlist
    top_netlist = options.top_netlist
    if options.fault == "swapped-links":
        lane_netlist = swap_links(options.lane_netlist, lane, folder)
    elif options.fault == "reordered-cells":
        lane_netlist = reorder_cells(options.lane_netlist, lane, folder)
    elif options.fault == "stuck-cell":
        top_netlist = stuck_cell(options.top_netlist, top, folder)

    # FILE LIST
    # Kit models and bench from the test folder, the lane netlist ahead of the top that instantiates it
    file_list = os.path.join(folder, "files.f")
    lines = []
    with open(BENCH_LIST) as handle:
        for line in handle.read().splitlines():
            line = line.replace("${PDK_ROOT}", os.environ["PDK_ROOT"])
            path = line.split()[-1]
            if not line.startswith("+") and not os.path.isfile(path):
                fail(f"missing {path}")
            lines.append(line)
    bench = lines.pop()
    lines += [f"+incdir+{folder}", lane_netlist, top_netlist, bench]
    with open(file_list, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    trace = os.path.join(folder, "shift.trace")
    if os.path.exists(trace):
        os.remove(trace)
    args = " ".join(f"+length{i}={length}" for i, length in enumerate(lengths)) + f" +trace={trace} +cells_at={cells_at}"
    command = options.sim.replace("{files}", file_list).replace("{top}", "scan_shift_tb").replace("{args}", args)
    with open(os.path.join(folder, "command"), "w") as handle:
        handle.write(command + "\n")

    log = os.path.join(folder, "shift.log")
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    seconds = time.time() - start
    with open(log) as handle:
        text = handle.read()

    # RESULT
    passed = status == 0 and re.search(r"^SCAN SHIFT PASS", text, re.M) and "SCAN SHIFT FAIL" not in text
    messages = [line.strip() for line in text.splitlines() if re.match(r"\s*\d+\.\d+ ns  ", line)]
    summary = [line for line in text.splitlines()
               if re.match(r"(\d+ shift phases|shift edges:|test_se rose|chain \d+: length)", line)]
    wrong = {}
    for line in summary:
        match = re.match(r"chain (\d+): length \d+, (\d+) bits checked, (\d+) wrong", line)
        if match:
            wrong[int(match.group(1))] = int(match.group(3))

    seen = []
    misplaced = {}
    misplaced_cells = {}
    if os.path.isfile(trace):
        inputs, outputs, cells = read_trace(trace)
        for c in range(CHAINS):
            names = cell_names(top, lane, lanes, c)
            wrong_cells = set()
            for shift in range(cells_at, cells_at + DUMPS):
                values = cells.get((shift, c), "")
                if len(values) != len(names) or len(inputs[c]) < shift:
                    messages.append(f"chain {c}: {len(values)} cell values written after shift {shift}, "
                                    f"{len(names)} cells in the chain files")
                    wrong_cells.add(-1)
                    continue
                # after top shift n of the phase, cell p holds the scan_in bit of shift n - p
                wrong_cells |= {p for p in range(len(names)) if values[p] != inputs[c][shift - 1 - p]}
            misplaced_cells[c] = wrong_cells
            wrong_cells = sorted(wrong_cells)
            misplaced[c] = len(wrong_cells)
            if wrong_cells:
                passed = False
                messages.append(f"chain {c}: {len(wrong_cells)} cells do not hold the bit of their place, first "
                                + ", ".join(f"{p + 1} {names[p]}" for p in wrong_cells[:2] if p >= 0))
        for c, matches in enumerate(sources(inputs, outputs)):
            own = [d for s, d in matches if s == c]
            seen.append(own[0] if len(own) == 1 and len(matches) == 1 else None)
            if seen[-1] != lengths[c]:
                passed = False
                where = ", ".join(f"scan_in[{s}] after {d} shifts" for s, d in matches) or "no scan_in"
                messages.append(f"scan_out[{c}] repeats {where}, chain length {lengths[c]}")
    else:
        passed = False
        messages.append(f"no trace {trace}")

    report = [f"  {line}" for line in summary]
    report.append("  cells in place after shifts %d to %d: " % (cells_at, cells_at + DUMPS - 1)
                  + " ".join("-" if c not in misplaced else str(len(cell_names(top, lane, lanes, c)) - misplaced[c])
                             for c in range(CHAINS)))
    report.append("  chain lengths seen: " + " ".join("-" if d is None else str(d) for d in seen))
    report.append("  chain lengths from the chain files: " + " ".join(str(length) for length in lengths))

    if options.fault:
        if options.fault == "reordered-cells":
            # the two cells in the first lane must be among those out of place
            chains = REORDER["chains"]
            segment, position = REORDER["segment"]
            places = {top[segment][0] + position, top[segment][0] + position + 1}
            shown = places <= misplaced_cells.get(segment, set())
            found = [f"chain {c} {misplaced.get(c)} cells out of place" for c in chains]
        else:
            chains = SWAP["chains"] if options.fault == "swapped-links" else STUCK["chains"]
            shown = all(wrong.get(c, 0) > 0 for c in chains) and status not in (0, "timeout")
            found = [f"chain {c} {wrong.get(c)} wrong bits" for c in chains]
            # Swapped links between segments of equal length, crossed in each of the four lanes, leave
            # every chain as long as before, so scan_out can stay right; the cells out of place show it.
            if options.fault == "swapped-links" and not shown:
                shown = all(misplaced.get(c, 0) > 0 for c in chains)
                found = [f"chain {c} {wrong.get(c)} wrong bits, {misplaced.get(c)} cells out of place" for c in chains]
        if not passed and status != "timeout" and shown:
            print(f"scan shift check failed as expected with the {options.fault} fault ({seconds:.1f} s): "
                  + ", ".join(found))
            for line in [line for line in messages if line.startswith(("scan_out", "chain"))][:4]:
                print("  " + line)
            return 0
        print(f"SCAN SHIFT FAIL: the {options.fault} fault was not detected on chains {chains} "
              f"(exit {status}), see {log}")
        return 1

    if passed:
        print(f"SCAN SHIFT PASS: {len(lengths)} chains ({seconds:.1f} s)")
        print("\n".join(report))
        return 0
    print(f"SCAN SHIFT FAIL: exit {status} after {seconds:.1f} s, see {log}")
    found = [line for line in messages if not re.match(r"\d+\.\d+ ns", line)]
    for line in found + [line for line in messages if line not in found][:12]:
        print("  " + line)
    print("\n".join(report))
    return 1


if __name__ == "__main__":
    sys.exit(main())
