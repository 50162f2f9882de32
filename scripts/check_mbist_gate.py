#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

BENCH_LIST = "tests/mbist_gate/files.f"
TIMEOUT_S = 300
SRAMS = 17
ALL_DONE = (1 << SRAMS) - 1
FAIL_OFFSET = 17


def fail(message):
    print(f"MBIST GATE FAIL: {message}")
    sys.exit(1)


def sram_name(index):
    if index == 0:
        return "map"
    lane, bank = divmod(index - 1, 4)
    return f"lane{lane} " + ("symbol store" if bank < 2 else "gain") + f" bank {bank % 2}"


def write_file_list(options):
    lines = []
    with open(BENCH_LIST) as handle:
        for line in handle.read().splitlines():
            line = line.replace("${PDK_ROOT}", os.environ["PDK_ROOT"])
            path = line.split()[-1]
            if not line.startswith("+") and not os.path.isfile(path):
                fail(f"missing {path}")
            lines.append(line)
    bench = os.path.abspath(lines.pop())
    lines += [os.path.abspath(options.lane_netlist), os.path.abspath(options.top_netlist), bench]
    file_list = os.path.abspath(os.path.join(options.out, "files.f"))
    with open(file_list, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return file_list


# SIMULATION
def simulate(options, file_list, name, stuck):
    folder = os.path.join(options.out, name)
    os.makedirs(folder, exist_ok=True)
    args = "" if stuck is None else f"+stuck={stuck}"
    command = options.sim.replace("{files}", file_list).replace("{top}", "mbist_gate_tb").replace("{args}", args)
    with open(os.path.join(folder, "command"), "w") as handle:
        handle.write(command + "\n")

    # The simulator runs in its own process group, so a time-out ends it and not only the shell.
    log = os.path.join(folder, "mbist.log")
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, shell=True, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = "timeout"
    seconds = time.time() - start
    with open(log, errors="replace") as handle:
        text = handle.read()
    return {"name": name, "stuck": stuck, "status": status, "seconds": seconds, "text": text, "log": log}


def parse(run):
    text = run["text"]
    reads = [(int(done, 16), int(failed, 16), busy, refused) for done, failed, busy, refused in
             re.findall(r"MBIST_STATUS done ([0-9a-f]{5}) fail ([0-9a-f]{5}) busy ([01]) refused ([01])$", text, re.M)]
    run["reads"] = reads
    run["last"] = reads[-1] if reads else None
    run["planted"] = [int(number) for number in re.findall(r"^fault: SRAM (\d+) data output bit \d+ stuck at 0$",
                                                            text, re.M)]
    run["failures"] = [line.strip() for line in text.splitlines() if re.match(r"\s*\d+\.\d+ ns  (?!MBIST_STATUS)", line)]
    run["armed_refused"] = re.search(r"^MBIST_RUN while armed: refused$", text, re.M) is not None
    run["length"] = re.search(r"^MBIST ran .*$", text, re.M)
    return run


# VERDICTS
# Each returns None when the run is accepted, or the reason it is not.
def judge_clean(run):
    if run["status"] == "timeout":
        return f"timed out after {TIMEOUT_S} s"
    if run["status"] != 0 or not re.search(r"^MBIST GATE PASS", run["text"], re.M) or "MBIST GATE FAIL" in run["text"]:
        return f"exit {run['status']}, no pass from the bench"
    if run["planted"]:
        return f"fault planted in SRAM {run['planted'][0]}"
    if not run["last"] or not run["armed_refused"]:
        return "no final MBIST_STATUS or no refused start in the log"
    done, failed, busy, refused = run["last"]
    if done != ALL_DONE or failed != 0 or busy != "0" or refused != "0":
        return f"done {done:05x}, fail {failed:05x}, busy {busy}, refused {refused}"
    return None


def judge_fault(run, expect):
    # The bench fails a faulty run for its fail flag, so that flag must be its only failure.
    wanted = 1 << expect
    if run["status"] == "timeout":
        return f"timed out after {TIMEOUT_S} s"
    if run["planted"] != ([] if run["stuck"] is None else [run["stuck"]]):
        seen = ", ".join(str(index) for index in run["planted"]) or "none"
        return f"faults planted in the log: {seen}, SRAM {run['stuck']} asked for"
    if not run["last"] or not run["armed_refused"] or not run["length"]:
        return f"exit {run['status']}, the run did not finish with a status read"
    done, failed, busy, refused = run["last"]
    stray = [f"{read[1]:05x}" for read in run["reads"] if read[1] & ~wanted]
    if done != ALL_DONE or busy != "0" or refused != "0":
        return f"done {done:05x}, busy {busy}, refused {refused}"
    if failed != wanted:
        return f"fail {failed:05x}, {wanted:05x} expected"
    if stray:
        return f"fail {stray[0]} seen during the run"
    flag_only = (len(run["failures"]) == 1
                 and run["failures"][0].endswith(f"  fail {wanted:05x}, no SRAM failing expected")
                 and re.search(r"^MBIST GATE FAIL: 1 failures$", run["text"], re.M))
    if run["status"] != 1 or not flag_only:
        return f"exit {run['status']}, bench failures: " + "; ".join(run["failures"][:3])
    return None


def report_fault(run, expect, reason):
    label = f"SRAM {run['stuck']:2d} {sram_name(run['stuck']):25s}"
    if reason is None:
        done, failed = run["last"][:2]
        print(f"{label} pass  fail {failed:05x} (MBIST_STATUS bit {FAIL_OFFSET + expect}), "
              f"done {done:05x} ({run['seconds']:.1f} s)")
    else:
        print(f"{label} FAIL  {reason}, see {run['log']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command with {files}, {top} and {args}")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--out", default="build/checks/mbist_gate")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at a time")
    parser.add_argument("--refuse", action="append", metavar="PLANT:EXPECT",
                        help="bad input: plant a fault in SRAM PLANT (or none) and judge it as SRAM EXPECT's; "
                             "the fault check must refuse it")
    options = parser.parse_args()

    os.environ.setdefault("PDK_ROOT", "/opt/pdk")
    for path in (options.top_netlist, options.lane_netlist, BENCH_LIST):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    simulator = shlex.split(options.sim)[0] if options.sim.strip() else ""
    if not shutil.which(simulator):
        fail(f"simulator '{simulator}' not found")
    if not 1 <= options.jobs <= 4:
        fail(f"--jobs {options.jobs}, 1 to 4 expected")
    bad_inputs = []
    for item in options.refuse or []:
        match = re.fullmatch(r"(none|\d+):(\d+)", item)
        if not match:
            fail(f"--refuse {item}, PLANT:EXPECT expected")
        plant = None if match.group(1) == "none" else int(match.group(1))
        expect = int(match.group(2))
        if plant == expect or not all(0 <= index < SRAMS for index in (plant or 0, expect)):
            fail(f"--refuse {item}, two different SRAMs 0 to {SRAMS - 1} expected")
        bad_inputs.append((plant, expect))

    os.makedirs(options.out, exist_ok=True)
    file_list = write_file_list(options)
    start = time.time()

    # BAD INPUTS
    if bad_inputs:
        def run_bad(item):
            plant, expect = item
            name = ("clean" if plant is None else f"stuck_{plant}") + f"_as_{expect}"
            return parse(simulate(options, file_list, name, plant))

        with ThreadPoolExecutor(max_workers=options.jobs) as pool:
            runs = list(pool.map(run_bad, bad_inputs))
        missed = 0
        for (plant, expect), run in zip(bad_inputs, runs):
            planted = "no fault" if plant is None else f"a fault in SRAM {plant}"
            complete = run["status"] != "timeout" and run["last"] and run["last"][0] == ALL_DONE and run["length"]
            reason = judge_fault(run, expect)
            if complete and reason and reason.startswith("fail "):
                print(f"refused as expected: {planted} judged as SRAM {expect}'s: {reason} ({run['seconds']:.1f} s)")
            else:
                missed += 1
                print(f"MBIST GATE FAIL: {planted} judged as SRAM {expect}'s was "
                      + ("accepted" if reason is None else f"not refused for its flags ({reason})")
                      + f", see {run['log']}")
        if missed:
            print(f"MBIST GATE FAIL: {missed} of {len(bad_inputs)} bad inputs not refused")
            return 1
        print(f"MBIST GATE TEST PASS: {len(bad_inputs)} of {len(bad_inputs)} bad inputs refused "
              f"({time.time() - start:.1f} s)")
        return 0

    # CLEAN RUN
    clean = parse(simulate(options, file_list, "clean", None))
    clean_reason = judge_clean(clean)
    if clean_reason is None:
        print(f"clean run pass: done {clean['last'][0]:05x}, fail {clean['last'][1]:05x}, "
              f"a start while armed refused ({clean['seconds']:.1f} s)")
        print(f"  {clean['length'].group(0)}")
    else:
        print(f"clean run FAIL: {clean_reason}, see {clean['log']}")
        for line in clean["failures"][-20:]:
            print("  " + line)

    # ONE STUCK BIT PER SRAM
    def run_fault(index):
        return parse(simulate(options, file_list, f"stuck_{index}", index))

    fault_start = time.time()
    seen = 0
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for index, run in enumerate(pool.map(run_fault, range(SRAMS))):
            reason = judge_fault(run, index)
            report_fault(run, index, reason)
            seen += reason is None
    fault_seconds = time.time() - fault_start

    total = time.time() - start
    if clean_reason is None and seen == SRAMS:
        print(f"MBIST GATE PASS: clean run, and a stuck bit in each of the {SRAMS} SRAMs raised its own fail flag "
              f"alone ({fault_seconds:.1f} s for the {SRAMS} fault runs, {options.jobs} at a time, {total:.1f} s in all)")
        return 0
    print(f"MBIST GATE FAIL: clean run {'pass' if clean_reason is None else 'FAIL'}, "
          f"{seen} of {SRAMS} SRAM faults seen on their own fail flag alone ({total:.1f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
