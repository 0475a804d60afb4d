import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "/sg13g2_tech.lef",
    platform + "/sg13g2_stdcell.lef",
    sram + "/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    sram + "/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
]
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()

# supply rails and straps hide the cells, so only outlines, pins and the lower signal layers are shown
for layer in view.each_layer():
    if any(name in layer.source for name in ("TopMetal", "Metal1", "VIA", "Via")):
        layer.visible = False

view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.zoom_fit()
# the picture keeps the die's 3:2 proportion, 1,000 pixels across unless a width is given
pixels = int(globals().get("width", "1000"))
view.save_image(image, pixels, pixels * 11 // 16)
