#!/usr/bin/env python3
# ----------------------------------------------------------------------
# image.py  Layout picture of the placed chip
# ----------------------------------------------------------------------
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1:3]
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
    f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"
config.read_lef_with_def = False
config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)

# Outlines, power metals and pins only: signals are not routed yet.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
colors = {"OUTLINE": 0xa0a0a0, "TopMetal1": 0xd08020, "TopMetal2": 0x2060c0, "Metal5": 0x30a030}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
    base = name.split(".")[0] if name else ""
    visible = base in colors
    node.visible = visible
    if visible:
        node.fill_color = colors[base]
        node.frame_color = colors[base]
        node.dither_pattern = 1 if base == "OUTLINE" else 5
    view.set_layer_properties(iterator, node)
    iterator.next()
view.zoom_fit()
view.save_image(image_file, 900, 900)
print(f"{image_file}: {os.path.getsize(image_file)} bytes")
