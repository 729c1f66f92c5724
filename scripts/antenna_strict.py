#!/usr/bin/env python3
"""Strict antenna check of a layout, with the metal and gates inside macros.

signoff's antenna check and OpenROAD's check_antennas read the SRAM macro
as an abstract, with no metal or gate inside it, and the kit's own antenna
deck counts a diffusion as protecting a gate even where only a higher metal
joins the two. This check runs a copy of the kit's antenna deck, made at run
time, in which a diffusion (a driver or a diode) protects a gate only on the
layers whose metal already joins it to the gate, and every gate is judged
against the ratio without a diode. The copy differs from the deck in three
expressions and in the folder that it reads its rule values from; the
script stops if any of them is not found exactly once.

Every item that the deck reports is a fault: the check passes only with
none. For each gate, the report gives the rule with the highest cumulative
ratio, that ratio and the gate's place in um.

    antenna_strict.py --gds FILE --top CELL --work DIR [--threads N]
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The deck's expression, and the strict copy's
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) }", "{ \"d\" => diode, var => eval(layer.to_s) }"),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
]
SCRIPT_DIR_LINE = re.compile(r"^ *script_dir = .*$", re.MULTILINE)

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def fail(message):
    print(f"antenna_strict: FAIL, {message}")
    sys.exit(1)


def strict_deck(deck_dir, target):
    path = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(path):
        fail(f"no antenna deck at {path}")
    with open(path) as handle:
        text = handle.read()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"the deck holds {text.count(old)} copies of {old!r}, not one")
        text = text.replace(old, new)
    text, count = SCRIPT_DIR_LINE.subn(f"script_dir = '{deck_dir}'", text)
    if count != 1:
        fail(f"the deck holds {count} script_dir lines, not one")
    with open(target, "w") as handle:
        handle.write(text)


def figure(category, values):
    """The cumulative ratio that the rule judged, or None for other rules"""
    rule = category.strip("'")
    for prefix, names, ratios in (("Ant.b_", METALS, METAL_RATIOS), ("Ant.d_", VIAS, VIA_RATIOS)):
        if rule.startswith(prefix):
            layer = rule[len(prefix):]
            if layer not in names:
                fail(f"unknown layer in rule {rule}")
            wanted = ratios[: names.index(layer) + 1]
            missing = [name for name in wanted if name not in values]
            if missing:
                fail(f"an item of {rule} has no value {missing[0]}")
            return sum(values[name] for name in wanted)
    return None


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the report {path}: {error}")
    if root.find("categories") is None or root.find("items") is None:
        fail(f"the report {path} has no categories or no items")
    items = []
    for item in root.find("items"):
        category = item.findtext("category")
        values = {}
        centre = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            polygon = POLYGON.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif polygon:
                points = [tuple(float(v) for v in point.split(",")) for point in polygon.group(1).split(";")]
                centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            else:
                fail(f"unparsed value {text!r} in the report")
        if category is None or centre is None:
            fail("an item of the report has no category or no polygon")
        items.append((category.strip("'"), figure(category, values), centre))
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--show", type=int, default=40, help="items to list")
    args = parser.parse_args()
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    if not os.path.isfile(args.gds):
        fail(f"no layout at {args.gds}")
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "strict_antenna.drc")
    report = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "antenna.log")
    strict_deck(os.path.join(os.environ["PDK_ROOT"], DECK_DIR), deck)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={args.threads}"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"cannot run klayout: {error}")
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode}; see {log}")
    with open(log) as handle:
        if "Starting 7.1 Antenna Rules table" not in handle.read():
            fail(f"the deck did not reach its rules; see {log}")
    items = read_report(report)
    if not items:
        print(f"antenna_strict: PASS, no gate of {args.top} over the deck's limits ({args.gds})")
        return
    by_rule = {}
    gates = {}
    for rule, ratio, centre in items:
        by_rule[rule] = by_rule.get(rule, 0) + 1
        worst = gates.get(centre)
        if worst is None or (ratio or 0.0) > (worst[1] or 0.0):
            gates[centre] = (rule, ratio)
    print(f"antenna_strict: {len(items)} items over the deck's limits, on {len(gates)} gates: "
          + ", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items())))
    print("  each gate's highest ratio:")
    ordered = sorted(gates.items(), key=lambda gate: -(gate[1][1] or 0.0))
    for (x, y), (rule, ratio) in ordered[: args.show]:
        shown = "-" if ratio is None else f"{ratio:.1f}"
        print(f"  {rule:<18} ratio {shown:>8}  gate at ({x:.2f}, {y:.2f}) um")
    if len(ordered) > args.show:
        print(f"  ... {len(ordered) - args.show} more gates in {report}")
    fail(f"{len(gates)} gates over the deck's limits ({args.gds})")


if __name__ == "__main__":
    main()
