# Bad case of flow/picture.py: an L-shaped die with one block placed in its notch
# usage: klayout -zz -r tests/cases/picture_displaced.py -rd out=FOLDER
import os
import pya

layout = pya.Layout()
layout.dbu = 0.001
block = layout.create_cell("case_block")
for number in (10, 30):
    block.shapes(layout.layer(number, 0)).insert(pya.DBox(0, 0, 100, 100))
top = layout.create_cell("case_top")
top.shapes(layout.layer(10, 0)).insert(pya.DBox(45, 0, 55, 400))

# Block 0 is turned as the arm lanes are, and its origin is one block too
# far right, so it sits in the notch. Its box stays inside the die's
# bounding box, so only the die outline can catch it.
placements = [("u_block0", pya.DCplxTrans(1, 180, False, 200, 300)),
              ("u_block1", pya.DCplxTrans(1, 180, False, 100, 400)),
              ("u_block2", pya.DCplxTrans(100, 0)), ("u_block3", pya.DCplxTrans(100, 100))]
for name, placement in placements:
    instance = top.insert(pya.DCellInstArray(block.cell_index(), placement))
    instance.set_property(1, name)

os.makedirs(out, exist_ok=True)
layout.write(os.path.join(out, "picture_displaced.gds"))
with open(os.path.join(out, "picture_displaced.def"), "w") as die:
    die.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN case_top ;\n"
              "UNITS DISTANCE MICRONS 1000 ;\n"
              "DIEAREA ( 0 0 ) ( 0 400000 ) ( 100000 400000 ) ( 100000 200000 ) ( 200000 200000 ) ( 200000 0 ) ;\n"
              "END DESIGN\n")
