"""FP32 and BF16 arithmetic of the unit, on integers so that every result is exact before rounding."""

from fractions import Fraction
from math import isqrt

FP32_MAX = 0x7F7FFFFF
BF16_MAX = 0x7F7F
FP32_ONE = 0x3F800000
FP32_HALF = 0x3F000000
FP32_ONE_AND_HALF = 0x3FC00000
SIGN = 0x80000000


def entry_fp32(bits):
    """Replace infinity and NaN where a value enters the unit."""
    if (bits >> 23) & 0xFF != 0xFF:
        return bits
    if bits & 0x7FFFFF:
        return 0
    return (bits & SIGN) | FP32_MAX


def entry_bf16(bits):
    if (bits >> 7) & 0xFF != 0xFF:
        return bits
    if bits & 0x7F:
        return 0
    return (bits & 0x8000) | BF16_MAX


def unpack(bits):
    """Return (sign, significand, exponent) with value (-1)^sign * significand * 2^exponent.

    Zero and subnormal inputs read as zero. Infinity and NaN are removed at entry, so they are an error here.
    """
    field = (bits >> 23) & 0xFF
    if field == 0xFF:
        raise ValueError(f"infinity or NaN inside the unit: {bits:08x}")
    if field == 0:
        return 0, 0, 0
    return bits >> 31, (1 << 23) | (bits & 0x7FFFFF), field - 150


def round_significand(significand, exponent, width):
    """Round to `width` significant bits, nearest with ties to even; the result has exactly `width` bits."""
    length = significand.bit_length()
    if length <= width:
        return significand << (width - length), exponent - (width - length)
    shift = length - width
    quotient = significand >> shift
    remainder = significand & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
        if quotient >> width:
            quotient >>= 1
            shift += 1
    return quotient, exponent + shift


def pack(sign, significand, exponent):
    """Round an exact value to FP32 with the unit's flush and saturation rules."""
    if significand == 0:
        return 0
    quotient, exponent = round_significand(significand, exponent, 24)
    field = exponent + 150
    if field < 1:
        return 0
    if field > 254:
        return (sign << 31) | FP32_MAX
    return (sign << 31) | (field << 23) | (quotient & 0x7FFFFF)


def add(a, b):
    sign_a, mant_a, exp_a = unpack(a)
    sign_b, mant_b, exp_b = unpack(b)
    if mant_a == 0:
        return pack(sign_b, mant_b, exp_b)
    if mant_b == 0:
        return pack(sign_a, mant_a, exp_a)
    exponent = min(exp_a, exp_b)
    term_a = mant_a << (exp_a - exponent)
    term_b = mant_b << (exp_b - exponent)
    total = (-term_a if sign_a else term_a) + (-term_b if sign_b else term_b)
    return pack(int(total < 0), abs(total), exponent)


def mul(a, b):
    sign_a, mant_a, exp_a = unpack(a)
    sign_b, mant_b, exp_b = unpack(b)
    return pack(sign_a ^ sign_b, mant_a * mant_b, exp_a + exp_b)


def neg(a):
    return a ^ SIGN if a & 0x7FFFFFFF else 0


def from_int(value):
    return pack(int(value < 0), abs(value), 0)


def from_bf16(bits):
    return bits << 16


def bf16_round(a):
    """Round FP32 to BF16; return the BF16 bits and whether the result saturated."""
    sign, mant, exponent = unpack(a)
    if mant == 0:
        return 0, False
    quotient, exponent = round_significand(mant, exponent, 8)
    field = exponent + 134
    if field > 254:
        return (sign << 15) | BF16_MAX, True
    if field < 1:
        return 0, False
    return (sign << 15) | (field << 7) | (quotient & 0x7F), False


def bf16(a):
    return bf16_round(a)[0]


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def int8(a):
    """Round FP32 to an integer, nearest with ties to even, then clamp to INT8."""
    sign, mant, exponent = unpack(a)
    if exponent >= 0:
        value = mant << exponent
    else:
        shift = -exponent
        value = mant >> shift
        remainder = mant & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and value & 1):
            value += 1
    return sat(-value if sign else value, 8)


def to_fraction(a):
    sign, mant, exponent = unpack(a)
    value = Fraction(mant) * Fraction(2) ** exponent
    return -value if sign else value


# reciprocal square root

def rsqrt_seed(index):
    """BF16 seed for table index {parity of e, top six mantissa bits}."""
    parity = index >> 6
    entry = index & 0x3F
    numerator = 128 + 2 * entry + 1
    denominator = 64 if parity else 128
    # 1/sqrt(t_mid) scaled by 2^8 lies in (128, 256) and is never a tie, because t_mid has an odd numerator
    twice = isqrt((4 * 65536 * denominator) // numerator)
    quotient = (twice + 1) // 2
    if quotient == 256:
        return FP32_ONE >> 16
    return (126 << 7) | (quotient - 128)


RSQRT_SEEDS = [rsqrt_seed(index) for index in range(128)]


def rsqrt_estimate(d):
    """Return the seed estimate r0 of 1/sqrt(d) for positive normal d."""
    exponent = ((d >> 23) & 0xFF) - 127
    parity = exponent & 1
    index = (parity << 6) | ((d >> 17) & 0x3F)
    k = (exponent - parity) // 2
    sign, mant, seed_exponent = unpack(from_bf16(RSQRT_SEEDS[index]))
    return pack(sign, mant, seed_exponent - k)


def rsqrt(d):
    if d >> 31 or (d >> 23) & 0xFF == 0:
        return FP32_MAX
    r = rsqrt_estimate(d)
    h = mul(d, FP32_HALF)
    for _ in range(2):
        r = mul(r, add(FP32_ONE_AND_HALF, neg(mul(h, mul(r, r)))))
    return r
