"""Draws the die, the macros and the ECO's new cells to a small PNG (klayout -zz -r).

The boxes come from eco/scripts/eco_cells.tcl. New cells are drawn much larger
than they are, so that each one shows at this scale.
"""

import os

import pya

CELLS = os.environ["ECO_CELLS"]
OUT = os.environ["ECO_PNG"]
WIDTH = int(os.environ.get("ECO_PNG_WIDTH", "900"))
MARK_UM = 6.0

STYLES = {
    "die": (1, "#000000", 1),
    "macro": (2, "#9db4d0", 0),
    "cone": (3, "#2f8f2f", 0),
    "repair": (4, "#d08000", 0),
    "diode": (6, "#808080", 0),
    "flop": (5, "#c00000", 0),
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("eco")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLES.items()}
counts = {}
with open(CELLS) as f:
    for line in f:
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in STYLES:
            raise SystemExit("eco_png.py: unparsed line: " + line.strip())
        kind = fields[0]
        x0, y0, x1, y1 = (float(v) for v in fields[1:])
        if kind in ("cone", "repair", "diode", "flop"):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            x0, y0, x1, y1 = cx - MARK_UM, cy - MARK_UM, cx + MARK_UM, cy + MARK_UM
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))
        counts[kind] = counts.get(kind, 0) + 1
if not counts.get("die") or not counts.get("flop"):
    raise SystemExit("eco_png.py: no die or no new flop in " + CELLS)

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "eco"
view.clear_layers()
for kind in ("die", "macro", "diode", "cone", "repair", "flop"):
    number, color, frame_only = STYLES[kind]
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@%d" % (number, index + 1)
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 1 if frame_only else 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(OUT, WIDTH, int(WIDTH * 0.7))
print("eco_png.py: %s, %s" % (OUT, ", ".join("%s %d" % item for item in sorted(counts.items()))))
