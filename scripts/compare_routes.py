#!/usr/bin/env python3
"""Compare two DEFs of one design: only the listed nets may change."""

import argparse
import re
import sys


def fail(message):
    print(f"compare_routes: FAIL, {message}")
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if match is None:
        fail(f"{path} has no {name} section")
    entries = {}
    for entry in match.group(1).split(";\n"):
        found = re.match(r"\s*- (\S+)", entry)
        if found:
            entries[found.group(1)] = " ".join(entry.split())
    return entries


def routing_layers(entry):
    """Metal and via layers named in the routing of a net."""
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return set()
    layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", "ROUTED" + routing[1]))
    vias = set(re.findall(r"\) ([A-Za-z]\w*)(?= NEW| \+|$)", routing[1]))
    return layers | vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("final", help="DEF of the final database")
    parser.add_argument("changed", nargs="+", help="files with the names of the nets that may change, one a line")
    parser.add_argument("--report", help="write the changed nets and their layers here")
    args = parser.parse_args()

    start_text = open(args.start).read()
    final_text = open(args.final).read()
    allowed = set()
    for path in args.changed:
        allowed |= set(open(path).read().split())
    if not allowed:
        fail("the lists name no net")

    # Cells, fill, pins and supply wires stay
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        start = section(start_text, name, args.start)
        final = section(final_text, name, args.final)
        differ = sorted(key for key in start.keys() | final.keys() if start.get(key) != final.get(key))
        if differ:
            fail(f"{len(differ)} entries of {name} differ, first {differ[:5]}")
        print(f"compare_routes: {len(start)} entries of {name} are equal")
    for name in ("DIEAREA", "ROW", "TRACKS"):
        start = re.findall(rf"^{name} .*$", start_text, re.M)
        final = re.findall(rf"^{name} .*$", final_text, re.M)
        if start != final:
            fail(f"the {name} lines differ")
    print("compare_routes: die area, rows and tracks are equal")

    # Every net but the listed ones keeps its pins and wires
    start = section(start_text, "NETS", args.start)
    final = section(final_text, "NETS", args.final)
    changed = sorted(key for key in start.keys() | final.keys() if start.get(key) != final.get(key))
    unexpected = [name for name in changed if name not in allowed]
    if unexpected:
        fail(f"{len(unexpected)} nets changed that are not listed, first {unexpected[:5]}")
    print(f"compare_routes: {len(start)} nets before, {len(final)} after, {len(changed)} changed, all of them listed")

    layers = set()
    lines = [f"{'net':32} {'layers before':40} layers after"]
    for name in changed:
        before = routing_layers(start.get(name, ""))
        after = routing_layers(final.get(name, ""))
        layers |= before | after
        lines.append(f"{name:32} {','.join(sorted(before)) or '-':40} {','.join(sorted(after)) or '-'}")
    metals = sorted(layer for layer in layers if re.match(r"^(Metal\d|TopMetal\d)$", layer))
    vias = sorted(layer for layer in layers if layer not in metals)
    lines.append(f"layers changed: {' '.join(metals)}; vias: {' '.join(vias)}")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    print("\n".join(f"compare_routes: {line}" for line in lines))
    print("compare_routes: PASS")


if __name__ == "__main__":
    main()
