# Layout picture of the block for runs/ and the README, drawn by KLayout from a DEF or GDS
#
#   $PYTHON_EXE scripts/layout_image.py LAYOUT.def|LAYOUT.gds OUT.png [WIDTH_PX] [MARKERS.rpt]
#
# HIDE_LAYERS (for example "M8 M9 V8") leaves those layers out, so the power straps don't
# cover the cells.
# MARKERS is a report of the global router or the detailed router. Each 'bbox = ( x1, y1 ) -
# ( x2, y2 )' in it is drawn in red over the layout, so congestion and violations can be seen in
# place.
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
layout_file, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 700
markers = sys.argv[4] if len(sys.argv) > 4 else None

options = db.LoadLayoutOptions()
if layout_file.endswith(".def"):
    lef = os.path.join(platform, "lef")
    options.lefdef_config.lef_files = [
        os.path.join(lef, "asap7_tech_1x_201209.lef"),
        os.path.join(lef, "asap7sc7p5t_28_L_1x_220121a.lef"),
        os.path.join(lef, "asap7sc7p5t_28_SL_1x_220121a.lef"),
        os.path.join(lef, "fakeregfile_128x64.lef"),
    ]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_special_routing = False
    options.lefdef_config.produce_cell_outlines = False

view = lay.LayoutView()
view.load_layout(layout_file, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
if layout_file.endswith(".def"):
    view.add_missing_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

hidden = os.environ.get("HIDE_LAYERS", "").split()
if hidden:
    node = view.begin_layers()
    while not node.at_end():
        name = node.current().source_name or node.current().name
        if any(name == layer or name.startswith(layer + ".") or name.startswith(layer + "/") for layer in hidden):
            node.current().visible = False
        node.next()

layout = view.cellview(0).layout()
top = layout.top_cell()
box = top.dbbox()

if markers:
    marker_layer = layout.layer(db.LayerInfo(999, 0, "markers"))
    number = r"([-0-9.]+)"
    pattern = re.compile(r"bbox = \( ?%s, %s ?\) - \( ?%s, %s ?\)" % ((number,) * 4))
    with open(markers) as report:
        for line in report:
            found = pattern.search(line)
            if found:
                x1, y1, x2, y2 = (float(value) for value in found.groups())
                top.shapes(marker_layer).insert(db.DBox(x1, y1, x2, y2))
    properties = lay.LayerPropertiesNode()
    properties.source = "999/0@1"
    properties.fill_color = 0xff0000
    properties.frame_color = 0xff0000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(picture, width, height)
