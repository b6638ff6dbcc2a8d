#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : PNG of a placed or routed DEF for the README
# ============================================================================
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, picture, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
# ROUTING=1 draws the signal and supply wires too, for a routed DEF.
routing = os.environ.get("ROUTING", "0") == "1"
lefdef.produce_routing = routing
lefdef.produce_special_routing = routing
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 1160)
