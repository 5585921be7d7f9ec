import sys
import time

import pya

# density of a filled GDS, as the kit's density deck counts it
# usage: klayout -b -r density.py -rd input=GDS [-rd top=CELL] [-rd threads=N]
start = time.time()
top_name = globals().get("top", "barberry_exc")
layout = pya.Layout()
layout.read(input)
cell = layout.cell(top_name)
if cell is None:
    print(f"density: no cell {top_name} in {input}")
    sys.exit(1)

# drawn, mask and filler shapes joined, slits taken out
LAYERS = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], []),
    "GatPoly": ([(5, 0), (5, 22)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)]),
}
# global minimum and maximum, and the 800 um windows where the kit has them
LIMITS = {
    "Activ": (35, 55, 25, 65), "GatPoly": (15, None, None, None),
    "Metal1": (35, 60, 25, 75), "Metal2": (35, 60, 25, 75), "Metal3": (35, 60, 25, 75),
    "Metal4": (35, 60, 25, 75), "Metal5": (35, 60, 25, 75),
    "TopMetal1": (25, 70, None, None), "TopMetal2": (25, 70, None, None),
}

boundary = pya.Region(cell.begin_shapes_rec(layout.layer(189, 0)))
if boundary.is_empty():
    boundary = pya.Region(cell.bbox())
chip = boundary.bbox()
chip_area = boundary.area()

# areas per 50 um tile, summed into 800 um windows at a 400 um step
tile = 50.0
columns = int(round(chip.width() * layout.dbu / tile))
rows = int(round(chip.height() * layout.dbu / tile))


class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, box, value, dbu, clip):
        self.values[(ix, iy)] = value


processor = pya.TilingProcessor()
processor.dbu = layout.dbu
processor.threads = int(globals().get("threads", 4))
processor.frame = chip.to_dtype(layout.dbu)
processor.tile_size(tile, tile)
receivers = {}
for name, (pairs, slits) in LAYERS.items():
    terms = []
    for index, (number, datatype) in enumerate(pairs + slits):
        label = f"{name}_{index}"
        if layout.find_layer(number, datatype) is None:
            continue
        processor.input(label, layout, cell.cell_index(), layout.layer(number, datatype))
        terms.append((label, (number, datatype) in slits))
    drawn = " + ".join(label for label, slit in terms if not slit) or "Region.new"
    cut = "".join(f" - {label}" for label, slit in terms if slit)
    receivers[name] = Areas()
    processor.output(f"{name}_area", receivers[name])
    processor.queue(f"_output({name}_area, ((({drawn}).merged{cut}) & _tile).area)")
processor.execute("density")

failures = 0
print(f"density: {input}, chip {chip.width() * layout.dbu:.0f} x {chip.height() * layout.dbu:.0f} um, read and tiled in {time.time() - start:.0f} s")
print(f"{'layer':<10} {'global %':>9} {'limits':>9} {'window min %':>13} {'window max %':>13} {'limits':>9}")
span = int(800 / tile)
step = int(400 / tile)
for name, receiver in receivers.items():
    values = receiver.values
    total = sum(values.values()) * layout.dbu ** 2
    density = 100 * total / (chip_area * layout.dbu ** 2)
    low, high, window_low, window_high = LIMITS[name]
    origins_x = sorted(set(list(range(0, columns - span + 1, step)) + [columns - span]))
    origins_y = sorted(set(list(range(0, rows - span + 1, step)) + [rows - span]))
    windows = []
    for x in origins_x:
        for y in origins_y:
            area = sum(values.get((x + i, y + j), 0) for i in range(span) for j in range(span))
            windows.append(100 * area * layout.dbu ** 2 / (span * tile) ** 2)
    verdict = (low is None or density >= low) and (high is None or density <= high)
    if window_low is not None:
        verdict = verdict and min(windows) >= window_low and max(windows) <= window_high
    failures += 0 if verdict else 1
    window_text = f"{min(windows):13.2f} {max(windows):13.2f} {window_low:>4}-{window_high:<4}" if window_low is not None else f"{'-':>13} {'-':>13} {'-':>9}"
    limit_text = f"{low}-{high}" if high is not None else f">={low}"
    print(f"{name:<10} {density:9.2f} {limit_text:>9} {window_text} {'PASS' if verdict else 'FAIL'}")
print(f"density: {time.time() - start:.0f} s")
sys.exit(1 if failures else 0)
