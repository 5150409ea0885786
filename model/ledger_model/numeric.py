from fractions import Fraction
from typing import NamedTuple


class Format(NamedTuple):
    width: int
    fraction_bits: int

    @property
    def precision(self):
        return self.fraction_bits + 1

    @property
    def nan(self):
        return 0x1FF << (self.fraction_bits - 1)

    def zero(self, sign):
        return sign << (self.width - 1)

    def infinity(self, sign):
        return sign << (self.width - 1) | 0xFF << self.fraction_bits


FP32 = Format(32, 23)
BF16 = Format(16, 7)

BIAS = 127
ZERO, FINITE, INFINITE, NAN = range(4)

BF16_NAN = BF16.nan
FP32_NEGATIVE_ZERO = 0x80000000
BF16_ONE = 0x3F80
BF16_SIGN = 0x8000


def decode(bits, fmt):
    # a finite value is significand * 2**exponent, and subnormals read as zeros
    sign = bits >> (fmt.width - 1) & 1
    field = bits >> fmt.fraction_bits & 0xFF
    fraction = bits & ((1 << fmt.fraction_bits) - 1)
    if field == 0:
        return ZERO, sign, 0, 0
    if field == 0xFF:
        return (NAN if fraction else INFINITE), sign, 0, 0
    return FINITE, sign, 1 << fmt.fraction_bits | fraction, field - BIAS - fmt.fraction_bits


def encode(sign, significand, exponent, fmt):
    excess = significand.bit_length() - fmt.precision
    if excess > 0:
        half = 1 << (excess - 1)
        remainder = significand & ((half << 1) - 1)
        significand >>= excess
        exponent += excess
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
            if significand >> fmt.precision:
                significand >>= 1
                exponent += 1
    elif excess < 0:
        significand <<= -excess
        exponent += excess

    # range checks come after rounding
    field = exponent + fmt.fraction_bits + BIAS
    if field >= 0xFF:
        return fmt.infinity(sign)
    if field <= 0:
        return fmt.zero(sign)
    return sign << (fmt.width - 1) | field << fmt.fraction_bits | significand & ((1 << fmt.fraction_bits) - 1)


def _multiply(a, b, result_fmt):
    kind_a, sign_a, significand_a, exponent_a = decode(a, BF16)
    kind_b, sign_b, significand_b, exponent_b = decode(b, BF16)
    sign = sign_a ^ sign_b
    if kind_a == NAN or kind_b == NAN:
        return result_fmt.nan
    if kind_a == INFINITE or kind_b == INFINITE:
        if kind_a == ZERO or kind_b == ZERO:
            return result_fmt.nan
        return result_fmt.infinity(sign)
    if kind_a == ZERO or kind_b == ZERO:
        return result_fmt.zero(sign)
    return encode(sign, significand_a * significand_b, exponent_a + exponent_b, result_fmt)


def _add(a, b, fmt):
    kind_a, sign_a, significand_a, exponent_a = decode(a, fmt)
    kind_b, sign_b, significand_b, exponent_b = decode(b, fmt)
    if kind_a == NAN or kind_b == NAN:
        return fmt.nan
    if kind_a == INFINITE and kind_b == INFINITE:
        return fmt.infinity(sign_a) if sign_a == sign_b else fmt.nan
    if kind_a == INFINITE:
        return fmt.infinity(sign_a)
    if kind_b == INFINITE:
        return fmt.infinity(sign_b)

    exponent = min(exponent_a, exponent_b)
    total = (-1) ** sign_a * (significand_a << (exponent_a - exponent))
    total += (-1) ** sign_b * (significand_b << (exponent_b - exponent))
    if total == 0:
        return fmt.zero(sign_a & sign_b if kind_a == kind_b == ZERO else 0)
    return encode(int(total < 0), abs(total), exponent, fmt)


def mul_bf16_to_fp32(a, b):
    return _multiply(a, b, FP32)


def mul_bf16(a, b):
    return _multiply(a, b, BF16)


def add_fp32(a, b):
    return _add(a, b, FP32)


def add_bf16(a, b):
    return _add(a, b, BF16)


def fp32_to_bf16(a):
    kind, sign, significand, exponent = decode(a, FP32)
    if kind == NAN:
        return BF16_NAN
    if kind == INFINITE:
        return BF16.infinity(sign)
    if kind == ZERO:
        return BF16.zero(sign)
    return encode(sign, significand, exponent, BF16)


def from_fraction(value, fmt):
    value = Fraction(value)
    if value == 0:
        return fmt.zero(0)
    sign = int(value < 0)
    magnitude = abs(value)

    # a sticky bit below the kept bits makes the integer round like the exact value
    scale = 2 * fmt.precision + max(0, magnitude.denominator.bit_length() - magnitude.numerator.bit_length())
    scaled = magnitude * 2**scale
    significand = scaled.numerator // scaled.denominator
    significand = 2 * significand + (scaled != significand)
    return encode(sign, significand, -scale - 1, fmt)


def to_fraction(bits, fmt):
    kind, sign, significand, exponent = decode(bits, fmt)
    if kind in (INFINITE, NAN):
        return None
    return (-1) ** sign * Fraction(significand) * Fraction(2) ** exponent
