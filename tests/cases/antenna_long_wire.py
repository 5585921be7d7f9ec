# Generator of the antenna check's test layouts (run: klayout -b -r THIS
# -rd out=FOLDER). It writes two GDS files of one gate on layers of the
# SG13G2 deck, each with a Metal2 wire of 120 um by 0.4 um on the gate's
# poly through Cont, Metal1 and Via1: a metal ratio of 240 on a gate of
# 0.2 um2, over the limit of 200. antenna_long_wire.gds has nothing else and
# must fail; antenna_long_wire_diode.gds adds an n+ diffusion of 1 um2 that
# Metal1 joins, which protects the gate from Metal1 on, and must pass.
import os
import pya

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
          "Via1": (19, 0), "Metal2": (10, 0)}


def box(cell, layout, name, x0, y0, x1, y1):
    layer = layout.layer(*LAYERS[name])
    cell.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))


def write(path, diode):
    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_long_wire")
    # transistor: gate of 0.2 um by 1 um
    box(cell, layout, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, "GatPoly", 0.9, -0.5, 1.1, 1.5)
    # poly pad, contact, Metal1, Via1 and the long Metal2 wire
    box(cell, layout, "GatPoly", 0.7, 1.5, 1.3, 2.1)
    box(cell, layout, "Cont", 0.92, 1.72, 1.08, 1.88)
    box(cell, layout, "Metal1", 0.6, 1.5, 1.4, 2.1)
    box(cell, layout, "Via1", 0.905, 1.705, 1.095, 1.895)
    box(cell, layout, "Metal2", 0.8, 1.5, 1.2, 121.5)
    if diode:
        # n+ diffusion of 1 um2 beside the pad, joined on Metal1
        box(cell, layout, "Activ", 3.0, 1.3, 4.0, 2.3)
        box(cell, layout, "Cont", 3.42, 1.72, 3.58, 1.88)
        box(cell, layout, "Metal1", 1.4, 1.6, 3.8, 2.0)
    layout.write(path)


out = globals().get("out") or "build/antenna_cases"
os.makedirs(out, exist_ok=True)
write(os.path.join(out, "antenna_long_wire.gds"), False)
write(os.path.join(out, "antenna_long_wire_diode.gds"), True)
print(f"antenna_long_wire: wrote two layouts in {out}")
