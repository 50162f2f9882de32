#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
TIE_NS = 0.001


class ReportError(Exception):
    pass


# SLACK ITEMS OF REPORT.JSON
ITEM_TEXT = re.compile(r"^(?P<value>-?\d+(\.\d+)?(e-?\d+)?) ns \(at least -?[\d.]+\), (?P<start>\S+) to (?P<end>\S+)$")


def slack_items(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise ReportError(f"{path}: no such file")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not JSON ({error})")

    slack = report.get("checks", {}).get("slack")
    if not isinstance(slack, dict) or not slack.get("items"):
        raise ReportError(f"{path}: no slack section with items (checks.slack)")
    if slack.get("status") not in ("pass", "fail"):
        raise ReportError(f"{path}: the slack check did not run (status {slack.get('status')!r})")
    figures = report.get("figures", {})

    items = {check: [] for check in CHECKS}
    for item in slack["items"]:
        parts = item.get("name", "").split("/")
        if len(parts) != 3 or parts[0] not in CHECKS:
            continue
        check, mode, corner = parts
        match = ITEM_TEXT.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{path}: slack item {item.get('name')!r} not understood: {item.get('text')!r}")
        figure = f"{check}_slack_{mode}_{corner}_ns"
        value = figures.get(figure, float(match["value"]))
        items[check].append({"check": check, "mode": mode, "corner": corner, "slack": float(value),
                             "start": match["start"], "end": match["end"]})
    for check in CHECKS:
        if not items[check]:
            raise ReportError(f"{path}: the slack section has no {check} items")
    return report.get("name", folder.name), items


# PATH REPORTS OF THE TIMING TOOL
NUMBER = r"-?\d+\.\d+"
PIN_FULL = re.compile(rf"^\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
PIN_SHORT = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
LABEL = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+(?:[\^v]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                   r"clock network delay \((?:ideal|propagated)\)|input external delay|output external delay|"
                   r"clock uncertainty|clock reconvergence pessimism|library (?:setup|hold|recovery|removal) time|"
                   r"max_delay|min_delay|time borrowed from endpoint)$")
TOTAL = re.compile(rf"^\s+({NUMBER})\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$")
OTHER = re.compile(rf"^(\s*|-+|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description|\s+\(.*\)|\[WARNING STA-\d+\] .*|"
                   rf"Time Borrowing Information|\S+ nominal pulse width\s+{NUMBER}|clock latency difference\s+{NUMBER}|"
                   rf"library setup time\s+{NUMBER}|CRPR difference\s+{NUMBER}|max time borrow\s+{NUMBER}|"
                   rf"actual time borrow\s+{NUMBER})$")


def parse_report(path):
    if not path.is_file():
        raise ReportError(f"{path}: no such file")
    paths = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = HEADER.match(line)
        if header:
            if header[1] == "Startpoint":
                current = {"start": header[2].split()[0], "rows": [], "file": path}
                paths.append(current)
            elif current is None:
                raise ReportError(f"{path}:{number}: {header[1]} before any Startpoint")
            continue
        if fields := PIN_FULL.match(line):
            row = {"kind": "output", "delay": float(fields[4]), "time": float(fields[5]), "pin": fields[7], "cell": fields[8]}
        elif fields := PIN_SHORT.match(line):
            row = {"kind": "input", "delay": float(fields[2]), "time": float(fields[3]), "pin": fields[5], "cell": fields[6]}
        elif fields := LABEL.match(line):
            row = {"kind": "label", "delay": float(fields[1]), "time": float(fields[2]), "label": fields[3]}
        elif fields := TOTAL.match(line):
            row = {"kind": "total", "time": float(fields[1]), "label": fields[2]}
        elif OTHER.match(line):
            continue
        else:
            raise ReportError(f"{path}:{number}: line not understood: {line.strip()!r}")
        if current is None:
            raise ReportError(f"{path}:{number}: path row before any Startpoint")
        current["rows"].append(row)
    return paths


def split_path(path):
    rows = path["rows"]
    labels = [row.get("label", "") for row in rows]
    if "data arrival time" not in labels or "data required time" not in labels:
        raise ReportError(f"{path['file']}: path from {path['start']} has no arrival or required time")
    arrival_end = labels.index("data arrival time")
    required_end = labels.index("data required time", arrival_end + 1)
    arrival = rows[:arrival_end]
    required = rows[arrival_end + 1:required_end]
    if not arrival:
        raise ReportError(f"{path['file']}: path from {path['start']} has no arrival rows")

    # A path under set_max_delay or set_min_delay without clock latency opens at its start pin.
    launch_edge = arrival[0]["time"] if arrival[0].get("label", "").startswith("clock ") else 0.0
    external = [index for index, row in enumerate(arrival) if row.get("label") == "input external delay"]
    if external:
        launch_point = external[0]
        clock_rows = [row for row in arrival[:launch_point] if row["kind"] != "label"]
        boundary = arrival[launch_point]["delay"]
    else:
        owned = [index for index, row in enumerate(arrival)
                 if row["kind"] != "label" and row["pin"].rsplit("/", 1)[0] == path["start"]]
        if not owned:
            raise ReportError(f"{path['file']}: no clock pin of {path['start']} in its path")
        launch_point = owned[0]
        clock_rows = [row for row in arrival[:launch_point + 1] if row["kind"] != "label"]
        boundary = 0.0
    launch_latency = (clock_rows[-1]["time"] if clock_rows else launch_edge) - launch_edge
    data_rows = [row for row in arrival[launch_point + 1:] if row["kind"] != "label"]
    if not data_rows:
        raise ReportError(f"{path['file']}: path from {path['start']} has no data rows")

    opening = required[0].get("label", "") if required else ""
    if not (opening.startswith("clock ") or opening in ("max_delay", "min_delay")):
        raise ReportError(f"{path['file']}: path from {path['start']} has no capture edge or delay limit")
    capture_edge = required[0]["time"]
    capture_rows = [row for row in required if row["kind"] != "label"]
    capture_latency = (capture_rows[-1]["time"] if capture_rows else capture_edge) - capture_edge
    for row in required:
        if row.get("label") == "output external delay":
            boundary = row["delay"]
    library = sum(row["delay"] for row in required if row.get("label", "").startswith("library "))
    slack = [row["time"] for row in rows if row.get("label", "").startswith("slack")]
    if not slack:
        raise ReportError(f"{path['file']}: path from {path['start']} has no slack")
    return {"start_pin": data_rows[0]["pin"], "end_pin": data_rows[-1]["pin"], "end_cell": data_rows[-1]["cell"],
            "data": data_rows, "boundary": abs(boundary), "launch_latency": launch_latency,
            "capture_latency": capture_latency, "library": library, "slack": slack[-1]}


# DOMINANT STAGE
# Setup is limited by the largest single term that the path spends: the port's budget, one stage of
# the data path, the clock arriving earlier at the capture than at the launch, or the endpoint's own
# setup time. Hold is limited by the capture clock arriving late or by the endpoint's hold time.
def dominant(check, detail):
    terms = []
    if check == "setup":
        if detail["boundary"] > 0:
            terms.append((detail["boundary"], "boundary", "port budget"))
        # Without input pins in the report, an output row's delay holds the wire to that cell too.
        for index, row in enumerate(detail["data"]):
            if row["kind"] == "output":
                alone = index == 0 or detail["data"][index - 1]["kind"] == "input"
                what = f"{row['cell']} {row['pin']}" + ("" if alone else " with its input wire")
                terms.append((row["delay"], "cell", what))
            else:
                terms.append((row["delay"], "wire", f"wire to {row['pin']}"))
        terms.append((detail["launch_latency"] - detail["capture_latency"], "clock", "capture clock earlier than launch"))
        terms.append((-detail["library"], "cell", f"setup time of {detail['end_cell']}"))
    else:
        terms.append((detail["capture_latency"] - detail["launch_latency"], "clock", "capture clock later than launch"))
        terms.append((detail["library"], "cell", f"hold time of {detail['end_cell']}"))
    value, stage, what = max(terms, key=lambda term: term[0])
    return f"{stage}: {what} ({value:.3f} ns)"


# TABLE
def worst_rows(folder):
    name, items = slack_items(folder)
    rows = []
    for check in CHECKS:
        worst = min(items[check], key=lambda item: item["slack"])
        report = folder / "timing" / worst["mode"] / worst["corner"] / f"{check}.rpt"
        details = [split_path(path) for path in parse_report(report)]
        found = [detail for detail in details
                 if detail["start_pin"] == worst["start"] and detail["end_pin"] == worst["end"]]
        if not found:
            raise ReportError(f"{report}: the worst {check} path ({worst['start']} to {worst['end']}) is not in the report")
        detail = min(found, key=lambda detail: abs(detail["slack"] - worst["slack"]))
        if abs(detail["slack"] - worst["slack"]) > 0.00051:
            raise ReportError(f"{report}: path slack {detail['slack']} differs from the sign-off figure {worst['slack']}")
        also = [f"{item['mode']} {item['corner']}" for item in items[check]
                if item is not worst and item["start"] == worst["start"] and item["end"] == worst["end"]
                and item["slack"] - worst["slack"] <= TIE_NS]
        rows.append([check, worst["start"], worst["end"], f"{worst['mode']} {worst['corner']}",
                     f"{worst['slack']:+.4f}", dominant(check, detail), ", ".join(also) or "none"])
    return name, rows


def table(name, rows):
    heads = ["check", "start", "end", "mode, corner", "slack (ns)", "dominant stage", "same path within 1 ps"]
    widths = [max(len(head), *(len(row[column]) for row in rows)) for column, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    lines = [name, "-" * len(name), "", rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold path of a sign-off folder")
    parser.add_argument("folder", type=Path, help="sign-off output folder of one level")
    parser.add_argument("-o", "--out", type=Path, help="table file (standard output when left out)")
    arguments = parser.parse_args()
    try:
        name, rows = worst_rows(arguments.folder)
    except ReportError as error:
        print(f"worst_paths: FAIL: {error}", file=sys.stderr)
        return 1
    text = table(name, rows)
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
