# ----------------------------------------------------------------------------
# picture.py : placed or routed top as a PNG, through KLayout
# ----------------------------------------------------------------------------
# klayout -zz -rd source=DEF -rd target=PNG -rd width=W -rd height=H
#         -rd platform=ASAP7_PLATFORM -rd tile_lef=TILE_LEF -r picture.py
import glob

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + \
    sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + \
    [platform + "/lef/fakeregfile_32x46.lef", tile_lef]
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (201/0)"
config.produce_obstructions = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.load_layout(source, options, True)
view.max_hier()
view.add_missing_layers()

# cell outlines, mesh, tile pins, keep-out
style = {"OUTLINE": (0x3060c0, 0x3060c0, 1), "M9": (0xc0c0c0, 0xb0b0b0, 1),
         "M5.PIN": (0xd02020, 0xd02020, 0), "M4.PIN": (0xd02020, 0xd02020, 0),
         "PLACEMENT_BLK": (0x20a020, 0x20a020, 5)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source.split()[0].split("@")[0]
    properties.visible = name in style
    if name in style:
        properties.fill_color, properties.frame_color, properties.dither_pattern = style[name]
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
view.save_image(target, int(width), int(height))
