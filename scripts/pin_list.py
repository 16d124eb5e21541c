#!/usr/bin/env python3
"""usage: pin_list.py DEF PATTERN
prints name, layer, centre x and y and size in um of each placed pin whose name matches PATTERN
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not pins:
        sys.exit(f"pin_list: no units or no PINS section in {sys.argv[1]}")
    scale = int(units.group(1))
    pattern = re.compile(sys.argv[2])
    rows = []
    for entry in pins.group(1).split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        if not name or not pattern.fullmatch(name.group(1)):
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shape or not place or place.group(3) != "N":
            sys.exit(f"pin_list: pin {name.group(1)} has no shape, no place or an orientation other than N")
        layer = shape.group(1)
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        x, y = int(place.group(1)), int(place.group(2))
        rows.append((name.group(1), layer, (x + (x1 + x2) / 2) / scale, (y + (y1 + y2) / 2) / scale,
                     (x2 - x1) / scale, (y2 - y1) / scale))
    if not rows:
        sys.exit(f"pin_list: no pin matches {sys.argv[2]}")
    for row in sorted(rows):
        print("%s %s %.3f %.3f %.3f %.3f" % row)


if __name__ == "__main__":
    main()
