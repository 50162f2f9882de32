#!/usr/bin/env python3
"""Antenna check with a stricter reading of the kit's antenna deck.

The kit's KLayout antenna deck (antenna.drc) asks once per net whether a diode is joined to it,
over the whole metal stack, and then holds every stage of the net to the limit for protected gates
(Ant.e, 20,000). A gate whose only driver is joined by a higher metal is then protected in the
deck's reading while its lower metals charge it unprotected during manufacture. The top's nets that
enter a lane end on gates that the top's router does not see (the lane's abstract carries no
antenna values), so the check that the sign-off command runs can pass such a net.

This script writes a copy of the kit's deck into the build folder, at run time and never into the
repository, in which a stage's ratio counts only while no diode is joined at that stage, and every
net is held to the limit for unprotected gates (Ant.b and Ant.d, 200). It runs the copy on a GDS and
fails on any marker, and on anything it cannot read: a deck whose text no longer matches, a crash,
a time-out, a report without the expected rule categories.

  antenna_strict.py check --gds G --top CELL --out DIR [--timeout S]
  antenna_strict.py bad --out G      writes two bad inputs into one GDS (see write_bad)
"""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ET

# (text in the kit's deck, its replacement, times it must occur)
EDITS = [
    # the per-net diode flag: never set, so every net is held to the unprotected limits
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    # each stage's ratio: also evaluate the diode joined up to that stage ...
    ("{ var =>", '{ "d" => diode, var =>', 1),
    # ... and count the stage's area only while none is joined
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"", 1),
]
# Categories whose presence shows that the deck ran through every stage
REQUIRED = (["Ant.a", "Ant.c"]
            + ["Ant.b_" + m for m in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                                       "TopMetal1", "TopMetal2")]
            + ["Ant.d_" + v for v in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")])


def kit_deck_dir():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")


def write_deck(path):
    src_dir = kit_deck_dir()
    src = os.path.join(src_dir, "antenna.drc")
    with open(src) as f:
        text = f.read()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            raise SystemExit(f"FAIL: the kit's antenna deck holds '{old}' {found} times, "
                             f"expected {count}; the stricter reading cannot be made")
        text = text.replace(old, new)
    # the copy lives elsewhere, so the deck's own folder is named for its rule values
    lines = []
    replaced = 0
    for line in text.splitlines(keepends=True):
        if line.strip().startswith("script_dir = File.expand_path(File.dirname(__FILE__))"):
            line = f"  script_dir = '{src_dir}'\n"
            replaced += 1
        lines.append(line)
    if replaced != 1:
        raise SystemExit("FAIL: the kit's antenna deck does not set script_dir once")
    with open(path, "w") as f:
        f.writelines(lines)


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as err:
        raise SystemExit(f"FAIL: report {path} cannot be read: {err}")
    names = {c.findtext("name") for c in root.iter("category")}
    missing = [r for r in REQUIRED if r not in names]
    if missing:
        raise SystemExit(f"FAIL: report lacks the categories {', '.join(missing)}")
    counts = {}
    for item in root.iter("item"):
        cat = (item.findtext("category") or "").strip("'")
        counts[cat] = counts.get(cat, 0) + 1
    return counts, len(names)


def check(args):
    # the deck resolves relative paths from elsewhere: hand it absolute ones
    args.out = os.path.abspath(args.out)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "antenna_strict.drc")
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    log = os.path.join(args.out, "antenna_strict.log")
    if not os.path.isfile(args.gds):
        raise SystemExit(f"FAIL: no GDS at {args.gds}")
    write_deck(deck)
    if os.path.exists(report):
        os.remove(report)
    cmd = [args.klayout, "-b", "-r", deck, "-rd", f"input={args.gds}",
           "-rd", f"topcell={args.top}", "-rd", f"report={report}"]
    print("antenna (stricter reading):", " ".join(cmd), flush=True)
    with open(log, "w") as logf:
        try:
            rc = subprocess.run(cmd, stdout=logf, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise SystemExit(f"FAIL: the deck did not finish in {args.timeout} s (log {log})")
    if rc != 0:
        raise SystemExit(f"FAIL: the deck ended with code {rc} (log {log})")
    counts, categories = read_report(report)
    total = sum(counts.values())
    for cat in sorted(counts):
        print(f"  {cat}: {counts[cat]} markers")
    if total:
        print(f"ANTENNA FAIL: {total} markers in {args.gds} ({report})")
        return 1
    print(f"ANTENNA PASS: no marker in {categories} report categories, {args.gds}")
    return 0


def write_bad(args):
    """Two gates on Metal1 plates of 900 um2 with a gate of 0.2 um2 (ratio 4,500 against 200):
    one with no diode at all, which the kit's deck flags as well, and one whose diode is joined only
    through Metal2, which the kit's deck passes under the protected limit and the stricter reading
    flags at Metal1."""
    import klayout.db as db
    ly = db.Layout()
    ly.dbu = 0.001
    top = ly.create_cell("bad_antenna")
    layer = {name: ly.layer(n, 0) for name, n in
             (("activ", 1), ("gatpoly", 5), ("cont", 6), ("metal1", 8), ("metal2", 10),
              ("via1", 19))}

    def box(name, x1, y1, x2, y2):
        top.shapes(layer[name]).insert(db.DBox(x1, y1, x2, y2))

    for x0, with_diode in ((0.0, False), (200.0, True)):
        box("activ", x0, 0, x0 + 2, 1)                       # transistor's active
        box("gatpoly", x0 + 0.9, -0.5, x0 + 1.1, 3)          # gate 0.2 x 1 um
        box("cont", x0 + 0.92, 2.5, x0 + 1.08, 2.66)         # contact on the poly off active
        box("metal1", x0, 2.3, x0 + 30, 32.3)                # 900 um2 plate
        if with_diode:
            box("activ", x0 + 100, 0, x0 + 102, 2)           # n diffusion, 4 um2
            box("cont", x0 + 100.5, 0.5, x0 + 100.66, 0.66)
            box("metal1", x0 + 100.3, 0.3, x0 + 101, 1.0)    # its own Metal1, apart from the plate
            box("via1", x0 + 100.5, 0.5, x0 + 100.69, 0.69)
            box("metal2", x0 + 20, 0.3, x0 + 101, 1.0)       # joined to the plate on Metal2 only
            box("metal2", x0 + 20, 0.3, x0 + 20.7, 21)
            box("via1", x0 + 20.2, 20.2, x0 + 20.39, 20.39)
    ly.write(args.out)
    print(f"wrote {args.out} (cell bad_antenna)")
    return 0


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = ap.add_subparsers(dest="cmd", required=True)
    c = sub.add_parser("check")
    c.add_argument("--gds", required=True)
    c.add_argument("--top", required=True)
    c.add_argument("--out", required=True)
    c.add_argument("--timeout", type=int, default=5400)
    c.add_argument("--klayout", default="klayout")
    b = sub.add_parser("bad")
    b.add_argument("--out", required=True)
    args = ap.parse_args()
    return check(args) if args.cmd == "check" else write_bad(args)


if __name__ == "__main__":
    sys.exit(main())
