# Layout picture of an ECO's added cells
#
# Usage: eco_picture.py DEF PNG LEF...
# Draws the core's cells in grey, the macros in outline, the changed logic
# (eco_*) in red and the spare groups (spare_*) in blue. Added cells are drawn
# 12 um wide, so that single cells show at the picture's scale.
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
lef_paths = sys.argv[3:]
marker_um = 12.0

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
    sys.exit("eco_picture: no cell sizes in the LEF files")

# Read the die and the placed components
with open(def_path) as handle:
    text = handle.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
components = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section, re.M)
if not components:
    sys.exit(f"eco_picture: no placed components in {def_path}")

# Draw each group on a layer of its own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
numbers = {name: number for number, name in enumerate(["die", "logic", "macro", "eco", "spare"], 1)}
layers = {name: layout.layer(number, 0) for name, number in numbers.items()}
top.shapes(layers["die"]).insert(db.DBox(*die))
counts = {"logic": 0, "macro": 0, "eco": 0, "spare": 0}
for name, master, x, y, orient in components:
    if master not in sizes:
        sys.exit(f"eco_picture: no size for {master} ({name})")
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    x, y = float(x) / units, float(y) / units
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    kind = "macro" if master.startswith("RM_") else "logic"
    if name.startswith("eco_"):
        kind = "eco"
    elif name.startswith("spare_"):
        kind = "spare"
    if kind in ("eco", "spare"):
        centre = box.center()
        box = db.DBox(centre.x - marker_um / 2, centre.y - marker_um / 2, centre.x + marker_um / 2, centre.y + marker_um / 2)
    top.shapes(layers[kind]).insert(box)
    counts[kind] += 1
print(f"eco_picture: {counts['logic']} logic cells, {counts['macro']} macros, "
      f"{counts['eco']} changed-logic cells, {counts['spare']} spare cells")

# Colour the layers and save at the outline's 5:1 shape
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
for name, colour, pattern in [("die", 0x000000, 1), ("logic", 0xc8c8c8, 0), ("macro", 0x404040, 1),
                              ("spare", 0x1f4fd0, 0), ("eco", 0xe02020, 0)]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{numbers[name]}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 340)
print(f"eco_picture: wrote {png_path}")
