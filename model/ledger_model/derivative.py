from decimal import Decimal, localcontext
from fractions import Fraction
from typing import NamedTuple

from . import numeric
from .numeric import BF16, BF16_ONE, BF16_SIGN

TABLE_ENTRIES = 512
TABLE_WORDS = 256


class Steps(NamedTuple):
    s: int
    silu: int
    du: int
    a: int
    b: int
    c: int
    d: int
    e: int
    dg: int


def sigmoid_index(g):
    sign = g >> 15 & 1
    field = g >> 7 & 0xFF
    if field == 0:
        magnitude = 0
    elif field == 0xFF:
        magnitude = 255
    else:
        # floor(|g| * 32) of the 8-bit significand
        significand = 0x80 | g & 0x7F
        shift = field - numeric.BIAS - 7 + 5
        scaled = significand << shift if shift >= 0 else significand >> -shift
        magnitude = min(255, scaled)
    return 256 * sign + magnitude


def table_entry(table, index):
    word = table[index >> 1]
    return word >> 16 if index & 1 else word & 0xFFFF


def table_words(entries):
    return [entries[2 * n] | entries[2 * n + 1] << 16 for n in range(TABLE_WORDS)]


def sigmoid_bf16(x):
    # no entry lies within 0.001 of a unit in the last place from a rounding tie,
    # so 40 digits round every entry correctly
    with localcontext() as context:
        context.prec = 40
        value = 1 / (1 + (-Decimal(x.numerator) / Decimal(x.denominator)).exp())
    return numeric.from_fraction(Fraction(value), BF16)


def standard_table():
    entries = []
    for sign in (1, -1):
        for k in range(256):
            entries.append(sigmoid_bf16(Fraction(sign * (2 * k + 1), 64)))
    return table_words(entries)


def derive(g, u, dh, table):
    s = table_entry(table, sigmoid_index(g))
    silu = numeric.mul_bf16(g, s)
    du = numeric.mul_bf16(dh, silu)
    a = numeric.add_bf16(BF16_ONE, s ^ BF16_SIGN)
    b = numeric.mul_bf16(g, a)
    c = numeric.add_bf16(BF16_ONE, b)
    d = numeric.mul_bf16(s, c)
    e = numeric.mul_bf16(dh, u)
    dg = numeric.mul_bf16(e, d)
    return Steps(s, silu, du, a, b, c, d, e, dg)
