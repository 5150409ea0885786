import math
import random
import struct

import pytest

from ledger_model.derivative import derive, sigmoid_index, standard_table, table_entry, table_words

BF16_ONE = 0x3F80


def as_float(bf16):
    return struct.unpack("<f", struct.pack("<I", bf16 << 16))[0]


def round_float(value):
    # double to float32 to BF16, both to nearest even; valid for normal results
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    rounded = (bits + 0x7FFF + (bits >> 16 & 1)) >> 16
    assert 0 < rounded >> 7 & 0xFF < 0xFF or rounded & 0x7FFF == 0
    return rounded


@pytest.mark.parametrize("g, index", [
    (0x0000, 0), (0x8000, 256), (0x0001, 0), (0x807F, 256),
    (0x0080, 0), (0x3CFF, 0), (0x3D00, 1), (0xBD00, 257),
    (0x3F80, 32), (0x3F81, 32), (0x3FC0, 48), (0xC020, 256 + 80),
    (0x40FF, 255), (0x4100, 255), (0xC100, 511), (0x7F7F, 255),
    (0x7F80, 255), (0xFF80, 511), (0x7FC0, 255), (0xFF81, 511),
])
def test_sigmoid_index(g, index):
    assert sigmoid_index(g) == index


def test_table_entry_halves():
    words = [n | (0x8000 + n) << 16 for n in range(256)]
    assert table_entry(words, 0) == 0
    assert table_entry(words, 1) == 0x8000
    assert table_entry(words, 510) == 255
    assert table_entry(words, 511) == 0x8000 + 255
    assert table_words([n & 0xFFFF for n in range(512)])[3] == 6 | 7 << 16


def test_standard_table_matches_float_sigmoid():
    table = standard_table()
    assert len(table) == 256
    for sign in (0, 1):
        for k in range(256):
            x = (-1) ** sign * (k + 0.5) / 32
            assert table_entry(table, 256 * sign + k) == round_float(1 / (1 + math.exp(-x))), (sign, k)


def test_steps_at_saturated_sigmoid():
    # g >= 8 reads s = 1, so a = 1 - 1 = +0 and d = 1
    steps = derive(0x4100, 0x3FC0, BF16_ONE, standard_table())
    assert steps == (BF16_ONE, 0x4100, 0x4100, 0x0000, 0x0000, BF16_ONE, BF16_ONE, 0x3FC0, 0x3FC0)


def test_steps_keep_product_rounded_up_to_normal():
    steps = derive(0x4100, 0x1FB5, 0x2035, standard_table())
    assert steps.e == 0x0080
    assert steps.dg == 0x0080
    assert derive(0x4100, 0x1FB4, 0x2035, standard_table()).dg == 0x0000


def test_steps_with_infinite_and_nan_inputs():
    table = standard_table()
    steps = derive(0x7F80, BF16_ONE, BF16_ONE, table)
    assert (steps.silu, steps.du, steps.b, steps.dg) == (0x7F80, 0x7F80, 0x7FC0, 0x7FC0)
    steps = derive(0xFF80, BF16_ONE, BF16_ONE, table)
    assert (steps.silu, steps.c, steps.d, steps.dg) == (0xFF80, 0xFF80, 0xFF80, 0xFF80)
    steps = derive(0x3F80, BF16_ONE, 0x0000, table)
    assert (steps.du, steps.dg) == (0x0000, 0x0000)
    assert derive(0x3F80, BF16_ONE, 0x7F80, table).du == 0x7F80
    assert derive(0x0000, BF16_ONE, 0x7F80, table).du == 0x7FC0
    steps = derive(0xFFC1, BF16_ONE, BF16_ONE, table)
    assert (steps.silu, steps.du, steps.b, steps.c, steps.d, steps.dg) == (0x7FC0,) * 6
    assert (steps.s, steps.e) == (table_entry(table, 511), BF16_ONE)


def test_steps_match_float_evaluation():
    table = standard_table()
    rng = random.Random("derivative steps")
    for _ in range(3000):
        g = rng.getrandbits(1) << 15 | rng.randint(121, 129) << 7 | rng.getrandbits(7)
        u = rng.getrandbits(1) << 15 | rng.randint(120, 130) << 7 | rng.getrandbits(7)
        dh = rng.getrandbits(1) << 15 | rng.randint(120, 130) << 7 | rng.getrandbits(7)

        s = table_entry(table, sigmoid_index(g))
        silu = round_float(as_float(g) * as_float(s))
        du = round_float(as_float(dh) * as_float(silu))
        a = round_float(1 - as_float(s))
        b = round_float(as_float(g) * as_float(a))
        c = round_float(1 + as_float(b))
        d = round_float(as_float(s) * as_float(c))
        e = round_float(as_float(dh) * as_float(u))
        dg = round_float(as_float(e) * as_float(d))
        assert derive(g, u, dh, table) == (s, silu, du, a, b, c, d, e, dg), (hex(g), hex(u), hex(dh))
