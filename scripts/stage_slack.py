#!/usr/bin/env python3
"""Worst setup slack of each tile pipeline stage, by register name prefix."""

import argparse
import re
import sys


def fail(message):
    print("stage slack: " + message)
    sys.exit(1)


def stage_prefixes(path):
    """Prefixes of the stage table, with ranges such as pr1_ to pr9_ spelt out."""
    prefixes = []
    for line in open(path):
        if not line.strip().startswith("* - ``"):
            continue
        for first, last in re.findall(r"``(\w+?_)``(?: to ``(\w+?_)``)?", line):
            if not last:
                prefixes.append(first)
                continue
            start = re.match(r"([a-z]+)(\d+)_", first)
            end = re.match(r"([a-z]+)(\d+)_", last)
            if not start or not end or start.group(1) != end.group(1):
                fail("unreadable range %s to %s in %s" % (first, last, path))
            for number in range(int(start.group(2)), int(end.group(2)) + 1):
                prefixes.append("%s%d_" % (start.group(1), number))
    if not prefixes:
        fail("no prefixes in " + path)
    return prefixes


def read_registers(path):
    """Register name and setup slack at D (ps) from the timing dump."""
    slacks = {}
    for line in open(path):
        match = re.match(r"^(?:\{(.*)\}|(\S+)) (\S+) (\S+) (\S+) (\d+) (\S+)$", line.strip())
        if not match:
            fail("unreadable line in %s: %s" % (path, line.strip()))
        name = match.group(1) or match.group(2)
        slack = float("inf") if match.group(4) == "INF" else float(match.group(4))
        slacks[name] = slack
    if not slacks:
        fail("no registers in " + path)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="dump of scripts/register_timing.tcl")
    parser.add_argument("--stages", required=True, help="the stage table (doc/stages.rst)")
    args = parser.parse_args()

    try:
        prefixes = stage_prefixes(args.stages)
        slacks = read_registers(args.registers)
    except OSError as error:
        fail("missing input: %s" % error)

    # Longest prefix first, so that a name is never taken by a shorter one
    ordered = sorted(prefixes, key=len, reverse=True)
    worst = {prefix: (float("inf"), None, 0) for prefix in prefixes}
    unnamed = []
    for name, slack in slacks.items():
        leaf = name.split(".")[-1]
        prefix = next((prefix for prefix in ordered if leaf.startswith(prefix)), None)
        if prefix is None:
            unnamed.append(name)
            continue
        least, register, count = worst[prefix]
        worst[prefix] = (slack, name, count + 1) if slack < least else (least, register, count + 1)

    problems = []
    for prefix in prefixes:
        slack, register, count = worst[prefix]
        if not count:
            problems.append("no register of stage %s" % prefix)
            print("%-5s no registers" % prefix)
            continue
        print("%-5s %5d registers, worst setup slack %8.1f ps at %s" % (prefix, count, slack, register))
        if slack < 0:
            problems.append("stage %s misses by %.1f ps" % (prefix, -slack))
    if unnamed:
        least = min(slacks[name] for name in unnamed)
        print("none  %5d registers, worst setup slack %8.1f ps" % (len(unnamed), least))
        problems.append("%d registers carry no stage prefix, such as %s" % (len(unnamed), sorted(unnamed)[0]))
    stage, (slack, register, count) = min(worst.items(), key=lambda item: item[1][0])
    figure = "%d stages, %d registers, worst %.1f ps in %s" % (len(prefixes), len(slacks), slack, stage)
    if problems:
        fail(figure + "; " + "; ".join(problems))
    print("stage slack: " + figure)


if __name__ == "__main__":
    main()
