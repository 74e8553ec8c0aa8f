# Layout picture from the instance boxes that layout_cells.tcl writes.
# Run as: klayout -zz -rd boxes=FILE.csv -rd picture=FILE.png -rd width=W -rd height=H -r scripts/layout_picture.py
# Registers take the colour of their unit; other cells are grey, since the
# flat netlist keeps hierarchical names only on flip-flops.
import pya

units = ["u_ingress", "u_ctx", "u_refgen", "u_corr", "u_peak", "u_est", "u_report", "u_regs", "u_rotator",
         "u_scheduler", "u_statistics", "u_logger", "u_apb", "u_registers"]
colours = [0xe6194b, 0x3cb44b, 0xd4b000, 0x4363d8, 0xf58231, 0x911eb4, 0x46c0c0, 0xf032e6, 0x008080,
           0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4]
styles = {"die": (0xffffff, 0x000000), "memory": (0x909090, 0x404040), "partition": (0xc8d8f0, 0x3050a0),
          "logic": (0xc0c0c0, 0xc0c0c0), "memory pins": (0x202020, 0x202020)}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


for line in open(boxes):
    kind, x0, y0, x1, y1, name, master = line.strip().split(",")
    box = pya.Box(int(x0), int(y0), int(x1), int(y1))
    unit = name.split(".")[0] if "." in name else ""
    if kind == "die":
        target = "die"
    elif kind == "macro":
        target = "partition" if master == "acq_lane" else "memory"
    elif unit in ("u_cap0", "u_cap1", "u_score"):
        target = "memory pins"
    elif unit in units:
        target = unit
    else:
        target = "logic"
    top.shapes(layer(target)).insert(box)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()
names = {layout.get_info(number).layer: name for name, number in layers.items()}
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    name = names.get(properties.source_layer)
    if name is not None:
        fill, frame = styles.get(name, (None, None))
        if fill is None:
            fill = frame = colours[units.index(name)]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture, int(width), int(height))
