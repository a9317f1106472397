#!/usr/bin/env python3
"""Generate the weight sets and jets of tests/cases/ with their expected scores."""

import argparse
import json
import os
import random
import sys
import textwrap
from collections import Counter

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import sram_image  # noqa: E402
from tagger_model import (  # noqa: E402
    CLASSES, CONSTITUENTS, FEATURES, SHIFT_NAMES, Params, class_score, dot, embed, embed_input, is_padding,
    output_projection, pack_constituent, pair_bias, project, rhu, run_jet, scores, softmax,
    value_sum,
)

ROOT = os.path.normpath(os.path.join(HERE, ".."))
CASES = os.path.join(ROOT, "tests", "cases")
DEFAULT_MAP = os.path.join(ROOT, "sched", "sram_map.json")

MAIN_SEED = 20240611
EDGE_SEED = 20240612
FLAT_SEED = 20240613
MAIN_JETS = 240
EDGE_JETS = 160
FLAT_FULL_JETS = 48
CALIBRATION_JETS = 160
SATURATION_POOL = 1500
SATURATION_JETS = 4


# Jets

def clamp(value, low, high):
    return min(high, max(low, value))


def spread(rng, width):
    """Integer bell-shaped offset with a standard deviation of about width / 2."""
    return sum(rng.randint(-width, width) for _ in range(3)) // 2


def random_jet(rng, live=None):
    """A jet with pT falling along the list and constituents around one to three prongs."""
    if live is None:
        live = rng.choice([16] * 6 + list(range(1, 16)) + list(range(6, 16)) * 2)
    exponent = rng.randint(6, 13)
    pt = rng.randint(1 << exponent, (2 << exponent) - 1)
    prongs = [(spread(rng, 20), spread(rng, 20))]
    for _ in range(rng.choice([0, 0, 1, 1, 2])):
        prongs.append((rng.randint(-220, 220), rng.randint(-220, 220)))
    words = []
    for index in range(CONSTITUENTS):
        if index >= live:
            words.append(0)
            continue
        if index > 0:
            pt = max(1, pt * rng.randint(45, 97) // 100)
        center = prongs[0] if index == 0 else rng.choice(prongs)
        width = 15 + 12 * index
        deta = clamp(center[0] + spread(rng, width), -512, 511)
        dphi = clamp(center[1] + spread(rng, width), -512, 511)
        pid = rng.choice([0, 0, 0, 1, 1, 2, 2, 3, 4, 5, 6, 7])
        words.append(pack_constituent(pt, deta, dphi, pid))
    return words


# Weights

def random_int8(rng, width):
    return clamp(sum(rng.randint(-width, width) for _ in range(3)), -128, 127)


def random_matrix(rng, rows, width):
    return [[random_int8(rng, width) for _ in range(FEATURES)] for _ in range(rows)]


def random_vector(rng, length, width):
    return [random_int8(rng, width) for _ in range(length)]


def random_params(rng):
    params = Params()
    params.We = random_matrix(rng, FEATURES, 30)
    params.Bpid = random_matrix(rng, 8, 12)
    for layer in params.layers:
        layer.Wq = random_matrix(rng, FEATURES, 30)
        layer.Wk = random_matrix(rng, FEATURES, 30)
        layer.Wv = random_matrix(rng, FEATURES, 30)
        layer.Wo = random_matrix(rng, FEATURES, 30)
        layer.bq = random_vector(rng, FEATURES, 8)
        layer.bk = random_vector(rng, FEATURES, 8)
        layer.bv = random_vector(rng, FEATURES, 8)
        layer.bo = random_vector(rng, FEATURES, 8)
        layer.a = rng.randint(-14, 6)
        layer.c = rng.randint(-6, 6)
    params.u = random_vector(rng, FEATURES, 30)
    params.b_u = random_int8(rng, 8)
    params.Wh = random_matrix(rng, CLASSES, 30)
    params.bh = random_vector(rng, CLASSES, 8)
    return params


# Shift calibration

def saturation_rate(sums, offsets, shift, counted):
    """Fraction of the counted samples whose rhu(sum, shift) + offset falls outside INT8."""
    hits = 0
    total = 0
    for value, offset, use in zip(sums, offsets, counted):
        if use:
            total += 1
            hits += not -128 <= rhu(value, shift) + offset <= 127
    return hits / max(1, total)


def pick_shift(sums, offsets, counted, limit):
    """Smallest shift whose saturation rate stays at or under limit."""
    for shift in range(16):
        if saturation_rate(sums, offsets, shift, counted) <= limit:
            return shift
    return 15


def pick_centered_shift(sums, features, base, movable, limit):
    """Like pick_shift, with each movable bias set so that its median output sits near its base."""
    bias = list(base)
    counted = [movable[f] for f in features]
    for shift in range(16):
        for f in range(len(base)):
            if not movable[f]:
                continue
            column = sorted(rhu(value, shift) for value, feature in zip(sums, features) if feature == f)
            bias[f] = clamp(base[f] - column[len(column) // 2], -128, 127)
        offsets = [bias[f] for f in features]
        if saturation_rate(sums, offsets, shift, counted) <= limit:
            break
    return shift, bias


def pick_softmax_shift(rows, target):
    """Shift that brings the median distance below the row maximum nearest target."""
    gaps = []
    for values, pads in rows:
        live = [value for value, pad in zip(values, pads) if not pad]
        top = max(live, default=0)
        gaps += [top - value for value in live if value != top]
    if not gaps:
        return 0
    gaps.sort()
    median = gaps[len(gaps) // 2]
    return min(range(16), key=lambda shift: (abs((median >> shift) - target), shift))


def calibrate(params, jets, fixed, limit, center, pinned=frozenset()):
    """Set every shift not in fixed from the value ranges seen on jets, stage by stage.

    With center set, the projection biases move too, so that every output feature
    swings around its original bias instead of sitting near one rail. Biases named
    in pinned (such as "bk1[1]" or "Bpid[7]") keep their value, and the outputs
    they drive are left out of the saturation rate.
    """
    def choose(name, sums, offsets, labels):
        if name not in fixed:
            counted = [label not in pinned for label in labels]
            params.set_shift(name, pick_shift(sums, offsets, counted, limit))

    def choose_centered(name, sums, bias, bias_name):
        features = [index % len(bias) for index in range(len(sums))]
        labels = [f"{bias_name}[{f}]" for f in features]
        if name in fixed or not center:
            choose(name, sums, [bias[f] for f in features], labels)
            return
        movable = [f"{bias_name}[{f}]" not in pinned for f in range(len(bias))]
        shift, bias[:] = pick_centered_shift(sums, features, bias, movable, limit)
        params.set_shift(name, shift)

    def choose_softmax(name, rows):
        if name not in fixed:
            params.set_shift(name, pick_softmax_shift(rows, 6))

    words = [word for jet in jets for word in jet]
    sums = [dot(params.We[f], embed_input(word)) for word in words for f in range(FEATURES)]
    pids = [(word >> 34) & 7 for word in words for f in range(FEATURES)]
    offsets = [params.Bpid[pid][f % FEATURES] for f, pid in enumerate(pids)]
    choose("s_emb", sums, offsets, [f"Bpid[{pid}]" for pid in pids])
    states = [[embed(params, word) for word in jet] for jet in jets]

    for number, layer in enumerate(params.layers, start=1):
        projections = {}
        for letter in "qkv":
            weights = getattr(layer, "W" + letter)
            bias = getattr(layer, "b" + letter)
            sums = [dot(weights[f], h) for jet in states for h in jet for f in range(FEATURES)]
            choose_centered(f"s_{letter}{number}", sums, bias, f"b{letter}{number}")
            shift = params.shift(f"s_{letter}{number}")
            projections[letter] = [[project(weights, bias, h, shift) for h in jet] for jet in states]

        rows = []
        for index, jet in enumerate(jets):
            pads = [is_padding(word) for word in jet]
            for i, word_i in enumerate(jet):
                bias_row = [pair_bias(word_i, word_j, layer.a, layer.c) for word_j in jet]
                rows.append((scores(projections["q"][index][i], projections["k"][index], bias_row), pads))
        choose_softmax(f"s_sm{number}", rows)
        weights = [softmax(values, pads, layer.s_sm) for values, pads in rows]

        values = [v for v in projections["v"] for _ in range(CONSTITUENTS)]
        sums = [sum(a * v_j[f] for a, v_j in zip(row, v)) for row, v in zip(weights, values)
                for f in range(FEATURES)]
        choose(f"s_o{number}", sums, [0] * len(sums), [""] * len(sums))
        outputs = [value_sum(row, v, layer.s_o) for row, v in zip(weights, values)]

        flat_states = [h for jet in states for h in jet]
        sums = [dot(layer.Wo[f], o) for o in outputs for f in range(FEATURES)]
        offsets = [h[f] + layer.bo[f] for h in flat_states for f in range(FEATURES)]
        labels = [f"bo{number}[{f}]" for _ in flat_states for f in range(FEATURES)]
        choose(f"s_out{number}", sums, offsets, labels)
        flat_states = [output_projection(layer.Wo, layer.bo, o, h, layer.s_out)
                       for o, h in zip(outputs, flat_states)]
        states = [flat_states[CONSTITUENTS * index:CONSTITUENTS * (index + 1)] for index in range(len(jets))]

    sums = [dot(params.u, x) for jet in states for x in jet]
    class_bias = [params.b_u]
    choose_centered("s_cls", sums, class_bias, "b_u")
    params.b_u = class_bias[0]
    classes = [[class_score(params, x) for x in jet] for jet in states]
    pads = [[is_padding(word) for word in jet] for jet in jets]
    choose_softmax("s_hsm", list(zip(classes, pads)))
    weights = [softmax(c, pad, params.s_hsm) for c, pad in zip(classes, pads)]

    sums = [sum(a * x[f] for a, x in zip(row, jet)) for row, jet in zip(weights, states) for f in range(FEATURES)]
    choose("s_pool", sums, [0] * len(sums), [""] * len(sums))
    pooled = [[clamp(rhu(sum(a * x[f] for a, x in zip(row, jet)), params.s_pool), -128, 127)
               for f in range(FEATURES)] for row, jet in zip(weights, states)]
    sums = [dot(params.Wh[k], p) for p in pooled for k in range(CLASSES)]
    choose_centered("s_head", sums, params.bh, "bh")


# Sets

def saturating_jets(params, rng, wanted):
    """Draw random jets until wanted jets reach +127 and wanted reach -128 in some score."""
    high = []
    low = []
    for _ in range(SATURATION_POOL):
        if len(high) >= wanted and len(low) >= wanted:
            break
        jet = random_jet(rng)
        z = run_jet(params, jet)
        if 127 in z and len(high) < wanted:
            high.append(jet)
        elif -128 in z and len(low) < wanted:
            low.append(jet)
    return high + low


def main_set():
    rng = random.Random(MAIN_SEED)
    params = random_params(rng)
    calibration = [random_jet(rng) for _ in range(CALIBRATION_JETS)]
    calibrate(params, calibration, fixed=set(), limit=0.02, center=True)
    picked = saturating_jets(params, rng, SATURATION_JETS)
    groups = [("Random jets picked because a score reaches +127 or -128", picked)]
    count = MAIN_JETS - len(picked)
    groups.append(("Random jets", [random_jet(rng) for _ in range(count)]))
    return params, groups


def edge_params(rng):
    """Random weights with extreme values planted, and some shifts fixed at 0 and 15."""
    params = random_params(rng)
    params.We[0][0] = 127
    params.We[1][1] = -128
    params.We[2][2] = 127
    params.We[3][0] = -128
    params.We[4][5] = -128
    params.We[5][7] = 127
    for layer in params.layers:
        for name in ("Wq", "Wk", "Wv", "Wo"):
            weights = getattr(layer, name)
            weights[rng.randrange(FEATURES)][rng.randrange(FEATURES)] = 127
            weights[rng.randrange(FEATURES)][rng.randrange(FEATURES)] = -128
    params.layers[0].a = -128
    params.layers[0].c = 127
    params.layers[1].a = 127
    params.layers[1].c = -128
    params.u[0] = -128
    params.u[7] = 127
    params.Wh[0][0] = 127
    params.Wh[3][7] = -128

    # Shifts 0 and 15 go where the later stages stay alive: a flat first softmax,
    # a first value sum of -1 to 1 added without a shift, a sharp second softmax.
    fixed = {"s_sm1": 15, "s_o1": 15, "s_out1": 0, "s_sm2": 0, "s_hsm": 0}
    for name, value in fixed.items():
        params.set_shift(name, value)
    return params, set(fixed)


def plant_bias_extremes(params):
    """Set a few biases to the rails and return their names, which calibration must leave alone."""
    params.Bpid[7] = [-128] * FEATURES
    pinned = {"Bpid[7]"}
    for number, layer in enumerate(params.layers, start=1):
        layer.bq[0] = 127
        layer.bk[1] = -128
        layer.bv[2] = 127
        layer.bo[3] = -128
        pinned |= {f"bq{number}[0]", f"bk{number}[1]", f"bv{number}[2]", f"bo{number}[3]"}
    params.bh[1] = 127
    params.bh[2] = -128
    return pinned | {"bh[1]", "bh[2]"}


def directed_jets(rng):
    groups = []
    word = pack_constituent

    jets = []
    groups.append(("One live constituent, padding words zero or carrying stray fields", jets))
    jets.append([word(4000, 3, -5, 0)] + [0] * 15)
    jets.append([word(1, 0, 0, 7)] + [0] * 15)
    jets.append([word(16383, -512, 511, 3)] + [0] * 15)
    jets.append([word(700, 40, 40, 2)] + [word(0, rng.randint(-512, 511), rng.randint(-512, 511), rng.randint(0, 7))
                                          for _ in range(15)])

    jets = []
    groups.append(("All 16 constituents live", jets))
    for _ in range(4):
        jets.append(random_jet(rng, live=16))

    jets = []
    groups.append(("Two, four or all constituents in one eta-phi bin", jets))
    jet = random_jet(rng, live=12)
    jet[1] = (jet[1] & 0x3FFF) | (jet[0] & ~0x3FFF)
    jets.append(jet)
    jet = random_jet(rng, live=16)
    for index in (5, 6, 7):
        jet[index] = (jet[index] & 0x3FFF) | (jet[4] & ~0x3FFF)
    jets.append(jet)
    jets.append([word(2000 - 100 * index, 17, -33, index % 8) for index in range(16)])
    jets.append([word(16383, 0, 0, 1)] * 16)

    jets = []
    groups.append(("pT of 16383 or 1 everywhere, halving pT, pT below 64", jets))
    jets.append([word(16383, rng.randint(-300, 300), rng.randint(-300, 300), rng.randint(0, 7)) for _ in range(16)])
    jets.append([word(1, rng.randint(-300, 300), rng.randint(-300, 300), rng.randint(0, 7)) for _ in range(16)])
    jets.append([word(max(1, 16383 >> index), 8 * index, -8 * index, 0) for index in range(16)])
    jets.append([word(64 - 4 * index, -6 * index, 5 * index, 2) for index in range(16)])

    jets = []
    groups.append(("``deta`` and ``dphi`` at -512 and 511", jets))
    corners = [(-512, -512), (511, 511), (-512, 511), (511, -512)]
    jets.append([word(16383, *corners[index % 4], index % 8) for index in range(16)])
    jets.append([word(5000 - 300 * index, *corners[index % 4], 4) for index in range(16)])
    jets.append([word(900, -512, -512, 0), word(800, 511, 511, 1)] + [0] * 14)
    jets.append([word(3000 - 150 * index, -512 + 68 * index, 511 - 68 * index, 6) for index in range(16)])

    jets = []
    groups.append(("One particle ID per jet (0 to 7), then every ID in one jet", jets))
    for pid in range(8):
        jet = random_jet(rng, live=rng.randint(4, 16))
        jets.append([(constituent & ~(7 << 34)) | (pid << 34) if constituent else 0 for constituent in jet])
    jet = random_jet(rng, live=16)
    jets.append([(constituent & ~(7 << 34)) | ((index % 8) << 34) for index, constituent in enumerate(jet)])

    jets = []
    groups.append(("All padding, with zero words and with stray fields", jets))
    jets.append([0] * 16)
    jets.append([word(0, rng.randint(-512, 511), rng.randint(-512, 511), rng.randint(0, 7)) for _ in range(16)])

    jets = []
    groups.append(("Random jets with 1 to 16 live constituents", jets))
    for live in range(1, 17):
        jets.append(random_jet(rng, live=live))
    return groups


def edge_set():
    rng = random.Random(EDGE_SEED)
    params, fixed = edge_params(rng)
    calibration = [random_jet(rng) for _ in range(CALIBRATION_JETS)]
    pinned = plant_bias_extremes(params)
    calibrate(params, calibration, fixed, limit=0.03, center=True, pinned=pinned)
    groups = directed_jets(rng)
    groups.append(("Random jets picked because a score reaches +127 or -128",
                   saturating_jets(params, rng, SATURATION_JETS)))
    count = EDGE_JETS - sum(len(jets) for _, jets in groups)
    groups.append(("Random jets", [random_jet(rng) for _ in range(count)]))
    return params, groups


def flat_set():
    """Main's weights under another constant word, so that the image differs in one row."""
    params, _ = main_set()
    rng = random.Random(FLAT_SEED)

    # A flat class head weighs every tile alike, so each tile's layer-2 output
    # reaches the scores. With s_sm2 = 0, near-constant q and k and a pair bias
    # of ln(dr2) alone, the layer-2 scores of a row lie close together and
    # their low bits move the softmax.
    fixed = {"s_hsm": 15, "s_sm2": 0, "s_q2": 9, "s_k2": 13, "s_out2": 6}
    for name, value in fixed.items():
        params.set_shift(name, value)
    params.layers[1].a = 1
    params.layers[1].c = 0
    calibration = [random_jet(rng, live=16) for _ in range(CALIBRATION_JETS)]
    calibrate(params, calibration, set(SHIFT_NAMES) - {"s_pool", "s_head"}, limit=0.03, center=False)

    groups = [("All 16 constituents live", [random_jet(rng, live=16) for _ in range(FLAT_FULL_JETS)]),
              ("Random jets with 9 to 15 live constituents", [random_jet(rng, live=live) for live in range(9, 16)])]
    return params, groups


# Output

def jet_hex(jet):
    value = sum(word << (37 * index) for index, word in enumerate(jet))
    return f"{value:0148x}"


def score_hex(z):
    value = sum((score & 0xFF) << (8 * index) for index, score in enumerate(z))
    return f"{value:08x}"


def params_json(params):
    """JSON text with one matrix row a line."""
    items = ['  "note": "Generated by model/gen_cases.py; do not edit."']
    for key, value in params.to_dict().items():
        if isinstance(value, list) and isinstance(value[0], list):
            rows = ",\n".join("    " + json.dumps(row) for row in value)
            items.append(f'  "{key}": [\n{rows}\n  ]')
        elif isinstance(value, dict):
            fields = ",\n".join(f'    "{name}": {number}' for name, number in value.items())
            items.append(f'  "{key}": {{\n{fields}\n  }}')
        else:
            items.append(f'  "{key}": {json.dumps(value)}')
    return "{\n" + ",\n".join(items) + "\n}\n"


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


def tally_set(params, jets):
    tally = Counter()
    results = [run_jet(params, jet, tally) for jet in jets]
    return results, tally


def print_statistics(name, params, results, tally):
    print(f"set {name}: {len(results)} jets, shifts "
          + " ".join(f"{key}={value}" for key, value in params.to_dict()["shifts"].items()))
    for k in range(CLASSES):
        column = sorted(z[k] for z in results)
        print(f"  z{k}: min {column[0]} median {column[len(column) // 2]} max {column[-1]}"
              f"  at +127: {column.count(127)}  at -128: {column.count(-128)}")
    winners = Counter(max(range(CLASSES), key=lambda k: z[k]) for z in results)
    print("  largest score by class: " + " ".join(f"z{k} {winners[k]}" for k in range(CLASSES)))
    print(f"  jets with a score at +127: {sum(127 in z for z in results)}, at -128: {sum(-128 in z for z in results)}")
    for site in sorted({key.rsplit(".", 1)[0] for key in tally}):
        total = tally[site + ".n"]
        high = tally[site + ".high"]
        low = tally[site + ".low"]
        print(f"  {site:6s} clamped high {high:6d} ({100 * high / total:5.1f}%)  low {low:6d} ({100 * low / total:5.1f}%)"
              f"  of {total}")


def write_set(name, params, groups, layout):
    jets = [jet for _, members in groups for jet in members]
    results, tally = tally_set(params, jets)
    print_statistics(name, params, results, tally)

    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    text = params_json(params)
    if Params.from_dict(json.loads(text)) != params:
        raise SystemExit(f"{name}: params.json does not read back")
    with open(os.path.join(folder, "params.json"), "w", newline="\n") as handle:
        handle.write(text)
    write_lines(os.path.join(folder, "jets.hex"), [jet_hex(jet) for jet in jets])
    write_lines(os.path.join(folder, "expect.hex"), [score_hex(z) for z in results])

    image = os.path.join(folder, "sram.hex")
    if layout is None:
        if os.path.exists(image):
            os.remove(image)
    else:
        rows = sram_image.pack_sram(params, layout)
        if sram_image.unpack_sram(rows, layout) != params:
            raise SystemExit(f"{name}: weight image does not unpack to its parameters")
        sram_image.write_hex(rows, image)
    return readme_section(name, groups, results, tally)


# Notes

SET_NOTES = {
    "main": "One random weight set. Its shifts were chosen on separate calibration jets so that "
            "about 2% of each stage's outputs saturate, and its projection biases were moved so "
            "that every feature swings around zero. The jets have pT falling along the list, one "
            "to three prongs in eta and phi, and padding at the end.",
    "edge": "A second weight set with -128 and 127 planted in every weight matrix and in some biases "
            "(the whole ``Bpid`` row of particle ID 7 is -128), the pair-bias coefficients at -128 and "
            "127, and shifts of 15 (``s_sm1``, ``s_o1``) and 0 (``s_out1``, ``s_sm2``, ``s_hsm``). The pair bias "
            "saturates often, so ``sat16`` is exercised. The jets are directed cases first, then random ones.",
    "flat": "The main weight set under another constant word, so its image differs from the main one in that "
            "row alone. The class head is flat (``s_hsm`` = 15), so every live tile's layer-2 output reaches the "
            "scores with the same weight. The layer-2 scores of a row lie close together, because q and k are "
            "shifted down to a few units (``s_q2`` = 9, ``s_k2`` = 13) and the pair bias is ``ln(dr2)`` alone "
            "(``a_2`` = 1, ``c_2`` = 0), and ``s_sm2`` = 0 lets their low bits move the softmax. ``s_pool`` and "
            "``s_head`` were chosen on calibration jets as in the main set.",
}


def readme_section(name, groups, results, tally):
    lines = [name, "-" * len(name), ""] + textwrap.wrap(SET_NOTES[name], 90) + [""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Lines", "     - Jets"]
    first = 1
    for label, members in groups:
        last = first + len(members) - 1
        lines += [f"   * - {first} to {last}", f"     - {label}"]
        first = last + 1
    lines += ["", "The expected scores spread as follows.", ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    lines += ["   * - Score", "     - Minimum", "     - Median", "     - Maximum", "     - At +127", "     - At -128"]
    for k in range(CLASSES):
        column = sorted(z[k] for z in results)
        cells = [f"z{k}", column[0], column[len(column) // 2], column[-1], column.count(127), column.count(-128)]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    clamps = []
    for site, label in (("h_emb", "embedding"), ("h1", "layer-1 output"), ("h2", "layer-2 output"),
                        ("b1", "layer-1 pair bias"), ("sm2.t", "layer-2 softmax distance (at 63)"),
                        ("z", "class scores")):
        total = tally[site + ".n"]
        share = 100 * (tally[site + ".high"] + tally[site + ".low"]) / total
        clamps.append(f"{label} {share:.1f}%")
    lines += [""] + textwrap.wrap("Share of values clamped: " + ", ".join(clamps) + ".", 90) + [""]
    return lines


def write_readme(sections, with_image):
    lines = [
        "Test cases",
        "==========",
        "",
        "Every file here is written by ``python3 model/gen_cases.py`` from fixed seeds, with the",
        "expected scores from the reference model ``model/tagger_model.py``. A second run gives the",
        "same bytes, so the files must not be edited by hand. The hex files cannot hold comments,",
        "which is why this note is kept beside them.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Contents",
        "   * - ``params.json``",
        "     - Every parameter under its name on the Arithmetic page",
        "   * - ``jets.hex``",
        "     - One jet a line, 148 hex digits. Constituent ``m`` is bits ``[37m +: 37]``,",
        "       so beat ``k`` is bits ``[148k +: 148]``",
        "   * - ``expect.hex``",
        "     - One line per jet, 8 hex digits. Score ``z[k]`` is bits ``[8k +: 8]``",
        "   * - ``sram.hex``",
        "     - The weight memory image, 64 rows of 64 hex digits, row 0 first and bit 255",
        "       leftmost, packed by ``sched/sram_map.json``",
        "",
    ]
    if not with_image:
        lines += ["No ``sram.hex`` was written in the last run, because ``sched/sram_map.json`` was missing.", ""]
    for section in sections:
        lines += section
    write_lines(os.path.join(CASES, "README.rst"), lines[:-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", default=DEFAULT_MAP, help="weight row map (default sched/sram_map.json)")
    options = parser.parse_args()

    layout = None
    if os.path.exists(options.map):
        layout = sram_image.load_map(options.map)
    sections = []
    for name, build in (("main", main_set), ("edge", edge_set), ("flat", flat_set)):
        params, groups = build()
        params.check()
        sections.append(write_set(name, params, groups, layout))
    write_readme(sections, layout is not None)
    if layout is None:
        print(f"error: {options.map} not found, so no sram.hex was written", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
