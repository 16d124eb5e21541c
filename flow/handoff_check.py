#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

import klayout.db as kdb

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
SUPPLIES = {"VDD", "VSS"}
KEYWORDS = {"input", "output", "inout", "wire", "assign", "endmodule", "module", "reg", "supply0", "supply1"}

failures = 0


def verdict(ok, what):
    global failures
    print(("PASS " if ok else "FAIL ") + what)
    if not ok:
        failures += 1


# ports, declared directions and instances (name to cell and text) of the first module
def netlist(path):
    text = path.read_text()
    header = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"{path}: no module header")
    ports = [name.strip() for name in header.group(2).split(",")]
    body = text[header.end():text.index("endmodule", header.end())]
    declared = {}
    instances = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in KEYWORDS:
            if words[0] in ("input", "output", "inout"):
                declared[words[-1]] = words[0]
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if not match:
            raise ValueError(f"{path}: cannot read the statement {statement.strip()[:80]!r}")
        instances[match.group(2)] = (match.group(1), statement)
    return header.group(1), ports, declared, instances


def die_area(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return [int(value) / units for value in match.groups()]
    raise ValueError(f"{def_path}: no DIEAREA")


# the header is left out, since it names the date and the writer
def spef_body_digest(path):
    digest = hashlib.sha256()
    design = None
    with open(path, "rb") as handle:
        in_header = True
        for line in handle:
            if in_header:
                if line.startswith(b"*DESIGN "):
                    design = line.split(b'"')[1].decode()
                if line.startswith(b"*NAME_MAP"):
                    in_header = False
                else:
                    continue
            digest.update(line)
    return design, digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, type=Path)
    args = parser.parse_args()
    level = args.level
    folder = args.folder

    # netlists
    name, ports, declared, instances = netlist(folder / f"{level}.v")
    pg_name, pg_ports, pg_declared, pg_instances = netlist(folder / f"{level}_pg.v")
    verdict(name == level and pg_name == level, f"netlists: module {name} and {pg_name}")
    verdict(not SUPPLIES & set(ports) and not any(".VDD(" in text for _, text in instances.values()),
            f"{level}.v: no supply port and no supply connection")
    verdict(SUPPLIES <= set(pg_ports) and all(pg_declared.get(pin) == "inout" for pin in SUPPLIES),
            f"{level}_pg.v: VDD and VSS are inout ports")
    verdict(set(pg_ports) - SUPPLIES == set(ports), f"{level}_pg.v: the other {len(ports)} ports as in {level}.v")
    unpowered = [inst for inst, (_, text) in pg_instances.items()
                 if not re.search(r"\.VDD\(\s*VDD\s*\)", text) or not re.search(r"\.VSS\(\s*VSS\s*\)", text)]
    verdict(not unpowered,
            f"{level}_pg.v: {len(pg_instances) - len(unpowered)} of {len(pg_instances)} instances tie VDD and VSS"
            + (f", first without: {unpowered[0]}" if unpowered else ""))
    same = {inst: cell for inst, (cell, _) in instances.items()} == {
        inst: cell for inst, (cell, _) in pg_instances.items()}
    verdict(same, f"netlists: the same {len(instances)} instances and cells in both")

    # parasitics
    digests = {}
    for corner in CORNERS:
        design, digests[corner] = spef_body_digest(folder / f"{level}_{corner}.spef")
        verdict(design == level, f"{level}_{corner}.spef: design {design}")
    verdict(len(set(digests.values())) == 1,
            "spef: the three corners carry the same values, as the kit has one set of extraction rules")

    # constraints stand alone
    clocks = {"ptu_part": ["core_clk"], "ptu_top": ["core_clk", "cfg_clk"]}[level]
    for mode in MODES:
        text = (folder / f"{level}_{mode}.sdc").read_text()
        made = re.findall(r"^create_clock -name (\S+)", text, re.M)
        verdict(sorted(made) == sorted(clocks), f"{level}_{mode}.sdc: clocks {', '.join(made)}")
        verdict(not re.search(r"^\s*source\b|at_mean_arrival", text, re.M),
                f"{level}_{mode}.sdc: sources no other file")
        case = re.search(r"^set_case_analysis (\d) \[get_ports \{scan_en\}\]", text, re.M)
        verdict(case and case.group(1) == {"func": "0", "shift": "1"}[mode],
                f"{level}_{mode}.sdc: scan_en held at {case.group(1) if case else 'nothing'}")

    # GDS against the DEF
    layout = kdb.Layout()
    layout.read(str(folder / f"{level}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [level], f"{level}.gds: top cell {', '.join(tops)}")
    if tops == [level]:
        box = layout.top_cell().dbbox()
        die = die_area(folder / f"{level}.def")
        inside = (box.left >= die[0] - 1e-3 and box.bottom >= die[1] - 1e-3
                  and box.right <= die[2] + 1e-3 and box.top <= die[3] + 1e-3)
        verdict(inside, f"{level}.gds: drawing ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})"
                f" within the die ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
