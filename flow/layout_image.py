import glob
import os

import pya

# Run as: klayout -zz -r flow/layout_image.py -rd def_file=DEF -rd image=PNG
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(kit, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(kit, name + ".lef") for name in ("fakeregfile_128x64", "fakeram7_64x256", "fakeram7_256x256")]

# LAYOUT
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# Only the cell and macro outlines are drawn. Pins, rails and the supply mesh
# would cover everything at this scale.
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    label = view.cellview(0).layout().get_info(properties.layer_index()).name or ""
    properties.visible = label == "OUTLINE"
    properties.fill_color = 0x3060c0
    properties.frame_color = 0x203060
    properties.dither_pattern = 1
    view.set_layer_properties(layers, properties)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(image, 1600, 1000)
