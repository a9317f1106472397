#!/usr/bin/env python3
"""Check the hand-off views of one level against its own netlist."""

import argparse
import mmap
import re
import sys
from pathlib import Path

# Nominal supply of each corner in the kit's libraries
CORNER_VOLTAGE = {"SS": 0.63, "TT": 0.70, "FF": 0.77}


def expand(width, name):
    if not width:
        return [name]
    high, low = (int(value) for value in width.strip("[]").split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def netlist_ports(path, design):
    text = path.read_text()
    match = re.search(rf"^module {re.escape(design)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {design}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              match.group(1), re.M):
        for name in names.split(","):
            for bit in expand(width, name.strip()):
                ports[bit] = direction
    instances = len(re.findall(r"^\s*\w+\s+(?:\\\S+\s+|\S+\s*)\(\.", match.group(1), re.M))
    return ports, instances


def lef_pins(path, design):
    text = path.read_text()
    match = re.search(rf"^MACRO {re.escape(design)}\b(.*?)^END {re.escape(design)}\b", text, re.S | re.M)
    if not match:
        raise ValueError(f"no MACRO {design}")
    body = match.group(1)
    if not re.search(r"^\s*CLASS BLOCK ;", body, re.M):
        raise ValueError("the macro is not CLASS BLOCK")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin)
        layers = set(re.findall(r"LAYER (\w+)", pin))
        pins[name] = (use.group(1) if use else "SIGNAL", layers)
    return pins, (float(size.group(1)), float(size.group(2))) if size else None


def liberty_pins(path, design):
    text = path.read_text()
    name = re.search(r"^library \((\S+)\)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage : ([0-9.]+);", text, re.M)
    cell = text.find(f'cell ("{design}")')
    if cell < 0:
        raise ValueError(f"no cell {design}")
    body = text[cell:]
    pins = {}
    for pin, block in re.findall(r'^\s*pin\("([^"]+)"\) \{\n(.*?)(?=^\s*(?:pin|bus|pg_pin)\(|\Z)', body, re.S | re.M):
        pins[pin] = ("clock : true;" in block, block.count("timing()"))
    return (name.group(1) if name else None), (float(voltage.group(1)) if voltage else None), pins


def spef_summary(path):
    design = None
    ports = 0
    nets = 0
    section = None
    with path.open() as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                nets += 1
            elif section == "ports" and line.strip():
                ports += 1
            elif section == "ports" and ports:
                section = None
    return design, ports, nets


def gds_cells(path, names):
    with path.open("rb") as gds, mmap.mmap(gds.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            raise ValueError("no GDS header record")
        found = {}
        for name in names:
            payload = name.encode() + (b"\0" if len(name) % 2 else b"")
            record = (4 + len(payload)).to_bytes(2, "big") + b"\x06\x06" + payload
            found[name] = data.find(record) >= 0
    return found


def sdc_summary(path):
    text = path.read_text()
    clocks = dict(re.findall(r"^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]", text, re.M))
    delayed = set()
    for line in re.findall(r"^set_(?:input|output)_delay .*$", text, re.M):
        for group in re.findall(r"\[get_ports \{([^}]*)\}\]", line):
            delayed.update(group.split())
    unresolved = re.findall(r"^\s*source\b|at_mean_arrival", text, re.M)
    return clocks, delayed, unresolved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--gds-cells", nargs="*", default=[], help="cells the GDS must hold besides the design")
    args = parser.parse_args()

    failures = []

    def report(view, ok, text):
        print(f"{view}: {text}" + ("" if ok else ", FAIL"))
        if not ok:
            failures.append(view)

    design = args.design
    files = {"gds": f"{design}.gds", "lef": f"{design}.lef", "netlist": f"{design}.v", "spef": f"{design}.spef"}
    files.update({f"lib {corner}": f"{design}_{corner}.lib" for corner in args.corners})
    files.update({f"sdc {mode}": f"{design}_{mode}.sdc" for mode in args.modes})
    paths = {}
    for view, name in files.items():
        path = args.dir / name
        if not path.is_file() or path.stat().st_size == 0:
            report(view, False, f"{path} is missing or empty")
        else:
            paths[view] = path

    # Every view is compared with the netlist's ports.
    if "netlist" not in paths:
        print(f"handoff {design}: {len(failures)} views fail, no netlist to compare with")
        return 1
    try:
        ports, instances = netlist_ports(paths["netlist"], design)
    except ValueError as error:
        report("netlist", False, str(error))
        ports, instances = {}, 0
    if ports:
        report("netlist", instances > 0, f"{len(ports)} ports, {instances} instances")
    else:
        report("netlist", False, "no ports")

    if "lef" in paths:
        try:
            pins, size = lef_pins(paths["lef"], design)
            signal = {name for name, (use, layers) in pins.items() if use == "SIGNAL"}
            supply = sorted(name for name, (use, layers) in pins.items() if use in ("POWER", "GROUND"))
            layers = sorted(set().union(*(layers for use, layers in pins.values() if use == "SIGNAL")))
            ok = signal == set(ports) and supply == sorted(args.supplies) and size is not None
            report("lef", ok, f"{len(signal)} signal pins ({len(signal & set(ports))} of the netlist's {len(ports)}), "
                   f"supplies {' '.join(supply) or 'none'}, size {size}, signal layers {' '.join(layers)}")
        except ValueError as error:
            report("lef", False, str(error))

    clocks = {}
    for mode in args.modes:
        view = f"sdc {mode}"
        if view not in paths:
            continue
        mode_clocks, delayed, unresolved = sdc_summary(paths[view])
        clocks.update(mode_clocks)
        missing = sorted(set(ports) - delayed - set(mode_clocks.values()))
        ok = bool(mode_clocks) and not missing and not unresolved and set(mode_clocks.values()) <= set(ports)
        text = f"clocks {' '.join(sorted(mode_clocks))}, {len(delayed)} ports with a budget"
        if missing:
            text += f", {len(missing)} without (first {missing[0]})"
        if unresolved:
            text += ", still sources the project's procedures"
        report(view, ok, text)

    for corner in args.corners:
        view = f"lib {corner}"
        if view not in paths:
            continue
        try:
            library, voltage, pins = liberty_pins(paths[view], design)
        except ValueError as error:
            report(view, False, str(error))
            continue
        clock_pins = sorted(name for name, (clock, arcs) in pins.items() if clock)
        arcs = sum(count for clock, count in pins.values())
        ok = (set(pins) == set(ports) and clock_pins == sorted(clocks.values()) and bool(clock_pins)
              and library == f"{design}_{corner}" and voltage == CORNER_VOLTAGE.get(corner) and arcs > 0)
        report(view, ok, f"library {library} at {voltage} V, {len(pins)} pins ({len(set(pins) & set(ports))} of the "
               f"netlist's), clock pins {' '.join(clock_pins) or 'none'}, {arcs} timing groups")

    if "spef" in paths:
        spef_design, spef_ports, nets = spef_summary(paths["spef"])
        report("spef", spef_design == design and spef_ports == len(ports) and nets > 0,
               f"design {spef_design}, {spef_ports} ports, {nets} nets")

    if "gds" in paths:
        try:
            found = gds_cells(paths["gds"], [design] + args.gds_cells)
            report("gds", all(found.values()), "cells " + ", ".join(
                f"{name} {'present' if there else 'missing'}" for name, there in found.items()))
        except ValueError as error:
            report("gds", False, str(error))

    checked = len(files)
    if failures:
        print(f"handoff {design}: {len(failures)} of {checked} views fail ({', '.join(failures)})")
        return 1
    print(f"handoff {design}: {checked} views pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
