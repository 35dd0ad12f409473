#!/usr/bin/env python3

import os
import random
import sys
from fractions import Fraction

SEED_DEFAULT = 0x2545F491
QNAN = 0x7FC00000
MASK32 = 0xFFFFFFFF


# values: ("nan",), ("inf", sign), ("zero", sign), ("num", Fraction)

def decode(bits, exponent_bits, fraction_bits):
    sign = bits >> (exponent_bits + fraction_bits) & 1
    exponent = bits >> fraction_bits & ((1 << exponent_bits) - 1)
    fraction = bits & ((1 << fraction_bits) - 1)
    if exponent == (1 << exponent_bits) - 1:
        return ("nan",) if fraction else ("inf", sign)
    if exponent == 0:
        return ("zero", sign)
    bias = (1 << (exponent_bits - 1)) - 1
    value = (1 + Fraction(fraction, 1 << fraction_bits)) * Fraction(2) ** (exponent - bias)
    return ("num", -value if sign else value)


def fp32(bits):
    return decode(bits, 8, 23)


def bf16(bits):
    return decode(bits, 8, 7)


def sign_of(value):
    if value[0] == "num":
        return 1 if value[1] < 0 else 0
    return value[1]


def multiply(a, b):
    x = bf16(a)
    y = bf16(b)
    sign = (a >> 15) ^ (b >> 15)
    if x[0] == "nan" or y[0] == "nan":
        return ("nan",)
    if (x[0] == "zero" and y[0] == "inf") or (x[0] == "inf" and y[0] == "zero"):
        return ("nan",)
    if x[0] == "inf" or y[0] == "inf":
        return ("inf", sign)
    if x[0] == "zero" or y[0] == "zero":
        return ("zero", sign)
    return ("num", x[1] * y[1])


def floor_log2(m):
    e = m.numerator.bit_length() - m.denominator.bit_length()
    while Fraction(2) ** e > m:
        e -= 1
    while Fraction(2) ** (e + 1) <= m:
        e += 1
    return e


def encode(sign, magnitude):
    e = floor_log2(magnitude)
    fraction = (magnitude / Fraction(2) ** e - 1) * (1 << 23)
    assert fraction.denominator == 1
    return sign << 31 | (e + 127) << 23 | int(fraction)


def round_sum(total, random16, nearest):
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    e = floor_log2(magnitude)
    ulp = Fraction(2) ** (e - 23)
    units = magnitude // ulp
    truncated = units * ulp
    rest = (magnitude - truncated) / ulp
    if nearest:
        up = rest > Fraction(1, 2) or (rest == Fraction(1, 2) and units % 2 == 1)
    else:
        window = int(rest * (1 << 16))
        up = window + random16 >= 1 << 16
    rounded = truncated + ulp if up else truncated
    if rounded >= Fraction(2) ** 128:
        return sign << 31 | 0xFF << 23
    if rounded < Fraction(2) ** -126:
        return sign << 31
    return encode(sign, rounded)


def window_of(x, y):
    """The 16 bits below the cut of the exact sum of two finite values."""
    total = (x[1] if x[0] == "num" else 0) + (y[1] if y[0] == "num" else 0)
    if total == 0:
        return 0
    magnitude = abs(total)
    ulp = Fraction(2) ** (floor_log2(magnitude) - 23)
    return int((magnitude - magnitude // ulp * ulp) / ulp * (1 << 16))


def add(x, y, random16, nearest):
    if x[0] == "nan" or y[0] == "nan":
        return QNAN
    if x[0] == "inf" and y[0] == "inf" and x[1] != y[1]:
        return QNAN
    if x[0] == "inf":
        return x[1] << 31 | 0xFF << 23
    if y[0] == "inf":
        return y[1] << 31 | 0xFF << 23
    if x[0] == "zero" and y[0] == "zero":
        return (x[1] & y[1]) << 31
    total = (x[1] if x[0] == "num" else 0) + (y[1] if y[0] == "num" else 0)
    if total == 0:
        return 0
    return round_sum(total, random16, nearest)


def xorshift(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


# accumulate adder vectors

def product_port(a, b, rng):
    """Y port fields of the product as the multiplier presents them."""
    p = multiply(a, b)
    garbage_exponent = rng.randrange(1 << 10)
    garbage_fraction = rng.randrange(1 << 15) << 8
    if p[0] == "nan":
        return p, (rng.randrange(2), garbage_exponent, garbage_fraction, 0, 0, 1)
    if p[0] == "inf":
        return p, (p[1], garbage_exponent, garbage_fraction, 0, 1, 0)
    if p[0] == "zero":
        return p, (p[1], garbage_exponent, garbage_fraction, 1, 0, 0)
    magnitude = abs(p[1])
    e = floor_log2(magnitude)
    fraction = (magnitude / Fraction(2) ** e - 1) * (1 << 23)
    assert fraction.denominator == 1 and int(fraction) & 0xFF == 0
    return p, (sign_of(p), (e + 127) & 0x3FF, int(fraction), 0, 0, 0)


def fp32_port(bits):
    exponent = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    return (bits >> 31, exponent, fraction, int(exponent == 0),
            int(exponent == 0xFF and fraction == 0), int(exponent == 0xFF and fraction != 0))


def adder_word(nearest, x, port, random16, expected, passing=0, pass_value=0):
    y_sign, y_exponent, y_fraction, y_zero, y_inf, y_nan = port
    word = nearest
    for value, width in ((x, 32), (y_sign, 1), (y_exponent, 10), (y_fraction, 23), (y_zero, 1),
                         (y_inf, 1), (y_nan, 1), (random16, 16), (passing, 1), (pass_value, 32),
                         (expected, 32)):
        word = word << width | value
    return "%040x" % word


def bf16_of(value):
    """BF16 bits of a power of two or small exact value."""
    sign = 1 if value < 0 else 0
    magnitude = abs(Fraction(value))
    e = floor_log2(magnitude)
    fraction = (magnitude / Fraction(2) ** e - 1) * 128
    assert fraction.denominator == 1
    return sign << 15 | (e + 127) << 7 | int(fraction)


def fp32_of(value):
    value = Fraction(value)
    return encode(1 if value < 0 else 0, abs(value))


def random_bf16(rng, low, high):
    return rng.randrange(2) << 15 | rng.randrange(low, high + 1) << 7 | rng.randrange(128)


def random_fp32(rng, low, high):
    return rng.randrange(2) << 31 | rng.randrange(low, high + 1) << 23 | rng.randrange(1 << 23)


def adder_vectors(rng):
    lines = []
    checks = []

    def stochastic(x, a, b, random16, note):
        p, port = product_port(a, b, rng)
        expected = add(fp32(x), p, random16, False)
        lines.append(adder_word(0, x, port, random16, expected))
        checks.append((note, expected))

    def nearest(x, y, note):
        expected = add(fp32(x), fp32(y), 0, True)
        lines.append(adder_word(1, x, fp32_port(y), rng.randrange(1 << 16), expected))
        checks.append((note, expected))

    one = fp32_of(1)
    tiny = Fraction(2) ** -30

    # cancellation that needs the sticky borrow
    stochastic(one, bf16_of(tiny), bf16_of(-tiny), 0x0000, "1 - 2^-60, g=0")
    stochastic(one, bf16_of(tiny), bf16_of(-tiny), 0x0001, "1 - 2^-60, g=1")
    stochastic(one, bf16_of(-tiny), bf16_of(tiny), 0xFFFF, "1 - 2^-60, g=ffff")

    # flush decided after rounding
    small = Fraction(2) ** -80
    stochastic(fp32_of(Fraction(2) ** -126), bf16_of(small), bf16_of(-small), 0x8000, "2^-126 - 2^-160, g=8000")
    stochastic(fp32_of(Fraction(2) ** -126), bf16_of(small), bf16_of(-small), 0x0000, "2^-126 - 2^-160, g=0")
    stochastic(fp32_of(-Fraction(2) ** -126), bf16_of(small), bf16_of(small), 0x0000, "-2^-126 + 2^-160, g=0")

    # stochastic carry and no carry: window 0x8000 against g
    half = Fraction(2) ** -24
    stochastic(one, bf16_of(Fraction(2) ** -12), bf16_of(Fraction(2) ** -12), 0x7FFF, "1 + 2^-24, g=7fff")
    stochastic(one, bf16_of(Fraction(2) ** -12), bf16_of(Fraction(2) ** -12), 0x8000, "1 + 2^-24, g=8000")
    assert half == Fraction(2) ** -24

    # overflow
    largest = 0x7F7FFFFF
    stochastic(largest, bf16_of(Fraction(2) ** 64), bf16_of(Fraction(2) ** 39), 0x8000, "max + 2^103, g=8000")
    stochastic(largest, bf16_of(Fraction(2) ** 64), bf16_of(Fraction(2) ** 39), 0x7FFF, "max + 2^103, g=7fff")
    stochastic(largest, bf16_of(Fraction(2) ** 64), bf16_of(Fraction(2) ** 64), 0x0000, "max + 2^128")
    stochastic(0, bf16_of(Fraction(2) ** 100), bf16_of(Fraction(2) ** 100), 0x0000, "0 + 2^200")
    stochastic(0, bf16_of(Fraction(2) ** -100), bf16_of(-Fraction(2) ** -100), 0x0000, "0 - 2^-200")
    nearest(largest, fp32_of(Fraction(2) ** 103), "rne max + half ulp")
    nearest(largest, fp32_of(Fraction(2) ** 102), "rne max + quarter ulp")

    # rounding that carries into the exponent
    below_two = 0x3FFFFFFF
    stochastic(below_two, bf16_of(Fraction(2) ** -13), bf16_of(Fraction(2) ** -13), 0xFFFF, "2 - 2^-23 + 2^-26, g=ffff")
    stochastic(below_two, bf16_of(Fraction(2) ** -13), bf16_of(Fraction(2) ** -13), 0x0000, "2 - 2^-23 + 2^-26, g=0")
    stochastic(below_two | 0x80000000, bf16_of(Fraction(2) ** -13), bf16_of(-Fraction(2) ** -13), 0xE000, "-2 + 2^-23 - 2^-26, g=e000")
    stochastic(0x00FFFFFF, bf16_of(Fraction(2) ** -75), bf16_of(Fraction(2) ** -75), 0xFFFF, "2^-125 - 2^-149 + 2^-150, g=ffff")
    nearest(below_two, fp32_of(Fraction(2) ** -23), "rne 2 - 2^-23 + half ulp")
    nearest(0x7F7FFFFE, fp32_of(Fraction(2) ** 103), "rne max - ulp + half ulp")

    # special values
    nan_bf16 = 0x7FC1
    inf_bf16 = 0x7F80
    stochastic(one, nan_bf16, bf16_of(1), 0, "1 + nan")
    stochastic(0x7FC00001, bf16_of(1), bf16_of(1), 0, "nan + 1")
    stochastic(0x7F800000, inf_bf16 | 0x8000, bf16_of(1), 0, "inf - inf")
    stochastic(0xFF800000, bf16_of(3), bf16_of(5), 0, "-inf + 15")
    stochastic(one, inf_bf16, bf16_of(-2), 0, "1 + -inf")
    stochastic(one, inf_bf16, 0x0000, 0, "1 + inf x 0")
    stochastic(one, 0x8000, inf_bf16, 0, "1 + -0 x inf")
    stochastic(0x80000000, 0x8000, bf16_of(1), 0, "-0 + -0")
    stochastic(0x80000000, 0x0000, bf16_of(1), 0, "-0 + +0")
    stochastic(0x00000000, 0x8000, bf16_of(1), 0, "+0 + -0")
    stochastic(0x80000000, bf16_of(-3), bf16_of(5), 0, "-0 + -15")
    stochastic(0x80000000, 0x0001, bf16_of(5), 0, "-0 + subnormal x 5")
    stochastic(0x00400000, bf16_of(3), bf16_of(5), 0, "subnormal + 15")
    stochastic(fp32_of(15), bf16_of(-3), bf16_of(5), 0xFFFF, "15 - 15")
    stochastic(fp32_of(-15), bf16_of(-3), bf16_of(-5), 0xFFFF, "-15 + 15")
    nearest(fp32_of(7), fp32_of(-7), "rne 7 - 7")
    nearest(0x80000000, 0x80000000, "rne -0 + -0")
    nearest(0x7FC00000, 0x7F800000, "rne nan + inf")
    nearest(0x00000001, 0x80000001, "rne subnormals")

    # random: products against accumulators of nearby magnitude
    for _ in range(6000):
        a = random_bf16(rng, 100, 154)
        b = random_bf16(rng, 100, 154)
        p = multiply(a, b)
        e = floor_log2(abs(p[1])) + 127
        x = random_fp32(rng, max(1, e - 45), min(254, e + 45))
        stochastic(x, a, b, rng.randrange(1 << 16), "random near")

    # random: close exponents, heavy cancellation
    for _ in range(3000):
        a = random_bf16(rng, 120, 134)
        b = random_bf16(rng, 120, 134)
        p = multiply(a, b)
        magnitude = abs(p[1])
        bits = fp32_of(-p[1])
        x = bits ^ rng.randrange(1 << rng.randrange(1, 24))
        if rng.randrange(4) == 0:
            x = (bits & 0x80000000) | (((bits >> 23 & 0xFF) + rng.choice((-1, 1))) << 23) | rng.randrange(1 << 23)
        assert magnitude > 0
        stochastic(x, a, b, rng.choice((0, 0xFFFF, rng.randrange(1 << 16))), "random cancel")

    # random: generator values on either side of the carry, at every distance
    for _ in range(4000):
        a = random_bf16(rng, 110, 144)
        b = random_bf16(rng, 110, 144)
        p = multiply(a, b)
        e = floor_log2(abs(p[1])) + 127
        x = random_fp32(rng, max(1, e - 45), min(254, e + 45))
        if rng.randrange(2):
            x = x & 0x7FFFFFFF | (sign_of(p) ^ 1) << 31
        window = window_of(fp32(x), p)
        random16 = (0x10000 - window - rng.randrange(2)) & 0xFFFF if window else 0xFFFF
        stochastic(x, a, b, random16, "random carry edge")

    # random: wide ranges, edges of the exponent range
    for _ in range(3000):
        a = random_bf16(rng, 0, 255)
        b = random_bf16(rng, 0, 255)
        x = random_fp32(rng, 0, 255)
        stochastic(x, a, b, rng.randrange(1 << 16), "random wide")
    for _ in range(2000):
        a = random_bf16(rng, 1, 40)
        b = random_bf16(rng, 60, 100)
        x = random_fp32(rng, 0, 8)
        stochastic(x, a, b, rng.randrange(1 << 16), "random tiny")

    # random nearest even
    for _ in range(4000):
        x = random_fp32(rng, 100, 154)
        e = x >> 23 & 0xFF
        y = random_fp32(rng, max(0, e - 30), min(255, e + 30))
        if rng.randrange(3) == 0:
            y = (x ^ 0x80000000) ^ rng.randrange(1 << rng.randrange(1, 24))
        nearest(x, y, "random nearest")
    for _ in range(2000):
        nearest(random_fp32(rng, 0, 255), random_fp32(rng, 0, 255), "random nearest wide")

    # pass-through of a seed
    for value in (0x12345678, 0xFFFFFFFF, 0x00000001, 0x80000000):
        lines.append(adder_word(0, 0, (0, 0, 0, 1, 0, 0), 0, value, 1, value))
        checks.append(("pass", value))
    return lines, checks


def rne_vectors(rng):
    lines = []
    pairs = [(0x3F800000, 0x33800000), (0x3F800000, 0x33800001), (0x3F800001, 0x33800000),
             (0x7F7FFFFF, 0x73800000), (0x7F7FFFFF, 0x73000000), (0x00800000, 0x80800000),
             (0x00800001, 0x80800000), (0x01000000, 0x80FFFFFF), (0x80000000, 0x80000000),
             (0x00000000, 0x80000000), (0x7FC00000, 0x3F800000), (0x7F800000, 0xFF800000),
             (0xFF800000, 0x3F800000), (0x00400000, 0x3F800000), (0x3F800000, 0xB3000001),
             (0x3F800000, 0xBF7FFFFF), (0x4B000000, 0xBF800001)]
    for _ in range(6000):
        x = random_fp32(rng, 90, 164)
        e = x >> 23 & 0xFF
        y = random_fp32(rng, max(0, e - 30), min(255, e + 30))
        if rng.randrange(3) == 0:
            y = (x ^ 0x80000000) ^ rng.randrange(1 << rng.randrange(1, 24))
        pairs.append((x, y))
    for _ in range(3000):
        pairs.append((random_fp32(rng, 0, 255), random_fp32(rng, 0, 255)))
    for _ in range(1000):
        pairs.append((random_fp32(rng, 0, 6), random_fp32(rng, 0, 6)))
        pairs.append((random_fp32(rng, 250, 254), random_fp32(rng, 248, 254)))
    for x, y in pairs:
        lines.append("%024x" % (x << 64 | y << 32 | add(fp32(x), fp32(y), 0, True)))
    return lines


# lane scenarios

CTL_VALID = 1 << 0
CTL_SEED = 1 << 1
CTL_FIRST = 1 << 2
CTL_LAST = 1 << 3
CTL_FRESH = 1 << 4
CTL_BANK = 5

LATENCY = 12


class Lane:
    """Stream-order model of one lane, and the stimulus that drives it."""

    def __init__(self):
        self.generator = SEED_DEFAULT
        self.banks = [None, None, None]
        self.k = 0
        self.stimulus = []
        self.expected = []
        self.results = []

    def idle(self, cycles=1, reset=False):
        for _ in range(cycles):
            self.stimulus.append((0 if reset else 1, 0, 0, 0))
        if reset:
            self.generator = SEED_DEFAULT

    def seed(self, value):
        self.stimulus.append((1, CTL_VALID | CTL_SEED, value >> 16, value & 0xFFFF))
        self.generator = value if value else SEED_DEFAULT

    def operand(self, a, b, first=False, last=False):
        if first:
            self.k = 0
            self.banks = [0, 0, 0]
        bank = self.k % 3
        fresh = self.k < 3
        ctl = CTL_VALID | bank << CTL_BANK
        ctl |= CTL_FIRST if first else 0
        ctl |= CTL_LAST if last else 0
        ctl |= CTL_FRESH if fresh else 0
        accumulator = fp32(0 if fresh else self.banks[bank])
        self.banks[bank] = add(accumulator, multiply(a, b), self.generator & 0xFFFF, False)
        self.generator = xorshift(self.generator)
        self.k += 1
        self.stimulus.append((1, ctl, a, b))
        if last:
            merged = add(fp32(self.banks[0]), fp32(self.banks[1]), 0, True)
            merged = add(fp32(merged), fp32(self.banks[2]), 0, True)
            self.expected.append((len(self.stimulus) - 1 + LATENCY, merged))
            self.results.append(merged)
            self.idle(6)

    def product(self, pairs):
        for index, (a, b) in enumerate(pairs):
            self.operand(a, b, first=index == 0, last=index == len(pairs) - 1)


def lane_scenario(rng):
    lane = Lane()
    lane.idle(4, reset=True)
    lane.idle(2)
    notes = []

    one = bf16_of(1)
    quarter_ulp = bf16_of(Fraction(2) ** -12)

    # merge order: RNE(RNE(b0 + b1) + b2)
    lane.product([(one, one), (quarter_ulp, quarter_ulp), (quarter_ulp, quarter_ulp)])
    notes.append(("merge order 1 + 2^-24 + 2^-24", lane.results[-1]))
    assert lane.results[-1] == 0x3F800000
    lane.product([(quarter_ulp, quarter_ulp), (quarter_ulp, quarter_ulp), (one, one)])
    notes.append(("merge order 2^-24 + 2^-24 + 1", lane.results[-1]))
    assert lane.results[-1] == 0x3F800001

    # short products
    lane.product([(bf16_of(3), bf16_of(5))])
    notes.append(("k=1", lane.results[-1]))
    lane.product([(bf16_of(-3), bf16_of(5)), (bf16_of(1), bf16_of(2))])
    notes.append(("k=2", lane.results[-1]))
    lane.product([(0x8000, one)])
    notes.append(("k=1 -0", lane.results[-1]))

    # sticky borrow at operand 3, generator set by a seed in the middle
    tiny = bf16_of(Fraction(2) ** -30)
    for g in (0x00010000, 0x00010001):
        lane.operand(one, one, first=True)
        lane.operand(0, one)
        lane.operand(0, one)
        lane.seed(g)
        lane.operand(tiny, tiny | 0x8000, last=True)
        notes.append(("1 - 2^-60 with g=%08x" % g, lane.results[-1]))

    # flush after rounding at operand 3
    for g in (0x00008000, 0x00010000):
        lane.operand(bf16_of(Fraction(2) ** -63), bf16_of(Fraction(2) ** -63), first=True)
        lane.operand(0, one)
        lane.operand(0, one)
        lane.seed(g)
        lane.operand(bf16_of(Fraction(2) ** -80), bf16_of(-Fraction(2) ** -80), last=True)
        notes.append(("2^-126 - 2^-160 g=%08x" % g, lane.results[-1]))

    # zero seed takes the default
    lane.seed(0)
    lane.product([(bf16_of(1.5), random_bf16(rng, 120, 130)) for _ in range(7)])
    notes.append(("zero seed", lane.results[-1]))

    # a first operand restarts an open product
    lane.operand(bf16_of(100), bf16_of(100), first=True)
    lane.operand(bf16_of(100), bf16_of(100))
    lane.operand(bf16_of(100), bf16_of(100))
    lane.operand(bf16_of(100), bf16_of(100))
    lane.product([(bf16_of(2), bf16_of(3)), (bf16_of(2), bf16_of(3))])
    notes.append(("restart", lane.results[-1]))

    # specials inside products
    lane.product([(one, one), (0x7F80, one), (one, one), (0xFF80, one)])
    notes.append(("inf - inf", lane.results[-1]))
    lane.product([(one, one), (0x7F80, one), (one, one), (one, one)])
    notes.append(("inf", lane.results[-1]))

    # seeds back to back and between operands
    lane.seed(0x0BADF00D)
    lane.seed(0x13579BDF)
    lane.operand(bf16_of(1), bf16_of(1), first=True)
    lane.seed(0x2468ACE0)
    lane.operand(bf16_of(1), bf16_of(1))
    lane.seed(0x00000000)
    lane.operand(bf16_of(1), bf16_of(1))
    lane.seed(0xFFFF0001)
    for _ in range(6):
        lane.operand(random_bf16(rng, 120, 134), random_bf16(rng, 120, 134))
        lane.seed(rng.randrange(1 << 32))
    lane.operand(random_bf16(rng, 120, 134), random_bf16(rng, 120, 134), last=True)
    notes.append(("seeds between operands", lane.results[-1]))

    # single products over every exponent: the multiplier alone
    for _ in range(150):
        lane.product([(rng.randrange(1 << 16), rng.randrange(1 << 16))])
    for a, b in ((0x7FC0, 0), (0x7F80, 0x8000), (0x0001, 0x7F80), (0x0040, 0x4000), (0x7F7F, 0x7F7F),
                 (0x0080, 0x0080), (0xFF7F, 0x7F7F), (0x8080, 0x3F80)):
        lane.product([(a, b)])
    # significands at the edges of the two partial products
    for a in (0x3F80, 0x3FFF, 0xBFD5, 0x3FAA):
        for b in (0x3F80, 0x3F8F, 0x3FF0, 0xBFFF, 0x3F88, 0x3FF7):
            lane.product([(a, b)])
    for _ in range(20):
        lane.product([(random_bf16(rng, 0, 255), random_bf16(rng, 0, 255)) for _ in range(5)])

    # random products with gaps, seeds and back-to-back lasts
    for _ in range(60):
        if rng.randrange(4) == 0:
            lane.seed(rng.randrange(1 << 32))
        k = rng.choice((1, 2, 3, 4, 5, 7, 12, 40))
        pairs = []
        for _ in range(k):
            pairs.append((random_bf16(rng, 110, 144), random_bf16(rng, 110, 144)))
        for index, (a, b) in enumerate(pairs):
            lane.operand(a, b, first=index == 0, last=index == k - 1)
            if rng.randrange(6) == 0 and index != k - 1:
                lane.idle(rng.randrange(1, 4))
                if rng.randrange(3) == 0:
                    lane.seed(rng.randrange(1 << 32))
        if rng.randrange(3) == 0:
            lane.idle(rng.randrange(1, 5))

    # reset sets the generator back to its default
    lane.idle(8)
    lane.idle(3, reset=True)
    lane.idle(1)
    lane.product([(random_bf16(rng, 120, 130), random_bf16(rng, 120, 130)) for _ in range(8)])
    notes.append(("after reset", lane.results[-1]))
    lane.idle(20)
    return lane, notes


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/unit"
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(20260101)
    lines, checks = adder_vectors(rng)
    with open(folder + "/adder.hex", "w") as out:
        out.write("%040x\n" % len(lines))
        out.write("\n".join(lines) + "\n")
    rne_lines = rne_vectors(rng)
    with open(folder + "/rne.hex", "w") as out:
        out.write("%024x\n" % len(rne_lines))
        out.write("\n".join(rne_lines) + "\n")
    lane, notes = lane_scenario(rng)
    with open(folder + "/lane_stimulus.hex", "w") as out:
        out.write("%011x\n" % len(lane.stimulus))
        for reset_n, ctl, a, b in lane.stimulus:
            out.write("%011x\n" % (reset_n << 42 | ctl << 32 | a << 16 | b))
    with open(folder + "/lane_expected.hex", "w") as out:
        out.write("%016x\n" % len(lane.expected))
        for cycle, value in lane.expected:
            out.write("%016x\n" % (cycle << 32 | value))
    for note, value in checks[:40] + notes:
        print("%-34s %08x" % (note, value))
    print("%d adder vectors, %d lane cycles, %d merges" % (len(lines), len(lane.stimulus), len(lane.expected)))


if __name__ == "__main__":
    main()
