# Picture of a placed or routed database, from its DEF, for the documents
import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
# Only the LEF files named; KLayout would also read every LEF in the DEF's
# folder, where the top keeps the slice's abstract, and stop on the
# duplicate macro
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
view.clear_layers()

# Cell outlines, the macros by their M4 obstruction and, for a routed
# database, the wires of the layers asked for
styles = {
    "OUTLINE": (0x9a9a9a, 0xdcdcdc, 0),
    "M4.OBS": (0x7a2020, 0xc87878, 0),
}
wire_colours = [0x3a6ea5, 0x4f9a5a, 0xb07a2a, 0x7a4fa0, 0x2a8a8a]
for layer, colour in zip(globals().get("wires", "").split(), wire_colours):
    styles[layer] = (colour, colour, 0)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in styles:
        continue
    frame, fill, pattern = styles[info.name]
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
box = layout.top_cell().bbox()
view.save_image(image, int(width), int(int(width) * box.height() / box.width()))
