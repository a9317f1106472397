#!/usr/bin/env python3
"""Write the padding-first jets into tagger_tb.sv, between its two marker lines."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
from tagger_model import CONSTITUENTS, is_padding, load_params, run_jet  # noqa: E402

SEED = 7
DRAWS = 42
BENCH = os.path.join(HERE, "tagger_tb.sv")
BEGIN = "  // padding-first jets, written by tb/gen_padding_jets.py"
END = "  // end of padding-first jets"


def padded_jet(rng):
    """A full random jet with 1 to 12 of its constituents, at random places, made padding."""
    jet = gen_cases.random_jet(rng, live=CONSTITUENTS)
    for index in rng.sample(range(CONSTITUENTS), rng.randint(1, 12)):
        jet[index] = 0
    return jet


def main():
    params = load_params(os.path.join(ROOT, "tests", "cases", "main", "params.json"))
    rng = random.Random(SEED)
    jets = [padded_jet(rng) for _ in range(DRAWS)]
    jets = [jet for jet in jets if is_padding(jet[0])]

    block = [BEGIN, "  task automatic fill_padding_set();"]
    for index, jet in enumerate(jets):
        block.append(f"    jet_vec[SET_PAD][{index}] = 596'h{gen_cases.jet_hex(jet)};")
        block.append(f"    score_vec[SET_PAD][{index}] = 36'h{gen_cases.score_hex(run_jet(params, jet))};")
    block.append(f"    set_size[SET_PAD] = {len(jets)};")
    block.append("  endtask")
    block.append(END)

    with open(BENCH) as handle:
        lines = handle.read().split("\n")
    start = lines.index(BEGIN)
    stop = lines.index(END)
    lines[start:stop + 1] = block
    with open(BENCH, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{len(jets)} jets with padding at constituent 0 written to {BENCH}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
