"""Compares the cells of a routed DEF and of its metal-only change, and fails on
any cell that was added, removed, moved, turned or given another master, fill
and taps included, on a new or rewired net without wiring, and on more spare
cells taken into use than the change may have. A spare is taken when any of
its pins changed net."""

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


SPARE = re.compile(r"spare_\d+_([gf])\d+")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def spare_pins(nets):
    """The net on each pin of every spare cell."""
    pins = {}
    for name, statement in nets.items():
        head = statement.split("+")[0]
        for inst, pin in CONNECTION.findall(head):
            if SPARE.fullmatch(inst):
                pins[(inst, pin)] = name
    return pins


def wiring(statement):
    """The routed part of a net, without its pin list."""
    start = statement.find("+ ROUTED")
    return statement[start:] if start >= 0 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--max-spares", type=int, required=True)
    parser.add_argument("--key", default="compare")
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
    if not any(wiring(statement) for statement in nets_before.values()):
        sys.exit(f"compare: {arguments.start} has no wiring")
    unrouted = sorted(name for name in new_nets + rewired
                      if not wiring(nets_after[name]) and nets_after[name].count("(") > 1)
    pins_before = spare_pins(nets_before)
    pins_after = spare_pins(nets_after)
    taken = sorted({inst for inst, pin in set(pins_before) | set(pins_after)
                    if pins_before.get((inst, pin)) != pins_after.get((inst, pin))})
    gates = [name for name in taken if SPARE.fullmatch(name).group(1) == "g"]
    flops = [name for name in taken if SPARE.fullmatch(name).group(1) == "f"]
    spares = sum(1 for name in cells_before if SPARE.fullmatch(name))
    if not spares:
        sys.exit(f"compare: no spare cell in {arguments.start}")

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
    print(f"nets_unrouted {len(unrouted)} {' '.join(unrouted[:20])}")
    print(f"supply_nets_changed {len(power)} {' '.join(power)}")
    print(f"spare_gates_taken {len(gates)} {' '.join(gates)}")
    print(f"spare_flops_taken {len(flops)} {' '.join(flops)}")

    figure = (f"{len(taken)} of {spares} spare cells taken ({len(gates)} gates, {len(flops)} flops, "
              f"at most {arguments.max_spares}), {len(added)} cells added, {len(removed)} removed, "
              f"{len(changed)} moved or changed, {len(rewired)} nets rewired, {len(unrouted)} unrouted")
    faults = []
    if added or removed or changed:
        faults.append("the cells differ")
    if unrouted:
        faults.append("changed nets without wiring")
    if len(taken) > arguments.max_spares:
        faults.append("too many spare cells")
    if faults:
        print(f"{arguments.key}: FAIL, {', '.join(faults)}: {figure}")
        return 1
    print(f"{arguments.key}: PASS, {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
