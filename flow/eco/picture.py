# Layout picture of a level from its GDS, with cells of the DEF framed in red:
# those of one name prefix (a change's new cells, eco_*, the default, or the
# spare cells, spare_*), or with used=REPORT the spares that a metal-only
# change lists as used
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from new_cells import new_cells, used_spares

if "used" in globals():
    cells = used_spares(def_file, used)
else:
    cells = new_cells(def_file, globals().get("prefix", "eco_"))

view = pya.LayoutView()
view.load_layout(gds)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# The frame grows with the die, so that it shows at the picture's scale.
die = top.dbbox()
reach = max(die.width(), die.height()) / 150.0
marker = layout.layer(pya.LayerInfo(999, 0, "eco"))
for name, x, y in cells:
    centre = pya.DPoint(x, y)
    outer = pya.DBox(centre.x - reach, centre.y - reach, centre.x + reach, centre.y + reach)
    inner = outer.enlarged(-reach / 4, -reach / 4)
    ring = pya.Region(pya.Box.from_dbox(outer.transformed(pya.DCplxTrans(1 / layout.dbu)))) - \
        pya.Region(pya.Box.from_dbox(inner.transformed(pya.DCplxTrans(1 / layout.dbu))))
    top.shapes(marker).insert(ring)
    print("picture: %s at %.2f %.2f um" % (name, centre.x, centre.y))

view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer == 999:
        layer.fill_color = 0xff0000
        layer.frame_color = 0xff0000
        layer.dither_pattern = 0
view.zoom_fit()
height = int(width) * die.height() / die.width()
view.save_image(out, int(width), int(height))
