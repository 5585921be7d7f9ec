import sys

import pya

# fill rectangles of the routing layers and TopMetal1, in nm
# usage: klayout -b -r fill_shapes.py -rd gds=GDS -rd output=TXT [-rd top=CELL]
LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}

options = pya.LoadLayoutOptions()
options.create_other_layers = False
for index, number in enumerate(LAYERS):
    options.layer_map.map(pya.LayerInfo(number, 22), index, pya.LayerInfo(number, 22))
layout = pya.Layout()
layout.read(gds, options)
cell = layout.cell(globals().get("top", "barberry_exc"))
if cell is None:
    print(f"fill-shapes: no top cell in {gds}")
    sys.exit(1)

scale = layout.dbu / 0.001
counts = {}
with open(output, "w") as table:
    for number, name in LAYERS.items():
        index = layout.find_layer(number, 22)
        if index is None:
            continue
        region = pya.Region(cell.begin_shapes_rec(index))
        for polygon in region.each():
            boxes = [polygon.bbox()] if polygon.is_box() else [part.bbox() for part in polygon.decompose_trapezoids()]
            for box in boxes:
                table.write(f"{name} {round(box.left * scale)} {round(box.bottom * scale)} "
                            f"{round(box.right * scale)} {round(box.top * scale)}\n")
                counts[name] = counts.get(name, 0) + 1
for name in LAYERS.values():
    print(f"fill-shapes: {name} {counts.get(name, 0)}")
if not counts:
    print(f"fill-shapes: no fill in {gds}")
    sys.exit(1)
