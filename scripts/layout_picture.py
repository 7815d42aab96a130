# layout picture from a DEF: klayout -zz -r layout_picture.py -rd def=FILE -rd png=FILE [-rd width=1600]
import glob
import os

import pya

pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lefs = [f"{flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
        f"{flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
        f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# supply straps hide the placement, so only cell outlines, pins and lower metal stay on
hidden = ("Metal1", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via", "Cont", "Activ", "GatPoly", "NWell", "pSD", "nSD")
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    if props.source_name.startswith(hidden) or props.name.startswith(hidden):
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.zoom_fit()
width = int(globals().get("width", "1600"))
height = int(width * 0.66)
view.save_image(png, width, height)
