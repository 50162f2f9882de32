#!/usr/bin/env python3

import argparse
import re
import sys

CHAINS = 8
PERIOD_NS = 8.333
SLOTS = ["lane3", "lane2", "lane1", "lane0", "top"]
GUARD_EDGES = 5
SCAN_IN_BUDGET_NS = 20.0
SCAN_OUT_BUDGET_NS = 20.0


def fail(message):
    print(f"CHAIN DEFINITIONS FAIL: {message}")
    sys.exit(1)


# CHAIN RECORDS
# The stitch step writes one line a segment, its cells indented below it, and at the top one summary
# line a chain. Any other line stops the script.
def read_records(path):
    segments = {}
    chains = {}
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if line.startswith("segment "):
                if len(words) != 7:
                    fail(f"{path}:{number}: segment line with {len(words)} fields, 7 expected")
                index = int(words[1])
                if index in segments:
                    fail(f"{path}:{number}: segment {index} given twice")
                segments[index] = {"length": int(words[2]), "scan_in": words[3], "scan_out": words[4],
                                   "lockup": words[6], "cells": []}
                current = index
            elif line.startswith("  ") and len(words) == 1 and current is not None:
                segments[current]["cells"].append(words[0].replace("\\", ""))
            elif line.startswith("# chain "):
                match = re.fullmatch(r"# chain (\d+): top segment (\d+) \((\d+)\), then segment (\d+) of (.+), (\d+) flops",
                                     line.strip())
                if not match:
                    fail(f"{path}:{number}: cannot read \"{line.strip()}\"")
                index = int(match.group(1))
                if int(match.group(2)) != index or int(match.group(4)) != index:
                    fail(f"{path}:{number}: chain {index} names other segments")
                chains[index] = {"top_length": int(match.group(3)), "lanes": match.group(5).split(),
                                 "length": int(match.group(6))}
            elif line.startswith("# segment ") or not words:
                continue
            else:
                fail(f"{path}:{number}: cannot read \"{line.rstrip()}\"")

    if sorted(segments) != list(range(CHAINS)):
        fail(f"{path}: segments {sorted(segments)}, 0 to {CHAINS - 1} expected")
    for index, segment in segments.items():
        if segment["length"] != len(segment["cells"]):
            fail(f"{path}: segment {index} is {segment['length']} long but lists {len(segment['cells'])} cells")
        if segment["scan_in"] != f"scan_in[{index}]" or segment["scan_out"] != f"scan_out[{index}]":
            fail(f"{path}: segment {index} runs from {segment['scan_in']} to {segment['scan_out']}")
    return segments, chains


# NETLIST INSTANCES
def read_instances(path):
    names = set()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            match = re.match(r"\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    if not names:
        fail(f"no instances in {path}")
    return names


def check_names(names, instances, netlist):
    missing = [name for name in names if name not in instances]
    if missing:
        fail(f"{len(missing)} chain cells or latches not in {netlist}, first {missing[0]}")


# CHAINS
def build(top, summaries, lane):
    if sorted(summaries) != list(range(CHAINS)):
        fail(f"the top records sum up chains {sorted(summaries)}, 0 to {CHAINS - 1} expected")
    lanes = summaries[0]["lanes"]
    if lanes != [f"u_lane{k}" for k in range(len(lanes))] or len(lanes) != 4:
        fail(f"chains run through {' '.join(lanes)}, u_lane0 to u_lane3 expected")
    chains = []
    for index in range(CHAINS):
        summary = summaries[index]
        if summary["lanes"] != lanes or summary["top_length"] != top[index]["length"]:
            fail(f"chain {index}: the summary does not match top segment {index}")
        parts = [{"group": "top", "instance": "", "length": top[index]["length"],
                  "lockup": top[index]["lockup"], "cells": top[index]["cells"]}]
        for instance in lanes:
            parts.append({"group": instance.replace("u_", ""), "instance": instance,
                          "length": lane[index]["length"], "lockup": f"{instance}/{lane[index]['lockup']}",
                          "cells": [f"{instance}/{cell}" for cell in lane[index]["cells"]]})
        length = sum(part["length"] for part in parts)
        if length != summary["length"]:
            fail(f"chain {index}: its segments hold {length} flops, the top records give {summary['length']}")
        chains.append({"index": index, "length": length, "parts": parts})
    return chains


# OUTPUT
def protocol():
    round_ns = len(SLOTS) * PERIOD_NS
    order = ", ".join(f"{group} {slot + 1}" for slot, group in enumerate(SLOTS))
    return [
        "# PROTOCOL",
        "# Edges are rising clk edges, counted from the first edge after the guard.",
        "test_mode      1 through shift and capture",
        "rst_n          1 (held inactive)",
        "presetn        1 (held inactive)",
        "trst_n         0 (TAP held in reset; its flops are on no chain)",
        f"clk            free-running, {PERIOD_NS} ns",
        f"groups         one group clock edge per clk edge, in slots {order}",
        f"round          {len(SLOTS)} clk edges, {round_ns:.3f} ns; every chain moves one place a round",
        "test_se        asynchronous; the clk edge S after a change takes it into a two-stage synchronizer.",
        "               A rise is registered at S + 2, a fall during shift at the first top edge from S + 2",
        "               on, so rounds are always whole",
        f"guard          {GUARD_EDGES} clk edges without any group clock after every change of the registered",
        "               scan enable, then the first round starts with lane3",
        f"scan_in        taken at the top's edge; change it after that edge and settle it within "
        f"{SCAN_IN_BUDGET_NS:g} ns",
        f"scan_out       valid from {round_ns - SCAN_OUT_BUDGET_NS:.3f} ns after a lane3 edge to the next lane3 edge",
        "capture        after a fall, the guard, then all five groups on every clk edge until test_se is",
        "               registered high again; that edge still captures",
        "load           scan_out before lane3's edge of round k shows the scan_in bit of round k - length",
    ]


def write_definitions(path, chains):
    lines = ["# Scan chains of pgt_top. Generated by scripts/chain_definitions.py from the chain records of",
             "# the stitched layouts (scan_chains.txt of pgt_top and pgt_lane). Do not edit.", ""]
    lines += protocol()
    lines += ["", "# CHAINS",
              "# Segments in shift order from scan_in. Each segment ends in its lockup latch, which is",
              "# transparent while the clock of the segment's group is low."]
    for chain in chains:
        index = chain["index"]
        lines += ["", f"chain {index}", f"  scan_in   scan_in[{index}]", f"  scan_out  scan_out[{index}]",
                  f"  length    {chain['length']}",
                  f"  # segment  {'group':6s} {'slot':5s} {'flops':6s} {'enters at':22s} lockup latch"]
        for place, part in enumerate(chain["parts"], 1):
            entry = f"{part['instance']}/scan_in[{index}]" if part["instance"] else f"scan_in[{index}]"
            slot = SLOTS.index(part["group"]) + 1
            lines.append(f"  segment {place}  {part['group']:6s} {slot:<5d} {part['length']:<6d} {entry:22s} {part['lockup']}")
    lengths = [chain["length"] for chain in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    lines += ["", f"# {CHAINS} chains of {min(lengths)} to {max(lengths)} flops ({spread:.2f}% apart)"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lengths


def write_cells(path, chains):
    lines = ["# Scan cells of pgt_top in shift order, place 1 next to scan_in. Generated by",
             "# scripts/chain_definitions.py from the stitched chain records. Names as in the netlists,",
             "# hierarchy divided by /. Lockup latches are not counted.",
             "# chain place group cell"]
    for chain in chains:
        place = 0
        for part in chain["parts"]:
            for cell in part["cells"]:
                place += 1
                lines.append(f"{chain['index']} {place} {part['group']} {cell}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--top-netlist", help="check every top cell and latch against it")
    parser.add_argument("--lane-netlist", help="check every lane cell and latch against it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", help="also list every scan cell in chain order")
    options = parser.parse_args()

    top, summaries = read_records(options.top_chains)
    lane, lane_summaries = read_records(options.lane_chains)
    if lane_summaries:
        fail(f"{options.lane_chains} sums up chains, which only the top's records do")
    chains = build(top, summaries, lane)

    if options.top_netlist:
        names = [segment["lockup"] for segment in top.values()]
        names += [cell for segment in top.values() for cell in segment["cells"]]
        names += [f"u_lane{k}" for k in range(4)]
        check_names(names, read_instances(options.top_netlist), options.top_netlist)
    if options.lane_netlist:
        names = [segment["lockup"] for segment in lane.values()]
        names += [cell for segment in lane.values() for cell in segment["cells"]]
        check_names(names, read_instances(options.lane_netlist), options.lane_netlist)

    lengths = write_definitions(options.out, chains)
    if options.cells:
        write_cells(options.cells, chains)
    print(f"chain definitions: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(len(chain['parts']) for chain in chains)} segments and lockup latches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
