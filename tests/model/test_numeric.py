import random
import struct
from functools import reduce

import pytest

from ledger_model.numeric import (add_bf16, add_fp32, fp32_to_bf16, mul_bf16, mul_bf16_to_fp32)

ONE = 0x3F800000
TWO_24 = 0x4B800000
FP32_NAN = 0x7FC00000
FP32_INFINITY = 0x7F800000
FP32_MAX = 0x7F7FFFFF
BF16_ONE = 0x3F80
BF16_INFINITY = 0x7F80


def as_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def as_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bf16_of_float32(bits):
    # round to nearest even on the upper half, valid for finite results that stay normal
    return (bits + 0x7FFF + (bits >> 16 & 1)) >> 16


def random_normal_fp32(rng, exponent_low=1, exponent_high=254):
    return rng.getrandbits(1) << 31 | rng.randint(exponent_low, exponent_high) << 23 | rng.getrandbits(23)


def random_normal_bf16(rng, exponent_low=1, exponent_high=254):
    return rng.getrandbits(1) << 15 | rng.randint(exponent_low, exponent_high) << 7 | rng.getrandbits(7)


def normal_or_zero(bits, fraction_bits):
    field = bits >> fraction_bits & 0xFF
    magnitude = bits & ((1 << (fraction_bits + 8)) - 1)
    return magnitude == 0 or 0 < field < 0xFF


# rounding ties

def test_fp32_add_ties_to_even():
    assert add_fp32(ONE, 0x33800000) == ONE                       # 1 + 2**-24
    assert add_fp32(0x3F800001, 0x33800000) == 0x3F800002
    assert add_fp32(0xBF800001, 0xB3800000) == 0xBF800002
    assert add_fp32(0x3F800001, 0x33800001) == 0x3F800002          # just above the tie
    assert add_fp32(0x3F800002, 0x337FFFFF) == 0x3F800002          # just below it


def test_bf16_conversion_ties_to_even():
    assert fp32_to_bf16(0x3F808000) == 0x3F80
    assert fp32_to_bf16(0x3F818000) == 0x3F82
    assert fp32_to_bf16(0xBF818000) == 0xBF82
    assert fp32_to_bf16(0x3F808001) == 0x3F81
    assert fp32_to_bf16(0x3F807FFF) == 0x3F80


def test_bf16_product_and_sum_ties_to_even():
    assert mul_bf16(0x3F82, 0x3FA0) == 0x3FA2
    assert mul_bf16(0x3F82, 0x3FE0) == 0x3FE4
    assert add_bf16(BF16_ONE, 0x3B80) == BF16_ONE                 # 1 + 2**-8
    assert add_bf16(BF16_ONE, 0x3C40) == 0x3F82                   # 1 + 3 * 2**-8


# subnormals flush with their sign

def test_subnormal_inputs_read_as_signed_zero():
    assert mul_bf16_to_fp32(0x0001, BF16_ONE) == 0x00000000
    assert mul_bf16_to_fp32(0x8001, BF16_ONE) == 0x80000000
    assert mul_bf16_to_fp32(0x807F, 0xBF80) == 0x00000000
    assert add_fp32(0x80000001, 0x80000000) == 0x80000000
    assert add_fp32(0x007FFFFF, ONE) == ONE
    assert add_fp32(0x00000001, 0x80000000) == 0x00000000
    assert fp32_to_bf16(0x807FFFFF) == 0x8000
    assert add_bf16(0x8001, 0x8000) == 0x8000
    assert mul_bf16(0x0001, BF16_INFINITY) == 0x7FC0


def test_results_flush_after_rounding():
    assert mul_bf16(0x2035, 0x1FB5) == 0x0080
    assert mul_bf16(0xA035, 0x1FB5) == 0x8080
    assert mul_bf16(0x2035, 0x1FB4) == 0x0000
    assert mul_bf16(0xA035, 0x1FB4) == 0x8000

    # the exact FP32 product of the same pair is below 2**-126 and is never rounded up
    assert mul_bf16_to_fp32(0x2035, 0x1FB5) == 0x00000000
    assert mul_bf16_to_fp32(0x2035, 0x9FB5) == 0x80000000
    assert add_fp32(0x00800001, 0x80800000) == 0x00000000
    assert add_fp32(0x80800001, 0x00800000) == 0x80000000
    assert add_fp32(0x00800000, 0x00000000) == 0x00800000


# signed zeros

def test_signed_zero_sums():
    assert add_fp32(0x80000000, 0x80000000) == 0x80000000
    assert add_fp32(0x00000000, 0x80000000) == 0x00000000
    assert add_fp32(0x80000000, 0x00000000) == 0x00000000
    assert add_fp32(ONE, 0xBF800000) == 0x00000000
    assert add_fp32(0xBF800000, ONE) == 0x00000000
    assert add_fp32(0x80000000, 0xBF800000) == 0xBF800000
    assert add_bf16(0x8000, 0x8000) == 0x8000
    assert add_bf16(BF16_ONE, 0xBF80) == 0x0000


def test_signed_zero_products():
    assert mul_bf16_to_fp32(0x0000, 0xBF80) == 0x80000000
    assert mul_bf16_to_fp32(0x8000, 0xBF80) == 0x00000000
    assert mul_bf16_to_fp32(0x8000, 0x3F80) == 0x80000000
    assert mul_bf16(0x8000, 0x8000) == 0x0000
    assert mul_bf16(0x8000, 0x4000) == 0x8000
    assert fp32_to_bf16(0x80000000) == 0x8000


# infinities and NaN

def test_invalid_operations_give_canonical_nan():
    assert mul_bf16_to_fp32(0x0000, BF16_INFINITY) == FP32_NAN
    assert mul_bf16_to_fp32(0xFF80, 0x8000) == FP32_NAN
    assert mul_bf16(BF16_INFINITY, 0x0000) == 0x7FC0
    assert add_fp32(FP32_INFINITY, 0xFF800000) == FP32_NAN
    assert add_fp32(0xFF800000, FP32_INFINITY) == FP32_NAN
    assert add_bf16(BF16_INFINITY, 0xFF80) == 0x7FC0


def test_nan_operands_give_canonical_nan():
    assert add_fp32(0x7F800001, ONE) == FP32_NAN
    assert add_fp32(0xFFC00000, FP32_INFINITY) == FP32_NAN
    assert mul_bf16_to_fp32(0xFF81, BF16_ONE) == FP32_NAN
    assert mul_bf16_to_fp32(0x7FC1, 0x0000) == FP32_NAN
    assert mul_bf16(0xFFC0, 0x3F80) == 0x7FC0
    assert add_bf16(0x7F81, BF16_INFINITY) == 0x7FC0
    assert fp32_to_bf16(0x7F800001) == 0x7FC0
    assert fp32_to_bf16(0xFFFFFFFF) == 0x7FC0


def test_infinities_follow_ieee():
    assert add_fp32(FP32_INFINITY, FP32_INFINITY) == FP32_INFINITY
    assert add_fp32(0xFF800000, FP32_MAX) == 0xFF800000
    assert add_fp32(ONE, FP32_INFINITY) == FP32_INFINITY
    assert mul_bf16_to_fp32(BF16_INFINITY, 0xBF80) == 0xFF800000
    assert mul_bf16_to_fp32(0xFF80, 0x8101) == FP32_INFINITY
    assert mul_bf16(0xFF80, 0xFF80) == BF16_INFINITY
    assert add_bf16(0xFF80, BF16_ONE) == 0xFF80
    assert fp32_to_bf16(0xFF800000) == 0xFF80


# overflow

def test_overflow_to_infinity():
    assert add_fp32(FP32_MAX, 0x73000000) == FP32_INFINITY         # tie at the top, odd
    assert add_fp32(0x7F7FFFFE, 0x73000000) == 0x7F7FFFFE          # tie at the top, even
    assert add_fp32(FP32_MAX, FP32_MAX) == FP32_INFINITY
    assert add_fp32(0xFF7FFFFF, 0xFF7FFFFF) == 0xFF800000
    assert mul_bf16_to_fp32(0x7F00, 0x7F00) == FP32_INFINITY
    assert mul_bf16_to_fp32(0x7F00, 0xFF00) == 0xFF800000
    assert mul_bf16(0x7F7F, 0x3F82) == BF16_INFINITY
    assert add_bf16(0x7F7F, 0x7B00) == BF16_INFINITY
    assert fp32_to_bf16(0x7F7F8000) == BF16_INFINITY
    assert fp32_to_bf16(0xFF7F8000) == 0xFF80
    assert fp32_to_bf16(0x7F7F7FFF) == 0x7F7F


# order of a sum

def test_ordered_sum():
    assert reduce(add_fp32, [TWO_24, ONE, 0xCB800000]) == 0x00000000
    assert reduce(add_fp32, [TWO_24, 0xCB800000, ONE]) == ONE


# cross-checks against IEEE float32 where no flush applies

def test_fp32_add_matches_ieee():
    rng = random.Random("fp32 add")
    checked = 0
    for trial in range(30000):
        a = random_normal_fp32(rng)
        if trial % 2:
            # nearby exponents give cancellation, ties and carries
            exponent = a >> 23 & 0xFF
            b = random_normal_fp32(rng, max(1, exponent - 26), min(254, exponent + 26))
        else:
            b = random_normal_fp32(rng)
        try:
            expected = as_bits(as_float(a) + as_float(b))
        except OverflowError:
            continue
        if expected & 0x7FFFFFFF >= FP32_INFINITY or not normal_or_zero(expected, 23):
            continue
        assert add_fp32(a, b) == expected, (hex(a), hex(b))
        checked += 1
    assert checked > 25000


def test_bf16_operations_match_ieee():
    rng = random.Random("bf16 operations")
    checked = 0
    for _ in range(20000):
        # these exponents keep every product normal
        a = random_normal_bf16(rng, 64, 190)
        b = random_normal_bf16(rng, 64, 190)
        x, y = as_float(a << 16), as_float(b << 16)

        product = as_bits(x * y)
        assert mul_bf16_to_fp32(a, b) == product
        assert mul_bf16(a, b) == bf16_of_float32(product)

        total = as_bits(x + y)
        if normal_or_zero(total, 23) and normal_or_zero(bf16_of_float32(total), 7):
            assert add_bf16(a, b) == bf16_of_float32(total), (hex(a), hex(b))
            checked += 1
    assert checked > 19000


def test_bf16_conversion_matches_rounding_on_bits():
    rng = random.Random("bf16 conversion")
    for _ in range(20000):
        a = random_normal_fp32(rng, 1, 253)
        assert fp32_to_bf16(a) == bf16_of_float32(a)


@pytest.mark.parametrize("operation", [mul_bf16_to_fp32, mul_bf16, add_bf16])
def test_bf16_operations_commute(operation):
    rng = random.Random(operation.__name__)
    for _ in range(2000):
        a, b = rng.getrandbits(16), rng.getrandbits(16)
        assert operation(a, b) == operation(b, a)


def test_fp32_add_commutes():
    rng = random.Random("fp32 commute")
    for _ in range(5000):
        a, b = rng.getrandbits(32), rng.getrandbits(32)
        assert add_fp32(a, b) == add_fp32(b, a)
