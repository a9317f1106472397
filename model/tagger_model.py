"""Bit-exact reference model of the jet tagger network.

Every step follows the Arithmetic page with plain Python integers. The step
functions take an optional tally (a collections.Counter) that counts where
each clamp bites, which the case generator uses to judge its test sets.
"""

import json
import math
from dataclasses import dataclass, field
from typing import List

FEATURES = 8
CONSTITUENTS = 16
CLASSES = 4
LN_FLOOR = -64

SHIFT_NAMES = [
    "s_emb",
    "s_q1", "s_k1", "s_v1", "s_sm1", "s_o1", "s_out1",
    "s_q2", "s_k2", "s_v2", "s_sm2", "s_o2", "s_out2",
    "s_cls", "s_hsm", "s_pool", "s_head",
]


# Common functions

def sat8(x):
    return min(127, max(-128, x))


def sat16(x):
    return min(32767, max(-32768, x))


def rhu(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def msb(x):
    if x <= 0:
        raise ValueError("msb needs a positive argument")
    return x.bit_length() - 1


def mant6(x):
    return ((x << 6) >> msb(x)) & 63


def note_clamp(tally, site, value, low, high):
    """Count a clamp at site when value lies outside [low, high]."""
    if tally is None:
        return
    tally[site + ".n"] += 1
    if value > high:
        tally[site + ".high"] += 1
    elif value < low:
        tally[site + ".low"] += 1


def sat8_at(x, tally, site):
    note_clamp(tally, site, x, -128, 127)
    return sat8(x)


# Tables

def round_half_up(v):
    return math.floor(v + 0.5)


# Floating point is safe here. The only tie is EXP[4] = 127.5, which is exact,
# and every other entry lies at least 0.0019 away from a half.

EXP = [round_half_up(255 * 2 ** (-t / 4)) for t in range(64)]
RT = [round_half_up(2 ** 14 / (1 + (n + 0.5) / 64)) for n in range(64)]
LNT = [round_half_up(32 * math.log(1 + (n + 0.5) / 64)) for n in range(64)]


def ln_code(x):
    if x == 0:
        return LN_FLOOR
    return 22 * msb(x) + LNT[mant6(x)]


# Parameters

def zero_matrix(rows=FEATURES, columns=FEATURES):
    return [[0] * columns for _ in range(rows)]


@dataclass
class LayerParams:
    Wq: List[List[int]] = field(default_factory=zero_matrix)
    bq: List[int] = field(default_factory=lambda: [0] * FEATURES)
    Wk: List[List[int]] = field(default_factory=zero_matrix)
    bk: List[int] = field(default_factory=lambda: [0] * FEATURES)
    Wv: List[List[int]] = field(default_factory=zero_matrix)
    bv: List[int] = field(default_factory=lambda: [0] * FEATURES)
    Wo: List[List[int]] = field(default_factory=zero_matrix)
    bo: List[int] = field(default_factory=lambda: [0] * FEATURES)
    a: int = 0
    c: int = 0
    s_q: int = 0
    s_k: int = 0
    s_v: int = 0
    s_sm: int = 0
    s_o: int = 0
    s_out: int = 0


@dataclass
class Params:
    We: List[List[int]] = field(default_factory=zero_matrix)
    Bpid: List[List[int]] = field(default_factory=zero_matrix)
    s_emb: int = 0
    layers: List[LayerParams] = field(default_factory=lambda: [LayerParams(), LayerParams()])
    u: List[int] = field(default_factory=lambda: [0] * FEATURES)
    b_u: int = 0
    s_cls: int = 0
    s_hsm: int = 0
    s_pool: int = 0
    Wh: List[List[int]] = field(default_factory=lambda: zero_matrix(CLASSES))
    bh: List[int] = field(default_factory=lambda: [0] * CLASSES)
    s_head: int = 0

    def shift(self, name):
        """Shift by its name on the arithmetic page (s_q1, s_hsm, ...)."""
        if name[-1] in "12":
            return getattr(self.layers[int(name[-1]) - 1], name[:-1])
        return getattr(self, name)

    def set_shift(self, name, value):
        if name[-1] in "12":
            setattr(self.layers[int(name[-1]) - 1], name[:-1], value)
        else:
            setattr(self, name, value)

    def to_dict(self):
        """Flat dictionary with the names of the arithmetic page."""
        out = {"We": self.We, "Bpid": self.Bpid}
        for number, layer in enumerate(self.layers, start=1):
            for name in ("Wq", "bq", "Wk", "bk", "Wv", "bv", "Wo", "bo"):
                out[f"{name}{number}"] = getattr(layer, name)
        out["u"] = self.u
        out["b_u"] = self.b_u
        out["Wh"] = self.Wh
        out["bh"] = self.bh
        for number, layer in enumerate(self.layers, start=1):
            out[f"a{number}"] = layer.a
            out[f"c{number}"] = layer.c
        out["shifts"] = {name: self.shift(name) for name in SHIFT_NAMES}
        return out

    @classmethod
    def from_dict(cls, data):
        params = cls(We=data["We"], Bpid=data["Bpid"], u=data["u"], b_u=data["b_u"],
                     Wh=data["Wh"], bh=data["bh"])
        for number, layer in enumerate(params.layers, start=1):
            for name in ("Wq", "bq", "Wk", "bk", "Wv", "bv", "Wo", "bo"):
                setattr(layer, name, data[f"{name}{number}"])
            layer.a = data[f"a{number}"]
            layer.c = data[f"c{number}"]
        for name in SHIFT_NAMES:
            params.set_shift(name, data["shifts"][name])
        params.check()
        return params

    def check(self):
        """Raise ValueError if a field is out of its range or shape."""
        def int8_vector(values, length, name):
            if len(values) != length or any(not -128 <= v <= 127 for v in values):
                raise ValueError(f"{name} must be {length} INT8 values")

        def int8_matrix(rows, height, name):
            if len(rows) != height:
                raise ValueError(f"{name} must have {height} rows")
            for row in rows:
                int8_vector(row, FEATURES, name)

        int8_matrix(self.We, FEATURES, "We")
        int8_matrix(self.Bpid, 8, "Bpid")
        for number, layer in enumerate(self.layers, start=1):
            for name in ("Wq", "Wk", "Wv", "Wo"):
                int8_matrix(getattr(layer, name), FEATURES, f"{name}{number}")
            for name in ("bq", "bk", "bv", "bo"):
                int8_vector(getattr(layer, name), FEATURES, f"{name}{number}")
            int8_vector([layer.a, layer.c], 2, f"a{number}, c{number}")
        int8_vector(self.u, FEATURES, "u")
        int8_vector([self.b_u], 1, "b_u")
        int8_matrix(self.Wh, CLASSES, "Wh")
        int8_vector(self.bh, CLASSES, "bh")
        for name in SHIFT_NAMES:
            if not 0 <= self.shift(name) <= 15:
                raise ValueError(f"{name} must be 0 to 15")


def load_params(path):
    with open(path) as handle:
        return Params.from_dict(json.load(handle))


# Constituent

def signed(value, width):
    if value >= 1 << (width - 1):
        return value - (1 << width)
    return value


def unpack_constituent(word):
    pt = word & 0x3FFF
    deta = signed((word >> 14) & 0x3FF, 10)
    dphi = signed((word >> 24) & 0x3FF, 10)
    pid = (word >> 34) & 7
    return pt, deta, dphi, pid


def pack_constituent(pt, deta, dphi, pid):
    return (pt & 0x3FFF) | ((deta & 0x3FF) << 14) | ((dphi & 0x3FF) << 24) | ((pid & 7) << 34)


def is_padding(word):
    return (word & 0x3FFF) == 0


# Embedding

def log_pt(pt):
    if pt == 0:
        return 0
    return 8 * msb(pt) + (mant6(pt) >> 3)


def embed_input(word):
    pt, deta, dphi, _ = unpack_constituent(word)
    return [log_pt(pt), sat8((deta + 2) >> 2), sat8((dphi + 2) >> 2), 0, 0, 0, 0, 0]


def embed(params, word, tally=None):
    e = embed_input(word)
    pid = unpack_constituent(word)[3]
    h = []
    for f in range(FEATURES):
        total = sum(params.We[f][k] * e[k] for k in range(FEATURES))
        h.append(sat8_at(rhu(total, params.s_emb) + params.Bpid[pid][f], tally, "h_emb"))
    return h


# Projections

def dot(weights, x):
    return sum(w * v for w, v in zip(weights, x))


def project(W, b, x, s, tally=None, site="proj"):
    return [sat8_at(rhu(dot(W[f], x), s) + b[f], tally, site) for f in range(len(W))]


def output_projection(Wo, bo, o, h, s_out, tally=None, site="h_out"):
    return [sat8_at(h[f] + rhu(dot(Wo[f], o), s_out) + bo[f], tally, site) for f in range(FEATURES)]


# Pair bias

def pair_logs(word_i, word_j):
    pt_i, deta_i, dphi_i, _ = unpack_constituent(word_i)
    pt_j, deta_j, dphi_j, _ = unpack_constituent(word_j)
    dr2 = (deta_i - deta_j) ** 2 + (dphi_i - dphi_j) ** 2
    m2 = pt_i * pt_j * dr2
    return ln_code(dr2), ln_code(m2)


def pair_bias(word_i, word_j, a, c, tally=None, site="pair_bias"):
    ldr, lm = pair_logs(word_i, word_j)
    value = a * ldr + c * lm
    note_clamp(tally, site, value, -32768, 32767)
    return sat16(value)


# Softmax

def softmax(inputs, pads, s_sm, tally=None, site="softmax"):
    live = [value for value, pad in zip(inputs, pads) if not pad]
    if not live:
        return [0] * len(inputs)
    M = max(live)
    e = []
    for value, pad in zip(inputs, pads):
        if pad:
            e.append(0)
            continue
        shifted = (M - value) >> s_sm
        note_clamp(tally, site + ".t", shifted, 0, 63)
        e.append(EXP[min(63, shifted)])
    S = sum(e)
    p = msb(S)
    R = RT[mant6(S)]
    weights = []
    for e_j in e:
        weight = (e_j * R + (1 << (p + 5))) >> (p + 6)
        note_clamp(tally, site + ".a", weight, 0, 255)
        weights.append(min(255, weight))
    return weights


# Attention layer

def scores(q_i, keys, bias_row):
    return [dot(q_i, k_j) + b for k_j, b in zip(keys, bias_row)]


def value_sum(weights, values, s_o, tally=None, site="o"):
    return [sat8_at(rhu(sum(a * v[f] for a, v in zip(weights, values)), s_o), tally, site)
            for f in range(FEATURES)]


def attention_layer(layer, h, words, number, tally=None, trace=None):
    pads = [is_padding(word) for word in words]
    q = [project(layer.Wq, layer.bq, h_i, layer.s_q, tally, f"q{number}") for h_i in h]
    k = [project(layer.Wk, layer.bk, h_i, layer.s_k, tally, f"k{number}") for h_i in h]
    v = [project(layer.Wv, layer.bv, h_i, layer.s_v, tally, f"v{number}") for h_i in h]
    b = []
    s = []
    a = []
    o = []
    out = []
    for i, word_i in enumerate(words):
        b.append([pair_bias(word_i, word_j, layer.a, layer.c, tally, f"b{number}") for word_j in words])
        s.append(scores(q[i], k, b[i]))
        a.append(softmax(s[i], pads, layer.s_sm, tally, f"sm{number}"))
        o.append(value_sum(a[i], v, layer.s_o, tally, f"o{number}"))
        out.append(output_projection(layer.Wo, layer.bo, o[i], h[i], layer.s_out, tally, f"h{number}"))
    if trace is not None:
        for name, value in (("q", q), ("k", k), ("v", v), ("b", b), ("s", s), ("a", a), ("o", o), ("h", out)):
            trace[f"{name}{number}"] = value
    return out


# Class score and class head

def class_score(params, x_i, tally=None):
    return sat8_at(rhu(dot(params.u, x_i), params.s_cls) + params.b_u, tally, "cls")


def pool(a, x, s_pool, tally=None):
    return [sat8_at(rhu(sum(a_j * x_j[f] for a_j, x_j in zip(a, x)), s_pool), tally, "pool")
            for f in range(FEATURES)]


def class_head(params, c, x, pads, tally=None, trace=None):
    a = softmax(c, pads, params.s_hsm, tally, "hsm")
    p = pool(a, x, params.s_pool, tally)
    z = project(params.Wh, params.bh, p, params.s_head, tally, "z")
    if trace is not None:
        trace.update(a_head=a, p=p, z=z)
    return z


# Jet

def run_jet(params, constituents, tally=None, trace=None):
    """Scores z[0..3] of one jet. A trace dictionary, if given, receives every
    intermediate under its name on the arithmetic page (e, h0, q1, ..., b1, s1,
    a1, o1, h1, ..., c, a_head, p, z), with the layer outputs as h1 and h2."""
    if len(constituents) != CONSTITUENTS:
        raise ValueError("a jet has 16 constituents")
    h = [embed(params, word, tally) for word in constituents]
    if trace is not None:
        trace["e"] = [embed_input(word) for word in constituents]
        trace["h0"] = h
    for number, layer in enumerate(params.layers, start=1):
        h = attention_layer(layer, h, constituents, number, tally, trace)
    c = [class_score(params, x_i, tally) for x_i in h]
    if trace is not None:
        trace["c"] = c
    pads = [is_padding(word) for word in constituents]
    return class_head(params, c, h, pads, tally, trace)
