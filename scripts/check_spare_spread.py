#!/usr/bin/env python3

import argparse
import os
import sys
import time

import numpy as np

from spare_view import KIND_ORDER, ROTATED, DefError, load_spares

RESULT = "SPARE SPREAD"
TOLERANCE = 1e-6  # um, so that a site at exactly the reach is not lost to rounding


# REGION
# The top's spine lies between the east edge of the west lane column and the west edge of the east one.
def spine_bounds(design, lef, lane_master):
    lanes = [(name, location) for name, (master, location) in design["components"].items() if master == lane_master]
    if not lanes:
        raise DefError(f"no instance of {lane_master} in {design['path']}, give the spine with --spine")
    if lane_master not in lef["sizes"]:
        raise DefError(f"no LEF size for {lane_master}")
    if design["die"] is None:
        raise DefError(f"no DIEAREA in {design['path']}")
    middle = (design["die"][0] + design["die"][2]) / 2
    west, east = [], []
    for name, location in lanes:
        if location is None:
            raise DefError(f"lane {name} is not placed")
        x, _, orient = location
        width = lef["sizes"][lane_master][1 if orient in ROTATED else 0]
        (west if x + width / 2 < middle else east).append((x, x + width))
    if not west or not east:
        raise DefError(f"lanes of {design['path']} are not in two columns ({len(west)} west, {len(east)} east)")
    bounds = (max(box[1] for box in west), min(box[0] for box in east))
    if bounds[0] >= bounds[1]:
        raise DefError(f"lane columns overlap: spine {bounds[0]:.3f} to {bounds[1]:.3f} um")
    return bounds, len(west) + len(east)


# Site centres of every row, one x array per row line, cut to the region
def row_sites(design, lef, bounds):
    lines = []
    for row in design["rows"]:
        if row["site"] not in lef["sites"]:
            raise DefError(f"no LEF SITE {row['site']} for {row['name']}")
        width, height = lef["sites"][row["site"]]
        if row["orient"] in ROTATED:
            width, height = height, width
        for line in range(row["count_y"]):
            indices = np.arange(row["count_x"])
            left = row["x"] + indices * row["step_x"]
            bottom = row["y"] + line * row["step_y"]
            inside = np.ones(len(left), dtype=bool)
            if bounds:
                inside = (left >= bounds[0] - TOLERANCE) & (left + width <= bounds[1] + TOLERANCE)
            if inside.any():
                lines.append((row["name"], indices[inside], left[inside] + width / 2, bottom + height / 2))
    return lines


# NEAREST SPARE
# Manhattan distance from every site of a row to the nearest spare of one kind. With the spares in x
# order, those west of a site give x + min(dy - sx) over a prefix and those east give min(dy + sx) - x
# over a suffix, so one prefix and one suffix minimum serve the whole row.
def row_distances(xs, y, spare_x, spare_y):
    dy = np.abs(spare_y - y)
    west = np.minimum.accumulate(dy - spare_x)
    east = np.minimum.accumulate((dy + spare_x)[::-1])[::-1]
    split = np.searchsorted(spare_x, xs, side="right")
    distance = np.full(len(xs), np.inf)
    has_west = split > 0
    distance[has_west] = xs[has_west] + west[split[has_west] - 1]
    has_east = split < len(spare_x)
    distance[has_east] = np.minimum(distance[has_east], east[split[has_east]] - xs[has_east])
    return distance


def runs(mask):
    edges = np.flatnonzero(np.diff(np.concatenate(([0], mask.astype(np.int8), [0]))))
    return edges.reshape(-1, 2)


def main():
    parser = argparse.ArgumentParser(description="Spare-spread check: every row site has a free spare of every "
                                                 "kind within reach.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", default=[], required=True)
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--reach", type=float, default=200.0, help="um, Manhattan")
    parser.add_argument("--spine", type=float, nargs=2, metavar=("WEST", "EAST"),
                        help="top only: spine edges in um, in place of the lane columns")
    parser.add_argument("--lane-master", default="pgt_lane")
    parser.add_argument("--not-spare", action="append", default=None, metavar="GLOB")
    parser.add_argument("--out", required=True, help="folder for the report and the sites beyond reach")
    parser.add_argument("--show", type=int, default=20, help="runs of sites beyond reach printed")
    options = parser.parse_args()
    not_spare = options.not_spare if options.not_spare is not None else ["spare_c*_clkbuf"]

    os.makedirs(options.out, exist_ok=True)
    report_path = os.path.join(options.out, "spare_spread.rpt")
    beyond_path = os.path.join(options.out, "spare_spread_beyond.txt")
    for path in (report_path, beyond_path):
        if os.path.exists(path):
            os.remove(path)
    report = []

    def say(line=""):
        print(line)
        report.append(line)

    def finish(status, line):
        say(f"{RESULT} {status}: {line}")
        with open(report_path, "w") as out:
            out.write("\n".join(report) + "\n")
        return 0 if status == "PASS" else 1

    started = time.time()
    try:
        if options.spine and options.level != "top":
            raise DefError("--spine is for the top only")
        if options.reach <= 0:
            raise DefError(f"reach {options.reach} um")
        design, lef, spares, _, _, errors = load_spares(options.def_file, options.lef, not_spare)
        if errors:
            for error in errors[:20]:
                say(f"error: {error}")
            first = errors[0] if len(errors) == 1 else f"{len(errors)} naming errors among the spares, first {errors[0]}"
            raise DefError(first)
        if not design["rows"]:
            raise DefError(f"no ROW in {options.def_file}")
        bounds = None
        region = "every row"
        if options.level == "top":
            if options.spine:
                bounds = tuple(options.spine)
                region = f"spine x {bounds[0]:.3f} to {bounds[1]:.3f} um (given)"
            else:
                bounds, lane_count = spine_bounds(design, lef, options.lane_master)
                region = f"spine x {bounds[0]:.3f} to {bounds[1]:.3f} um (between {lane_count} lanes)"
        lines = row_sites(design, lef, bounds)
        site_count = sum(len(line[1]) for line in lines)
        if site_count == 0:
            raise DefError(f"no row sites in the region ({region})")
    except DefError as error:
        return finish("FAIL", f"cannot run, {error}")

    say(f"spare spread of {design['name']} ({options.def_file}), {options.level}: {region}")
    free_count = sum(spare["state"] == "free" for spare in spares)
    say(f"{site_count} sites in {len(lines)} rows, {len(spares)} spares ({free_count} free), reach {options.reach:g} um")

    # Free spares of each kind in x order
    free = {}
    for kind in KIND_ORDER:
        members = sorted((spare for spare in spares if spare["kind"] == kind and spare["state"] == "free"),
                         key=lambda spare: spare["x"])
        free[kind] = (np.array([spare["x"] for spare in members]), np.array([spare["y"] for spare in members]),
                      [spare["name"] for spare in members])

    worst = {kind: (-1.0, None) for kind in KIND_ORDER}
    beyond_count = {kind: 0 for kind in KIND_ORDER}
    beyond_any = 0
    beyond_runs = []
    for row_name, indices, xs, y in lines:
        any_kind = np.zeros(len(xs), dtype=bool)
        for kind in KIND_ORDER:
            spare_x, spare_y, _ = free[kind]
            if len(spare_x) == 0:
                distance = np.full(len(xs), np.inf)
            else:
                distance = row_distances(xs, y, spare_x, spare_y)
            at = int(np.argmax(distance))
            if distance[at] > worst[kind][0]:
                worst[kind] = (float(distance[at]), (row_name, int(indices[at]), float(xs[at]), y))
            far = distance > options.reach + TOLERANCE
            if far.any():
                beyond_count[kind] += int(far.sum())
                any_kind |= far
                for first, last in runs(far):
                    beyond_runs.append((kind, row_name, int(indices[first]), int(indices[last - 1]),
                                        float(xs[first]), float(xs[last - 1]), y,
                                        float(distance[first:last].max())))
        beyond_any += int(any_kind.sum())

    say()
    say(f"{'kind':6s} {'free':>5s} {'worst_um':>9s}  {'worst site':40s} {'nearest free spare':24s} {'beyond':>7s}")
    for kind in KIND_ORDER:
        distance, site = worst[kind]
        spare_x, spare_y, names = free[kind]
        if site is None or not np.isfinite(distance):
            where = "-" if site is None else f"{site[0]} site {site[1]} ({site[2]:.3f}, {site[3]:.3f})"
            say(f"{kind:6s} {len(names):5d} {'none':>9s}  {where:40s} {'-':24s} {beyond_count[kind]:7d}")
            continue
        nearest = names[int(np.argmin(np.abs(spare_x - site[2]) + np.abs(spare_y - site[3])))]
        where = f"{site[0]} site {site[1]} ({site[2]:.3f}, {site[3]:.3f})"
        say(f"{kind:6s} {len(names):5d} {distance:9.3f}  {where:40s} {nearest:24s} {beyond_count[kind]:7d}")
    say()

    with open(beyond_path, "w") as out:
        out.write("kind row first_site last_site x_first_um x_last_um y_um worst_um\n")
        for kind, row_name, first, last, x_first, x_last, y, distance in beyond_runs:
            distance = "none" if not np.isfinite(distance) else f"{distance:.3f}"
            out.write(f"{kind} {row_name} {first} {last} {x_first:.3f} {x_last:.3f} {y:.3f} {distance}\n")
    say(f"sites with a kind beyond reach: {beyond_any} of {site_count}, in {len(beyond_runs)} runs "
        f"of one kind and row ({beyond_path})")
    farthest = sorted(beyond_runs, key=lambda run: -run[7])[:options.show]
    for kind, row_name, first, last, x_first, x_last, y, distance in farthest:
        far = "no free spare" if not np.isfinite(distance) else f"up to {distance:.1f} um"
        say(f"  beyond reach: {kind:5s} {row_name} sites {first}-{last}, x {x_first:.3f} to {x_last:.3f}, "
            f"y {y:.3f} um, {far}")
    if len(beyond_runs) > options.show:
        say(f"  ... {len(beyond_runs) - options.show} more runs in {beyond_path}")
    say(f"run time {time.time() - started:.1f} s")

    kind, (distance, site) = max(worst.items(), key=lambda item: item[1][0])
    worst_text = "no free spare" if not np.isfinite(distance) else f"{distance:.1f} um"
    if beyond_any:
        missing = [name for name in KIND_ORDER if len(free[name][0]) == 0]
        extra = f", no free {' '.join(missing)}" if missing else ""
        return finish("FAIL", f"{beyond_any} of {site_count} sites have a kind beyond {options.reach:g} um "
                              f"(worst {kind} {worst_text} at {site[0]} site {site[1]}){extra}")
    return finish("PASS", f"{site_count} sites, every kind within {options.reach:g} um "
                          f"(worst {kind} {worst_text} at {site[0]} site {site[1]})")


if __name__ == "__main__":
    sys.exit(main())
