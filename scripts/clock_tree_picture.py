# Clock tree picture from a DEF
import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

DOMAINS = ["core_clk", "line_clk", "lan_clk", "apb_clk"]
WIDTH_PX = 2400

# Dot classes in legend order, with the test on the master and the colour
CLASSES = [
    ("buf_16", lambda master: master == "sg13g2_buf_16", 0xd62728),
    ("buf_8", lambda master: master == "sg13g2_buf_8", 0xff7f0e),
    ("buf_4", lambda master: master == "sg13g2_buf_4", 0x2ca02c),
    ("buf_2 and buf_1", lambda master: master in ("sg13g2_buf_2", "sg13g2_buf_1"), 0x1f77b4),
    ("inverter", lambda master: master.startswith("sg13g2_inv_"), 0xe377c2),
    ("delay cell", lambda master: master.startswith("sg13g2_dlygate"), 0x9467bd),
    ("clock gate", lambda master: master in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"), 0x202020),
]


def fail(message):
    sys.exit(f"clock_tree_picture: FAIL, {message}")


def progress(message):
    print(f"clock_tree_picture: {message}", flush=True)


# Read the site and cell sizes, block macros and output pins from the abstracts
def read_lefs(paths):
    sites = {}
    sizes = {}
    blocks = set()
    outputs = collections.defaultdict(set)
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
        macro = None
        site = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"] and len(fields) == 2:
                    macro, pin = fields[1], None
                elif fields[:1] == ["SITE"] and len(fields) == 2 and not macro:
                    site = fields[1]
                elif fields[:1] == ["SIZE"] and site and not macro:
                    sites[site] = (float(fields[1]), float(fields[3]))
                    site = None
                elif not macro:
                    continue
                elif fields[:1] == ["SIZE"]:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif fields[:2] == ["CLASS", "BLOCK"] and pin is None:
                    blocks.add(macro)
                elif fields[:1] == ["PIN"]:
                    pin = fields[1]
                elif fields[:2] == ["DIRECTION", "OUTPUT"] and pin:
                    outputs[macro].add(pin)
                elif fields[:1] == ["END"] and len(fields) == 2 and fields[1] == pin:
                    pin = None
    if not sizes or not sites:
        fail("no site or cell sizes in the LEF files")
    return sites, sizes, blocks, outputs


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        fail(f"{path} has no {name} section")
    return text[start.end():end]


# Read the outline, rows, components, pins and net connections
def read_def(path, sites):
    if not os.path.isfile(path):
        fail(f"no DEF file {path}")
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M)
    if not (design and units and die):
        fail(f"{path} lacks its design name, units or die area")
    units = float(units.group(1))
    die = [float(value) / units for value in die.groups()]
    rows = re.findall(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0 ;", text, re.M)
    if not rows:
        fail(f"{path} has no horizontal rows")
    row_boxes = []
    for site, x, y, count, step in rows:
        if site not in sites:
            fail(f"no LEF size for the site {site}")
        x, y = float(x) / units, float(y) / units
        row_boxes.append((x, y, x + (int(count) - 1) * float(step) / units + sites[site][0], y + sites[site][1]))
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))

    components = {}
    placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", re.M)
    for name, master, x, y, orient in placed.findall(section(text, "COMPONENTS", path)):
        components[name] = (master, float(x) / units, float(y) / units, orient)
    pins = {}
    for statement in re.split(r"\n\s*- ", section(text, "PINS", path)):
        match = re.match(r"(\S+) \+ NET .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement, re.S)
        if match:
            pins[match.group(1)] = (float(match.group(2)) / units, float(match.group(3)) / units)

    # Take each net's connections, which stand before its first option
    loads = collections.defaultdict(list)
    net_of = {}
    name = None
    head = []
    for line in section(text, "NETS", path).split("\n"):
        stripped = line.strip()
        if stripped.startswith("- "):
            name, _, rest = stripped[2:].partition(" ")
            head = [rest]
        elif name:
            head.append(stripped)
        else:
            continue
        if "+" in stripped or stripped.endswith(";"):
            connections = re.split(r"[+;]", " ".join(head), maxsplit=1)[0]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
                key = ("PIN", pin) if instance == "PIN" else (instance, pin)
                net_of[key] = name
                loads[name].append(key)
            name = None
    if not net_of:
        fail(f"{path} has no net connections")
    return design.group(1), die, core, components, pins, loads, net_of


def main():
    parser = argparse.ArgumentParser(description="Clock tree of a routed DEF drawn over its outline and macros")
    parser.add_argument("def_file", metavar="DEF", help="a DEF written by scripts/write_def.tcl")
    parser.add_argument("png", metavar="PNG")
    parser.add_argument("lefs", metavar="LEF", nargs="+", help="the technology, cell and macro abstracts")
    parser.add_argument("--title", help="the picture's title, which should name the run")
    parser.add_argument("--rows", type=int, choices=(1, 2), default=2,
                        help="draw the die in one strip, or as a west and an east half one above the other")
    arguments = parser.parse_args()

    sites, sizes, blocks, outputs = read_lefs(arguments.lefs)
    progress(f"reading {arguments.def_file}")
    design, die, core, components, pins, loads, net_of = read_def(arguments.def_file, sites)
    for name, (master, *_rest) in components.items():
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")

    def outline(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    # Walk each clock network from its port
    # A buffer, inverter or delay cell on input A, or a clock gate on CLK,
    # passes the clock on. Macro and register clock pins end the walk.
    cells = {}
    edges = []
    for clock in DOMAINS:
        if ("PIN", clock) not in net_of or clock not in pins:
            fail(f"{arguments.def_file} has no placed clock port {clock} with a net")
        queue = [(net_of[("PIN", clock)], ("PIN", clock))]
        while queue:
            net, driver = queue.pop(0)
            for instance, pin in loads[net]:
                if instance == "PIN" or instance not in components:
                    continue
                master = components[instance][0]
                is_gate = pin == "CLK" and "GCLK" in outputs[master]
                is_tree = (pin == "A" and len(outputs[master]) == 1
                           and re.match(r"^sg13g2_(buf|inv|dlygate)", master) is not None)
                if not (is_gate or is_tree):
                    continue
                if instance in cells:
                    fail(f"{instance} is reached twice, the second time from {clock}")
                output = "GCLK" if is_gate else next(iter(outputs[master]))
                cells[instance] = {"clock": clock, "master": master, "loaded": False}
                edges.append((driver, instance))
                if (instance, output) in net_of:
                    queue.append((net_of[(instance, output)], instance))
            if isinstance(driver, tuple):
                continue
            for instance, pin in loads[net]:
                if instance in cells or pin == "CLK" or components.get(instance, ("",))[0] in blocks:
                    cells[driver]["loaded"] = True
    if not cells:
        fail(f"{arguments.def_file} has no clock cells")
    counts = collections.Counter(cell["clock"] for cell in cells.values())
    progress(", ".join(f"{clock} {counts[clock]} cells" for clock in DOMAINS))

    # Size the marks in pixels of the final picture
    margin = 40.0
    row_width = (die[2] - die[0]) / arguments.rows
    um_per_px = (row_width + 2 * margin) / WIDTH_PX
    dot = 7 * um_per_px
    line = 1.2 * um_per_px
    text_height = 14 * um_per_px
    generator = db.TextGenerator.default_generator()

    layout = db.Layout()
    layout.dbu = 0.001
    full = layout.create_cell("full")
    names = ["die", "core", "macro", "port", "edge"] + [title for title, _test, _colour in CLASSES] + ["text"]
    layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}

    def write(cell, string, x, y, height):
        region = generator.text(string, layout.dbu, height / 0.7)
        cell.shapes(layers["text"]).insert(region.moved(int(round(x / layout.dbu)), int(round(y / layout.dbu))))
        return region.bbox().width() * layout.dbu

    def text_width(string, height):
        return generator.text(string, layout.dbu, height / 0.7).bbox().width() * layout.dbu

    def disc(cell, layer, centre, radius):
        box = db.DBox(centre.x - radius, centre.y - radius, centre.x + radius, centre.y + radius)
        cell.shapes(layers[layer]).insert(db.DPolygon.ellipse(box, 16))

    # Draw the outline and the macros
    for layer, (left, bottom, right, top) in (("die", die), ("core", core)):
        corners = [(left, bottom), (right, bottom), (right, top), (left, top), (left, bottom)]
        full.shapes(layers[layer]).insert(db.DPath([db.DPoint(x, y) for x, y in corners], line))
    macros = [name for name, component in components.items() if component[0] in blocks]
    for name in macros:
        full.shapes(layers["macro"]).insert(outline(name))

    # Mark the clock ports
    # A label moves inwards while it overlaps another, because core_clk and
    # lan_clk stand 1 um apart.
    labels = []
    for clock in DOMAINS:
        x, y = pins[clock]
        full.shapes(layers["port"]).insert(db.DBox(x - dot, y - dot, x + dot, y + dot))
        inwards = 1 if y < (die[1] + die[3]) / 2 else -1
        label_y = y + 2 * dot if inwards > 0 else y - 2 * dot - text_height
        label_x = x + 2 * dot
        label = db.DBox(label_x, label_y, label_x + text_width(clock, text_height), label_y + text_height)
        while any(label.overlaps(other) for other in labels):
            label = label.moved(0, inwards * 1.5 * text_height)
        labels.append(label)
        write(full, clock, label.left, label.bottom, text_height)

    # Draw a line from each driver to each clock cell that it drives
    def point(node):
        return db.DPoint(*pins[node[1]]) if isinstance(node, tuple) else outline(node).center()

    for driver, instance in edges:
        full.shapes(layers["edge"]).insert(db.DPath([point(driver), point(instance)], line))

    # Draw each clock cell as a dot, dummy loads smaller
    by_class = collections.Counter()
    for instance, cell in cells.items():
        for title, test, _colour in CLASSES:
            if test(cell["master"]):
                break
        else:
            fail(f"{instance} is a {cell['master']}, which no class of the legend covers")
        disc(full, title, outline(instance).center(), dot / 2 if cell["loaded"] else dot / 4)
        by_class[title if cell["loaded"] else "dummy"] += 1
    progress(", ".join(f"{by_class[title]} {title}" for title, _test, _colour in CLASSES)
             + f", {by_class['dummy']} dummy loads, {len(macros)} macros")
    progress(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

    # Cut the die into rows, west half above east half
    top = layout.create_cell("picture")
    row_height = die[3] - die[1] + 2 * margin
    for index in range(arguments.rows):
        left = die[0] + index * row_width
        window = db.DBox(left - margin, die[1] - margin, left + row_width + margin, die[3] + margin)
        shift = db.DCplxTrans(1, 0, False, -index * row_width, -index * row_height)
        clip = db.Region(window.to_itype(layout.dbu))
        for name, layer in layers.items():
            shapes = db.Region(full.begin_shapes_rec(layer)) & clip
            top.shapes(layer).insert(shapes.transformed(shift.to_itrans(layout.dbu)))
        if arguments.rows > 1:
            label = f"x {left:,.0f} to {left + row_width:,.0f} um"
            write(top, label, die[0] + row_width - text_width(label, text_height), die[3] + margin * 0.2
                  - index * row_height, text_height)

    # Write the title and the legend below the last row
    bottom = die[1] - margin - (arguments.rows - 1) * row_height
    heading = arguments.title or f"{design} clock trees, {os.path.basename(arguments.def_file)}"
    write(top, heading, die[0], die[3] + margin * 0.2, text_height * 1.3)
    x = die[0]
    y = bottom - 2.5 * text_height
    entries = [(title, title, dot) for title, _test, _colour in CLASSES]
    entries.append(("buf_16", "small dot: dummy load, drives no sink", dot / 4))
    for layer, label, radius in entries:
        disc(top, layer, db.DPoint(x, y), radius)
        x += dot + write(top, label, x + dot, y - text_height / 2, text_height) + 3 * text_height
    top.shapes(layers["edge"]).insert(db.DPath([db.DPoint(x, y), db.DPoint(x + 6 * dot, y)], line))
    write(top, "driver to the clock cell that it drives", x + 7 * dot, y - text_height / 2, text_height)

    # Colour the layers, the dots last so that they stay on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"
    colours = {"die": 0xb0b0b0, "core": 0xd0d0d0, "macro": 0xe4e4e4, "port": 0x000000, "edge": 0x8a8a8a,
               "text": 0x000000}
    colours.update({title: colour for title, _test, colour in CLASSES})
    order = ["macro", "die", "core", "edge", "port", "text"] + [title for title, _test, _colour in CLASSES]
    for name in order:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{names.index(name) + 1}/0@{index + 1}"
        properties.fill_color = colours[name]
        properties.frame_color = colours[name] if name != "macro" else 0xc0c0c0
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height_px = int(round(WIDTH_PX * box.height() / box.width()))
    view.save_image(arguments.png, WIDTH_PX, height_px)
    progress(f"wrote {arguments.png}, {WIDTH_PX} x {height_px} px")


if __name__ == "__main__":
    main()
