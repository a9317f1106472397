#!/usr/bin/env python3
"""Signal pins of a LEF macro by bus, edge and layer, as an RST table."""

import argparse
import re
import sys
from collections import OrderedDict


def edge(rect, width, height):
    x1, y1, x2, y2 = rect
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    side = min(gaps, key=gaps.get)
    if gaps[side] > 0.5:
        raise ValueError(f"pin shape {rect} touches no edge")
    return side


def span(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if high - low < 0.001 else f"{low:.3f} to {high:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    macro = re.search(rf"^MACRO {re.escape(args.macro)}\b(.*?)^END {re.escape(args.macro)}\b", text, re.S | re.M)
    if not macro:
        sys.exit(f"pin_table: no MACRO {args.macro} in {args.lef}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
    width, height = float(size.group(1)), float(size.group(2))

    groups = OrderedDict()
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(1), re.S | re.M):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) != "SIGNAL":
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        layers = re.findall(r"LAYER (\w+) ;", body)
        rects = [tuple(float(v) for v in r) for r in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)]
        if not layers or not rects:
            sys.exit(f"pin_table: pin {name} has no shape")
        sides = {edge(rect, width, height) for rect in rects}
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        group = groups.setdefault(base, {"direction": direction, "bits": [], "sides": set(), "layers": set(),
                                         "along": []})
        if bit is not None:
            group["bits"].append(bit)
        group["sides"] |= sides
        group["layers"] |= set(layers)
        for rect, side in zip(rects, (edge(rect, width, height) for rect in rects)):
            group["along"].append((rect[1] + rect[3]) / 2 if side in ("west", "east") else (rect[0] + rect[2]) / 2)

    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows = sorted(groups.items(), key=lambda item: (min(order[s] for s in item[1]["sides"]), item[0]))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cells in [("Pins", "Direction", "Count", "Edge", "Layers", "Position (um)")] + [
            (f"``{base}[{max(g['bits'])}:{min(g['bits'])}]``" if g["bits"] else f"``{base}``",
             g["direction"], str(len(g["bits"]) or 1), ", ".join(sorted(g["sides"], key=order.get)),
             ", ".join(sorted(g["layers"])), span(g["along"]))
            for base, g in rows]:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")
    total = sum(len(g["bits"]) or 1 for g in groups.values())
    print()
    print(f"{total} signal pins.", file=sys.stderr)


if __name__ == "__main__":
    main()
