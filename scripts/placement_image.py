# Placement picture of the block, cells coloured by unit, drawn by KLayout
#
#   openroad -python -exit scripts/placement_image.py LAYOUT.odb OUT.png [WIDTH_PX]
#
# Written for the README and runs/, because this OpenROAD build's GUI can't save images.
import os
import sys

import odb
import klayout.db as kdb
import klayout.lay as klay

database_file, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

# unit colours
units = [
    ("g_lane", 0x4e79a7),
    ("g_instance", 0xf28e2b),
    ("g_bank", 0x59a14f),
    ("u_group_aligner", 0xb07aa1),
    ("u_connection_table", 0xedc948),
    ("u_read_sequencer", 0xff9da7),
    ("u_slot_crossbar", 0xe15759),
    ("u_register_file", 0x76b7b2),
    ("u_apb_bridge", 0x76b7b2),
    ("u_memory_bist", 0x9c755f),
]
other = 0xbab0ac
macro_colour = 0x303030

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("flexe_slice")
layers = {}


def layer_for(colour):
    if colour not in layers:
        layers[colour] = layout.layer(kdb.LayerInfo(len(layers) + 1, 0))
    return layers[colour]


# die outline as four thin edges
die = block.getDieArea()
outline = layer_for(0x000000)
x1, y1, x2, y2 = (value / scale for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
edge = 0.4
for box in ((x1, y1, x2, y1 + edge), (x1, y2 - edge, x2, y2), (x1, y1, x1 + edge, y2), (x2 - edge, y1, x2, y2)):
    top.shapes(outline).insert(kdb.DBox(*box))

for instance in block.getInsts():
    master = instance.getMaster()
    if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.isFiller():
        continue
    name = instance.getName()
    if master.isBlock():
        colour = macro_colour
    else:
        colour = other
        for prefix, unit_colour in units:
            if name.startswith(prefix):
                colour = unit_colour
                break
    box = instance.getBBox()
    top.shapes(layer_for(colour)).insert(
        kdb.DBox(box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale))

gds = os.path.splitext(picture)[0] + ".gds"
layout.write(gds)

view = klay.LayoutView()
view.load_layout(gds, True)
for colour, index in layers.items():
    info = layout.get_info(index)
    properties = klay.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
bounds = top.dbbox()
view.zoom_box(bounds)
view.save_image(picture, width, int(width * bounds.height() / bounds.width()))
os.remove(gds)
