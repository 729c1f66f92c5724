# Layout picture from a DEF
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
lef_paths = sys.argv[3:]

# Read the DEF with the cell and macro abstracts
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_path, options)
print(f"layout_picture: read {def_path}, top cell {layout.top_cell().name}")

# Draw every layer from the abstracts, without wires
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_path, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()

# Save at the outline's 5:1 shape
view.save_image(png_path, 1600, 340)
print(f"layout_picture: wrote {png_path}")
