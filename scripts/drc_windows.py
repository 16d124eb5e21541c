# Counts the die windows that several DRC draws of the sign-off covered together.
#
# Run by klayout:  klayout -zz -r scripts/drc_windows.py -rd runs="DIR DIR ..." -rd out=FILE
# Each DIR is the --out folder of one `signoff run ... --only drc [--seed N]`. The sign-off clips each window it
# checks into DIR/drc/windowK.gds; this script gives each clipped window a signature (every layer's shape count and
# bounding box), so that one window drawn by two seeds is counted once. It reads each draw's verdict, violation
# count and window count from DIR/report.json and writes one line a draw and the union to FILE.
#
# Exit 1 if a folder has no report or no window files, if the report's drc note cannot be parsed, if the number of
# distinct windows in a draw differs from the number the report names, or if a window file is empty, and also
# (after writing FILE) if any draw's drc verdict in its report is not a pass. Exit 0 only when every draw was read
# whole and passed.
import glob
import hashlib
import json
import os
import re
import sys

import pya


def fail(text):
    sys.stderr.write("drc_windows: FAIL: %s\n" % text)
    sys.exit(1)


def signature(path):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        fail("%s has no top cell" % path)
    parts = []
    for index in sorted(layout.layer_indexes(), key=lambda i: str(layout.get_info(i))):
        region = pya.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        parts.append("%s %d %s" % (layout.get_info(index), region.count(), region.bbox()))
    if not parts:
        fail("%s holds no shapes" % path)
    return hashlib.sha256("\n".join(parts).encode()).hexdigest()


def main():
    folders = [f for f in runs.split() if f]  # noqa: F821 (set by klayout -rd)
    if not folders:
        fail("no runs given")
    lines = []
    missed = []
    union = set()
    total = None
    for folder in folders:
        report_path = os.path.join(folder, "report.json")
        if not os.path.isfile(report_path):
            fail("%s missing" % report_path)
        report = json.load(open(report_path))
        check = report.get("checks", {}).get("drc")
        if check is None:
            fail("%s has no drc check" % report_path)
        named = None
        for note in check.get("notes", []):
            match = re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note)
            if match:
                named, die = int(match.group(1)), int(match.group(2))
        if named is None:
            fail("%s: no window count in the drc notes" % report_path)
        if total is not None and die != total:
            fail("%s: die of %d windows, earlier draws %d" % (report_path, die, total))
        total = die
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            fail("%s: no window files" % folder)
        signatures = set(signature(f) for f in files)
        if len(signatures) != named:
            fail("%s: %d distinct windows, the report names %d" % (folder, len(signatures), named))
        violations = check.get("figures", {}).get("drc_violations", {}).get("value")
        if violations is None:
            fail("%s: no drc_violations figure" % report_path)
        if check.get("status") != "pass":
            missed.append(folder)
        new = len(signatures - union)
        union |= signatures
        lines.append("%s: drc %s, %d violations, %d of %d windows, %d not in the draws before, %.0f s"
                     % (os.path.basename(os.path.normpath(folder)), check.get("status"), violations, named, die,
                        new, check.get("seconds", 0)))
    lines.append("union: %d of %d windows (%.1f%%) in %d draws" % (len(union), total, 100.0 * len(union) / total,
                                                                   len(folders)))
    with open(out, "w") as handle:  # noqa: F821 (set by klayout -rd)
        handle.write("# written by scripts/drc_windows.py from %d sign-off drc draws\n" % len(folders))
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missed:
        fail("drc did not pass in %s" % " ".join(missed))


main()
