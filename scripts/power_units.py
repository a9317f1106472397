#!/usr/bin/env python3
"""Power of a routed tile by class and by RTL unit, from a sign-off run's power check."""

import argparse
import collections
import json
import math
import os
import re
import sys

from cell_units import OUTPUT_PINS, assign_by_driver, assign_by_sink, pin_bits, read_netlist, unit_of

CLASSES = ("clock", "sequential", "combinational")
CLASS_NAMES = {"clock": "clock network", "sequential": "registers", "combinational": "combinational logic"}
CLOCK_TREE = "clock tree"

# names the synthesis, placement and routing tools give to the cells they make
TOOL_NAME = re.compile(r"_\d+_|[a-z]+\d+")
CLOCK_BUFFER = re.compile(r"clkbuf_\w+")
PHYSICAL = re.compile(r"FILLER_\d+_\d+|TAP_TAPCELL_ROW_\d+_\d+|PHY_EDGE_ROW_\d+_(Left|Right)_\d+")

# clones of a register keep its name with a number after the cell type
REGISTER_SUFFIX = re.compile(r"\$_\w+?_(_\d+)?$")


def fail(message):
    print("power units: " + message)
    sys.exit(1)


def read_figures(path):
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path}: {error}")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"] + \
        [f"{name}_power_mw" for name in CLASSES]
    missing = [name for name in wanted if name not in figures]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return figures


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                fail(f"{path}:{number}: unparsed line {line.strip()[:80]}")
            try:
                values = [float(v) for v in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power {line.strip()[:80]}")
            if not all(math.isfinite(v) and v >= 0 for v in values):
                fail(f"{path}:{number}: power out of range {line.strip()[:80]}")
            if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-6, abs_tol=1e-18):
                fail(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in power:
                fail(f"{path}:{number}: {fields[0]} listed twice")
            power[fields[0]] = (fields[1], values[:3])
    return power


def read_groups(path):
    groups = {}
    clocks = []
    finished = False
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if fields[:1] == ["GROUP"] and len(fields) == 3 and fields[1] in ("clock", "sequential"):
            if groups.setdefault(fields[2], fields[1]) != fields[1]:
                fail(f"{path}:{number}: {fields[2]} is in two groups")
        elif fields[:1] == ["CLOCK"] and len(fields) == 4:
            clocks.append((fields[1], float(fields[2])))
        elif fields == ["SCRIPT", "FINISHED"]:
            finished = True
        else:
            fail(f"{path}:{number}: unparsed line {line.strip()[:80]}")
    if not finished:
        fail(f"{path}: the script did not finish")
    if len(clocks) != 1:
        fail(f"{path}: expected one clock, found {len(clocks)}")
    return groups, clocks[0]


def read_activity(path):
    activity = {}
    depth = 0
    setting = re.compile(r'set "::so::activity\(((?:[^()\\]|\\.)+)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(open(path), 1):
        if depth == 0:
            match = setting.fullmatch(line.strip())
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: unparsed activity {line.strip()[:80]}")
                continue
            if not line.startswith("foreach "):
                fail(f"{path}:{number}: unparsed line {line.strip()[:80]}")
        # the block that applies the settings
        depth += line.count("{") - line.count("}")
        if depth < 0:
            fail(f"{path}:{number}: unbalanced braces")
    if depth:
        fail(f"{path}: unbalanced braces at the end")
    return activity


def register_name(name):
    base = REGISTER_SUFFIX.sub("", name)
    if base == name:
        fail(f"register {name} has no cell type suffix")
    return re.sub(r"(\[\*\])+$", "", re.sub(r"\[\d+\]", "[*]", base))


def table(headings, rows, right):
    widths = [max(len(str(row[i])) for row in [headings] + rows) for i in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).rjust(width) if align else str(value).ljust(width)
                         for value, width, align in zip(row, widths, right)).rstrip()

    return "\n".join([rule, line(headings), rule] + [line(row) for row in rows] + [rule])


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder of the tile, e.g. build/signoff/tagger_tile")
    parser.add_argument("--netlist", help="routed netlist (default RUN/layout/final.v)")
    parser.add_argument("--tolerance", type=float, default=0.5, help="largest difference from report.json, in percent")
    parser.add_argument("--top", type=int, default=25, help="register names listed")
    parser.add_argument("--rare", type=float, default=0.1, help="value changes per cycle below which a register is listed")
    args = parser.parse_args(argv)

    path = lambda *parts: os.path.join(args.run, *parts)
    for name in ("report.json", "power/instances.tsv", "power/clocks.log", "activity/activity.tcl"):
        if not os.path.isfile(path(name)):
            fail(f"{path(name)} is missing")
    netlist = args.netlist or path("layout", "final.v")
    figures = read_figures(path("report.json"))
    power = read_instances(path("power", "instances.tsv"))
    groups, (clock_name, period) = read_groups(path("power", "clocks.log"))
    activity = read_activity(path("activity", "activity.tcl"))
    module, _, cells = read_netlist(netlist)

    # cycles per second from the clock's own activity
    if clock_name not in activity:
        fail(f"no activity for the clock {clock_name}")
    cycles = activity[clock_name][0] / 2
    if not math.isclose(cycles * period, 1, rel_tol=1e-3):
        fail(f"clock {clock_name}: activity {activity[clock_name][0]:g} does not match the period {period:g} s")

    # netlist and power table hold the same cells, physical ones aside
    index_of = {name: index for index, (_, name, _) in enumerate(cells)}
    if len(index_of) != len(cells):
        fail(f"{netlist}: an instance name is used twice")
    for name, (cell_type, values) in power.items():
        if name in index_of:
            if cells[index_of[name]][0] != cell_type:
                fail(f"{name} is a {cell_type} in the power table and a {cells[index_of[name]][0]} in {netlist}")
        elif not PHYSICAL.fullmatch(name) or any(values):
            fail(f"{name} ({cell_type}) has power and is missing from {netlist}")
    missing = [name for name in index_of if name not in power]
    if missing:
        fail(f"{len(missing)} cells of {netlist} are missing from the power table, first {missing[0]}")
    for name in groups:
        if name not in index_of:
            fail(f"{name} of the {groups[name]} group is missing from {netlist}")

    # drivers and loads of every net bit
    driver = {}
    loads = collections.defaultdict(list)
    for index, (cell_type, name, pins) in enumerate(cells):
        if not any(pin in OUTPUT_PINS for pin, _ in pins):
            fail(f"{name} ({cell_type}) has no output pin")
        for pin, nets in pins:
            for bit in nets:
                if bit is None:
                    continue
                if pin in OUTPUT_PINS:
                    if bit in driver:
                        fail(f"net {bit} has two drivers")
                    driver[bit] = index
                else:
                    loads[bit].append(index)

    # registers, clock gates and tie cells carry their RTL path
    unit = {}
    buffers = []
    logic = []
    for index, (cell_type, name, pins) in enumerate(cells):
        if CLOCK_BUFFER.fullmatch(name):
            if groups.get(name) != "clock":
                fail(f"clock buffer {name} is not in the clock group")
            buffers.append(index)
        elif TOOL_NAME.fullmatch(name):
            if name in groups:
                fail(f"{name} of the {groups[name]} group has no RTL path")
            logic.append(index)
        elif "." in name or "$" in name:
            unit[index] = unit_of(name) or module
        else:
            fail(f"cannot attribute {name} ({cell_type})")
    fixed = set(unit)

    # clock buffers go with the one unit that all their sinks are in
    sinks = {}

    def sink_units(index):
        if index not in sinks:
            sinks[index] = set()
            for bit in pin_bits(cells[index], True):
                for load in loads[bit]:
                    if load in fixed:
                        sinks[index].add(unit[load])
                    elif groups.get(cells[load][1]) == "clock":
                        sinks[index] |= sink_units(load)
                    else:
                        fail(f"clock buffer {cells[index][1]} drives {cells[load][1]}, neither a buffer nor a named cell")
        return sinks[index]

    for index in buffers:
        reached = sink_units(index)
        unit[index] = next(iter(reached)) if len(reached) == 1 else CLOCK_TREE
    own_buffers = sum(1 for i in buffers if unit[i] != CLOCK_TREE)

    # logic goes with the nearest register that it feeds, and logic that
    # feeds only ports with the nearest cell that drives it
    assign_by_sink(cells, unit, sorted(fixed), driver)
    fed_by_sink = sum(1 for i in logic if i in unit)
    assign_by_driver(cells, unit, [i for i in unit if unit[i] != CLOCK_TREE], loads)
    orphans = [i for i in logic if i not in unit]
    if orphans:
        fail(f"{len(orphans)} logic cells reach no register, first {cells[orphans[0]][1]}")

    # value changes of every register in a cycle
    registers = [index_of[name] for name, group in groups.items() if group == "sequential"]
    changes = {}
    clocked = {}
    for index in registers:
        cell_type, name, pins = cells[index]
        driven = [pin for pin, nets in pins if pin in OUTPUT_PINS and any(nets)]
        clock_pins = [pin for pin, _ in pins if pin == "CLK"]
        if len(driven) != 1 or len(clock_pins) != 1:
            fail(f"register {name} ({cell_type}) has {len(driven)} connected outputs and {len(clock_pins)} clock pins")
        for pin in driven + clock_pins:
            if f"{name}.{pin}" not in activity:
                fail(f"no activity for {name}.{pin}")
        changes[index] = activity[f"{name}.{driven[0]}"][0] / cycles
        clocked[index] = activity[f"{name}.{clock_pins[0]}"][0] / cycles / 2
        if changes[index] > 1 + 1e-6:
            fail(f"register {name} changes {changes[index]:.3f} times a cycle")

    # sums by class and unit
    by_class = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    class_cells = collections.Counter()
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_cells = collections.Counter()
    for index, (cell_type, name, _) in enumerate(cells):
        group = groups.get(name, "combinational")
        internal, switching, leakage = power[name][1]
        for position, value in enumerate(power[name][1]):
            by_class[group][position] += value
        class_cells[group] += 1
        by_unit[unit[index]][group] += internal + switching
        by_unit[unit[index]]["leakage"] += leakage
        unit_cells[unit[index]] += 1
    total = sum(sum(values) for values in by_class.values()) * 1e3

    checks = [("power_mw", total),
              ("internal_power_mw", sum(v[0] for v in by_class.values()) * 1e3),
              ("switching_power_mw", sum(v[1] for v in by_class.values()) * 1e3),
              ("leakage_power_mw", sum(v[2] for v in by_class.values()) * 1e3)] + \
             [(f"{group}_power_mw", sum(by_class[group]) * 1e3) for group in CLASSES]
    differences = {}
    for figure, value in checks:
        reported = figures[figure]
        differences[figure] = (value - reported) / reported * 100
        if abs(differences[figure]) > args.tolerance:
            fail(f"{figure}: the cells sum to {value:.4f} mW and report.json gives {reported:.4f} mW")

    print(f"{module}: {len(cells)} cells with power in {args.run}, {len(registers)} registers, "
          f"clock {clock_name} at {cycles / 1e9:g} GHz")
    print(f"logic cells {len(logic)}, {fed_by_sink} charged by what they feed, "
          f"{len(logic) - fed_by_sink} by what drives them")
    print(f"clock buffers {len(buffers)}, {own_buffers} with every sink in one unit, "
          f"{len(buffers) - own_buffers} shared ({CLOCK_TREE})")
    print()

    # table by class
    rows = []
    for group in CLASSES:
        internal, switching, leakage = (v * 1e3 for v in by_class[group])
        rows.append([CLASS_NAMES[group], class_cells[group], f"{internal:.4f}", f"{switching:.4f}",
                     f"{leakage:.4f}", f"{internal + switching + leakage:.4f}",
                     f"{figures[group + '_power_mw']:.4f}", f"{differences[group + '_power_mw']:+.1e}%"])
    rows.append(["tile", len(cells)] +
                [f"{sum(v[p] for v in by_class.values()) * 1e3:.4f}" for p in range(3)] +
                [f"{total:.4f}", f"{figures['power_mw']:.4f}", f"{differences['power_mw']:+.1e}%"])
    print(table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW",
                 "report mW", "difference"], rows, [False] + [True] * 7))
    print(f"report internal {figures['internal_power_mw']:.4f}, switching {figures['switching_power_mw']:.4f}, "
          f"leakage {figures['leakage_power_mw']:.4f} mW; differences "
          + ", ".join(f"{differences[f]:+.1e}%" for f in ("internal_power_mw", "switching_power_mw", "leakage_power_mw")))
    print()

    # table by unit
    flops = collections.Counter(unit[i] for i in registers)
    share = collections.defaultdict(list)
    for index in registers:
        share[unit[index]].append(changes[index])
    rows = []
    for name in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        values = by_unit[name]
        unit_total = sum(values.values()) * 1e3
        rows.append([name, unit_cells[name], flops[name]] +
                    [f"{values[key] * 1e3:.4f}" for key in CLASSES + ("leakage",)] +
                    [f"{unit_total:.4f}", f"{unit_total / total * 100:.1f}%",
                     f"{sum(share[name]) / len(share[name]) * 100:.1f}%" if share[name] else "-"])
    rows.append(["tile", len(cells), len(registers)] +
                [f"{sum(by_unit[u][key] for u in by_unit) * 1e3:.4f}" for key in CLASSES + ("leakage",)] +
                [f"{total:.4f}", "100.0%", f"{sum(changes.values()) / len(changes) * 100:.1f}%"])
    print(table(["unit", "cells", "flops", "clock mW", "registers mW", "combinational mW", "leakage mW",
                 "total mW", "share", "value change"], rows, [False] + [True] * 9))
    print("clock, registers and combinational are internal and switching power, leakage is apart")
    print()

    # registers clocked in every cycle that rarely change value
    named = collections.defaultdict(list)
    for index in registers:
        if clocked[index] > 1 - 1e-6:
            named[register_name(cells[index][1])].append(index)
    every = sum(len(members) for members in named.values())
    every_mw = sum(sum(power[cells[i][1]][1]) for members in named.values() for i in members) * 1e3
    rows = []
    for name, members in named.items():
        mean = sum(changes[i] for i in members) / len(members)
        if mean < args.rare:
            rows.append([name, len(members), sum(sum(power[cells[i][1]][1]) for i in members) * 1e3, mean])
    rows.sort(key=lambda row: -row[2])
    listed = rows[:args.top]
    print(f"{every} of {len(registers)} registers are clocked in every cycle ({every_mw:.4f} mW); {len(rows)} of their "
          f"{len(named)} names change value in fewer than {args.rare:g} of the cycles on average, "
          f"{sum(row[1] for row in rows)} registers, {sum(row[2] for row in rows):.4f} mW")
    listed = [[name, count, f"{mw:.4f}", f"{mean * 100:.2f}%"] for name, count, mw, mean in listed]
    listed.append([f"these {len(listed)}", sum(row[1] for row in listed),
                   f"{sum(float(row[2]) for row in listed):.4f}", ""])
    print(table(["register", "flops", "power mW", "value change"], listed, [False, True, True, True]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
