"""Compares the cells of two DEF files of one design and fails on any cell that
was added, removed, moved, turned or given another master, fill and taps
included. The nets whose wiring differs are counted and named, and where the
start is routed, a new or rewired net without wiring fails too."""

import argparse
import re
import sys


def sections(path):
    """Statements of the COMPONENTS and NETS sections, by name."""
    found = {"COMPONENTS": {}, "NETS": {}, "SPECIALNETS": {}}
    current = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in found:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                joined = " ".join(statement)
                statement = []
                name = joined.split()[1]
                found[current][name] = joined
    for name, entries in found.items():
        if name != "SPECIALNETS" and not entries:
            sys.exit(f"compare: no {name} in {path}")
    return found


PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def placement(statement):
    words = statement.split()
    found = PLACEMENT.search(statement)
    if not found:
        sys.exit(f"compare: cannot read the placement of {words[1]}")
    return words[2], found.group(2), found.group(3), found.group(4)


def wiring(statement):
    """The routed part of a net, without its pin list."""
    start = statement.find("+ ROUTED")
    return statement[start:] if start >= 0 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("changed")
    arguments = parser.parse_args()

    before = sections(arguments.start)
    after = sections(arguments.changed)

    cells_before = {name: placement(s) for name, s in before["COMPONENTS"].items()}
    cells_after = {name: placement(s) for name, s in after["COMPONENTS"].items()}
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    changed = sorted(name for name in set(cells_before) & set(cells_after)
                     if cells_before[name] != cells_after[name])

    nets_before = before["NETS"]
    nets_after = after["NETS"]
    new_nets = sorted(set(nets_after) - set(nets_before))
    lost_nets = sorted(set(nets_before) - set(nets_after))
    rewired = sorted(name for name in set(nets_before) & set(nets_after)
                     if wiring(nets_before[name]) != wiring(nets_after[name]))
    # a placed start has no wiring to keep, so only a routed one is held to it
    routed = any(wiring(statement) for statement in nets_before.values())
    unrouted = sorted(name for name in new_nets + rewired
                      if routed and not wiring(nets_after[name]) and nets_after[name].count("(") > 1)
    power = sorted(name for name in set(before["SPECIALNETS"]) | set(after["SPECIALNETS"])
                   if before["SPECIALNETS"].get(name) != after["SPECIALNETS"].get(name))

    print(f"cells {len(cells_before)} and {len(cells_after)}")
    print(f"cells_added {len(added)}")
    print(f"cells_removed {len(removed)}")
    print(f"cells_changed {len(changed)}")
    for name in (added + removed + changed)[:20]:
        print(f"  cell {name}: {cells_before.get(name)} -> {cells_after.get(name)}")
    print(f"nets_new {len(new_nets)} {' '.join(new_nets[:20])}")
    print(f"nets_lost {len(lost_nets)} {' '.join(lost_nets[:20])}")
    print(f"nets_wiring_changed {len(rewired)} of {len(nets_before)}")
    for name in rewired[:40]:
        print(f"  net {name}")
    if routed:
        print(f"nets_unrouted {len(unrouted)} {' '.join(unrouted[:20])}")
    else:
        print("nets_unrouted not judged, the start has no wiring")
    print(f"supply_nets_changed {len(power)} {' '.join(power)}")

    if added or removed or changed:
        print("compare: FAIL, the cells differ")
        return 1
    if unrouted:
        print("compare: FAIL, changed nets without wiring")
        return 1
    print("compare: PASS, same cells in the same places and orientations"
          + (", changed nets routed" if routed else ", start not routed"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
