#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
import tomllib
from pathlib import Path

UNIT_LIMIT_PCT = 3.0


def finish(message, passed):
    print(f"ir_drop: {message}")
    sys.exit(0 if passed else 1)


def level_drop(name, report_path, limits_path, def_path):
    if not Path(report_path).is_file():
        return None, f"{name}: no sign-off report {report_path}"
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        return None, f"{name}: unreadable sign-off report {report_path} ({error})"
    try:
        share = tomllib.loads(Path(limits_path).read_text())["limits"]["ir_drop_pct"]
    except (OSError, ValueError, KeyError) as error:
        return None, f"{name}: no ir_drop_pct in {limits_path} ({error})"
    check = report.get("checks", {}).get("ir")
    if not check:
        return None, f"{name}: the report {report_path} has no ir check"
    recorded = report.get("inputs", {}).get(def_path)
    if not Path(def_path).is_file():
        return None, f"{name}: no layout {def_path}"
    current = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()
    if recorded != current:
        return None, f"{name}: the report judged another layout than {def_path}"
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        return None, f"{name}: the ir check gave no ir_drop_pct ({check.get('status')})"
    return (float(figure), float(share)), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "REPORT", "LIMITS", "DEF"))
    args = parser.parse_args()

    drops = {}
    problems = []
    for name, report, limits, layout in args.level:
        result, problem = level_drop(name, report, limits, layout)
        if problem:
            problems.append(problem)
        else:
            drops[name] = result
    if problems:
        finish("FAIL, cannot run: " + "; ".join(problems), False)

    total = sum(drop for drop, share in drops.values())
    parts = ", ".join(f"{name} {drop:.2f}% of its {share:.1f}%" for name, (drop, share) in drops.items())
    over = [name for name, (drop, share) in drops.items() if drop > share]
    figure = f"{parts}, together {total:.2f}% of {UNIT_LIMIT_PCT:.1f}% (the sign-off's figures)"
    if over or total > UNIT_LIMIT_PCT:
        finish(f"MISS {figure}", False)
    finish(f"met {figure}", True)


if __name__ == "__main__":
    main()
