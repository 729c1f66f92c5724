#!/usr/bin/env python3
"""Write the routes of the named nets in a DEF as dbWireEncoder calls, or the
patches (RECT) of every other net."""

import argparse
import re
import sys


def fail(message):
    print(f"def_routes: FAIL, {message}")
    sys.exit(1)


def net_entries(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        fail("the DEF has no NETS section")
    entries = {}
    for entry in text[start:end].split(";\n")[1:]:
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            entries[match.group(1)] = entry
    return entries


def encode(name, entry):
    """Translate one net's routing into Tcl, a path per ROUTED or NEW."""
    routing = re.search(r"\+ ROUTED\s(.*)", entry, re.S)
    if routing is None:
        return [], set()
    lines = []
    layers = set()
    for part in re.split(r"\s+NEW\s+|^\s*", routing.group(1)):
        part = part.strip()
        if not part:
            continue
        tokens = re.findall(r"\(|\)|[^\s()]+", part)
        layer = tokens.pop(0)
        layers.add(layer)
        lines.append(f"newPath {layer}")
        x = y = None
        while tokens:
            token = tokens.pop(0)
            if token == "(":
                values = []
                while tokens[0] != ")":
                    values.append(tokens.pop(0))
                tokens.pop(0)
                if len(values) not in (2, 3):
                    fail(f"{name}: point ({' '.join(values)}) is not understood")
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                extension = f" {int(values[2])}" if len(values) == 3 else ""
                lines.append(f"addPoint {x} {y}{extension}")
            elif token == "RECT":
                if tokens[0] != "(" or len(tokens) < 6 or tokens[5] != ")":
                    fail(f"{name}: RECT is not followed by four numbers")
                lines.append("addRect " + " ".join(str(int(value)) for value in tokens[1:5]))
                del tokens[:6]
            elif re.match(r"^[A-Za-z]\w*$", token) and x is not None:
                lines.append(f"addVia {token}")
                layers.add(token)
            else:
                fail(f"{name}: '{token}' is not understood")
    return lines, layers


def write_patches(entries, names, path):
    """List each patch of the nets not named as: net layer x1 y1 x2 y2."""
    count = 0
    with open(path, "w") as output:
        for name, entry in entries.items():
            if name in names:
                continue
            for layer, x, y, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", entry):
                x, y = int(x), int(y)
                output.write(f"{{{name}}} {layer} {x + int(x1)} {y + int(y1)} {x + int(x2)} {y + int(y2)}\n")
                count += 1
    print(f"def_routes: {count} patches of the other nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("output", help="Tcl file of encoder calls, or with --patches the list of patches")
    parser.add_argument("--patches", action="store_true", help="list the patches of the nets not named")
    args = parser.parse_args()

    entries = net_entries(open(args.def_file).read())
    names = open(args.nets).read().split()
    if not names:
        fail(f"{args.nets} names no net")
    if args.patches:
        write_patches(entries, set(names), args.output)
        return
    all_layers = set()
    with open(args.output, "w") as output:
        output.write(f"# Routes of {len(names)} nets from {args.def_file}, written by metalfix/def_routes.py\n")
        for name in names:
            if name not in entries:
                fail(f"{name} is not in {args.def_file}")
            lines, layers = encode(name, entries[name])
            all_layers |= layers
            output.write(f"route_net {{{name}}} {{\n")
            for line in lines:
                output.write(f"    {line}\n")
            output.write("}\n")
            print(f"def_routes: {name}: {sum(1 for line in lines if line.startswith('newPath'))} paths")
    print(f"def_routes: {len(names)} nets, layers and vias {' '.join(sorted(all_layers))}")


if __name__ == "__main__":
    main()
