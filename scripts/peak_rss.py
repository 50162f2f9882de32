#!/usr/bin/env python3
"""Sample the resident memory of every process whose command line holds a pattern.

Used beside long DRC runs to record each KLayout part's peak memory and time:
    scripts/peak_rss.py --match klayout --every 5 --out peaks.tsv
With --where TEXT, only processes whose whole command line holds TEXT (an output folder) count.
It runs until stopped (SIGTERM or SIGINT) and rewrites the TSV at every sample:
pid, first seen, last seen (UTC), seconds, peak RSS in GB, and the part's name (the stem of
its "-rd report=" file, else of its "-r DECK" file) or the command line. It also logs the machine's free memory
at its lowest. It reads /proc only and fails if /proc cannot be read.
"""
import argparse
import os
import signal
import sys
import time
from pathlib import Path


def rss_kb(pid):
    for line in Path(f"/proc/{pid}/status").read_text().splitlines():
        if line.startswith("VmRSS:"):
            return int(line.split()[1])
    return 0


def available_kb():
    for line in Path("/proc/meminfo").read_text().splitlines():
        if line.startswith("MemAvailable:"):
            return int(line.split()[1])
    raise SystemExit("peak_rss: /proc/meminfo has no MemAvailable line")


def part_name(argv):
    # a KLayout part is named after its report (-rd report=NAME.lyrdb), else after its deck (-r DECK)
    for word in argv:
        if word.startswith("report="):
            return Path(word.partition("=")[2]).stem
    if "-r" in argv and argv.index("-r") + 1 < len(argv):
        return Path(argv[argv.index("-r") + 1]).stem
    return " ".join(argv)[:120]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--match", required=True)
    parser.add_argument("--where", default="", help="only processes whose whole command line also holds this text")
    parser.add_argument("--every", type=float, default=5.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    seen, lowest = {}, None
    stop = []
    signal.signal(signal.SIGTERM, lambda *_: stop.append(1))
    signal.signal(signal.SIGINT, lambda *_: stop.append(1))
    stamp = lambda t: time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(t))
    while not stop:
        now = time.time()
        for entry in os.listdir("/proc"):
            if not entry.isdigit() or int(entry) == os.getpid():
                continue
            try:
                argv = Path(f"/proc/{entry}/cmdline").read_bytes().split(b"\0")
                argv = [word.decode(errors="replace") for word in argv if word]
                if not argv or args.match not in Path(argv[0]).name:
                    continue
                if args.where and args.where not in " ".join(argv):
                    continue
                kb = rss_kb(entry)
            except (FileNotFoundError, ProcessLookupError):
                continue
            pid = int(entry)
            record = seen.setdefault(pid, {"first": now, "peak": 0, "name": part_name(argv)})
            record["last"], record["peak"] = now, max(record["peak"], kb)
        free = available_kb()
        lowest = free if lowest is None else min(lowest, free)
        lines = ["pid\tfirst_seen\tlast_seen\tseconds\tpeak_rss_gb\tpart"]
        for pid, record in sorted(seen.items(), key=lambda item: item[1]["first"]):
            lines.append(f"{pid}\t{stamp(record['first'])}\t{stamp(record['last'])}\t{record['last'] - record['first']:.0f}\t"
                         f"{record['peak'] / 1048576:.2f}\t{record['name']}")
        lines.append(f"# lowest MemAvailable {lowest / 1048576:.2f} GB; last sample {stamp(now)}")
        Path(args.out + ".tmp").write_text("\n".join(lines) + "\n")
        os.replace(args.out + ".tmp", args.out)
        time.sleep(args.every)
    return 0


if __name__ == "__main__":
    sys.exit(main())
