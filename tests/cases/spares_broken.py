"""Writes a broken copy of a placed database for the spare-cell listing's
self-test: run as `openroad -python spares_broken.py IN.odb OUT.odb`.

Five faults, each of which `make spares` must report:
- spare_00_nand2_0 is set PLACED instead of LOCKED
- spare_01_inv_0 is moved by ten sites
- spare_02_buf_0's output drives spare_02_buf_1's input (untied from its tie cell)
- spare_03_dff_0's reset is disconnected
- spare_04_inv_0's VDD pin is disconnected
"""
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def inst(name):
    found = block.findInst(name)
    if found is None:
        sys.exit(f"spares_broken: no {name} in {source}")
    return found


inst("spare_00_nand2_0").setPlacementStatus("PLACED")
moved = inst("spare_01_inv_0")
moved.setPlacementStatus("PLACED")
x, y = moved.getLocation()
moved.setLocation(x + 10 * 480, y)
moved.setPlacementStatus("LOCKED")
driver = inst("spare_02_buf_0")
load = inst("spare_02_buf_1")
for i in (driver, load):
    i.setDoNotTouch(False)
tie_net = load.findITerm("A").getNet()
tie_net.setDoNotTouch(False)
load.findITerm("A").disconnect()
net = odb.dbNet.create(block, "spare_02_broken")
driver.findITerm("X").connect(net)
load.findITerm("A").connect(net)
inst("spare_03_dff_0").findITerm("RESET_B").disconnect()
supply = inst("spare_04_inv_0")
supply.setDoNotTouch(False)
supply.findITerm("VDD").disconnect()
odb.write_db(db, target)
print(f"spares_broken: wrote {target}")
