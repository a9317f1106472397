"""Bit-exact reference model of the jet tagger network (doc/arithmetic.rst)."""

import math
from dataclasses import dataclass, field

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
    assert x > 0
    return x.bit_length() - 1


def mant6(x):
    assert x > 0
    return ((x << 6) >> msb(x)) & 63


# Tables

def round_half_up(v):
    return math.floor(v + 0.5)


EXP = [round_half_up(255 * 2 ** (-t / 4)) for t in range(64)]
RT = [round_half_up(2 ** 14 / (1 + (n + 0.5) / 64)) for n in range(64)]
LNT = [round_half_up(32 * math.log(1 + (n + 0.5) / 64)) for n in range(64)]
