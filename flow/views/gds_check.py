# GDS check of the block

import sys

import klayout.db as db

# Database orientations as KLayout transformations
ORIENTATIONS = {
    "R0": db.Trans.R0,
    "R90": db.Trans.R90,
    "R180": db.Trans.R180,
    "R270": db.Trans.R270,
    "MX": db.Trans.M0,
    "MY": db.Trans.M90,
    "MXR90": db.Trans.M45,
    "MYR90": db.Trans.M135,
}


def say(text):
    print(f"views: gds: {text}", flush=True)


def fail(text):
    print(f"views FAIL: gds: {text}", flush=True)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: gds_check.py GDS SURVEY")
gds_path, survey_path = sys.argv[1:]

# Read the survey of the database
macros = []
masters = {}
die = None
with open(survey_path) as survey:
    for line in survey:
        fields = line.split()
        if fields[0] == "die":
            x0, y0, x1, y1, dbu = (int(value) for value in fields[1:])
            die = db.DBox(x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu)
            units = dbu
        elif fields[0] == "macro":
            instance, master, orient, x, y = fields[1:]
            macros.append((instance, master, orient, int(x) / units, int(y) / units))
        elif fields[0] == "master":
            masters[fields[1]] = int(fields[2])
        elif fields[0] != "flavour":
            fail(f"cannot read '{line.strip()}' in {survey_path}")
if die is None or not masters:
    fail(f"{survey_path} lists no die or no cells")

# Read the layout
say(f"reading {gds_path}")
layout = db.Layout()
layout.read(gds_path)
tops = layout.top_cells()
if [cell.name for cell in tops] != ["tlc"]:
    fail(f"the top cells are {[cell.name for cell in tops]}, not tlc alone")
top = tops[0]
bbox = top.dbbox()
say(f"top cell tlc, {bbox.width():.3f} x {bbox.height():.3f} um, {layout.cells()} cells")
if not die.contains(bbox.p1) or not die.contains(bbox.p2):
    fail(f"the layout {bbox} reaches outside the die {die}")

# Check that every cell of the database has a layout cell
names = {layout.cell(index).name for index in range(layout.cells())}
missing = sorted(set(masters) - names)
if missing:
    fail(f"{len(missing)} cells of the database have no layout cell: {' '.join(missing[:5])}")

# Check that only the macros are empty
macro_masters = {master for _, master, _, _, _ in macros}
for index in range(layout.cells()):
    cell = layout.cell(index)
    if cell.is_ghost_cell() or not cell.is_empty():
        continue
    if cell.name not in macro_masters:
        fail(f"cell {cell.name} has no layout")
for master in sorted(macro_masters):
    cell = layout.cell(master)
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes == 0:
        say(f"{master} is an empty cell, referenced by name for the layout of the macro")
    else:
        say(f"{master} holds {shapes} shapes")

# Compare the macro references with the database placements
placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name in macro_masters:
        placed.setdefault(name, []).append(instance.dcplx_trans)
for instance, master, orient, x, y in macros:
    if orient not in ORIENTATIONS:
        fail(f"{instance} has orientation {orient}")
    expected = db.DCplxTrans(db.DTrans(ORIENTATIONS[orient], db.DVector(x, y)))
    matches = [trans for trans in placed.get(master, []) if trans == expected]
    if len(matches) != 1:
        fail(f"{instance} ({master} {orient} at {x:.3f}, {y:.3f}) has {len(matches)} references in the layout")
    placed[master].remove(matches[0])
extra = sum(len(left) for left in placed.values())
if extra:
    fail(f"the layout has {extra} macro references that the database lacks")
say(f"the {len(macros)} macro references match the database")
