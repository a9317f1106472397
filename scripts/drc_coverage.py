#!/usr/bin/env python3
"""Windows that several sign-off DRC runs of one layout covered, and their markers."""

import argparse
import collections
import glob
import json
import os
import re
import sys

import klayout.db as db


def fail(message):
    print("drc coverage: FAIL, " + message)
    sys.exit(1)


def window_key(path):
    # The same window drawn by two runs is cut the same way, so the extents
    # of its layers, to the database unit, tell windows apart.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    key = []
    for layer in layout.layer_indexes():
        extent = top.bbox_per_layer(layer)
        if not extent.empty():
            info = layout.get_info(layer)
            key.append((info.layer, info.datatype, extent.left, extent.bottom, extent.right, extent.top))
    if not key:
        fail("%s holds no shape" % path)
    return tuple(sorted(key))


def read_run(folder):
    report = json.load(open(os.path.join(folder, "report.json")))
    check = report["checks"].get("drc")
    if not check or check["status"] != "pass":
        fail("%s has no passed drc check" % folder)
    counts = [re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note) for note in check["notes"]]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        fail("%s has no window count in its notes" % folder)
    ran, total = (int(value) for value in counts[0].groups())
    windows = set()
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    for path in files:
        key = window_key(path)
        if key in windows:
            fail("%s holds two windows with the same layers' extents" % folder)
        windows.add(key)
    if len(windows) != ran:
        fail("%s ran on %d windows and holds %d window files" % (folder, ran, len(files)))
    # each marker line: rule, then its box
    markers = collections.Counter()
    for line in open(os.path.join(folder, "drc", "violations.txt")):
        fields = line.split()
        if not fields:
            continue
        try:
            [float(value) for value in fields[1:]]
        except ValueError:
            fields = []
        if len(fields) != 5:
            fail("%s has a marker line that is not a rule and a box: %s" % (folder, line.strip()))
        markers[fields[0]] += 1
    judged = check["figures"]["drc_violations"]["value"]
    stock = check["figures"]["drc_stock_markers"]["value"]
    return windows, total, judged, stock, markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders of one layout, each with its drc check")
    args = parser.parse_args()

    covered = set()
    totals = set()
    for folder in args.runs:
        windows, total, judged, stock, markers = read_run(folder)
        totals.add(total)
        if len(totals) > 1:
            fail("%s counts %d windows in the die, the runs before it %d" % (folder, total, min(totals - {total})))
        new = len(windows - covered)
        covered |= windows
        rules = ", ".join("%s %d" % item for item in sorted(markers.items()))
        print("%s: %d windows (%d not in the runs before), %d judged markers, %d stock markers (%s)"
              % (os.path.basename(folder.rstrip("/")), len(windows), new, judged, stock, rules))
    print("drc coverage: %d of %d windows in %d runs (%.1f%%)" % (len(covered), total, len(args.runs), 100.0 * len(covered) / total))


if __name__ == "__main__":
    main()
