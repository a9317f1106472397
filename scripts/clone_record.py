#!/usr/bin/env python3
"""Cloning record of both levels, from the clone-merged placement and the delivered layouts."""

import argparse
import io
import re
import sys

# A register with more loads than this is called high-fanout in the record.
HIGH_FANOUT = 32
WORST_PATHS = 20


def fail(message):
    print("cloning record: " + message)
    sys.exit(1)


def tcl_words(line):
    """Words of a Tcl list line, braces taken off and backslashes dropped."""
    words = re.findall(r"\{([^{}]*)\}|(\S+)", line)
    return [(braced or bare).replace("\\", "") for braced, bare in words]


def read_sets(path):
    """Clone sets: data driver, original, copies."""
    sets = []
    for line in open(path):
        if not line.strip():
            continue
        words = tcl_words(line)
        if len(words) < 3:
            fail("unreadable clone set in %s: %s" % (path, line.strip()))
        sets.append((words[0], words[1], words[2:]))
    if not sets:
        fail("no clone sets in " + path)
    return sets


def read_registers(path):
    """Loads and worst slack through the outputs (ps), by register."""
    registers = {}
    for line in open(path):
        match = re.match(r"^(?:\{(.*)\}|(\S+)) (\S+) (\S+) (\S+) (\d+) (\S+) (\d+)$", line.strip())
        if not match:
            fail("unreadable line in %s: %s" % (path, line.strip()))
        name = match.group(1) or match.group(2)
        slack = float("inf") if match.group(7) == "INF" else float(match.group(7))
        loads, worst = registers.get(name, (0, float("inf")))
        registers[name] = (loads + int(match.group(8)), min(worst, slack))
    if not registers:
        fail("no registers in " + path)
    return registers


def read_paths(path):
    """Start register, end pin and slack of the worst paths."""
    paths = []
    for line in open(path):
        words = tcl_words(line)
        if len(words) != 3:
            fail("unreadable path in %s: %s" % (path, line.strip()))
        paths.append((words[0].rsplit("/", 1)[0], words[1], float(words[2])))
    if not paths:
        fail("no paths in " + path)
    return sorted(paths, key=lambda path: path[2])


def short(name):
    return re.sub(r"\$_\w+$", "", name)


def family(name):
    return re.sub(r"\[\d+\]", "[]", short(name))


def figure(entry):
    loads, slack = entry
    return "%d" % loads, "INF" if slack == float("inf") else "%+.1f" % slack


def lookup(registers, name, run):
    if name not in registers:
        fail("%s is missing from %s" % (name, run))
    return registers[name]


def table(out, header, rows):
    out.write(".. list-table::\n   :header-rows: 1\n\n")
    for row in [header] + rows:
        out.write("   * - %s\n" % row[0])
        for cell in row[1:]:
            out.write("     - %s\n" % cell)
    out.write("\n")


def worst(entries):
    return max(entry[0] for entry in entries), min(entry[1] for entry in entries)


class Level:
    def __init__(self, name, sets, before, placed, routed, paths, runs, single):
        self.name = name
        self.single = single
        self.sets = read_sets(sets)
        self.before = read_registers(before)
        self.placed = read_registers(placed)
        self.routed = read_registers(routed)
        self.paths = read_paths(paths)
        self.runs = runs
        self.members = {name for _, original, copies in self.sets for name in [original] + copies}

    def families(self):
        """Clone sets grouped by the names of their members, bit and group indices dropped."""
        groups = {}
        for driver, original, copies in self.sets:
            key = " / ".join(sorted({family(name) for name in [original] + copies}))
            groups.setdefault(key, []).append((driver, original, copies))
        return sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))

    def write(self, out):
        title = "%s (``%s``)" % ("Tile" if self.name == "tile" else "Top", self.runs["design"])
        out.write("%s\n%s\n\n" % (title, "-" * len(title)))
        copies = sum(len(copies) for _, _, copies in self.sets)
        out.write("%d clone sets hold %d registers, so %d copies were merged for the run before "
                  "cloning (%s). After cloning the copies are read from %s at placement and from %s "
                  "on the routed layout.\n\n"
                  % (len(self.sets), len(self.sets) + copies, copies, self.runs["before"],
                     self.runs["placed"], self.runs["routed"]))

        rows = []
        drivers = []
        self.feeders = set()
        for key, members in self.families():
            before = worst([lookup(self.before, original, "the run before cloning") for _, original, _ in members])
            names = [name for _, original, copies in members for name in [original] + copies]
            placed = worst([lookup(self.placed, name, "the placed layout") for name in names])
            routed = worst([lookup(self.routed, name, "the routed layout") for name in names])
            rows.append(["``%s``" % key, "%d x %d" % (len(members), 1 + len(members[0][2])),
                         *figure(before), *figure(placed), *figure(routed)])
            driver_names = sorted({driver for driver, _, _ in members})
            known = [name for name in driver_names if name in self.placed]
            self.feeders.update(known)
            if known:
                entries = [[lookup(run, name, label) for name in known]
                           for run, label in ((self.before, "the run before cloning"), (self.placed, "the placed layout"),
                                              (self.routed, "the routed layout"))]
                drivers.append(["``%s``" % " / ".join(sorted({family(name) for name in known})),
                                "``%s``" % key, *figure(worst(entries[0])), *figure(worst(entries[1])),
                                *figure(worst(entries[2]))])
        out.write("Clone sets by register name. Loads are the largest of any member and slack is the "
                  "worst; before cloning only the original exists.\n\n")
        table(out, ["Registers", "Sets x members", "Loads before", "Slack before (ps)", "Loads placed",
                    "Slack placed (ps)", "Loads routed", "Slack routed (ps)"], rows)
        if drivers:
            out.write("The registers that feed the clone sets drive one clone before cloning and every "
                      "member after it.\n\n")
            table(out, ["Feeding registers", "Clone sets", "Loads before", "Slack before (ps)", "Loads placed",
                        "Slack placed (ps)", "Loads routed", "Slack routed (ps)"], drivers)

        # Registers of the clone families that have no twin
        if self.single:
            groups = {}
            for name in self.placed:
                if re.search(self.single, name) and name not in self.members | self.feeders:
                    groups.setdefault(family(name), []).append(name)
            rows = []
            for key, names in sorted(groups.items()):
                entries = [worst([lookup(run, name, label) for name in names])
                           for run, label in ((self.before, "the run before cloning"), (self.placed, "the placed layout"),
                                              (self.routed, "the routed layout"))]
                rows.append(["``%s``" % key, "%d" % len(names), *figure(entries[0]), *figure(entries[1]),
                             *figure(entries[2])])
            if rows:
                out.write("Registers of the same kind that have no twin, so that there is nothing to merge. "
                          "In the run before cloning they stand as they are, beside the merged clones.\n\n")
                table(out, ["Registers", "Count", "Loads before", "Slack before (ps)", "Loads placed",
                            "Slack placed (ps)", "Loads routed", "Slack routed (ps)"], rows)

        # High fanout on the worst routed paths
        flagged = {}
        for start, end, slack in self.paths[:WORST_PATHS]:
            if start in self.routed and self.routed[start][0] > HIGH_FANOUT:
                flagged[start] = flagged.get(start, 0) + 1
        if flagged:
            cloned = sum(1 for start in flagged if start in self.members)
            out.write("On the routed layout, %d of the %d worst setup endpoints are reached from a "
                      "register with more than %d loads. %s, and the design is left as it is:\n\n" % (
                          sum(flagged.values()), min(WORST_PATHS, len(self.paths)), HIGH_FANOUT,
                          "%d of these registers are clones" % cloned if cloned else "None of these registers is a clone"))
            table(out, ["Start register", "Loads routed", "Slack routed (ps)", "Endpoints reached", "Cloned"],
                  [["``%s``" % short(start), *figure(self.routed[start]), "%d" % count,
                    "yes" if start in self.members else "no"]
                   for start, count in sorted(flagged.items(), key=lambda item: self.routed[item[0]][1])])
        else:
            out.write("On the routed layout none of the %d worst setup endpoints is reached from a "
                      "register with more than %d loads.\n\n" % (min(WORST_PATHS, len(self.paths)), HIGH_FANOUT))

        busiest = sorted(self.routed.items(), key=lambda item: -item[1][0])[:10]
        out.write("The ten registers with the most loads on the routed layout:\n\n")
        table(out, ["Register", "Loads routed", "Slack routed (ps)", "Cloned"],
              [["``%s``" % short(name), *figure(entry), "yes" if name in self.members else "no"]
               for name, entry in busiest])

    def listing(self, out):
        out.write("%s::\n\n" % ("In the tile" if self.name == "tile" else "At the top"))
        out.write("    %-58s %-8s %6s %8s %6s %8s %6s %8s\n" % (
            "register", "role", "loads", "slack", "loads", "slack", "loads", "slack"))
        out.write("    %-58s %-8s %15s %15s %15s\n" % ("", "", "before", "placed", "routed"))
        for _, original, copies in sorted(self.sets, key=lambda entry: [family(entry[1]), entry[1]]):
            for name in [original] + copies:
                if name == original:
                    before = "%6s %8s" % figure(lookup(self.before, name, "the run before cloning"))
                else:
                    before = "%6s %8s" % ("-", "-")
                out.write("    %-58s %-8s %s %6s %8s %6s %8s\n" % (
                    short(name), "original" if name == original else "copy", before,
                    *figure(lookup(self.placed, name, "the placed layout")),
                    *figure(lookup(self.routed, name, "the routed layout"))))
        out.write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=6, action="append", required=True,
                        metavar=("NAME", "SETS", "BEFORE", "PLACED", "ROUTED", "PATHS"),
                        help="clone sets and register dumps of the merged placement, the placed and the routed layout")
    parser.add_argument("--runs", nargs=5, action="append", required=True,
                        metavar=("NAME", "DESIGN", "BEFORE", "PLACED", "ROUTED"), help="names of the runs of a level")
    parser.add_argument("--single", nargs=2, action="append", default=[], metavar=("NAME", "PATTERN"),
                        help="names of a level's registers of the clone families, listed where they have no twin")
    parser.add_argument("--stamp", action="append", default=[], help="content stamp of a layout that was read")
    parser.add_argument("--threads", type=int, required=True, help="threads of the layout runs")
    parser.add_argument("--generator", required=True, help="the command that writes the record")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    single = dict(args.single)
    runs = {entry[0]: dict(zip(("design", "before", "placed", "routed"), entry[1:])) for entry in args.runs}
    try:
        levels = []
        for name, sets, before, placed, routed, paths in args.level:
            if name not in runs:
                fail("no run names for level " + name)
            levels.append(Level(name, sets, before, placed, routed, paths, runs[name], single.get(name)))
    except OSError as error:
        fail("missing input: %s" % error)

    # The page is built in memory, so that a failure leaves the last record in place.
    out = io.StringIO()
    out.write("..\n   Generated by %s (scripts/clone_record.py). Edit the generator, not this file.\n\n"
              % args.generator)
    out.write("Cloning record\n==============\n\n")
    out.write(
        "A clone is a register that takes the same data in the same cycle as another, so that each "
        "copy drives only part of the loads. The sets below were found on the floorplan database of "
        "each level as registers whose D pins share a net and whose clock pins share a net, each "
        "followed back through buffers, with tie-driven nets left out. Each level's section lists them by register name, then the "
        "registers that feed them, then the registers of the same kind that have no twin.\n\n"
        "The figures before cloning come from a scripted variant of placement. It reads the "
        "floorplan database, moves the loads of every copy to its original (the first name in "
        "dictionary order), removes the copy, and runs the flow's own placement script on the "
        "result on %d threads (the delivered placement was run by the flow with its own "
        "thread count). The original keeps its own clock, which for the gated group clones is not "
        "the copy's, so that database is a timing measurement and is never delivered.\n\n"
        "Loads are the input pins behind a register's output, counted through buffers and "
        "inverters, the scan input of the next flop in its chain included. Slack is the worst setup "
        "slack of the paths that start at the register, at SS in the functional mode: on estimated "
        "wires with ideal clocks at placement, and with the extracted parasitics and the built "
        "clock tree on the routed layout. The run before cloning is placed only, so the routed "
        "columns have no counterpart before cloning.\n\n" % args.threads)
    if args.stamp:
        out.write("The layouts read carried these content stamps (the first 16 characters of each):\n\n")
        rows = []
        for path in args.stamp:
            try:
                rows.append(["``%s``" % path, "``%s``" % open(path).read().strip()[:16]])
            except OSError as error:
                fail("missing stamp: %s" % error)
        table(out, ["Stamp", "Content"], rows)
    for level in levels:
        level.write(out)
    out.write("Every cloned register\n---------------------\n\n"
              "Loads and slack (ps) of each member of each set, before cloning (original only), "
              "placed and routed.\n\n")
    for level in levels:
        level.listing(out)
    with open(args.out, "w") as page:
        page.write(out.getvalue())

    sets = sum(len(level.sets) for level in levels)
    copies = sum(len(copies) for level in levels for _, _, copies in level.sets)
    print("cloning record: %s; %d clone sets, %d copies, written to %s" % (
        ", ".join("%s %d sets" % (level.name, len(level.sets)) for level in levels), sets, copies, args.out))


if __name__ == "__main__":
    main()
