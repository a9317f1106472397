#!/usr/bin/env python3
"""Holds a placed block to its floorplan and scan targets."""

import argparse
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGES = ("south", "north", "west", "east")


def read_settings(path):
    """Reads the plain 'set name value' lines of a flow settings file."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (\{.*?\}|\S+)", text, re.M | re.S):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Class, size and signal pin directions of each cell, and the site height."""
    cells = {}
    site_height = None
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": None, "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                if words[0] == "SIZE" and site_height is None:
                    site_height = float(words[3])
            elif words[0] == "CLASS" and pin is None:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                cells[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                cells[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return cells, site_height


def sections(text):
    """The DEF's statements, split at ';', per section."""
    found = {}
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.M | re.S)
        found[section] = [s.strip() for s in match.group(1).split(";") if s.strip()] if match else []
    return found


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    design["rows"] = [
        (int(m.group(1)), int(m.group(2)))
        for m in re.finditer(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)
    ]
    parts = sections(text)

    design["components"] = {}
    for statement in parts["COMPONENTS"]:
        words = statement.split()
        design["components"][words[1]] = words[2]

    design["pins"] = {}
    for statement in parts["PINS"]:
        words = statement.split()
        pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
        if "USE" in words:
            pin["use"] = words[words.index("USE") + 1]
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        for layer, x1, y1, x2, y2 in re.findall(
            r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement
        ):
            if not place:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            if place.group(3) != "N":
                raise SystemExit("pin %s has orientation %s, only N is read" % (words[1], place.group(3)))
            pin["shapes"].append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
        design["pins"][words[1]] = pin

    design["nets"] = {}
    for statement in parts["NETS"]:
        words = statement.split()
        body = statement.split("+")[0]
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", body)

    design["special_layers"] = set(re.findall(r"\+ (?:ROUTED|FIXED|SHIELD)? ?(M\d|Pad)\b", "\n".join(parts["SPECIALNETS"])))
    design["special_layers"] |= set(re.findall(r"NEW (M\d|Pad)\b", "\n".join(parts["SPECIALNETS"])))
    return design


def layer_index(name):
    return LAYER_ORDER.index(name)


def check_utilization(floorplan, cells, site_height, settings, problems):
    dbu = floorplan["dbu"]
    row_area = sum(count * step / dbu * site_height for count, step in floorplan["rows"])
    used = 0.0
    for name, master in floorplan["components"].items():
        cell = cells.get(master)
        if cell is None:
            problems.append("cell %s of %s is in no LEF" % (master, name))
            continue
        if cell["class"] == "CORE":
            used += cell["size"][0] * cell["size"][1]
    target = 100 * float(settings["utilization"])
    actual = 100 * used / row_area if row_area else 0.0
    print("utilization %.1f%% at floorplan (target %.1f%%)" % (actual, target))
    if abs(actual - target) > 2.0:
        problems.append("utilization %.1f%% is more than 2 points from %.1f%%" % (actual, target))


def check_outline(placed, settings, problems):
    lx, ly, ux, uy = placed["die"]
    ratio = (uy - ly) / (ux - lx)
    target = float(settings["aspect_ratio"])
    print("die %.3f x %.3f um, height over width %.3f (target %.3f)"
          % ((ux - lx) / placed["dbu"], (uy - ly) / placed["dbu"], ratio, target))
    if abs(ratio - target) > 0.02 * target:
        problems.append("height over width %.3f is more than 2%% from %.3f" % (ratio, target))


def pin_edges(shape, die):
    layer, x1, y1, x2, y2 = shape
    lx, ly, ux, uy = die
    touched = []
    if y1 == ly:
        touched.append("south")
    if y2 == uy:
        touched.append("north")
    if x1 == lx:
        touched.append("west")
    if x2 == ux:
        touched.append("east")
    return touched


def check_pins(placed, settings, problems):
    edge = settings["pin_edge"]
    allowed = set(settings["pin_layers"])
    top = layer_index(settings["signal_layers"].split("-")[1])
    signal = [pin for pin in placed["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    wrong_edge = []
    wrong_layer = []
    for pin in signal:
        if not pin["shapes"]:
            problems.append("pin %s is not placed" % pin["name"])
            continue
        for shape in pin["shapes"]:
            if edge not in pin_edges(shape, placed["die"]):
                wrong_edge.append(pin["name"])
            if shape[0] not in allowed or layer_index(shape[0]) > top:
                wrong_layer.append("%s on %s" % (pin["name"], shape[0]))
    supply = [pin for pin in placed["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    for pin in supply:
        for shape in pin["shapes"]:
            if layer_index(shape[0]) > top:
                wrong_layer.append("%s on %s" % (pin["name"], shape[0]))
    print("%d signal pins, %d off the %s edge, %d on a wrong layer"
          % (len(signal), len(set(wrong_edge)), edge, len(wrong_layer)))
    for name in sorted(set(wrong_edge))[:10]:
        problems.append("pin %s is not on the %s edge" % (name, edge))
    for text in wrong_layer[:10]:
        problems.append("pin %s" % text)


def check_layers(placed, settings, problems):
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if layer_index(low) < layer_index("M1") or layer_index(high) > layer_index("M5"):
            problems.append("%s %s leave M1 to M5" % (key, settings[key]))
    above = sorted(layer for layer in placed["special_layers"] if layer_index(layer) > layer_index("M5"))
    if above:
        problems.append("supply wires on %s, above M5" % " ".join(above))
    print("routing layers %s, clock %s, supply wires on %s"
          % (settings["signal_layers"], settings["clock_layers"], " ".join(sorted(placed["special_layers"]))))


def check_macros(placed, cells, problems):
    macros = [name for name, master in placed["components"].items()
              if cells.get(master, {}).get("class", "").startswith("BLOCK")]
    print("%d macros" % len(macros))
    if macros:
        problems.append("the tile holds macros: %s" % " ".join(macros[:5]))


def check_scan(placed, cells, settings, problems):
    """Follows each chain from scan_in[k] to scan_out[k] through buffers and inverters."""
    scan_flops = {name for name, master in placed["components"].items()
                  if "SI" in cells.get(master, {}).get("pins", {})}
    plain_flops = [name for name, master in placed["components"].items() if master.startswith("DFF")]
    if plain_flops:
        problems.append("%d flops are not scan flops, such as %s" % (len(plain_flops), plain_flops[0]))

    net_of = {}
    for net, connections in placed["nets"].items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net

    def repeater_output(name):
        pins = cells[placed["components"][name]]["pins"]
        signal = {p: v["direction"] for p, v in pins.items() if v["use"] == "SIGNAL"}
        inputs = [p for p, d in signal.items() if d == "INPUT"]
        outputs = [p for p, d in signal.items() if d == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        return None

    def downstream(net, end):
        """Scan inputs and whether the end port hang on a net, through repeaters."""
        found = []
        reaches_end = False
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for owner, pin in placed["nets"][current]:
                if owner == "PIN":
                    reaches_end = reaches_end or pin == end
                elif owner in scan_flops and pin == "SI":
                    found.append(owner)
                elif owner in placed["components"]:
                    repeater = repeater_output(owner)
                    if repeater and pin == repeater[0]:
                        pending.append(net_of.get((owner, repeater[1])))
        return found, reaches_end

    count = int(settings["scan_chains"])
    seen = set()
    for chain in range(count):
        start = "scan_in[%d]" % chain
        end = "scan_out[%d]" % chain
        if start not in placed["pins"] or end not in placed["pins"]:
            problems.append("chain %d has no scan ports" % chain)
            continue
        net = net_of.get(("PIN", start))
        length = 0
        reached = False
        while net is not None:
            following, reached = downstream(net, end)
            if reached or len(following) != 1:
                if len(following) > 1:
                    problems.append("chain %d forks after %d flops" % (chain, length))
                break
            flop = following[0]
            if flop in seen:
                problems.append("chain %d meets %s a second time" % (chain, flop))
                break
            seen.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
        print("chain %d: %d flops%s" % (chain, length, "" if reached else ", does not reach " + end))
        if not reached:
            problems.append("chain %d does not run from %s to %s" % (chain, start, end))
    missing = scan_flops - seen
    if missing:
        problems.append("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))

    # Every SE pin must hang on the scan enable port, through buffers only.
    reached = set()
    pending = [net_of.get(("PIN", "scan_en"))]
    while pending:
        net = pending.pop()
        if net is None or net in reached:
            continue
        reached.add(net)
        for owner, pin in placed["nets"][net]:
            if owner != "PIN" and owner in placed["components"]:
                repeater = repeater_output(owner)
                if repeater and pin == repeater[0]:
                    pending.append(net_of.get((owner, repeater[1])))
    loose = [name for name in scan_flops if net_of.get((name, "SE")) not in reached]
    if loose:
        problems.append("%d scan enables are not driven from scan_en, such as %s" % (len(loose), sorted(loose)[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeated")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    for key in ("utilization", "aspect_ratio", "pin_edge", "pin_layers", "signal_layers",
                "clock_layers", "scan_chains", "scan_twins"):
        if key not in settings:
            raise SystemExit("settings lack %s" % key)
    if settings["pin_edge"] not in EDGES:
        raise SystemExit("pin_edge %s is not one of %s" % (settings["pin_edge"], " ".join(EDGES)))
    cells, site_height = read_lef(args.lef)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)

    problems = []
    check_utilization(floorplan, cells, site_height, settings, problems)
    check_outline(placed, settings, problems)
    check_pins(placed, settings, problems)
    check_layers(placed, settings, problems)
    check_macros(placed, cells, problems)
    check_scan(placed, cells, settings, problems)

    for problem in problems:
        print("FAIL: " + problem)
    print("floorplan check %s" % ("failed" if problems else "passed"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
