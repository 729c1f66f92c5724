# Readback of the layout

import sys

import klayout.db as db

# GDS layer numbers of the kit's metals
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
CHIP_LAYERS = {"TopVia2": 133, "TopMetal2": 134}
BOUNDARY = (189, 4)
PIN = 2
TEXT = 25


def verdict(passed, text):
    print(f"readback: {'PASS' if passed else 'FAIL'} gds {text}", flush=True)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: views_readback_gds.py GDS LEF_SHAPES")
    gds, shapes_file = sys.argv[1:]

    # Read the abstract's shapes as OpenROAD read them
    outline = None
    pins = []
    obstructions = []
    with open(shapes_file) as handle:
        for line in handle:
            kind, name, layer, *corners = line.rstrip("\n").split("\t")
            box = db.DBox(*(float(value) for value in corners))
            if kind == "outline":
                outline = box
            elif kind == "pin":
                pins.append((name, layer, box))
            elif kind == "obstruction":
                obstructions.append((layer, box))
    if outline is None or not pins:
        verdict(False, f"{shapes_file} holds no outline or pins")
        return

    # Read the layout
    print(f"readback: gds, reading {gds}", flush=True)
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["oriole_qm"]:
        verdict(False, f"top cells {tops}, not oriole_qm alone")
        return
    top = layout.top_cell()
    dbu = layout.dbu

    def layer(number, datatype):
        index = layout.find_layer(number, datatype)
        return index

    def region(boxes):
        result = db.Region()
        for box in boxes:
            result.insert(box.to_itype(dbu))
        return result

    # Compare the outline with the abstract's
    index = layer(*BOUNDARY)
    boundaries = [shape.dbbox() for shape in top.shapes(index).each()] if index is not None else []
    verdict(boundaries == [outline] and top.dbbox() == outline,
            f"outline {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um, prBoundary {len(boundaries)} box "
            f"{'equal to' if boundaries == [outline] else 'unlike'} the abstract's SIZE")

    # Match every pin shape and label with the abstract's
    labels = {}
    shapes = {}
    for name, number in METALS.items():
        text_index = layer(number, TEXT)
        if text_index is not None:
            for shape in top.shapes(text_index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((name, shape.text_dpos))
        pin_index = layer(number, PIN)
        if pin_index is not None:
            for shape in top.shapes(pin_index).each():
                shapes.setdefault(name, []).append(shape.dbbox())
    # A supply net carries one label over all its straps.
    unmatched = []
    for name, metal, box in pins:
        if box not in shapes.get(metal, []):
            unmatched.append(f"{name} on {metal}")
    for name in {name for name, _, _ in pins}:
        boxes = [box for pin, _, box in pins if pin == name]
        metal = next(where for pin, where, _ in pins if pin == name)
        if not any(where == metal and any(box.contains(point) for box in boxes) for where, point in labels.get(name, [])):
            unmatched.append(f"the label {name} on {metal}")
    signal = sorted({name for name, metal, box in pins if metal != "TopMetal1"})
    supply = sorted({name for name, metal, box in pins if metal == "TopMetal1"})
    verdict(not unmatched,
            f"{len(pins)} pin shapes of {len(signal)} signal and {len(supply)} supply pins found on the same layer "
            f"with their labels" + (f", but not {', '.join(unmatched[:3])}" if unmatched else ""))

    # Require every metal shape to lie under the abstract's obstructions or pins
    # A shape outside them would let the chip route over the block's own metal.
    uncovered = []
    for name, number in METALS.items():
        covered = region([box for where, box in obstructions if where == name] +
                         [box for _, where, box in pins if where == name])
        for datatype in (0, PIN):
            index = layer(number, datatype)
            if index is None or top.dbbox_per_layer(index).empty():
                continue
            extent = region([top.dbbox_per_layer(index)])
            if not (extent - covered).is_empty():
                uncovered.append(f"{name} ({number}/{datatype}) {top.dbbox_per_layer(index)}")
    verdict(not uncovered, "every shape on Metal1 to TopMetal1 lies under the abstract's obstructions or pins"
            + (f", but not on {', '.join(uncovered)}" if uncovered else ""))

    # Require TopMetal2 and its vias to be empty
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, number in CHIP_LAYERS.items():
            if info.layer == number and not top.dbbox_per_layer(index).empty():
                found.append(f"{name} ({info.layer}/{info.datatype})")
    verdict(not found, "nothing on TopMetal2 or TopVia2" + (f", but shapes on {', '.join(found)}" if found else ""))


if __name__ == "__main__":
    main()
    print("readback: done gds", flush=True)
