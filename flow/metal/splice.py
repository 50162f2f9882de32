#!/usr/bin/env python3
"""Puts the changed nets' new wiring into the patched DEF and checks what else moved.

Every other net, and every component, must read exactly as in the start DEF, and the new wiring
may use only the allowed layers and their vias.
"""

import argparse
import re
import sys


def fail(message):
    print(f"SPLICE FAIL: {message}")
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in {path}")
    return match


def statements(body):
    found = {}
    order = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+)", statement)
        if not match:
            fail(f"cannot read statement: {statement[:80]}")
        found[match.group(1)] = statement
        order.append(match.group(1))
    return found, order


# Wiring elements of a net statement: each path from ROUTED or NEW, without the keyword
def elements(statement):
    match = re.search(r"\+ ROUTED (.*)", statement, re.S)
    if not match:
        return []
    return [" ".join(part.split()) for part in re.split(r"\bNEW\b", match.group(1)) if part.strip()]


# Whether a wiring path has a point inside one of the boxes, with * taken from the point before
def touches(element, boxes):
    x = y = None
    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", element):
        x = x if match.group(1) == "*" else int(match.group(1))
        y = y if match.group(2) == "*" else int(match.group(2))
        for xl, yl, xh, yh in boxes:
            if xl <= x <= xh and yl <= y <= yh:
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the layout before the change")
    parser.add_argument("--patched", required=True, help="DEF after the edits, changed nets without wires")
    parser.add_argument("--routed", required=True, help="DEF of the held routing session")
    parser.add_argument("--changed", required=True, help="list of changed nets")
    parser.add_argument("--kept", required=True, help="changed nets that kept their wires and gained pins")
    parser.add_argument("--trimmed", required=True, help="changed nets that only lost pins, trimmed in the patched DEF")
    parser.add_argument("--layers", nargs="+", required=True, help="layers the new wiring may use")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    texts = {}
    for key in ("start", "patched", "routed"):
        path = getattr(options, key)
        try:
            with open(path) as handle:
                texts[key] = handle.read()
        except OSError as error:
            fail(str(error))
    with open(options.changed) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if not changed:
        fail(f"no changed nets in {options.changed}")
    with open(options.kept) as handle:
        kept = [line.strip() for line in handle if line.strip()]
    with open(options.trimmed) as handle:
        trimmed = [line.strip() for line in handle if line.strip()]

    start_nets, _ = statements(section(texts["start"], "NETS", options.start).group(2))
    patched_match = section(texts["patched"], "NETS", options.patched)
    patched_nets, order = statements(patched_match.group(2))
    routed_nets, _ = statements(section(texts["routed"], "NETS", options.routed).group(2))

    # COMPONENTS
    start_cells = section(texts["start"], "COMPONENTS", options.start).group(0)
    patched_cells = section(texts["patched"], "COMPONENTS", options.patched).group(0)
    if start_cells != patched_cells:
        fail("the components differ from the start")

    allowed = set(options.layers)

    # NEW WIRING
    for name in trimmed:
        routed_nets[name] = patched_nets[name]
    for name in [name for name in changed if name not in trimmed]:
        if name not in routed_nets or name not in patched_nets:
            fail(f"changed net {name} is missing from the routed or the patched DEF")
        statement = routed_nets[name]
        if "+ ROUTED" not in statement:
            fail(f"changed net {name} has no wiring")
        new_wiring = statement
        if name in kept:
            # every element of the start's wiring stays, and only the added ones are judged
            old = elements(start_nets.get(name, ""))
            now = elements(statement)
            # a segment that a branch joins may be split in two, which only the allowed layers may see
            missing = [element for element in old if element not in now]
            held = [element for element in missing if element.split()[0] not in allowed]
            if not old or held:
                fail(f"kept net {name} lost {len(held)} of its {len(old)} wiring elements on held layers: {held[:2]}")
            new_wiring = " NEW ".join(element for element in now if element not in old)
            if not new_wiring:
                fail(f"kept net {name} gained no wiring")
            new_wiring = "+ ROUTED " + new_wiring
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", new_wiring))
        outside = sorted(layers - allowed)
        if outside:
            fail(f"net {name} is routed on {', '.join(outside)}")
        vias = set(re.findall(r"\) (Via\w+|TopVia\w+)", new_wiring))
        for via in vias:
            cut = re.match(r"(Via\d|TopVia\d)", via).group(1)
            top = {"Via1": "Metal2", "Via2": "Metal3", "Via3": "Metal4", "Via4": "Metal5"}.get(cut, "TopMetal")
            if top not in allowed:
                fail(f"net {name} uses the via {via}")
        routed_pins = re.sub(r"\s+\+ ROUTED.*", "", statement, flags=re.S).split()
        patched_pins = re.sub(r"\s+\+ ROUTED.*", "", patched_nets[name], flags=re.S).split()
        if routed_pins != patched_pins:
            fail(f"net {name} joins other pins in the routed DEF")

    taken = set(changed)

    # EVERY OTHER NET
    moved = [name for name in patched_nets if name not in taken and patched_nets[name] != start_nets.get(name)]
    if moved:
        fail(f"{len(moved)} nets outside the change differ from the start: {', '.join(moved[:5])}")

    spliced = [routed_nets[name] if name in taken else patched_nets[name] for name in order]
    body = "".join(f"    {statement} ;\n" for statement in spliced)
    text = texts["patched"][:patched_match.start(2)] + body + texts["patched"][patched_match.end(2):]
    with open(options.out, "w") as handle:
        handle.write(text)
    print(f"SPLICE PASS: {len(changed)} changed nets routed on {', '.join(sorted(allowed))}, "
          f"{len(patched_nets) - len(taken)} other nets and every component as in the start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
