import re
import sys

import pya


def fail(message):
    print(f"GDS READBACK {gds_file} FAIL: {message}")
    sys.exit(1)


# The files come from klayout -rd gds_file=... -rd def_file=...
gds_file = globals().get("gds_file")
def_file = globals().get("def_file")
if not gds_file or not def_file:
    print("missing input: gds_file or def_file")
    sys.exit(1)

# ROUTED DIE
with open(def_file) as stream:
    text = stream.read(1 << 20)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
design = re.search(r"^DESIGN (\S+) ;", text, re.M)
if not units or not area or not design:
    fail(f"no DESIGN, UNITS or DIEAREA line in {def_file}")
scale = float(units.group(1))
die = pya.DBox(*(int(value) / scale for value in area.groups()))
design = design.group(1)

# LAYOUT
layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(str(error).splitlines()[0])
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, expected {design}")
top = layout.cell(design)
box = top.dbbox()
die_box = pya.Box(die.to_itype(layout.dbu))
if not die_box.contains(top.bbox().p1) or not die_box.contains(top.bbox().p2):
    fail(f"layout {box} reaches outside the die {die}")

# Every cell below the top has shapes, except the fakeram macros, which the
# kit ships without a layout
empty = []
count = 0
for index in top.called_cells():
    cell = layout.cell(index)
    count += 1
    if cell.dbbox().empty() and not cell.name.startswith("fakeram"):
        empty.append(cell.name)
if count == 0:
    fail("the top cell calls no cell")
if empty:
    fail(f"{len(empty)} cells without shapes, first {empty[:5]}")
coverage = box.area() / die.area()
print(f"layout: {design}, {count} cells below the top, bounding box {box.width():.3f} x {box.height():.3f} um "
      f"in a die of {die.width():.3f} x {die.height():.3f} um ({100 * coverage:.1f}%)")
if coverage < 0.99:
    fail(f"the layout covers {100 * coverage:.1f}% of the die")
print(f"GDS READBACK {gds_file} PASS")
