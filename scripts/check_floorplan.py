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
    design["placements"] = {}
    for statement in parts["COMPONENTS"]:
        words = statement.split()
        design["components"][words[1]] = words[2]
        place = re.search(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            design["placements"][words[1]] = (int(place.group(2)), int(place.group(3)), place.group(4), place.group(1))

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


def read_nested(path, name):
    """Reads 'set NAME { key {words} .. }' of a settings file as a dict of lists."""
    text = open(path).read()
    start = re.search(r"^set %s \{" % name, text, re.M)
    if not start:
        raise SystemExit("settings lack %s" % name)
    depth = 0
    for index in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
    body = text[start.end():index]
    return {key: words.split() for key, words in re.findall(r"(\w+)\s+\{([^{}]*)\}", body)}


def count_cells(netlist, cells):
    """Instances of a structural netlist that are not blocks."""
    count = 0
    for master, _ in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", open(netlist).read(), re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if not cells.get(master, {}).get("class", "").startswith("BLOCK"):
            count += 1
    return count


def box(design, cells, name):
    x, y, orient, _ = design["placements"][name]
    width, height = cells[design["components"][name]]["size"]
    dbu = design["dbu"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_top_macros(placed, cells, settings, problems):
    """Die, tile rows, channels, hub and SRAM; returns the landmarks."""
    dbu = placed["dbu"]
    lx, ly, ux, uy = placed["die"]
    width, height = ux - lx, uy - ly
    print("die %.3f x %.3f um, width over height %.4f" % (width / dbu, height / dbu, width / height))
    if width != 2 * height:
        problems.append("die is not exactly twice as wide as tall")

    site = round(float(settings["site_width"]) * dbu)
    row = round(float(settings["row_height"]) * dbu)
    tiles = sorted((name for name, master in placed["components"].items() if master == settings["tile_master"]),
                   key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
    srams = [name for name, master in placed["components"].items() if master == settings["sram_master"]]
    macros = tiles + srams
    print("%d tiles, %d SRAM" % (len(tiles), len(srams)))
    if len(tiles) != 16 or len(srams) != 1:
        problems.append("expected 16 tiles and one SRAM")
        return None
    boxes = {}
    for name in macros:
        if name not in placed["placements"]:
            problems.append("macro %s is not placed" % name)
            return None
        boxes[name] = box(placed, cells, name)
        x1, y1, x2, y2 = boxes[name]
        if x1 < lx or y1 < ly or x2 > ux or y2 > uy:
            problems.append("macro %s leaves the die" % name)
        if placed["placements"][name][3] not in ("FIXED", "FIRM"):
            problems.append("macro %s is %s, not fixed" % (name, placed["placements"][name][3]))
        if x1 % site:
            problems.append("macro %s is off the site grid" % name)
    track = round(float(settings["track_grid"]) * dbu)
    for name in tiles:
        if boxes[name][0] % track:
            problems.append("tile %s is off the %s um track grid" % (name, settings["track_grid"]))
    sram_x, sram_y = (round(float(step) * dbu) for step in settings["sram_grid"])
    for name in srams:
        if boxes[name][0] % sram_x or boxes[name][1] % sram_y:
            problems.append("SRAM %s is off its %s um pin grid" % (name, " x ".join(settings["sram_grid"])))
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlap(boxes[first], boxes[second]):
                problems.append("macros %s and %s overlap" % (first, second))

    # Tile 8h+p: half h, column p/2 from the hub, even p north in R0, odd p south in MX
    centre_x = (lx + ux) / 2
    centre_y = (ly + uy) / 2
    for name in tiles:
        index = int(re.search(r"(\d+)$", name).group(1))
        north = boxes[name][1] > centre_y
        orient = placed["placements"][name][2]
        wanted = "N" if index % 2 == 0 else "FS"
        if orient != wanted:
            problems.append("tile %s has orientation %s, not %s" % (name, orient, wanted))
        if north != (index % 2 == 0):
            problems.append("tile %s is in the wrong row" % name)
        if (boxes[name][0] < centre_x) != (index < 8):
            problems.append("tile %s is in the wrong half" % name)
        rows_edge = boxes[name][1] if north else boxes[name][3]
        if rows_edge % row:
            problems.append("tile %s has its rows off the row grid" % name)
    west = [boxes[name] for name in tiles if int(re.search(r"(\d+)$", name).group(1)) < 8]
    east = [boxes[name] for name in tiles if int(re.search(r"(\d+)$", name).group(1)) >= 8]
    hub = (max(b[2] for b in west), min(b[0] for b in east))
    # The column counts tile widths from the hub; channels are too narrow to add one.
    tile_width = boxes[tiles[0]][2] - boxes[tiles[0]][0]
    for name in tiles:
        index = int(re.search(r"(\d+)$", name).group(1))
        distance = hub[0] - boxes[name][2] if index < 8 else boxes[name][0] - hub[1]
        if round(distance / tile_width) != index % 8 // 2:
            problems.append("tile %s is not in column %d from the hub" % (name, index % 8 // 2))
    spine = (max(b[3] for b in boxes.values() if b[3] < centre_y), min(b[1] for b in boxes.values() if b[1] > centre_y))
    for name in tiles:
        if boxes[name][3] < centre_y and boxes[name][3] != spine[0] or boxes[name][1] > centre_y and boxes[name][1] != spine[1]:
            problems.append("tile %s does not face the spine" % name)
    channels = []
    for group in (west, east):
        for north in (True, False):
            line = sorted(b for b in group if (b[1] > centre_y) == north)
            channels += [second[0] - first[2] for first, second in zip(line, line[1:])]
    limit = float(settings["max_channel"]) * dbu
    print("channels %s um, hub %.3f um, spine %.3f um"
          % (" ".join(sorted({"%.3f" % (c / dbu) for c in channels})), (hub[1] - hub[0]) / dbu, (spine[1] - spine[0]) / dbu))
    for channel in channels:
        if channel <= 0 or channel > limit:
            problems.append("channel of %.3f um is not within 0 to %s um" % (channel / dbu, settings["max_channel"]))

    sram = srams[0]
    x1, y1, x2, y2 = boxes[sram]
    if placed["placements"][sram][2] != "N":
        problems.append("SRAM has orientation %s, not R0" % placed["placements"][sram][2])
    if x1 < hub[0] or x2 > hub[1]:
        problems.append("SRAM is not inside the hub")
    if overlap(boxes[sram], (lx, spine[0], ux, spine[1])):
        problems.append("SRAM blocks the spine")
    if y1 % row:
        problems.append("SRAM is off the row grid")
    print("SRAM %s at %.3f %.3f um, orientation %s" % (sram, x1 / dbu, y1 / dbu, placed["placements"][sram][2]))
    return {"hub": hub, "spine": spine, "die": placed["die"]}


def check_top_free(placed, cells, marks, problems):
    """Channels and the tile rows' outer margins hold no cells."""
    lx, ly, ux, uy = marks["die"]
    hub, spine = marks["hub"], marks["spine"]
    regions = [(lx, ly, hub[0], spine[0]), (lx, spine[1], hub[0], uy),
               (hub[1], ly, ux, spine[0]), (hub[1], spine[1], ux, uy)]
    inside = []
    for name, master in placed["components"].items():
        if not cells.get(master, {}).get("class", "").startswith("CORE") or name not in placed["placements"]:
            continue
        cell = box(placed, cells, name)
        if any(overlap(cell, region) for region in regions):
            inside.append(name)
    print("%d cells in the channels and outer margins of the tile rows" % len(inside))
    for name in sorted(inside)[:10]:
        problems.append("cell %s lies in a channel or margin" % name)


def check_top_pins(placed, settings, marks, sides, side_layers, problems):
    hub, spine = marks["hub"], marks["spine"]
    wanted = {}
    for side, groups in sides.items():
        for group in groups:
            wanted[group] = side
    wrong = []
    for pin in placed["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.match(r"[^\[]+", pin["name"]).group(0)
        side = wanted.get(base)
        if side is None:
            problems.append("port %s has no side in the settings" % pin["name"])
            continue
        if not pin["shapes"]:
            problems.append("pin %s is not placed" % pin["name"])
            continue
        for shape in pin["shapes"]:
            layer, x1, y1, x2, y2 = shape
            centre = ((x1 + x2) / 2, (y1 + y2) / 2)
            if side not in pin_edges(shape, placed["die"]):
                wrong.append("%s is not on the %s edge" % (pin["name"], side))
            elif side in ("west", "east") and not spine[0] <= centre[1] <= spine[1]:
                wrong.append("%s is off the spine" % pin["name"])
            elif side in ("north", "south") and not hub[0] <= centre[0] <= hub[1]:
                wrong.append("%s is off the hub" % pin["name"])
            if layer not in side_layers[side]:
                wrong.append("%s is on %s" % (pin["name"], layer))
    count = sum(1 for pin in placed["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    print("%d signal pins, %d misplaced" % (count, len(wrong)))
    for text in wrong[:10]:
        problems.append("pin " + text)


def check_top_layers(placed, settings, problems):
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if layer_index(high) > layer_index("M7"):
            problems.append("%s %s reach above M7" % (key, settings[key]))
    above = sorted(layer for layer in placed["special_layers"] if layer_index(layer) > layer_index("M9"))
    if above:
        problems.append("supply wires on %s, above M9" % " ".join(above))
    print("routing layers %s, clock %s, supply wires on %s"
          % (settings["signal_layers"], settings["clock_layers"], " ".join(sorted(placed["special_layers"]))))


def check_top_scan(placed, cells, problems):
    """Follows chain c from scan_in[c] through the top's flops and the chains of tiles 2c and 2c+1."""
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
        """Scan inputs (flop SI or tile scan_in) and the end port on a net, through repeaters."""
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
                    found.append((owner, None))
                elif placed["components"].get(owner) == "tagger_tile" and pin.startswith("scan_in"):
                    found.append((owner, int(re.search(r"\d+", pin).group(0))))
                elif owner in placed["components"]:
                    repeater = repeater_output(owner)
                    if repeater and pin == repeater[0]:
                        pending.append(net_of.get((owner, repeater[1])))
        return found, reaches_end

    seen = set()
    for chain in range(9):
        start = "scan_in[%d]" % chain
        end = "scan_out[%d]" % chain
        if start not in placed["pins"] or end not in placed["pins"]:
            problems.append("chain %d has no scan ports" % chain)
            continue
        net = net_of.get(("PIN", start))
        flops = []
        segments = []
        order = []
        reached = False
        while net is not None:
            following, reached = downstream(net, end)
            if reached or len(following) != 1:
                if len(following) > 1:
                    problems.append("chain %d forks after %d flops" % (chain, len(flops)))
                break
            owner, inner = following[0]
            if (owner, inner) in seen:
                problems.append("chain %d meets %s a second time" % (chain, owner))
                break
            seen.add((owner, inner))
            order.append((owner, inner))
            if inner is None:
                flops.append(owner)
                net = net_of.get((owner, "QN"))
            else:
                segments.append((int(re.search(r"(\d+)$", owner).group(1)), inner))
                net = net_of.get((owner, "scan_out[%d]" % inner))
        expected = [(2 * chain + tile, inner) for tile in (0, 1) for inner in range(4)] if chain < 8 else []
        print("chain %d: tile chains %s, then %d top flops%s" % (chain,
              " ".join("%d.%d" % segment for segment in segments) or "none", len(flops),
              "" if reached else ", does not reach " + end))
        if not reached:
            problems.append("chain %d does not run from %s to %s" % (chain, start, end))
        if segments != expected:
            problems.append("chain %d passes tile chains %s, not %s" % (chain, segments, expected))
        if not flops:
            problems.append("chain %d holds none of the top's flops" % chain)
        # The tiles' scan inputs keep the RTL's wiring, so a chain through
        # tiles starts on them, and no chain ends on a synchronizer's first stage.
        if segments and order and order[0][1] is None:
            problems.append("chain %d has top flops ahead of its first tile" % chain)
        last = order[-1][0] if order and order[-1][1] is None else ""
        if "sync_meta" in last:
            problems.append("chain %d ends on the synchronizer stage %s" % (chain, last))
    missing = scan_flops - {owner for owner, inner in seen if inner is None}
    if missing:
        problems.append("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))

    # Every SE pin and the tiles' scan_en must hang on the scan enable port, through buffers only.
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
    enables = [(name, "SE") for name in scan_flops]
    enables += [(name, "scan_en") for name, master in placed["components"].items() if master == "tagger_tile"]
    loose = sorted(name for name, pin in enables if net_of.get((name, pin)) not in reached)
    print("%d scan enables, %d not driven from scan_en" % (len(enables), len(loose)))
    if loose:
        problems.append("%d scan enables are not driven from scan_en, such as %s" % (len(loose), loose[0]))


def main_top(argv):
    parser = argparse.ArgumentParser(prog="check_floorplan.py top",
                                     description="Holds the placed top to its floorplan and scan targets.")
    parser.add_argument("--settings", required=True, help="top flow settings (Tcl)")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    args = parser.parse_args(argv)

    settings = read_settings(args.settings)
    for key in ("site_width", "track_grid", "sram_grid", "row_height", "max_channel", "tile_master",
                "sram_master", "signal_layers", "clock_layers"):
        if key not in settings:
            raise SystemExit("settings lack %s" % key)
    sides = read_nested(args.settings, "pin_sides")
    side_layers = read_nested(args.settings, "pin_side_layers")
    cells, _ = read_lef(args.lef)
    for master in (settings["tile_master"], settings["sram_master"]):
        if master not in cells:
            raise SystemExit("no LEF gives %s" % master)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)

    problems = []
    for stage, design in (("floorplan", floorplan), ("placed", placed)):
        print("-- %s" % stage)
        marks = check_top_macros(design, cells, settings, problems)
        if marks:
            check_top_free(design, cells, marks, problems)
    if marks:
        check_top_pins(placed, settings, marks, sides, side_layers, problems)
    check_top_layers(placed, settings, problems)
    check_top_scan(placed, cells, problems)

    for problem in problems:
        print("FAIL: " + problem)
    print("floorplan check %s" % ("failed" if problems else "passed"))
    return 1 if problems else 0


def main_cells(argv):
    parser = argparse.ArgumentParser(prog="check_floorplan.py cells",
                                     description="Counts the cells of a netlist that are not blocks.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--planned", type=int, required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the blocks, repeated")
    args = parser.parse_args(argv)
    cells, _ = read_lef(args.lef)
    count = count_cells(args.netlist, cells)
    print("%d cells of the top's own (planned %d)" % (count, args.planned))
    return 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "top":
        return main_top(sys.argv[2:])
    if len(sys.argv) > 1 and sys.argv[1] == "cells":
        return main_cells(sys.argv[2:])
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
