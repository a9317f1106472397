#!/usr/bin/env python3
"""Share of SLVT cells among the logic cells of a placed or routed DEF."""

import argparse
import re
import sys


def fail(message):
    print("SLVT share: " + message)
    sys.exit(1)


def logic_cells(lef_paths):
    """Names of the LEF macros of class CORE alone (no taps, fill or ties)."""
    cells = set()
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["CLASS"]:
                if words[1:] == ["CORE", ";"]:
                    cells.add(name)
                name = None
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True, help="flow settings holding slvt_share_limit")
    args = parser.parse_args()

    try:
        settings = open(args.settings).read()
        text = open(args.def_path).read()
        cells = logic_cells(args.lef)
    except OSError as error:
        fail("missing input: %s" % error)
    limit = re.search(r"^set slvt_share_limit ([0-9.]+)", settings, re.M)
    if not limit:
        fail("no slvt_share_limit in " + args.settings)
    limit = float(limit.group(1))

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail("no COMPONENTS section in " + args.def_path)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        fail("read %d components where the DEF declares %s" % (len(masters), section.group(1)))

    logic = [master for master in masters if master in cells]
    if not logic:
        fail("no logic cells of the given LEF files in " + args.def_path)
    slvt = sum(master.endswith("_SL") for master in logic)
    share = slvt / len(logic)
    print("%s: SLVT %d of %d logic cells (%.1f%%, limit %.0f%%)"
          % (args.def_path, slvt, len(logic), 100 * share, 100 * limit))
    if share > limit:
        fail("over the limit")


if __name__ == "__main__":
    main()
