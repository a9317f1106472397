"""Known-answer checks of the reference model; run with python3 -m pytest model or python3 model/test_model.py."""

import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import sram_image  # noqa: E402
import tagger_model as model  # noqa: E402
from tagger_model import (  # noqa: E402
    EXP, LN_FLOOR, LNT, RT, Params, embed_input, ln_code, log_pt, mant6, msb, pack_constituent,
    pair_bias, rhu, sat8, sat16, softmax,
)


def example_map(groups=3, interval=50):
    """A map in the schedule generator's format that reads every parameter once."""
    ops = [(op, row) for op in sram_image.OPS for row in range(sram_image.op_rows(op))]
    rows = [{"row": 0, "kind": "const"}, {"row": 1, "kind": "pidb0"}, {"row": 2, "kind": "pidb1"},
            {"row": 3, "kind": "empty"}]
    row = 4
    while ops:
        slots = []
        for group in range(groups):
            # Leave one slot of every fourth row unused, as the schedule does where a group idles.
            if ops and not (row % 4 == 0 and group == groups - 1):
                op, op_row = ops.pop(0)
                slots.append({"op": op, "row": op_row})
            else:
                slots.append(None)
        rows.append({"row": row, "kind": "slot", "slots": slots})
        row += 1
    return {"I": interval, "rows": rows}


def random_params(seed):
    rng = random.Random(seed)
    params = Params()

    def matrix(height):
        return [[rng.randint(-128, 127) for _ in range(8)] for _ in range(height)]

    params.We = matrix(8)
    params.Bpid = matrix(8)
    for layer in params.layers:
        layer.Wq, layer.Wk, layer.Wv, layer.Wo = matrix(8), matrix(8), matrix(8), matrix(8)
        layer.bq, layer.bk, layer.bv, layer.bo = matrix(4)
        layer.a = rng.randint(-128, 127)
        layer.c = rng.randint(-128, 127)
    params.u = matrix(1)[0]
    params.b_u = rng.randint(-128, 127)
    params.Wh = matrix(4)
    params.bh = matrix(1)[0][:4]
    for name in model.SHIFT_NAMES:
        params.set_shift(name, rng.randint(0, 15))
    params.s_emb = 0
    params.s_head = 15
    return params


# Shared routines

def test_rhu():
    assert rhu(-3, 1) == -1
    assert rhu(3, 1) == 2
    assert rhu(-2, 2) == 0
    assert rhu(2, 2) == 1
    assert rhu(-6, 2) == -1
    assert rhu(-7, 2) == -2
    assert rhu(5, 0) == 5
    assert rhu(-5, 0) == -5
    assert rhu(1 << 20, 15) == 32


def test_saturation():
    assert sat8(127) == 127 and sat8(128) == 127
    assert sat8(-128) == -128 and sat8(-129) == -128
    assert sat16(40000) == 32767 and sat16(-40000) == -32768 and sat16(-5) == -5


def test_msb_and_mant6():
    assert [msb(x) for x in (1, 2, 3, 255, 256)] == [0, 1, 1, 7, 8]
    assert mant6(1) == 0
    assert mant6(3) == 32
    assert mant6(5) == 16
    assert mant6(127) == 63
    assert mant6(200) == 36
    assert mant6((1 << 48) + (1 << 47) + 1) == 32


def test_ln_code():
    assert ln_code(0) == LN_FLOOR == -64
    assert ln_code(1) == 0
    assert ln_code(3) == 22 + 13
    assert ln_code((1 << 49) - 1) == 22 * 48 + 22


# Tables

def test_tables():
    assert EXP[0] == 255
    assert EXP[4] == 128
    assert EXP[8] == 64
    assert EXP[35] == 1 and EXP[36] == 0 and EXP[63] == 0
    assert RT[0] == 16257 and RT[63] == 8224
    assert LNT[0] == 0 and LNT[32] == 13 and LNT[63] == 22
    assert max(RT) < 1 << 15
    assert LNT == sorted(LNT) and EXP == sorted(EXP, reverse=True)


def test_tables_package_is_current():
    path = os.path.join(HERE, "..", "rtl", "tagger_tables_pkg.sv")
    with open(path) as handle:
        text = handle.read()
    for name, table in (("exp_lookup", EXP), ("recip_lookup", RT), ("ln_lookup", LNT)):
        body = text.split(f"function automatic logic")[1:]
        body = next(part for part in body if name in part.split("(")[0])
        entries = [int(value) for _, value in re.findall(r"6'd(\d+): result = \d+'d(\d+);", body)]
        assert entries == table, name


# Constituent and embedding

def test_embedding_input():
    assert log_pt(0) == 0
    assert log_pt(1) == 0
    assert log_pt(3) == 12
    assert log_pt(16383) == 111
    assert embed_input(pack_constituent(16383, -512, 511, 5))[:3] == [111, -128, 127]
    assert embed_input(pack_constituent(3, -3, 2, 0)) == [12, -1, 1, 0, 0, 0, 0, 0]


def test_projection():
    W = [[1, 2, 0, 0, 0, 0, 0, -1]] + [[0] * 8] * 7
    b = [3] + [0] * 7
    x = [10, 20, 0, 0, 0, 0, 0, 4]
    assert model.project(W, b, x, 2)[0] == 12 + 3
    assert model.project(W, b, [-10, -20, 0, 0, 0, 0, 0, -4], 2)[0] == -11 + 3
    assert model.output_projection(W, b, x, [120] * 8, 2)[0] == 127


# Pair bias and softmax

def test_pair_bias():
    word = pack_constituent(100, 5, -7, 1)
    assert pair_bias(word, word, 3, 2) == 3 * -64 + 2 * -64
    left = pack_constituent(16383, -512, -512, 0)
    right = pack_constituent(16383, 511, 511, 0)
    assert pair_bias(left, right, 127, 127) == 32767
    assert pair_bias(left, right, -128, -128) == -32768
    # dr2 = 25, msb 4 and mant6 36; m2 = 2 * 3 * 25 = 150, msb 7 and mant6 11.
    assert pair_bias(pack_constituent(2, 3, 0, 0), pack_constituent(3, 0, 4, 0), 1, 0) == 88 + LNT[36]
    assert pair_bias(pack_constituent(2, 3, 0, 0), pack_constituent(3, 0, 4, 0), 0, 1) == 154 + LNT[11]


def test_softmax_padding_row():
    # M = 7, t = 2 and 0, e = 180 and 255, S = 435 (p = 8, R = RT[44] = 9664)
    assert softmax([5, 100, 7], [False, True, False], 0) == [106, 0, 150]
    assert softmax([5, 100, 7], [True, True, True], 0) == [0, 0, 0]
    assert softmax([-9, 3], [False, True], 4) == [255, 0]
    assert softmax([0] * 16, [False] * 16, 0) == [16] * 16


def test_padding_contents_are_ignored():
    params = random_params(7)
    params.s_emb = 6
    params.s_head = 8
    rng = random.Random(3)
    jet = [pack_constituent(900 - 50 * index, rng.randint(-60, 60), rng.randint(-60, 60), index % 8)
           for index in range(5)] + [0] * 11
    garbage = jet[:5] + [pack_constituent(0, rng.randint(-512, 511), rng.randint(-512, 511), rng.randint(0, 7))
                         for _ in range(11)]
    assert model.run_jet(params, jet) == model.run_jet(params, garbage)


# Committed cases

def test_case_files_are_current():
    cases = os.path.join(HERE, "..", "tests", "cases")
    layout = sram_image.load_map(os.path.join(HERE, "..", "sched", "sram_map.json"))
    for name in ("main", "edge", "flat"):
        folder = os.path.join(cases, name)
        params = model.load_params(os.path.join(folder, "params.json"))
        image = sram_image.read_hex(os.path.join(folder, "sram.hex"))
        assert image == sram_image.pack_sram(params, layout), name
        with open(os.path.join(folder, "jets.hex")) as handle:
            jets = [int(line, 16) for line in handle]
        with open(os.path.join(folder, "expect.hex")) as handle:
            expected = [int(line, 16) for line in handle]
        assert len(jets) == len(expected) and 0 < len(jets) < 300
        for jet, scores in zip(jets, expected):
            words = [(jet >> (37 * m)) & ((1 << 37) - 1) for m in range(16)]
            z = model.run_jet(params, words)
            assert sum((value & 0xFF) << (8 * k) for k, value in enumerate(z)) == scores, name


# Weight image

def test_sram_round_trip():
    for groups in (2, 3):
        layout = example_map(groups)
        sram_image.check_map(layout)
        params = random_params(groups)
        rows = sram_image.pack_sram(params, layout)
        assert sram_image.unpack_sram(rows, layout) == params
        const = sram_image.row_bytes(rows[0])
        assert const[0] == params.s_emb and const[16] == params.s_head
        assert const[17] == params.layers[0].a & 0xFF and const[20] == params.layers[1].c & 0xFF
        assert const[21:] == [0] * 11
        pidb1 = sram_image.row_bytes(rows[2])
        assert pidb1[8 * 3 + 5] == params.Bpid[7][5] & 0xFF
        first_slot = sram_image.row_bytes(rows[4])
        assert first_slot[:8] == [value & 0xFF for value in params.We[0]] and first_slot[8] == 0
        if groups == 3:
            assert first_slot[9:17] == [value & 0xFF for value in params.We[1]]
        assert first_slot[9 * (groups - 1):] == [0] * (32 - 9 * (groups - 1))


def test_sram_rejects_stray_bytes():
    layout = example_map(3)
    params = random_params(5)
    rows = sram_image.pack_sram(params, layout)
    for row, bit in ((0, 8 * 25), (3, 0), (60, 255), (0, 4)):
        broken = list(rows)
        broken[row] ^= 1 << bit
        try:
            sram_image.unpack_sram(broken, layout)
        except ValueError:
            continue
        raise AssertionError(f"row {row} bit {bit} went unnoticed")


def test_map_must_read_everything():
    layout = example_map(3)
    layout["rows"][-1]["slots"] = [None] * 3
    try:
        sram_image.check_map(layout)
    except ValueError as error:
        assert "never reads" in str(error)
        return
    raise AssertionError("incomplete map accepted")


# Wrong model

def test_truncating_rhu_is_caught():
    """Swap rhu for a plain shift; the known-answer checks above must then fail."""
    original = model.rhu
    model.rhu = lambda x, s: x >> s
    failures = 0
    try:
        for check in (test_projection,):
            try:
                check()
            except AssertionError:
                failures += 1
    finally:
        model.rhu = original
    assert failures == 1


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"pass {name}")
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
