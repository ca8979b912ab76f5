"""Renders a DEF with its LEFs to a small PNG (klayout -zz -r)."""

import os

import pya

DEF = os.environ["LAYOUT_DEF"]
OUT = os.environ["LAYOUT_PNG"]
LEFS = os.environ["LAYOUT_LEFS"].split()
WIDTH = int(os.environ.get("LAYOUT_WIDTH", "900"))

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = LEFS
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(DEF, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
height = int(WIDTH * 0.7)
view.save_image(OUT, WIDTH, height)
