"""Operands for the per-stage vectors of the top arithmetic: directed edge cases, then random ones."""

from fractions import Fraction

import fp

MAX = fp.FP32_MAX
ONE = fp.FP32_ONE


def bits(sign, field, fraction):
    return (sign << 31) | (field << 23) | fraction


def power(exponent, sign=0):
    """FP32 bits of 2^exponent, subnormal below 2^-126."""
    assert -149 <= exponent <= 127
    if exponent < -126:
        return bits(sign, 0, 1 << (exponent + 149))
    return bits(sign, exponent + 127, 0)


def value(significand, exponent, sign=0):
    """FP32 bits of an exactly representable significand * 2^exponent."""
    result = fp.pack(sign, significand, exponent)
    assert fp.to_fraction(result) == (-1) ** sign * significand * Fraction(2) ** exponent
    return result


def random_bits(rng, low=1, high=254):
    return bits(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def random_subnormal(rng):
    return bits(rng.getrandbits(1), 0, rng.getrandbits(23))


# addition

def add_tie(rng):
    """Two operands whose exact sum has 25 significant bits ending in 1, a tie at 24 bits."""
    total = rng.getrandbits(24) | (1 << 24) | 1
    small = rng.getrandbits(23) | 1
    exponent = rng.randint(-120, 100)
    large = (total - small) >> 1
    pair = [value(large, exponent + 1), value(small, exponent)]
    if rng.getrandbits(1):
        pair = [fp.neg(pair[0]), fp.neg(pair[1])]
    return pair if rng.getrandbits(1) else pair[::-1]


def add_directed():
    cases = [
        (0, 0), (0x80000000, 0), (0, 0x80000000), (0x80000000, 0x80000000),
        (ONE, 0x80000000), (0x80000000, fp.neg(ONE)), (0x00000001, ONE), (0x807FFFFF, 0x00400000),
        (0x00400000, 0x80000001), (fp.neg(ONE), 0x007FFFFF), (power(-126), 0x807FFFFF),
        (ONE, fp.neg(ONE)), (MAX, fp.neg(MAX)), (power(-126), power(-126, 1)),
        (0x3F800001, fp.neg(ONE)), (ONE, 0xBF7FFFFF), (power(-125), power(-126, 1)),
        (value(5, -128), power(-126, 1)), (power(-126), 0x80800001), (0x00800001, 0x80800000),
        (power(-125), 0x80FFFFFF), (value(3, -127), power(-126, 1)),
        (ONE, power(-24)), (ONE, power(-24, 1)), (0x3F800001, power(-24)), (0x3F800001, power(-24, 1)),
        (ONE, value(2 ** 16 + 1, -40)), (ONE, power(-25)), (ONE, power(-30)), (ONE, power(-100)),
        (0xBF800001, power(-24, 1)), (0x3FFFFFFF, power(-23)), (0x3FFFFFFF, power(-22)),
        (power(127), power(-126)), (power(-126), power(127, 1)),
        (MAX, MAX), (MAX, power(103)), (MAX, power(102)), (MAX, value(2 ** 23 + 1, 79)),
        (fp.neg(MAX), fp.neg(MAX)), (fp.neg(MAX), power(103, 1)), (power(127), power(127)),
        (value(3, 126), value(3, 126)), (MAX, ONE), (MAX, fp.neg(ONE)), (MAX, power(104, 1)),
    ]
    for exponent in (-126, -100, -1, 0, 1, 60, 126):
        cases.append((power(exponent), power(exponent)))
        cases.append((value(2 ** 24 - 1, exponent - 23), power(exponent - 23)))
    return cases


def add_random(rng, count):
    cases = []
    for n in range(count):
        kind = n % 6
        if kind == 0:
            a, b = random_bits(rng), random_bits(rng)
        elif kind == 1:
            a = random_bits(rng, 2, 253)
            field = max(1, min(254, ((a >> 23) & 0xFF) + rng.randint(-2, 2)))
            b = bits(rng.getrandbits(1), field, rng.getrandbits(23))
        elif kind == 2:
            a = random_bits(rng)
            b = fp.neg(a) ^ rng.getrandbits(rng.choice((1, 4, 12)))
        elif kind == 3:
            a, b = add_tie(rng)
        elif kind == 4:
            a = random_bits(rng, 1, 6)
            b = random_bits(rng, 1, 6)
        else:
            a = random_bits(rng, 248, 254)
            b = random_bits(rng, 240, 254)
            if rng.random() < 0.1:
                b = random_subnormal(rng)
        cases.append((a, b))
    return cases


# multiplication

def mul_tie(rng):
    """Two operands whose exact product has 25 significant bits ending in 1."""
    while True:
        width = rng.randint(2, 23)
        a = rng.getrandbits(width) | (1 << (width - 1)) | 1
        b = rng.getrandbits(25 - width) | (1 << (24 - width)) | 1
        if (a * b).bit_length() == 25:
            break
    exponent_a = rng.randint(-60, 60)
    exponent_b = rng.randint(-60, 60)
    return value(a, exponent_a, rng.getrandbits(1)), value(b, exponent_b, rng.getrandbits(1))


def mul_directed():
    cases = [
        (0, ONE), (0x80000000, ONE), (ONE, 0x80000000), (0x80000000, fp.neg(ONE)), (0x00000001, MAX),
        (0x807FFFFF, ONE), (MAX, 0x80400000), (0, 0),
        (power(-63), power(-63)), (power(-64), power(-63)), (power(-63, 1), power(-64)),
        (value(18631, -140), value(1801, -11)), (value(4095, -120), value(4097, -30)),
        (value(18631, -140, 1), value(1801, -11)), (power(-126), 0x3F7FFFFF), (power(-126), fp.FP32_HALF),
        (power(-126), 0x3F800001), (power(-100), power(-27)), (power(-100), value(3, -27)),
        (power(64), power(64)), (power(64, 1), power(64)), (power(64), power(63)), (MAX, ONE),
        (MAX, fp.neg(ONE)), (MAX, 0x3F800001), (MAX, 0x3F7FFFFF), (power(127), power(1)),
        (value(2 ** 24 - 1, 40), power(64)), (value(2 ** 12 + 1, 100), value(2 ** 12 - 1, 4)),
        (value(4097, -12), value(4097, -12)), (value(4097, -12), value(4095, -12)),
        (value(3, -1), value(3, -1)), (0x3F800001, 0x3F800001), (0x3FFFFFFF, 0x3FFFFFFF),
        (0x3FFFFFFF, 0x3F800001), (0xBF800001, 0x3F7FFFFF),
    ]
    for exponent in (-126, -7, 0, 23, 127):
        cases.append((power(exponent), ONE))
        cases.append((power(exponent), power(-7)))
    return cases


def mul_random(rng, count):
    cases = []
    for n in range(count):
        kind = (0, 1, 1, 2, 3, 1, 2, 3, 4, 1)[n % 10]
        if kind == 0:
            a, b = random_bits(rng), random_bits(rng)
        elif kind == 1:
            a, b = random_bits(rng, 100, 154), random_bits(rng, 100, 154)
        elif kind == 2:
            a, b = mul_tie(rng)
        elif kind == 3:
            field = rng.randint(1, 254)
            other = rng.choice((1, 254)) - field + 127 + rng.randint(-2, 2)
            other = max(1, min(254, other))
            a = random_bits(rng, field, field)
            b = random_bits(rng, other, other)
        else:
            a = random_bits(rng)
            b = random_subnormal(rng) if rng.getrandbits(1) else bits(rng.getrandbits(1), 0, 0)
            if rng.getrandbits(1):
                a, b = b, a
        cases.append((a, b))
    return cases
