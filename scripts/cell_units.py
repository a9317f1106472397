#!/usr/bin/env python3
"""Cells of a flat synthesized netlist by RTL unit."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

# clock gates and synchronizers count with the unit that holds them
WRAPPER = re.compile(r"u_\w*(clock_gate|_gate|_sync)$")


def fail(message):
    print("cell units: " + message)
    sys.exit(1)


def bits(expression, widths):
    """Net bits of a port connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"unparsed connection {expression[:60]}")
        expression = expression[1:-1]
    result = []
    for item in expression.split(","):
        item = item.strip()
        if not item:
            continue
        if "'" in item:
            result.append(None)
            continue
        match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)(?:\s*\[(\d+)(?::(\d+))?\])?", item)
        if not match:
            fail(f"unparsed net {item}")
        name, high, low = match.groups()
        if high is None:
            if name in widths:
                top, bottom = widths[name]
                step = -1 if top >= bottom else 1
                result += [f"{name}[{i}]" for i in range(top, bottom + step, step)]
            else:
                result.append(name)
        elif low is None:
            result.append(f"{name}[{high}]")
        else:
            high, low = int(high), int(low)
            step = -1 if high >= low else 1
            result += [f"{name}[{i}]" for i in range(high, low + step, step)]
    return result


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    body = text[text.index(";") + 1:text.rindex("endmodule")]

    widths = {}
    ports = {"input": [], "output": []}
    cells = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.fullmatch(r"(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)", statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            if high is not None:
                widths[name] = (int(high), int(low))
            if kind != "wire":
                ports[kind] += bits(name, widths)
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, flags=re.S)
        if not instance:
            fail(f"unparsed statement {statement[:80]}")
        cell_type, name, connections = instance.groups()
        pins = re.findall(r"\.(\w+)\(([^()]*)\)", connections)
        if re.sub(r"\.(\w+)\(([^()]*)\)|[\s,]", "", connections):
            fail(f"unparsed connections of {name}")
        cells.append((cell_type, name.lstrip("\\"), [(pin, bits(net, widths)) for pin, net in pins]))
    return modules[0], ports, cells


def unit_of(name):
    parts = re.sub(r"\[\d+\]", "[*]", name).split(".")[:-1]
    unit = []
    for index, part in enumerate(parts):
        if part.startswith("u_") and not WRAPPER.match(part):
            unit = parts[:index + 1]
    return ".".join(unit)


def pin_bits(cell, outputs):
    """Net bits at a cell's output pins, or at its input pins."""
    return [b for pin, nets in cell[2] if (pin in OUTPUT_PINS) == outputs for b in nets if b is not None]


def assign_by_sink(cells, unit, seeds, driver):
    """Each cell without a unit takes the unit of the nearest seed that it feeds."""
    queue = collections.deque(seeds)
    while queue:
        index = queue.popleft()
        for bit in pin_bits(cells[index], False):
            source = driver.get(bit)
            if source is not None and source not in unit:
                unit[source] = unit[index]
                queue.append(source)


def assign_by_driver(cells, unit, seeds, loads):
    """Each cell still without a unit takes the unit of the nearest seed that drives it."""
    queue = collections.deque(seeds)
    while queue:
        index = queue.popleft()
        for bit in pin_bits(cells[index], True):
            for load in loads[bit]:
                if load not in unit:
                    unit[load] = unit[index]
                    queue.append(load)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args(argv)

    module, ports, cells = read_netlist(args.netlist)
    macros = {c for c, _, _ in cells if not re.search(r"_ASAP7_75t_(L|SL|R)$", c)}

    # drivers and loads of every net bit; the ports drive no cell's unit
    driver = {}
    loads = collections.defaultdict(list)
    port_bits = set(ports["input"])
    for index, (cell_type, name, pins) in enumerate(cells):
        if cell_type in macros:
            continue
        for pin, nets in pins:
            for bit in nets:
                if bit is None:
                    continue
                if pin in OUTPUT_PINS:
                    if bit in driver or bit in port_bits:
                        fail(f"net {bit} has two drivers")
                    driver[bit] = index
                else:
                    loads[bit].append(index)

    # registers and clock gates carry their RTL path
    fixed = {}
    logic = []
    for index, (cell_type, name, pins) in enumerate(cells):
        if cell_type in macros:
            continue
        if re.fullmatch(r"_\d+_", name):
            logic.append(index)
        else:
            fixed[index] = unit_of(name) or module

    # logic goes with the nearest register that it feeds, and logic that
    # feeds only ports or macros with the nearest cell that drives it
    unit = dict(fixed)
    assign_by_sink(cells, unit, fixed, driver)
    fed_by_sink = len(unit) - len(fixed)
    assign_by_driver(cells, unit, list(unit), loads)
    orphans = [i for i in logic if i not in unit]
    if orphans:
        fail(f"{len(orphans)} logic cells reach no register, first {cells[orphans[0]][1]}")

    # units reached through logic, to show how much is shared
    reach = {}
    order = []
    seen = set()
    for start in logic:
        stack = [(start, False)]
        while stack:
            index, done = stack.pop()
            if done:
                order.append(index)
                continue
            if index in seen:
                continue
            seen.add(index)
            stack.append((index, True))
            for bit in pin_bits(cells[index], True):
                for load in loads[bit]:
                    if load not in fixed and load not in seen:
                        stack.append((load, False))
    for index in order:
        units = set()
        for bit in pin_bits(cells[index], True):
            for load in loads[bit]:
                units |= {fixed[load]} if load in fixed else reach.get(load, set())
        reach[index] = units
    shared = sum(1 for i in logic if len(reach[i]) > 1)

    counts = collections.Counter(unit.values())
    flops = collections.Counter(unit[i] for i in fixed if cells[i][0].startswith("DFF"))
    total = sum(counts.values())
    print(f"{module}: {total} cells in {len(counts)} units, macros not counted "
          f"({', '.join(sorted(macros)) or 'none'})")
    print(f"{'unit':48} {'cells':>7} {'flops':>7}")
    for name in sorted(counts, key=lambda u: -counts[u]):
        print(f"{name:48} {counts[name]:7} {flops[name]:7}")
    print(f"logic cells {len(logic)}, {fed_by_sink} charged by what they feed, "
          f"{len(logic) - fed_by_sink} by what drives them, {shared} feed more than one unit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
