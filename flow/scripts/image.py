# Layout picture of a placed or routed design
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
layout_def = os.environ.get("LAYOUT_DEF", "build/oviedo_dss/place/oviedo_dss.def")
image = os.environ.get("LAYOUT_IMAGE", "build/oviedo_dss/place/oviedo_dss.png")

options = pya.LoadLayoutOptions()
options.lefdef_config.produce_labels = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    platform + "/lef/asap7_tech_1x_201209.lef",
    platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    platform + "/lef/fakeram7_256x32.lef",
    platform + "/lef/fakeram7_64x256.lef",
    platform + "/lef/fakeram_256x64.lef",
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(layout_def, options, True)
view.clear_layers()

# Cell outlines, SRAM bodies, reserved M7 bands, the top mesh and the pins
styles = [
    ("OUTLINE", "#7090b0", 1),
    ("M4.OBS", "#30a030", 0),
    ("M6", "#b0b0e0", 1),
    ("M7", "#4040c0", 0),
    ("M7.BLK", "#e08020", 5),
    ("M8", "#c0c0c0", 1),
    ("M9", "#a0a0a0", 1),
    ("M5.PIN", "#d02020", 0),
]
layout = view.active_cellview().layout()
for name, colour, dither in styles:
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            node = pya.LayerPropertiesNode()
            info = layout.get_info(index)
            node.source = "%d/%d@1" % (info.layer, info.datatype)
            node.fill_color = int(colour[1:], 16)
            node.frame_color = int(colour[1:], 16)
            node.dither_pattern = dither
            view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 600)
