# Streams a routed DEF to GDS with the platform's layer map, taking each cell's
# drawing from the GDS libraries. Run as klayout -zz -r merge_gds.py with
# -rd def, out, lyt, lefs, gds and empty (a pattern of cells that have no GDS).
import re
import sys

import klayout.db as db


def fail(message):
    print("GDS MERGE ERROR: " + message)
    sys.exit(1)


def def_masters(path):
    masters = set()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if found:
                    masters.add(found.group(1))
    return masters


technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, and a
# missing technology LEF costs every via without an error, so the views are
# named here by full path.
config.lef_files = lefs.split()
config.paths_relative_to_cwd = True

libraries = []
drawn = set()
if globals().get("one_library"):
    # A hardened block's GDS holds its own copies of the kit's cells. Read into
    # one library, a cell that is already there is kept, so the block refers
    # to the same cells as the top and no renamed copy is written.
    library = db.Layout()
    shared = db.LoadLayoutOptions()
    shared.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in gds.split():
        library.read(path, shared)
    libraries.append(library)
    drawn.update(cell.name for cell in library.each_cell())
else:
    for path in gds.split():
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        drawn.update(cell.name for cell in library.each_cell())
config.macro_layouts = libraries

masters = def_masters(globals()["def"])
if not masters:
    fail("no components in " + globals()["def"])
undrawn = sorted(m for m in masters if m not in drawn and not re.fullmatch(empty, m))
if undrawn:
    fail("cells without a drawing: " + " ".join(undrawn[:20]))

layout = db.Layout()
layout.read(globals()["def"], options)
tops = list(layout.each_top_cell())
if len(tops) != 1:
    fail("expected one top cell, found %d" % len(tops))
for name in masters:
    cell = layout.cell(name)
    if cell is None:
        fail("cell %s of the DEF is missing from the layout" % name)
    if name in drawn and cell.is_empty():
        fail("cell %s came out empty" % name)

# no time stamps, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print("GDS: %s, top cell %s, %d masters, %d of them without a drawing"
      % (out, layout.cell(tops[0]).name, len(masters), len(masters - drawn)))
