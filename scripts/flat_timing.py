#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()

    missing = [path for path in (args.top_netlist, args.top_spef, args.block_netlist, args.block_spef)
               if not Path(path).is_file()]
    if missing:
        print(f"flat_timing: FAIL, cannot run: no {', '.join(missing)}, so the partition port budgets "
              "are not yet confirmed across the hierarchy")
        sys.exit(1)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).resolve().parent / "flat_timing.tcl"

    def session(mode, corner, step):
        log = out / f"{mode}_{corner}_{step}.log"
        environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_STEP=step, FLAT_OUT=str(out),
                           FLAT_SDC=str(out / f"constraints_{mode}_{corner}.sdc"),
                           FLAT_TOP_NETLIST=args.top_netlist, FLAT_TOP_SPEF=args.top_spef,
                           FLAT_BLOCK_NETLIST=args.block_netlist, FLAT_BLOCK_SPEF=args.block_spef)
        with log.open("w") as handle:
            status = subprocess.run([*shlex.split(args.layout), str(script)], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        lines = [line.split(": ", 1)[1] for line in log.read_text(errors="replace").splitlines()
                 if line.startswith(f"flat_timing {mode} {corner}: ")]
        if not lines:
            return status, f"FAIL, cannot run ({step} session exit {status}, see {log})"
        return status, lines[-1]

    results = []
    passed = True
    for mode in args.modes:
        for corner in args.corners:
            # the first session writes the constraints with the top's own reference pins
            status, verdict = session(mode, corner, "reference")
            if status == 0 and " ports against " in verdict:
                status, verdict = session(mode, corner, "check")
            results.append(f"{mode} {corner} {verdict}")
            if status != 0 or not verdict.startswith("met"):
                passed = False
    worst = [result for result in results if not re.search(r" met ", result)]
    shown = worst if worst else results[:1]
    summary = f"{len(results) - len(worst)} of {len(results)} mode-corner sessions met; " + " | ".join(shown)
    print(f"flat_timing: {summary}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
