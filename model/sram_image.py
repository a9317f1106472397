"""Weight memory image: packing of the parameters by the schedule's row map."""

import json

from tagger_model import CLASSES, FEATURES, SHIFT_NAMES, LayerParams, Params

ROWS = 64
ROW_BYTES = 32
SLOT_BYTES = 9
LAYER_OPS = {"Q": "q", "K": "k", "V": "v", "O": "o"}
OPS = ["EMB", "Q1", "K1", "V1", "O1", "Q2", "K2", "V2", "O2", "CLS", "HEAD"]
ROW_KINDS = ["slot", "pidb0", "pidb1", "const", "empty"]


def op_rows(op):
    if op == "CLS":
        return 1
    if op == "HEAD":
        return CLASSES
    return FEATURES


def load_map(path):
    with open(path) as handle:
        layout = json.load(handle)
    check_map(layout)
    return layout


def check_map(layout):
    """Raise ValueError unless the map is well formed and reads every parameter."""
    interval = layout.get("I")
    if not isinstance(interval, int) or not 1 <= interval <= ROWS:
        raise ValueError("map: I must be 1 to 64")
    seen_rows = set()
    slot_counts = set()
    needed = {(op, row) for op in OPS for row in range(op_rows(op))}
    needed |= {("pidb0", 0), ("pidb1", 0), ("const", 0)}
    for entry in layout.get("rows", []):
        row = entry.get("row")
        kind = entry.get("kind")
        if not isinstance(row, int) or not 0 <= row < interval:
            raise ValueError(f"map: row {row} outside 0 to I-1")
        if row in seen_rows:
            raise ValueError(f"map: row {row} listed twice")
        seen_rows.add(row)
        if kind not in ROW_KINDS:
            raise ValueError(f"map: row {row} has unknown kind {kind}")
        if kind in ("pidb0", "pidb1", "const"):
            needed.discard((kind, 0))
        if kind != "slot":
            continue
        slots = entry.get("slots")
        if not isinstance(slots, list) or not slots:
            raise ValueError(f"map: slot row {row} has no slots")
        if SLOT_BYTES * len(slots) > ROW_BYTES:
            raise ValueError(f"map: slot row {row} has too many slots")
        slot_counts.add(len(slots))
        for slot in slots:
            if slot is None:
                continue
            op = slot.get("op")
            op_row = slot.get("row")
            if op not in OPS:
                raise ValueError(f"map: row {row} has unknown op {op}")
            if not isinstance(op_row, int) or not 0 <= op_row < op_rows(op):
                raise ValueError(f"map: row {row} has {op} row {op_row} out of range")
            needed.discard((op, op_row))
    if len(slot_counts) > 1:
        raise ValueError("map: slot rows differ in their number of slots")
    if needed:
        missing = ", ".join(f"{op} {row}" for op, row in sorted(needed))
        raise ValueError(f"map: never reads {missing}")


def byte(value):
    if not -128 <= value <= 255:
        raise ValueError(f"{value} does not fit a byte")
    return value & 0xFF


def signed_byte(value):
    return value - 256 if value >= 128 else value


def slot_fields(params, op, row):
    """Weights and bias of one slot, as the tile reads them."""
    if op == "EMB":
        return params.We[row], 0
    if op == "CLS":
        return params.u, params.b_u
    if op == "HEAD":
        return params.Wh[row], params.bh[row]
    layer = params.layers[int(op[1]) - 1]
    name = LAYER_OPS[op[0]]
    return getattr(layer, "W" + name)[row], getattr(layer, "b" + name)[row]


def const_bytes(params):
    values = [params.shift(name) for name in SHIFT_NAMES]
    for layer in params.layers:
        values += [layer.a, layer.c]
    return [byte(value) for value in values]


def pack_row(entry, params):
    data = [0] * ROW_BYTES
    kind = entry["kind"]
    if kind == "slot":
        for group, slot in enumerate(entry["slots"]):
            if slot is None:
                continue
            weights, bias = slot_fields(params, slot["op"], slot["row"])
            base = SLOT_BYTES * group
            for f in range(FEATURES):
                data[base + f] = byte(weights[f])
            data[base + 8] = byte(bias)
    elif kind in ("pidb0", "pidb1"):
        half = int(kind[-1])
        for p in range(4):
            for f in range(FEATURES):
                data[8 * p + f] = byte(params.Bpid[4 * half + p][f])
    elif kind == "const":
        values = const_bytes(params)
        data[:len(values)] = values
    return sum(value << (8 * index) for index, value in enumerate(data))


def pack_sram(params, layout):
    rows = [0] * ROWS
    for entry in layout["rows"]:
        rows[entry["row"]] = pack_row(entry, params)
    return rows


def row_bytes(word):
    return [(word >> (8 * index)) & 0xFF for index in range(ROW_BYTES)]


def unpack_sram(rows, layout):
    """Rebuild the parameters from an image and raise on any stray or conflicting byte."""
    params = Params(layers=[LayerParams(), LayerParams()])
    written = {}

    def store(key, value):
        if written.setdefault(key, value) != value:
            raise ValueError(f"image: {key} differs between rows")

    used_rows = set()
    for entry in layout["rows"]:
        data = row_bytes(rows[entry["row"]])
        used = [False] * ROW_BYTES
        used_rows.add(entry["row"])
        kind = entry["kind"]
        if kind == "slot":
            for group, slot in enumerate(entry["slots"]):
                if slot is None:
                    continue
                base = SLOT_BYTES * group
                for index in range(SLOT_BYTES):
                    used[base + index] = True
                for f in range(FEATURES):
                    store((slot["op"], slot["row"], f), signed_byte(data[base + f]))
                if slot["op"] == "EMB":
                    used[base + 8] = False
                else:
                    store((slot["op"], slot["row"], "bias"), signed_byte(data[base + 8]))
        elif kind in ("pidb0", "pidb1"):
            half = int(kind[-1])
            for p in range(4):
                for f in range(FEATURES):
                    store(("Bpid", 4 * half + p, f), signed_byte(data[8 * p + f]))
            used = [True] * ROW_BYTES
        elif kind == "const":
            for index, name in enumerate(SHIFT_NAMES):
                store(name, data[index] & 15)
                if data[index] >> 4:
                    raise ValueError(f"image: {name} has bits above bit 3")
                used[index] = True
            for index, name in enumerate(["a1", "c1", "a2", "c2"], start=len(SHIFT_NAMES)):
                store(name, signed_byte(data[index]))
                used[index] = True
        for index, value in enumerate(data):
            if value and not used[index]:
                raise ValueError(f"image: row {entry['row']} byte {index} should be 0")
    for row, word in enumerate(rows):
        if word and row not in used_rows:
            raise ValueError(f"image: row {row} should be 0")

    for key, value in written.items():
        if isinstance(key, str):
            if key in SHIFT_NAMES:
                params.set_shift(key, value)
            else:
                setattr(params.layers[int(key[1]) - 1], key[0], value)
            continue
        op, row, f = key
        if op == "Bpid":
            params.Bpid[row][f] = value
            continue
        weights, _ = slot_fields(params, op, row)
        if f == "bias":
            if op == "CLS":
                params.b_u = value
            elif op == "HEAD":
                params.bh[row] = value
            else:
                layer = params.layers[int(op[1]) - 1]
                getattr(layer, "b" + LAYER_OPS[op[0]])[row] = value
        else:
            weights[f] = value
    return params


def write_hex(rows, path):
    with open(path, "w", newline="\n") as handle:
        for word in rows:
            handle.write(f"{word:064x}\n")


def read_hex(path):
    with open(path) as handle:
        rows = [int(line, 16) for line in handle.read().split()]
    if len(rows) != ROWS:
        raise ValueError(f"{path}: expected {ROWS} rows")
    return rows
