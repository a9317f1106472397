#!/usr/bin/env python3
"""Windows that several sign-off DRC runs of one layout covered, and their markers."""

import argparse
import collections
import glob
import json
import math
import os
import re
import sys

import klayout.db as db


def fail(message):
    print("drc coverage: FAIL, " + message)
    sys.exit(1)


def die_size(def_path):
    text = open(def_path).read(200000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not area:
        fail("%s has no UNITS or DIEAREA line" % def_path)
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
    return x1 - x0, y1 - y0


def window_centre(path):
    # A window's file keeps every shape that reaches into it, so a long
    # strap spans the die. The overlap of all layers' extents is the window
    # with its halo, and its centre lies well inside the window.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for layer in layout.layer_indexes():
        extent = top.dbbox_per_layer(layer)
        if extent.empty():
            continue
        box = extent if box is None else box & extent
    if box is None or box.empty():
        fail("%s has no overlap of its layers' extents" % path)
    return box.center()


def read_run(folder, width, height, size):
    report = json.load(open(os.path.join(folder, "report.json")))
    check = report["checks"].get("drc")
    if not check or check["status"] != "pass":
        fail("%s has no passed drc check" % folder)
    counts = [re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note) for note in check["notes"]]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        fail("%s has no window count in its notes" % folder)
    ran, total = (int(value) for value in counts[0].groups())
    columns, rows = math.ceil(width / size), math.ceil(height / size)
    if columns * rows != total:
        fail("%s counts %d windows, a %g um grid gives %d x %d" % (folder, total, size, columns, rows))
    windows = set()
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    for path in files:
        centre = window_centre(path)
        index = (int(centre.x // (width / columns)), int(centre.y // (height / rows)))
        if index in windows:
            fail("%s maps two windows to column %d, row %d" % (folder, index[0], index[1]))
        windows.add(index)
    if len(windows) != ran:
        fail("%s ran on %d windows and holds %d window files" % (folder, ran, len(files)))
    markers = collections.Counter(line.split()[0] for line in open(os.path.join(folder, "drc", "violations.txt")) if line.strip())
    judged = check["figures"]["drc_violations"]["value"]
    stock = check["figures"]["drc_stock_markers"]["value"]
    if sum(markers.values()) != judged + stock:
        fail("%s lists %d markers, its figures count %d judged and %d stock" % (folder, sum(markers.values()), judged, stock))
    return windows, total, judged, stock, markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for the die")
    parser.add_argument("--window", type=float, default=10.0, help="the window's target size in um")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with its drc check")
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    covered = set()
    total = None
    for folder in args.runs:
        windows, total, judged, stock, markers = read_run(folder, width, height, args.window)
        new = len(windows - covered)
        covered |= windows
        rules = ", ".join("%s %d" % item for item in sorted(markers.items()))
        print("%s: %d windows (%d not in the runs before), %d judged markers, %d stock markers (%s)"
              % (os.path.basename(folder.rstrip("/")), len(windows), new, judged, stock, rules))
    print("drc coverage: %d of %d windows in %d runs (%.1f%%)" % (len(covered), total, len(args.runs), 100.0 * len(covered) / total))


if __name__ == "__main__":
    main()
