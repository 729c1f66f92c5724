# Layout picture of a metal-only ECO
#
# Usage: metalfix_picture.py DEF NETS PNG_DIE PNG_ZOOM LEF...
# Draws the core's cells in grey, the macros in outline, the free spare cells
# in blue, the spares that the ECO wired in red, and the wires of the nets
# listed in NETS (Metal2 orange, Metal3 green). Spares are drawn 12 um wide
# on the whole die and 3 um wide in the zoom, and wires 2 um and 0.6 um wide,
# so that they show at each picture's scale.
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, nets_path, die_png, zoom_png = sys.argv[1:5]
lef_paths = sys.argv[5:]

# Read the cell sizes from the abstracts
sizes = {}
for lef_path in lef_paths:
    macro = None
    with open(lef_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
if not sizes:
    sys.exit("metalfix_picture: no cell sizes in the LEF files")

# Read the die, the placed components and the changed nets
with open(def_path) as handle:
    text = handle.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
components = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section, re.M)
if not components:
    sys.exit(f"metalfix_picture: no placed components in {def_path}")
changed = set(open(nets_path).read().split())
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]

# Find the spares on the changed nets, and the changed nets' segments
used = set()
segments = []
for entry in nets.split(";\n"):
    match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
    if not match or match.group(1) not in changed:
        continue
    pins, _, routing = match.group(2).partition("+ ROUTED")
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", pins):
        if instance.startswith("spare_") and not re.match(r"spare_\d+_low_", match.group(1)):
            used.add(instance)
    for part in re.split(r"\s+NEW\s+", routing.strip()):
        found = re.match(r"(Metal\d) \( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)", part)
        if not found:
            continue
        layer, x1, y1, x2, y2 = found.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        segments.append((layer, [float(value) / units for value in (x1, y1, x2, y2)]))
if not used or not segments:
    sys.exit(f"metalfix_picture: no spare or wire of the changed nets in {def_path}")


def draw(png_path, marker_um, wire_um, window, width, height):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    names = ["die", "logic", "macro", "spare", "used", "Metal2", "Metal3"]
    layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"metalfix_picture: no size for {master} ({name})")
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        x, y = float(x) / units, float(y) / units
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = db.DBox(x, y, x + cell_width, y + cell_height)
        kind = "macro" if master.startswith("RM_") else "logic"
        if name in used:
            kind = "used"
        elif name.startswith("spare_") and "_tie_" not in name:
            kind = "spare"
        if kind in ("spare", "used"):
            centre = box.center()
            box = db.DBox(centre.x - marker_um / 2, centre.y - marker_um / 2, centre.x + marker_um / 2, centre.y + marker_um / 2)
        top.shapes(layers[kind]).insert(box)
    for layer, (x1, y1, x2, y2) in segments:
        if layer in layers:
            top.shapes(layers[layer]).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], wire_um, wire_um / 2, wire_um / 2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    for name, colour, pattern in [("die", 0x000000, 1), ("logic", 0xd8d8d8, 0), ("macro", 0x404040, 1),
                                  ("spare", 0x1f4fd0, 0), ("Metal2", 0xf08000, 0), ("Metal3", 0x00a040, 0),
                                  ("used", 0xe02020, 0)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{names.index(name) + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if window:
        view.zoom_box(db.DBox(*window))
    else:
        view.zoom_fit()
    view.save_image(png_path, width, height)
    print(f"metalfix_picture: wrote {png_path}")


# Draw the whole die, then the change with 20 um round it
print(f"metalfix_picture: {len(used)} spares wired, {len(segments)} wire segments of {len(changed)} changed nets")
draw(die_png, 12.0, 2.0, None, 1600, 340)
x_values = [value for _, (x1, _, x2, _) in segments for value in (x1, x2)]
y_values = [value for _, (_, y1, _, y2) in segments for value in (y1, y2)]
window = [min(x_values) - 20, min(y_values) - 20, max(x_values) + 20, max(y_values) + 20]
zoom_height = int(1600 * (window[3] - window[1]) / (window[2] - window[0]))
draw(zoom_png, 3.0, 0.6, window, 1600, max(300, zoom_height))
