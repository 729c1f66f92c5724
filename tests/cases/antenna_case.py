"""Write the two layouts of the strict antenna check's self-test.

Generated input, not committed as GDS: run with the kit's standard-cell GDS
and an output folder. Each layout holds an sg13g2_inv_1 whose input pin A
takes a Metal1 wire of 0.3 by 300 um (90 um2 over a gate of about 0.24 um2,
a ratio near 370 against the limit of 200). In 'diode.gds' an
sg13g2_antennanp beside the inverter joins the same wire, so the check must
pass it; 'bare.gds' has no diode, so the check must fail it.

    python3 antenna_case.py STDCELL_GDS OUT_DIR
"""
import sys

import klayout.db as db


def write_case(cells_gds, path, with_diode):
    cells = db.Layout()
    cells.read(cells_gds)
    layout = db.Layout()
    layout.dbu = cells.dbu
    top = layout.create_cell("antenna_case")
    for name, x_um in [("sg13g2_inv_1", 0.0)] + ([("sg13g2_antennanp", -10.0)] if with_diode else []):
        source = cells.cell(name)
        if source is None:
            raise SystemExit(f"antenna_case: no cell {name} in {cells_gds}")
        target = layout.create_cell(name)
        target.copy_tree(source)
        top.insert(db.CellInstArray(target.cell_index(), db.Trans(db.Point(int(round(x_um / layout.dbu)), 0))))
    metal1 = layout.layer(8, 0)
    # From 300 um to the left of the inverter to the right edge of its pin A
    # (x 0.31 to 0.625 um, y 1.52 to 1.85 um); the diode's pin A lies on the
    # wire's way at x -9.62 to -9.37 um.
    top.shapes(metal1).insert(db.DBox(-300.0, 1.55, 0.625, 1.85).to_itype(layout.dbu))
    layout.write(path)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    cells_gds, out_dir = sys.argv[1:]
    write_case(cells_gds, f"{out_dir}/bare.gds", False)
    write_case(cells_gds, f"{out_dir}/diode.gds", True)


if __name__ == "__main__":
    main()
