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

# The DEF reader places a hardened block as if its cell had no size, which
# is wrong in any orientation but R0. Each instance is moved so that its LEF
# outline starts at the DEF's location again.
import re
sizes = {}
for path in lefs.split():
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
        if name in blocks.split():
            sizes[name] = pya.DBox(0, 0, float(width), float(height))
for instance in list(top.each_inst()):
    outline = sizes.get(instance.cell.name)
    if outline is None:
        continue
    placed = instance.dcplx_trans
    turned = pya.DCplxTrans(placed.mag, placed.angle, placed.is_mirror(), 0, 0) * outline
    instance.dcplx_trans = pya.DCplxTrans(placed.mag, placed.angle, placed.is_mirror(),
                                          placed.disp.x - turned.left, placed.disp.y - turned.bottom)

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
