import os
import sys

import odb

database, output = os.environ["HANDOFF_DB"], os.environ["HANDOFF_OUT"]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return f"{value / dbu:g}"


# bond pads by the net on their pad pin
bond_pads = {}
for inst in block.getInsts():
    if inst.getMaster().getType() != "COVER":
        continue
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            bond_pads.setdefault(iterm.getNet().getName(), []).append(inst.getBBox())

lines = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "",
    f"MACRO {block.getName()}",
    "  CLASS BLOCK ;",
    f"  FOREIGN {block.getName()} 0 0 ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {um(die.dx())} BY {um(die.dy())} ;",
]

# Each port is its bond pads on TopMetal2, the supplies several each. The
# grid straps that the database also counts as supply pins stay inside.
missing = []
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    name = bterm.getName()
    boxes = bond_pads.get(bterm.getNet().getName(), [])
    if not boxes:
        missing.append(name)
        continue
    use = bterm.getSigType()
    direction = {"INPUT": "INPUT", "OUTPUT": "OUTPUT"}.get(bterm.getIoType(), "INOUT")
    if use in ("POWER", "GROUND"):
        direction = "INOUT"
    lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
    for box in sorted(boxes, key=lambda box: (box.xMin(), box.yMin())):
        lines += ["    PORT", "      LAYER TopMetal2 ;",
                  f"        RECT {um(box.xMin())} {um(box.yMin())} {um(box.xMax())} {um(box.yMax())} ;",
                  "    END"]
    lines.append(f"  END {name}")

if missing:
    sys.exit(f"abstract: no bond pad on {', '.join(missing)}")

# obstructions
# Every routing layer under TopMetal2 is taken over the whole die. On
# TopMetal2 the die is cut into strips that leave each bond pad open.
lines.append("  OBS")
for layer in db.getTech().getLayers():
    if layer.getType() != "ROUTING" or layer.getName() == "TopMetal2":
        continue
    lines += [f"    LAYER {layer.getName()} ;", f"      RECT 0 0 {um(die.dx())} {um(die.dy())} ;"]

pads = [box for boxes in bond_pads.values() for box in boxes]
edges = sorted({die.xMin(), die.xMax()} | {box.xMin() for box in pads} | {box.xMax() for box in pads})
strips = []
for left, right in zip(edges, edges[1:]):
    covered = sorted((box.yMin(), box.yMax()) for box in pads if box.xMin() < right and box.xMax() > left)
    bottom = die.yMin()
    for low, high in covered + [(die.yMax(), die.yMax())]:
        if low > bottom:
            strips.append((left, bottom, right, low))
        bottom = max(bottom, high)
# strips of equal height side by side become one
merged = []
for strip in sorted(strips, key=lambda strip: (strip[1], strip[3], strip[0])):
    if merged and merged[-1][1] == strip[1] and merged[-1][3] == strip[3] and merged[-1][2] == strip[0]:
        merged[-1] = (merged[-1][0], strip[1], strip[2], strip[3])
    else:
        merged.append(strip)
lines.append("    LAYER TopMetal2 ;")
for left, bottom, right, top in merged:
    lines.append(f"      RECT {um(left)} {um(bottom)} {um(right)} {um(top)} ;")
lines += ["  END", f"END {block.getName()}", "", "END LIBRARY", ""]

with open(output, "w") as lef:
    lef.write("\n".join(lines))
print(f"abstract: {len(block.getBTerms())} pins on {len(pads)} bond pads, {len(merged)} TopMetal2 obstructions")
