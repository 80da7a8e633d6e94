#!/usr/bin/env python3
# ============================================================================
# picture.py : layout picture of a placed database
# ============================================================================
"""Usage: picture.py [--routed] ODB PNG LEF...

Writes the database as DEF beside the picture with OpenROAD, then draws
it with KLayout's LEF/DEF reader, without a display. Run it with the
Python that has the klayout module ($PYTHON_EXE). With --routed the
signal layers are drawn in place of the placement.
"""

import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

arguments = sys.argv[1:]
routed = arguments[0] == "--routed"
if routed:
    arguments = arguments[1:]
odb_path, png_path, lefs = arguments[0], arguments[1], arguments[2:]
def_path = os.path.splitext(png_path)[0] + ".def"

with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
    script.write(f"read_db {{{odb_path}}}\nwrite_def {{{def_path}}}\n")
    script.flush()
    subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script.name], check=True,
                   stdout=subprocess.DEVNULL)

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK"
options.lefdef_config.produce_regions = True
options.lefdef_config.region_layer = "REGIONS"

view = lay.LayoutView()
view.load_layout(def_path, options, True)

# Cell outlines, macros, keep-outs, fences and pins; the rails and the
# lower routing layers would hide the placement.
shown = ("OUTLINE", "PLACEMENT_BLK", "REGIONS", "TopMetal1", "Metal4.PIN", "Metal3.PIN", "Metal2.PIN")
if routed:
    shown = ("OUTLINE", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(name in properties.source for name in shown) and "VIA" not in properties.source
    layer.next()

view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, int(1600 * 0.75))
print(f"picture: {png_path}")
