import sys

import klayout.lay as lay

gds_path, layer_properties, png_path = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# SIGNAL METALS
# Only the drawn routing layers M2 to M7 are shown, solid. M8 and M9 carry the
# power grid alone and would cover the rest.
colours = {"M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xff7f0e, "M5": 0xd62728, "M6": 0x9467bd, "M7": 0x8c564b}
for layer in view.each_layer():
    words = layer.name.split()
    layer.visible = len(words) >= 5 and words[3] in colours and words[4] == "drawing"
    if layer.visible:
        layer.fill_color = colours[words[3]]
        layer.frame_color = colours[words[3]]
        layer.dither_pattern = 1
        layer.transparent = False
view.save_image(png_path, 1200, 820)
