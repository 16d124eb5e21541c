# Writes a copy of a GDS file with one instance of a cell moved to the right,
# as a bad input that the base-layer XOR must fail on. Run as
# klayout -zz -r move_cell.py -rd in=GDS -rd out=GDS -rd cell=NAME -rd dx_um=DX
import sys

import klayout.db as db


def fail(message):
    print("MOVE ERROR: " + message)
    sys.exit(1)


layout = db.Layout()
layout.read(globals()["in"])
tops = list(layout.each_top_cell())
if len(tops) != 1:
    fail("%s has %d top cells" % (globals()["in"], len(tops)))
top = layout.cell(tops[0])

# the instance nearest the lower left corner, so that the same cell moves every time
chosen = None
for inst in top.each_inst():
    if inst.cell.name != cell:
        continue
    place = inst.trans.disp
    if chosen is None or (place.y, place.x) < (chosen.trans.disp.y, chosen.trans.disp.x):
        chosen = inst
if chosen is None:
    fail("no instance of %s in %s" % (cell, top.name))

before = chosen.dtrans.disp
chosen.transform(db.DTrans(float(dx_um), 0.0))
print("moved: %s at (%.3f, %.3f) by %s um to (%.3f, %.3f) in %s"
      % (cell, before.x, before.y, dx_um, chosen.dtrans.disp.x, chosen.dtrans.disp.y, top.name))

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
