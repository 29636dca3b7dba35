# Seram-RFMT layout picture

import os

import pya

# Draw cell outlines, blockages, memories, M7 straps and pins. The rails would hide everything else.
LAYERS = [
    ("OUTLINE", 0xb0b0b0, 1),
    ("PLACEMENT_BLK", 0xff9900, 5),
    ("M4.OBS", 0x2a5db0, 0),
    ("M7", 0x8fcf8f, 1),
    ("M4.PIN", 0xd62728, 0),
    ("M5.PIN", 0xd62728, 0),
]

# Read the DEF with the technology, cell and memory LEFs. KLayout resolves LEF paths from
# the DEF's folder, so they are made absolute first.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_placement_blockages = True
print(f"rfmt_layout_image: reading {def_file}")

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()
view.add_missing_layers()
styles = {name: (color, dither) for name, color, dither in LAYERS}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current().dup()
    name = node.source_name
    node.visible = name in styles
    if name in styles:
        node.fill_color, node.dither_pattern = styles[name]
        node.frame_color = node.fill_color
    view.set_layer_properties(layer, node)
    layer.next()
view.max_hier()

# Render the whole block at the requested width
box = view.cellview(0).cell.dbbox()
height = int(int(width) * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, int(width), height)
print(f"rfmt_layout_image: wrote {png} ({width} x {height} px)")
