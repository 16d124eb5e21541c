#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
from pathlib import Path


def finish(message, passed):
    print(f"xprop: {message}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--testbench-top", default="ptu_top_xprop_tb")
    parser.add_argument("--extra", nargs="*", default=[], help="models of macros and kit cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""))
    args = parser.parse_args()

    if not args.simulator:
        finish("FAIL, cannot run: no simulator given (SIMULATOR)", False)
    try:
        patterns = json.loads(Path(args.design).read_text())["files"]
    except (OSError, KeyError, ValueError) as error:
        finish(f"FAIL, cannot run: {args.design}: {error}", False)
    sources = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    for path in [args.testbench, *args.extra]:
        if not Path(path).is_file():
            finish(f"FAIL, cannot run: no file {path}", False)
    if not sources:
        finish(f"FAIL, cannot run: {args.design} names no file that exists", False)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    log = out / "sim.log"
    status = subprocess.run([args.simulator, args.testbench_top, str(log), args.testbench, *sources,
                             *args.extra]).returncode
    text = log.read_text(errors="replace") if log.exists() else ""
    verdict = [line for line in text.splitlines() if re.match(r"^XPROP (PASS|FAIL|ERROR)", line)]
    if status == 0 and verdict and verdict[-1].startswith("XPROP PASS"):
        finish(verdict[-1][len("XPROP PASS: "):], True)
    if verdict and verdict[-1].startswith("XPROP FAIL"):
        first = next((line for line in verdict if "at " in line), "")
        finish(f"FAIL: {verdict[-1][len('XPROP FAIL: '):]}; first: {first[len('XPROP FAIL '):]}", False)
    finish(f"FAIL, cannot run: the simulation ended with exit {status} and no verdict, see {log}", False)


if __name__ == "__main__":
    main()
