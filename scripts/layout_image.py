import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: layout_image.py DEF PNG LEF...")
layout, image, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
view = lay.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1400, 1500)
print(f"layout_image: wrote {image}")
