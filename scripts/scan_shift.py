#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, Tracer, read_netlist  # noqa: E402


def finish(level, message, passed):
    print(f"scan_{level}: {message}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="netlists of the hardened blocks")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block-prefix", default="", help="instances whose chains the first ports reach")
    parser.add_argument("--block-chains", type=int, default=0)
    parser.add_argument("--block-stages", type=int, default=0)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--testbench-top", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""))
    args = parser.parse_args()
    level = args.level

    for path in [args.netlist, *args.block, args.testbench, args.cells, *args.models]:
        if not Path(path).is_file():
            finish(level, f"FAIL, cannot run: no file {path}", False)
    if not args.simulator:
        finish(level, "FAIL, cannot run: no simulator given (SIMULATOR)", False)

    # chains from the netlist
    try:
        modules = {}
        for path in args.block:
            modules.update(read_netlist(path))
        modules.update(read_netlist(args.netlist))
        if level not in modules:
            finish(level, f"FAIL, cannot run: no module {level} in {args.netlist}", False)
        top = modules[level]
        if top.widths.get("scan_in") != (args.chains - 1, 0) or top.widths.get("scan_out") != (args.chains - 1, 0):
            finish(level, f"FAIL: scan ports are not [{args.chains - 1}:0]", False)
        tracer = Tracer(modules)
        chains = [tracer.trace(level, chain) for chain in range(args.chains)]
    except NetlistError as error:
        finish(level, f"FAIL: {error}", False)

    problems = []
    for index, chain in enumerate(chains):
        if chain["end"] != index:
            problems.append(f"chain {index} ends at scan_out[{chain['end']}]")
        if chain["length"] == 0:
            problems.append(f"chain {index} holds no flop")
    if args.block_chains:
        block_count = sum(1 for master, name, pins in top.instances if master in modules)
        for index in range(args.chains):
            instance, sub_chain = divmod(index, args.block_chains)
            blocks = chains[index]["blocks"]
            if index < block_count * args.block_chains:
                expected = [(f"{args.block_prefix}{instance}", sub_chain, sub_chain)]
                if [block[:3] for block in blocks] != expected:
                    problems.append(f"chain {index} passes {[block[:3] for block in blocks]}, not {expected}")
                elif chains[index]["length"] != blocks[0][3] + args.block_stages:
                    problems.append(f"chain {index} has {chains[index]['length']} flops, not the "
                                    f"{blocks[0][3]} of its partition chain and {args.block_stages} stages")
            elif blocks:
                problems.append(f"chain {index} passes a block")
    if problems:
        more = f" and {len(problems) - 2} more" if len(problems) > 2 else ""
        finish(level, "FAIL: " + "; ".join(problems[:2]) + more, False)

    # pattern, shifted in four states from an unknown start
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    longest = max(chain["length"] for chain in chains)
    cycles = longest + args.margin
    draw = random.Random(args.seed)
    pattern = [[draw.randint(0, 1) for _ in range(args.chains)] for _ in range(cycles)]
    with (out / "pattern.txt").open("w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    log = out / "sim.log"
    command = [args.simulator, args.testbench_top, str(log), args.testbench, args.netlist, *args.block,
               args.cells, *args.models, f"+pattern={out / 'pattern.txt'}", f"+cycles={cycles}"]
    status = subprocess.run(command).returncode
    if not log.exists():
        finish(level, f"FAIL, cannot run: the simulator wrote no log (exit {status})", False)
    samples = {}
    for line in log.read_text(errors="replace").splitlines():
        found = re.match(r"^SCAN (\d+) ([01xXzZ]+)$", line)
        if found:
            samples[int(found.group(1))] = found.group(2)
    if status != 0 or f"SCAN DONE {cycles}" not in log.read_text(errors="replace") or len(samples) != cycles:
        finish(level, f"FAIL, cannot run: the simulation stopped (exit {status}, {len(samples)} of {cycles} "
                      f"samples), see {log}", False)

    # the sample after edge s holds the bit applied before edge s - length + 1
    misses = []
    for index, chain in enumerate(chains):
        length = chain["length"]
        wrong = 0
        first = None
        for sample in range(length - 1, cycles):
            seen = samples[sample][args.chains - 1 - index]
            expected = str(pattern[sample - length + 1][index] ^ chain["parity"])
            if seen != expected:
                wrong += 1
                first = sample if first is None else first
        if wrong:
            misses.append(f"chain {index} ({length} flops) wrong in {wrong} of {cycles - length + 1} bits from cycle {first}")
    lengths = sorted({chain["length"] for chain in chains})
    inverting = sum(chain["parity"] for chain in chains)
    if misses:
        finish(level, "FAIL: " + "; ".join(misses[:4]) + (f" and {len(misses) - 4} more" if len(misses) > 4 else ""), False)
    finish(level, f"{args.chains} chains of {lengths[0]} to {lengths[-1]} flops ({inverting} inverting) deliver "
                  f"{cycles - longest + 1} or more pattern bits after exactly their length", True)


if __name__ == "__main__":
    main()
