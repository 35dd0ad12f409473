#!/usr/bin/env python3
import sys
from fractions import Fraction

QNAN = 0x7FC00000
DEFAULT_SEED = 0x2545F491
MASK32 = 0xFFFFFFFF


def decode(bits, exponent_bits, fraction_bits):
    sign = bits >> (exponent_bits + fraction_bits)
    exponent = (bits >> fraction_bits) & ((1 << exponent_bits) - 1)
    fraction = bits & ((1 << fraction_bits) - 1)
    if exponent == 0:
        return ("zero", sign, Fraction(0))
    if exponent == (1 << exponent_bits) - 1:
        return ("nan", 0, None) if fraction else ("inf", sign, None)
    bias = (1 << (exponent_bits - 1)) - 1
    value = Fraction((1 << fraction_bits) + fraction, 1 << fraction_bits)
    value *= Fraction(2) ** (exponent - bias)
    return ("num", sign, -value if sign else value)


def bf16(bits):
    return decode(bits, 8, 7)


def fp32(bits):
    return decode(bits, 8, 23)


def multiply(a, b):
    ka, sa, va = bf16(a)
    kb, sb, vb = bf16(b)
    sign = sa ^ sb
    if "nan" in (ka, kb) or {ka, kb} == {"zero", "inf"}:
        return ("nan", 0, None)
    if "inf" in (ka, kb):
        return ("inf", sign, None)
    if "zero" in (ka, kb):
        return ("zero", sign, Fraction(0))
    return ("num", sign, va * vb)


def add_exact(x, y):
    kx, sx, vx = x
    ky, sy, vy = y
    if "nan" in (kx, ky):
        return ("nan", 0, None)
    if kx == "inf" and ky == "inf":
        return ("inf", sx, None) if sx == sy else ("nan", 0, None)
    if kx == "inf":
        return x
    if ky == "inf":
        return y
    if kx == "zero" and ky == "zero":
        return ("zero", sx & sy, Fraction(0))
    total = vx + vy
    if total == 0:
        return ("zero", 0, Fraction(0))
    return ("num", 1 if total < 0 else 0, total)


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** exponent > value:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    return exponent


def round_fp32(exact, random_bits=None):
    kind, sign, value = exact
    if kind == "nan":
        return QNAN
    if kind == "inf":
        return (sign << 31) | 0x7F800000
    if kind == "zero":
        return sign << 31
    magnitude = abs(value)
    exponent = floor_log2(magnitude)
    unit = Fraction(2) ** (exponent - 23)
    steps = magnitude // unit
    remainder = magnitude / unit - steps
    if random_bits is None:
        half = Fraction(1, 2)
        up = remainder > half or (remainder == half and steps % 2 == 1)
    else:
        window = int(remainder * (1 << 16))
        up = window + random_bits >= 1 << 16
    rounded = (steps + (1 if up else 0)) * unit
    if rounded >= Fraction(2) ** 128:
        return (sign << 31) | 0x7F800000
    if rounded < Fraction(2) ** -126:
        return sign << 31
    exponent = floor_log2(rounded)
    fraction = rounded / Fraction(2) ** exponent - 1
    fraction_bits = fraction * (1 << 23)
    assert fraction_bits.denominator == 1
    return (sign << 31) | ((exponent + 127) << 23) | int(fraction_bits)


def accumulate(bank, a, b, generator_low):
    return round_fp32(add_exact(fp32(bank), multiply(a, b)), generator_low)


def add_rne(x, y):
    return round_fp32(add_exact(fp32(x), fp32(y)))


def xorshift(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def seed_value(a, b):
    value = (a << 16) | b
    return value if value else DEFAULT_SEED


def is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF


def column_max(values):
    if any(is_nan(v) for v in values):
        return QNAN

    def order(v):
        kind, sign, value = fp32(v)
        if kind == "inf":
            return (Fraction(-1 if sign else 1) * Fraction(2) ** 200, 0)
        # -0 sorts below +0
        return (value, 0 if sign else 1)

    return max(values, key=order)


def column_sum(values):
    pairs = [add_rne(values[2 * r], values[2 * r + 1]) for r in range(4)]
    total = pairs[0]
    for pair in pairs[1:]:
        total = add_rne(total, pair)
    return total


def lane(seed, pairs):
    generator = seed_value(seed >> 16, seed & 0xFFFF)
    banks = [0, 0, 0]
    for k, (a, b) in enumerate(pairs):
        banks[k % 3] = accumulate(banks[k % 3], a, b, generator & 0xFFFF)
        generator = xorshift(generator)
    return add_rne(add_rne(banks[0], banks[1]), banks[2])


def evaluate(operation, values):
    if operation == "acc":
        return accumulate(values[0], values[1], values[2], values[3])
    if operation == "add":
        return add_rne(values[0], values[1])
    if operation == "step":
        return xorshift(values[0])
    if operation == "seed":
        return seed_value(values[0], values[1])
    if operation == "merge":
        return add_rne(add_rne(values[0], values[1]), values[2])
    if operation == "max":
        return column_max(values[:8])
    if operation == "sum":
        return column_sum(values[:8])
    if operation == "lane":
        operands = values[1:]
        return lane(values[0], list(zip(operands[0::2], operands[1::2])))
    raise ValueError("unknown operation " + operation)


def check(lines, name):
    checked = 0
    failed = 0
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words or words[0] not in (
            "acc", "add", "step", "seed", "merge", "max", "sum", "lane"
        ):
            continue
        values = [int(word, 16) for word in words[1:]]
        got = evaluate(words[0], values[:-1])
        checked += 1
        if got != values[-1]:
            failed += 1
            print(f"{name}:{number}: {line.strip()} -> exact {got:08x}")
    return checked, failed


def main():
    checked = 0
    failed = 0
    sources = sys.argv[1:] or ["-"]
    for source in sources:
        if source == "-":
            counts = check(sys.stdin.readlines(), "stdin")
        else:
            with open(source) as handle:
                counts = check(handle.readlines(), source)
        checked += counts[0]
        failed += counts[1]
    if checked == 0 or failed:
        print(f"EXACT FAIL {failed} of {checked}")
        sys.exit(1)
    print(f"EXACT PASS {checked}")


if __name__ == "__main__":
    main()
