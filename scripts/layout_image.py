# Layout picture of a placed or routed design

import os
import klayout.db as db
import klayout.lay as lay

def_path = os.environ["IMAGE_DEF"]
png_path = os.environ["IMAGE_PNG"]
lef_paths = os.environ["IMAGE_LEFS"].split()
width = int(os.environ.get("IMAGE_WIDTH", "800"))

# Read the DEF with the technology and cell LEFs
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.macro_resolution_mode = 1
view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Write the picture with the same aspect ratio as the die
box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png_path, width, height)
print(f"wrote {png_path} ({width} x {height})")
