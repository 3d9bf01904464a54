#!/usr/bin/env python3
"""Layout picture"""
import os
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

database = sys.argv[1] if len(sys.argv) > 1 else "build/flow/5_place.odb"
picture = sys.argv[2] if len(sys.argv) > 2 else "runs/placed.png"
folder = os.path.dirname(database)
definition = os.path.join(folder, "picture.def")

# Write the placed database as DEF
script = os.path.join(folder, "picture.tcl")
with open(script, "w") as handle:
    handle.write(f"read_db {database}\nwrite_def {definition}\nexit\n")
print(f"layout_picture: writing {definition}", flush=True)
subprocess.run(["openroad", "-no_init", "-exit", script], check=True, capture_output=True)

# Load it with the kit's LEF views read in place
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + name for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef", "fakeram7_256x32.lef")]
options.lefdef_config.macro_resolution_mode = 1
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(definition, options, True)
view.max_hier()
view.zoom_fit()

# Show cell contents, SLVT cells, fences and macros, so the grid does not hide the placement
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if not node.source.split()[0] in ("M1.OBS", "M1.PIN", "SLVTN.OBS", "OUTLINE", "REGIONS", "M4.OBS"):
        node.visible = False
    layer.next()
view.save_image(picture, 1200, 760)
print(f"layout_picture: wrote {picture}")
