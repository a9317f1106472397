#!/usr/bin/env python3
"""Record of registers cloned or with their fanout split by the layout repair."""

import argparse
import re
import sys

HEADER = "%-60s %-4s %6s %6s %10s %10s  %s" % ("register", "pin", "fo_bef", "fo_aft", "slack_bef", "slack_aft", "change")


def fail(message):
    print("cloning record: " + message)
    sys.exit(1)


def read_registers(path):
    """Output pin fanout and worst slack through it (ps), by register and pin."""
    registers = {}
    for line in open(path):
        match = re.match(r"^(?:\{(.*)\}|(\S+)) (\S+) (\S+) (\S+) (\d+) (\S+)$", line.strip())
        if not match:
            fail("unreadable line in %s: %s" % (path, line.strip()))
        name = match.group(1) or match.group(2)
        slack = float("inf") if match.group(7) == "INF" else float(match.group(7))
        registers[(name, match.group(5))] = (int(match.group(6)), slack)
    if not registers:
        fail("no registers in " + path)
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="register dump before repair")
    parser.add_argument("--after", required=True, help="register dump of the placed stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        before = read_registers(args.before)
        after = read_registers(args.after)
    except OSError as error:
        fail("missing input: %s" % error)

    # A clone is a register the repair added, named after its original by
    # the layout tool, and a split is a register output that now drives
    # fewer loads because buffers or a clone took over the rest.
    rows = []
    for key in sorted(after):
        fanout, slack = after[key]
        if key not in before:
            origin = next((name for name, pin in before if name in key[0]), None)
            old_fanout, old_slack = before.get((origin, key[1]), (0, float("nan")))
            rows.append((key, old_fanout, fanout, old_slack, slack, "clone of " + (origin or "unknown")))
        elif fanout < before[key][0]:
            rows.append((key, before[key][0], fanout, before[key][1], slack, "fanout split"))
    removed = sorted(name for name, pin in set(before) - set(after))

    with open(args.out, "w") as out:
        out.write("Cloned and split registers, %s against %s\n\n" % (args.after, args.before))
        out.write(HEADER + "\n")
        for (name, pin), old_fanout, fanout, old_slack, slack, change in rows:
            out.write("%-60s %-4s %6d %6d %10.1f %10.1f  %s\n" % (name, pin, old_fanout, fanout, old_slack, slack, change))
        if not rows:
            out.write("(none)\n")
        if removed:
            out.write("\n%d registers of the earlier stage are gone, such as %s\n" % (len(removed), removed[0]))

    clones = sum(row[5].startswith("clone") for row in rows)
    if rows:
        print("cloning record: %d registers cloned, %d with their fanout split, %d removed, written to %s"
              % (clones, len(rows) - clones, len(removed), args.out))
    else:
        print("cloning record: no register cloned or split (%d registers, %d removed), empty record written to %s"
              % (len(after), len(removed), args.out))


if __name__ == "__main__":
    main()
