import os
import sys

import klayout.db as db
import klayout.lay as lay

# ARGUMENTS
def_file, png_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

# READ THE PLACED DESIGN
options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

# Cell outlines, macros, blockages and the metal layers named in
# PICTURE_LAYERS (M4 and M7 by default: the macro pins and the corridors).
metals = os.environ.get("PICTURE_LAYERS", "M4 M7").split()
for layer in view.each_layer():
    source = layer.source
    layer.visible = ("OUTLINE" in source or "PLACEMENT" in source
                     or any(source.startswith(metal) for metal in metals)
                     or "BLOCKAGE" in source)

view.set_config("background-color", "#ffffff")
view.save_image(png_file, 900, 620)
if not os.path.exists(png_file):
    sys.exit("no picture written")
