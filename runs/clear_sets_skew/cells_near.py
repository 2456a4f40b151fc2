"""List the cells of one database that are not in another, near a net's pins.

Usage: openroad -python -exit cells_near.py ODB_BEFORE ODB_AFTER NET MARGIN_UM
A cell counts as new when its name is not in ODB_BEFORE or its master
differs. Near means that its origin lies inside the bounding box of the
net's pins in ODB_AFTER, grown by MARGIN_UM on each side. A net that is not
in ODB_AFTER fails the script. Written for the trace of the clk_core skew
in runs/clear_sets.rst.
"""
import sys

import odb


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


before = load(sys.argv[1])
after = load(sys.argv[2])
net = after.findNet(sys.argv[3])
if net is None:
    print(f"cells_near FAIL: {sys.argv[3]} not in {sys.argv[2]}")
    sys.exit(1)
margin = round(float(sys.argv[4]) * after.getDbUnitsPerMicron())
points = [iterm.getAvgXY()[1:] for iterm in net.getITerms()]
xs = [x for x, _ in points]
ys = [y for _, y in points]
box = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
masters = {inst.getName(): inst.getMaster().getName() for inst in before.getInsts()}
near = []
for inst in after.getInsts():
    name = inst.getName()
    master = inst.getMaster().getName()
    if masters.get(name) == master:
        continue
    x, y = inst.getLocation()
    if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
        near.append((name, master))
print(f"{sys.argv[3]}: {len(points)} pins, box {box} in database units")
for name, master in sorted(near):
    print(f"  {name} {master}")
print(f"{len(near)} new cells near it")
