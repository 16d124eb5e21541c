# XOR of two GDS files of one design on every layer below M1, flattened, and
# run as klayout -zz -r xor_base_layers.py -rd a=GDS -rd b=GDS [-rd key=NAME].
# It fails on any difference and on a file whose base layers are empty. The
# last line gives the verdict under the key.
import sys

import klayout.db as db

# metal and via layers from M1 up in the kit's layer map
ROUTING_LAYERS = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


def fail(message):
    print("XOR ERROR: " + message)
    sys.exit(1)


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        fail("%s has %d top cells" % (path, len(tops)))
    return layout, layout.cell(tops[0])


first, first_top = load(a)
second, second_top = load(b)
if first.dbu != second.dbu:
    fail("the files have different database units")

layers = set()
for layout in (first, second):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in ROUTING_LAYERS:
            layers.add((info.layer, info.datatype))
if not layers:
    fail("no layer below M1 in either file")

store = db.DeepShapeStore()
store.threads = int(globals().get("threads", "4"))
differences = 0
shapes = 0
for layer, datatype in sorted(layers):
    regions = []
    for layout, top in ((first, first_top), (second, second_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    count = regions[0].count()
    xor = regions[0] ^ regions[1]
    left = xor.count()
    shapes += count
    differences += left
    print("layer %3d/%-3d shapes %10d and %10d, xor %d" % (layer, datatype, count, regions[1].count(), left))

if shapes == 0:
    fail("the base layers hold no shapes")
key = globals().get("key", "xor")
figure = "%d base layers, %d differences" % (len(layers), differences)
if differences:
    print("%s: FAIL, %s" % (key, figure))
    sys.exit(1)
print("%s: PASS, %s" % (key, figure))
