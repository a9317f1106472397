#!/usr/bin/env python3
"""Copy of tile_pair.sv with one bit of y inverted in the x | y of one bias tree carry."""

import argparse
import os
import sys

LAYERS = "for (genvar layer = 0; layer < 2; layer++) begin : g_layer"
CARRY = "assign row[2 * k + 1] = ((x & y) | (z & (x | y))) << 1;"


def fail(message):
    print("mutate_carry: " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("--line", type=int, required=True, help="line of the carry in the source, from 1")
    parser.add_argument("--layer", type=int, required=True)
    parser.add_argument("--level", type=int, required=True)
    parser.add_argument("--node", type=int, required=True, help="k of the g_add block")
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    if not 0 <= args.bit < 21:
        fail("bit %d is outside the 21-bit rows" % args.bit)
    lines = open(args.source).read().split("\n")
    # The other adder trees of the unit have the same carry line, so the
    # bias tree's is looked for after the layer loop's header.
    headers = [number for number, line in enumerate(lines, 1) if line.strip() == LAYERS]
    if len(headers) != 1:
        fail("%s holds the layer loop %d times, not once" % (args.source, len(headers)))
    found = [number for number, line in enumerate(lines, 1) if number > headers[0] and line.strip() == CARRY]
    if len(found) != 1:
        fail("%s holds the bias tree's carry %d times, not once" % (args.source, len(found)))
    if found != [args.line]:
        fail("the carry is at %s:%d, not at line %d" % (args.source, found[0], args.line))

    # The change is made in a generate branch, so that every other node of
    # both trees keeps the original line.
    index = args.line - 1
    indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
    changed = CARRY.replace("(x | y)", "(x | (y ^ 21'd%d))" % (1 << args.bit))
    condition = "layer == %d && level == %d && k == %d" % (args.layer, args.level, args.node)
    lines[index : index + 1] = [
        "%sif (%s) begin : g_mutant" % (indent, condition),
        "%s  %s" % (indent, changed),
        "%send else begin : g_true" % indent,
        "%s  %s" % (indent, CARRY),
        "%send" % indent,
    ]

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print("mutate_carry: %s:%d, g_layer[%d].g_bias[%d].g_node.g_add[%d], bit %d of y inverted in x | y, written to %s"
          % (args.source, args.line, args.layer, args.level, args.node, args.bit, args.out))


if __name__ == "__main__":
    main()
