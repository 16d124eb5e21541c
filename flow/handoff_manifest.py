#!/usr/bin/env python3
import argparse
import csv
import hashlib
import sys
from pathlib import Path

CORNERS = {
    "slow": "SS, 0.63 V, 100 C",
    "typical": "TT, 0.70 V, 25 C",
    "fast": "FF, 0.77 V, 0 C",
}
SPEF_RC = {"slow": "max RC", "typical": "typical RC", "fast": "min RC"}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def stamped_digest(sig, name):
    for line in sig.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0].endswith(name):
            return words[1]
    raise ValueError(f"{sig}: no digest of {name}")


def entries(level):
    top = level == "ptu_top"
    block = " with the partitions as hardened blocks" if top else ""
    yield (f"{level}.gds", "gds", "", "copies", "layout with the kit's cells" + (
        " and the partition's own GDS" if top else "") + "; the SRAM macros are empty cells holding their LEF pins")
    yield (f"{level}.def", "def", "", "copies", "routed and filled layout, the DEF that the sign-off reads")
    yield (f"{level}.lef", "lef", "", "views",
           "block abstract: pins with their shapes and layers, every layer in use blocked over the die, "
           "VDD and VSS as supply pins")
    for corner, condition in CORNERS.items():
        yield (f"{level}_{corner}.lib", "liberty", corner, "views",
               f"timing model of the routed {level}{block} at {condition}, functional mode, propagated clocks, "
               "extracted wires and no driving cells on the ports, with the constraints' derate of 5% on every cell "
               "and wire" + ("" if top else " and of 10% on the SRAMs, which have a typical view only")
               + ("; exceptions with -through or -to are not in the model, so the model may be too tight" if top
                  else ""))
    yield (f"{level}.v", "verilog", "", "netlist", "routed netlist without supply pins, filler and tap cells left out")
    yield (f"{level}_pg.v", "verilog", "", "netlist",
           "routed netlist with VDD and VSS ports and connections, filler and tap cells left out")
    for corner in CORNERS:
        yield (f"{level}_{corner}.spef", "spef", corner, "netlist",
               f"parasitics of the routed {'top-level ' if top else ''}wires for the {SPEF_RC[corner]} corner; "
               "the kit has one set of extraction rules, so the three SPEF files are written from one extraction "
               "and carry the same values" + ("; the partitions' wires are in the partition's SPEF" if top else ""))
    yield (f"{level}_func.sdc", "sdc", "func", "sdc",
           "functional mode, scan_en held at 0, propagated clocks; port budgets count from the register named by "
           "-reference_pin, the one nearest the clock tree's mean arrival on the extracted wires at the slow corner")
    yield (f"{level}_shift.sdc", "sdc", "shift", "sdc",
           "scan shift mode, scan_en held at 1, every clock at 100 MHz, half the period on each side of every port")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stepping", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--source", required=True, type=Path)
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    database = args.source / "final.odb"
    database_digest = stamped_digest(args.work / "source.sig", "final.odb")
    checks = (args.folder / "check.txt").read_text().splitlines()
    passed = sum(line.startswith("PASS ") for line in checks)
    if passed == 0 or any(line.startswith("FAIL ") for line in checks):
        print(f"manifest: the checks of {args.folder} have not passed", file=sys.stderr)
        return 1

    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["file", "kind", "corner_or_mode", "content", "bytes", "sha256", "stepping", "commit",
                     "run", "database", "database_sha256"])
    for name, kind, view, group, content in entries(args.level):
        path = args.folder / name
        commit = (args.work / f"{group}.done").read_text().strip()
        writer.writerow([name, kind, view, content, path.stat().st_size, digest(path), args.stepping, commit,
                         args.run, database, database_digest])
    check = args.folder / "check.txt"
    writer.writerow(["check.txt", "checks", "", f"{passed} read-back checks of the files above, all passed",
                     check.stat().st_size, digest(check), args.stepping, commit, args.run, database,
                     database_digest])
    return 0


if __name__ == "__main__":
    sys.exit(main())
