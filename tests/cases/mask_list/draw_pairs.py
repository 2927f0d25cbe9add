# Small GDS pairs for the mask list fault case: klayout -b -r draw_pairs.py -rd out=DIR
import pya


def draw(file_name, activ_width=2000, metal2_x=0, unit_x=0):
    layout = pya.Layout()
    layout.dbu = 0.001

    # unit cell on Activ, GatPoly, Metal1 and Metal2
    unit = layout.create_cell("unit")
    unit.shapes(layout.layer(1, 0)).insert(pya.Box(0, 0, activ_width, 1000))
    unit.shapes(layout.layer(5, 0)).insert(pya.Box(800, -300, 1000, 1300))
    unit.shapes(layout.layer(8, 0)).insert(pya.Box(0, 0, 400, 1000))
    unit.shapes(layout.layer(10, 0)).insert(pya.Box(metal2_x, 0, metal2_x + 400, 2000))

    # two placements and a Metal1 strap
    top = layout.create_cell("top")
    top.insert(pya.CellInstArray(unit.cell_index(), pya.Trans(unit_x, 0)))
    top.insert(pya.CellInstArray(unit.cell_index(), pya.Trans(5000, 0)))
    top.shapes(layout.layer(8, 0)).insert(pya.Box(0, 3000, 6000, 3400))
    layout.write(f"{out}/{file_name}")


draw("base.gds")
draw("metal2.gds", metal2_x=600)
draw("activ.gds", activ_width=2400)
draw("moved.gds", unit_x=-200)

empty = pya.Layout()
empty.create_cell("top")
empty.write(f"{out}/empty.gds")
