# Picture of a routed level from its GDS: the routing metals
# usage: klayout -zz -r flow/picture.py -rd gds=FILE -rd def_file=FILE.def -rd picture=FILE.png -rd width=PIXELS
import re
import pya

metals = {"Metal2": (10, 0x9bb8e8), "Metal3": (30, 0x9fd8a0), "Metal4": (50, 0xf0c080),
          "Metal5": (67, 0xe89090), "TopMetal1": (126, 0x909090)}

# die outline from the DEF header
if "def_file" not in globals():
    raise RuntimeError("picture: no DEF for the die, give -rd def_file=FILE")
header = []
with open(def_file) as source:
    for line in source:
        if line.lstrip().startswith(("COMPONENTS", "PINS", "NETS", "SPECIALNETS")):
            break
        header.append(line)
header = "".join(header)

design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", header, re.M)
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", header, re.M)
area = re.search(r"^\s*DIEAREA\b([^;]*);", header, re.M)
for name, found in (("DESIGN", design), ("UNITS DISTANCE MICRONS", units), ("DIEAREA", area)):
    if found is None:
        raise RuntimeError(f"picture: no {name} statement in the header of {def_file}")
point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
if not re.fullmatch(rf"\s*(?:{point}\s*)+", area.group(1)):
    raise RuntimeError(f"picture: cannot read the DIEAREA of {def_file}: {area.group(0).strip()}")
corners = [pya.DPoint(int(x) / int(units.group(1)), int(y) / int(units.group(1)))
           for x, y in re.findall(point, area.group(1))]
if len(corners) == 2:
    die = pya.DPolygon(pya.DBox(corners[0], corners[1]))
elif len(corners) >= 4:
    die = pya.DPolygon(corners)
else:
    raise RuntimeError(f"picture: the DIEAREA of {def_file} has {len(corners)} points")

layout = pya.Layout()
layout.read(gds)
tops = [layout.cell(index) for index in layout.each_top_cell()]
if len(tops) != 1:
    raise RuntimeError(f"picture: {gds} has {len(tops)} top cells, one is needed")
top = tops[0]
if top.name != design.group(1):
    raise RuntimeError(f"picture: {gds} holds {top.name}, but {def_file} is for {design.group(1)}")

# Refuse a layout that reaches outside the die, such as a block instance
# that a stream-out has put at the wrong origin. The allowance is 1 um
# because power straps, their vias and the cells' GDS boxes stand up to
# 0.63 um past the die edge (run dev-1.2).
tolerance = 1.0
allowed = pya.Region(die.to_itype(layout.dbu)).sized(round(tolerance / layout.dbu))
outside = []

if not top.dbbox().inside(die.bbox().enlarged(tolerance, tolerance)):
    outside.append(f"the bounding box of {top.name}, {top.dbbox()}, reaches outside the die {die.bbox()}")

placed = {}
boxes = pya.Region()
boxes.merged_semantics = False
for instance in top.each_inst():
    placed.setdefault(instance.bbox(), []).append(instance)
    boxes.insert(instance.bbox())
for box in {polygon.bbox() for polygon in boxes.not_inside(allowed).each()}:
    for instance in placed[box]:
        name = instance.property(1)
        label = f"{name} ({instance.cell.name})" if name else f"an instance of {instance.cell.name}"
        edges = " ".join(f"{value:.2f}" for value in (instance.dbbox().left, instance.dbbox().bottom,
                                                      instance.dbbox().right, instance.dbbox().top))
        outside.append(f"{label} at {edges} um reaches outside the die")

for layer in layout.layer_indexes():
    shapes = pya.Region(top.shapes(layer))
    shapes.merged_semantics = False
    stray = shapes.not_inside(allowed)
    if not stray.is_empty():
        info = layout.get_info(layer)
        outside.append(f"{stray.count()} shapes of {top.name} on {info.layer}/{info.datatype} reach outside the die, "
                       f"one at {next(stray.each()).bbox().to_dtype(layout.dbu)}")

if outside:
    for finding in outside:
        print(f"picture: {finding}")
    raise RuntimeError(f"picture: {gds} reaches outside the die of {def_file}, no picture drawn")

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
