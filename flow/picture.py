# Picture of a routed level from its GDS: the routing metals
# usage: klayout -zz -r flow/picture.py -rd gds=FILE -rd picture=FILE.png -rd width=PIXELS
import pya

metals = {"Metal2": (10, 0x9bb8e8), "Metal3": (30, 0x9fd8a0), "Metal4": (50, 0xf0c080),
          "Metal5": (67, 0xe89090), "TopMetal1": (126, 0x909090)}

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier_levels = 16

for name, (number, colour) in metals.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
box = top.dbbox()
width = int(width)
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"picture: {picture}, {width} x {height}")
