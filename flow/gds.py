# Stream-out: the routed DEF with the kit's cells, the SRAMs and any
# hardened block merged in from their own GDS files.
# usage: klayout -zz -r flow/gds.py -rd design=NAME -rd source=FILE -rd out=FILE -rd lefs="..." -rd gds="..." -rd map=FILE -rd blocks="..."
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
config.produce_fills = True
config.produce_via_geometry = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_pins = True
config.produce_lef_pins = False
config.produce_labels = True

layout = pya.Layout()
layout.read(source, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"gds: no cell {design} in {source}")

# A hardened block's instance is placed so that its LEF outline, in the
# instance's orientation, starts at the DEF's location. The DEF reader sets
# that offset only when it found the block's LEF, which it looks for from
# the DEF's folder, so the offset is set here in either case.
import re
sizes = {}
for path in lefs.split():
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
        if name in blocks.split():
            sizes[name] = pya.DBox(0, 0, float(width), float(height))
def_text = open(source).read()
def_units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
locations = {}
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", def_text, re.M):
    if master in sizes:
        locations[name.replace("\\", "")] = (int(x) / def_units, int(y) / def_units)
# Either the outline already starts at a DEF location, or the instance's
# origin stands there.
def near(point, places):
    return any(abs(point[0] - x) < 1e-3 and abs(point[1] - y) < 1e-3 for x, y in places)

places = list(locations.values())
moved = 0
for instance in list(top.each_inst()):
    outline = sizes.get(instance.cell.name)
    if outline is None:
        continue
    placed = instance.dcplx_trans
    turned = pya.DCplxTrans(placed.mag, placed.angle, placed.is_mirror(), 0, 0) * outline
    box = placed * outline
    if near((box.left, box.bottom), places):
        x, y = box.left, box.bottom
    elif near((placed.disp.x, placed.disp.y), places):
        x, y = placed.disp.x, placed.disp.y
    else:
        raise RuntimeError(f"gds: an instance of {instance.cell.name} at {box} is at no DEF location")
    instance.dcplx_trans = pya.DCplxTrans(placed.mag, placed.angle, placed.is_mirror(), x - turned.left, y - turned.bottom)
    moved += 1
if moved != len(places):
    raise RuntimeError(f"gds: {len(places)} block instances in the DEF, {moved} placed")

# The DEF reader's cells hold LEF shapes only. They are emptied and marked
# as ghosts, so that each is filled once, from the first GDS that has it.
# A hardened block's GDS repeats the kit's cells, which are then skipped.
masters = ("sg13g2_", "RM_IHPSG13_") + tuple(blocks.split())
for cell in layout.each_cell():
    if cell.name.startswith(masters):
        cell.clear()
        cell.ghost_cell = True

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds.split():
    layout.read(path, merge)

placed = [layout.cell(index) for index in top.each_child_cell()]
empty = [cell.name for cell in placed if cell.name.startswith(masters) and cell.is_empty()]
if empty:
    raise RuntimeError(f"gds: no layout for {', '.join(sorted(empty))}")

# only what the top cell uses
result = pya.Layout()
result.dbu = layout.dbu
copy = result.create_cell(design)
copy.copy_tree(top)
result.write(out)
print(f"gds: {out}, {result.cells()} cells")
