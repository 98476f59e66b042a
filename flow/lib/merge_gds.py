# GDS of a level: the DEF with its cells' layouts put in, run by KLayout
# with -rd def_file, out, lefs, gds and layers.

import pya

technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The DEF reader draws each cell from its LEF. Those outlines are emptied so
# that the cell layouts read next take their place; memories without a
# layout stay empty.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)

missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and not cell.name.startswith("fake")]
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(missing)[:20]))

# KLayout's DEF reader puts a mirrored or turned hard block with its origin
# on the DEF's placement point, where DEF means the lower left corner of the
# placed outline. Each instance of a block named in -rd blocks is moved so
# that its outline's corner sits on that point again.
block_names = globals().get("blocks", "").split()
for name in block_names:
    block = layout.cell(name)
    if block is None:
        raise RuntimeError("block not in the layout: " + name)
    for instance in top.each_inst():
        if instance.cell_index != block.cell_index():
            continue
        placed = instance.bbox()
        shift = pya.Vector(instance.trans.disp.x - placed.left, instance.trans.disp.y - placed.bottom)
        instance.transform(pya.Trans(shift))

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(out)
print("wrote", out)
