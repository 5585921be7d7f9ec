import os
import re
import sys

import odb

database, gds, output = sys.argv[1:4]
source = os.environ.get("PINOUT_SOURCE", database)

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width, height = die.dx() / dbu, die.dy() / dbu

pads = [inst for inst in block.getInsts() if inst.getMaster().getType() in
        ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER")]
bond_pads = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getType() == "COVER"}
if len(pads) != 72:
    sys.exit(f"pinout: {len(pads)} pads in {database}, the floorplan has 72")


def side_of(box):
    centre_x, centre_y = (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
    distances = {"west": centre_x, "east": width - centre_x, "south": centre_y, "north": height - centre_y}
    return min(distances, key=distances.get)


# Pads are numbered anticlockwise seen from above, from the north end of the
# west side, and each side's order runs the same way.
walk = {
    "west": lambda x, y: -y,
    "south": lambda x, y: x,
    "east": lambda x, y: y,
    "north": lambda x, y: -x,
}
rows = []
for pad in pads:
    bond = bond_pads.get(f"IO_BOND_{pad.getName()}")
    if bond is None:
        sys.exit(f"pinout: no bond pad on {pad.getName()}")
    box = bond.getBBox()
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    net = next(iterm.getNet() for iterm in bond.getITerms())
    master = pad.getMaster()
    if master.getType() == "PAD_POWER":
        direction = "ground" if net.getName().endswith("VSS") else "supply"
        domain = net.getName()
        drive = ""
    else:
        direction = "input" if master.getType() == "PAD_INPUT" else "output"
        rails = sorted({iterm.getNet().getName() for iterm in pad.getITerms()
                        if iterm.getSigType() == "POWER" and iterm.getNet() is not None})
        domain = ", ".join(rails)
        current = re.search(r"(\d+)mA", master.getName())
        drive = f"{current.group(1)} mA" if current else ""
    side = side_of(pad.getBBox())
    rows.append({"side": side, "key": walk[side](x, y), "name": net.getName(), "x": x, "y": y,
                 "direction": direction, "cell": master.getName(), "drive": drive, "domain": domain,
                 "instance": pad.getName()})

sides = ["west", "south", "east", "north"]
rows.sort(key=lambda row: (sides.index(row["side"]), row["key"]))
order = {side: 0 for side in sides}
for number, row in enumerate(rows, 1):
    order[row["side"]] += 1
    row["number"] = number
    row["order"] = order[row["side"]]


# scan functions under test_mode (chain c on strm_data[c] and dac_data[c])
def scan_function(name):
    match = re.fullmatch(r"(strm|dac)_data\[(\d+)\]", name)
    if match and int(match.group(2)) < 8:
        kind = "scan in" if match.group(1) == "strm" else "scan out"
        return f"{kind}, chain {match.group(2)}"
    return {"strm_valid": "scan enable", "test_mode": "test mode select"}.get(name, "")


# bond-pad pitch, centre to centre along each side
pitch = {}
for side in sides:
    along = sorted(row["y"] if side in ("west", "east") else row["x"] for row in rows if row["side"] == side)
    steps = [later - earlier for earlier, later in zip(along, along[1:])]
    pitch[side] = (min(steps), max(steps))
bond_master = next(iter(bond_pads.values())).getMaster()
bond_size = (bond_master.getWidth() / dbu, bond_master.getHeight() / dbu)
bond_inset = min(min(box.xMin(), box.yMin(), die.xMax() - box.xMax(), die.yMax() - box.yMax())
                 for box in (inst.getBBox() for inst in bond_pads.values())) / dbu

# seal ring, measured in the GDS on its EdgeSeal drawing (39/0)
seal = None
if os.path.exists(gds):
    import klayout.db as kdb

    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    options.set_layer_map(kdb.LayerMap.from_string("39/0"), False)
    layout.read(gds, options)
    top = layout.top_cell()
    ring = kdb.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == (39, 0):
            ring += kdb.Region(top.begin_shapes_rec(index))
    ring.merge()
    if not ring.is_empty():
        outer = ring.bbox()
        inner = ring.holes().bbox()
        seal = (outer.left * layout.dbu, (inner.left - outer.left) * layout.dbu)
if seal is None:
    sys.exit(f"pinout: no seal ring in {gds}")


def table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return lines + [rule, ""]


def literal(name):
    return f"``{name}``"


counts = []
for side in sides:
    on_side = [row for row in rows if row["side"] == side]
    signals = sum(row["direction"] in ("input", "output") for row in on_side)
    core = sum(row["name"] in ("VDD", "VSS") for row in on_side)
    io = sum(row["name"] in ("IOVDD", "IOVSS") for row in on_side)
    counts.append([side, str(len(on_side)), str(signals), str(core), str(io),
                   f"{pitch[side][0]:.0f} to {pitch[side][1]:.0f}"])
totals = [sum(int(row[column]) for row in counts) for column in (1, 2, 3, 4)]
counts.append(["total"] + [str(total) for total in totals] + [""])

text = [
    f".. generated by scripts/handoff/pinout.py from {source}",
    "",
    "Pinout",
    "======",
    "",
    "This page is generated from the routed database by",
    "``scripts/handoff/pinout.py`` (``make pinout``) and is not edited by hand.",
    "",
    f"The die is {width:.0f} x {height:.0f} um with {len(rows)} pads in the ``sg13g2_io`` ring. Its seal ring",
    f"is the kit's, and its metal starts {seal[0]:.1f} um inside the die edge and is {seal[1]:.1f} um wide.",
    f"The bond pads are {bond_size[0]:.0f} x {bond_size[1]:.0f} um on TopMetal2, {bond_inset:.0f} um inside the die edge,",
    f"at a centre-to-centre pitch of at least {min(low for low, high in pitch.values()):.0f} um.",
    "Coordinates are the centres of the bond pads in die coordinates, from the lower",
    "left corner of the die seen from above.",
    "",
    "Pads are numbered anticlockwise from the north end of the west side, and",
    "the order on each side runs the same way. The domain of a signal pad is",
    "the pair of rails that it joins: its driver or receiver runs from the I/O",
    "supply (IOVDD, 3.3 V) and its core side from VDD (1.2 V). A supply pad's",
    "domain is the rail that it feeds. The scan functions apply while",
    "``test_mode`` is 1.",
    "",
]
text += table(["side", "pads", "signal", "core supply", "I/O supply", "pitch (um)"], counts)
body = []
for row in rows:
    cell = row["cell"] + (f" ({row['drive']})" if row["drive"] else "")
    body.append([str(row["number"]), literal(row["name"]), row["side"], str(row["order"]),
                 f"{row['x']:.1f}", f"{row['y']:.1f}", row["direction"], literal(cell) if not row["drive"] else
                 f"``{row['cell']}`` ({row['drive']})", row["domain"], scan_function(row["name"])])
text += table(["pad", "name", "side", "order", "x (um)", "y (um)", "direction", "pad cell", "domain", "scan function"], body)

with open(output, "w") as page:
    page.write("\n".join(text))
print(f"pinout: {len(rows)} pads, {totals[1]} signal, {totals[2]} core supply, {totals[3]} I/O supply, wrote {output}")
