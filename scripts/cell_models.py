#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    functional = out.with_suffix(".liberty.v")
    script = f"read_liberty -ignore_miss_func {' '.join(args.lib)}; write_verilog -noattr {functional}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not functional.exists():
        sys.exit(f"cell models: reading the Liberty failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    text = functional.read_text()
    modelled = set(re.findall(r"^module\s+(\w+)", text, re.M))

    # taps, filler and decap have no function and no signal pin, so they get empty modules
    physical = set()
    for lef in args.lef:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", Path(lef).read_text(), re.M | re.S):
            if name not in modelled and not re.search(r"DIRECTION\s+(INPUT|OUTPUT)", body):
                physical.add(name)
    with out.open("w") as handle:
        handle.write(text)
        for name in sorted(physical):
            handle.write(f"module {name};\nendmodule\n")
    print(f"cell models: {len(modelled)} cells from Liberty, {len(physical)} without signal pins")


if __name__ == "__main__":
    main()
