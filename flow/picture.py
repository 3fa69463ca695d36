"""Picture of a layout (DEF with its LEFs, or GDS) as a PNG about 800 pixels wide."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

layout_file = os.environ["MVR_PICTURE_LAYOUT"]
picture = os.environ["MVR_PICTURE_PNG"]
lefs = os.environ.get("MVR_PICTURE_LEFS", "").split()
width = int(os.environ.get("MVR_PICTURE_WIDTH", "800"))

options = db.LoadLayoutOptions()
if layout_file.endswith(".def"):
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.produce_placement_blockages = True
    # The supply mesh would hide everything below it.
    config.produce_special_routing = False
    options.lefdef_config = config

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, options, True)
view.max_hier()
view.zoom_fit()
box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / max(box.width(), 1e-9))
view.zoom_box(box)
view.save_image(picture, width, height)
print(f"wrote {picture} ({width} x {height})")
sys.exit(0)
