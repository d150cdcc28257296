# FP unit test vectors

import random
import struct

import fp32

MIN_NORMAL = 0x00800000
MAX_NORMAL = 0x7F7FFFFF


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def special_values():
    """Operands of every class, both signs."""
    magnitudes = [
        0x00000000, 0x00000001, 0x00400000, 0x007FFFFF,
        MIN_NORMAL, MIN_NORMAL + 1, 0x00FFFFFF, 0x01000000,
        0x3F800000, 0x3F800001, 0x3FFFFFFF, 0x40000000, 0x3F000000,
        0x7F000000, 0x7F7FFFFE, MAX_NORMAL,
        0x7F800000, 0x7F800001, 0x7FC00000, 0x7FFFFFFF, 0x7FA00000,
        0x33800000, 0x34000000, 0x4B000000, 0x4B800000,
    ]
    return magnitudes + [value | 0x80000000 for value in magnitudes]


def random_float(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def significand_pair_near_two(rng):
    """Two significands whose product is just below 2, so it may round up to 2."""
    while True:
        first = rng.randint(1 << 23, (1 << 24) - 1)
        second = -(-((1 << 47) - (1 << 22) + rng.randint(-(1 << 22), 1 << 22)) // first)
        if (1 << 23) <= second < (1 << 24):
            return first, second


def mul_vectors(rng, count):
    specials = special_values()
    pairs = [(a, b) for a in specials for b in specials]

    # products near the bottom and the top of the exponent range
    for _ in range(count // 8):
        total = rng.choice([125, 126, 127, 128, 380, 381, 382, 383, 384])
        exponent_a = rng.randint(max(1, total - 254), min(254, total - 1))
        pairs.append((random_float(rng, exponent_a, exponent_a), pack(rng.getrandbits(1), total - exponent_a, rng.getrandbits(23))))

    # products that round up across a power of two
    for _ in range(count // 8):
        first, second = significand_pair_near_two(rng)
        total = rng.choice([126, 127, 128, 200, 380, 381])
        exponent_a = rng.randint(max(1, total - 254), min(254, total - 1))
        pairs.append((pack(rng.getrandbits(1), exponent_a, first - (1 << 23)),
                      pack(rng.getrandbits(1), total - exponent_a, second - (1 << 23))))

    # exact ties: 1.5 times a significand ending in 1 or in 10
    for _ in range(count // 8):
        fraction = (rng.getrandbits(21) << 2) | rng.choice([1, 2, 3])
        exponent_a = rng.randint(64, 190)
        pairs.append((pack(rng.getrandbits(1), exponent_a, fraction), pack(rng.getrandbits(1), rng.randint(64, 190), 1 << 22)))

    # uniform encodings and ordinary operands
    for _ in range(count // 4):
        pairs.append((rng.getrandbits(32), rng.getrandbits(32)))
    while len(pairs) < count + len(specials) ** 2:
        pairs.append((random_float(rng, 64, 190), random_float(rng, 64, 190)))
    return [(a, b, fp32.mul(a, b)) for a, b in pairs]


def add_vectors(rng, count):
    specials = special_values()
    pairs = [(a, b) for a in specials for b in specials]

    # cancellation: equal or neighbouring magnitudes of opposite sign
    for _ in range(count // 8):
        a = random_float(rng)
        b = (a ^ 0x80000000) + rng.choice([0, 0, 1, -1, 2, 1 << 23, -(1 << 23)])
        pairs.append((a, b & 0xFFFFFFFF))

    # ties: the smaller operand is half a unit or an odd multiple of it
    for _ in range(count // 8):
        exponent = rng.randint(26, 254)
        a = pack(rng.getrandbits(1), exponent, rng.getrandbits(23))
        b = pack(rng.getrandbits(1), exponent - rng.choice([24, 25, 23]), rng.choice([0, 1 << 22, 0x600000, rng.getrandbits(23)]))
        pairs.append((a, b))

    # results near 2^-126 and near overflow
    for _ in range(count // 8):
        if rng.getrandbits(1):
            a = random_float(rng, 1, 3)
            b = random_float(rng, 1, 3)
        else:
            a = random_float(rng, 252, 254) & 0x7FFFFFFF
            b = random_float(rng, 220, 254) & 0x7FFFFFFF
            sign = rng.getrandbits(1) << 31
            a |= sign
            b |= sign
        pairs.append((a, b))

    # uniform encodings and close exponents
    for _ in range(count // 4):
        pairs.append((rng.getrandbits(32), rng.getrandbits(32)))
    while len(pairs) < count + len(specials) ** 2:
        exponent = rng.randint(30, 220)
        pairs.append((random_float(rng, exponent, exponent), random_float(rng, exponent - 30, exponent + 30)))
    return [(a, b, fp32.add(a, b)) for a, b in pairs]


def recip_vectors(rng, count):
    inputs = list(special_values())

    # powers of two and fractions at the ends of the exponent range
    for exponent in range(1, 255):
        inputs.append(pack(0, exponent, 0))
        inputs.append(pack(1, exponent, 1))
        inputs.append(pack(0, exponent, 0x7FFFFF))
    for _ in range(count // 8):
        inputs.append(random_float(rng, 250, 254))

    # significands next to 1 and 2
    for offset in range(1, 1024):
        inputs.append(pack(rng.getrandbits(1), rng.randint(1, 254), offset))
        inputs.append(pack(rng.getrandbits(1), rng.randint(1, 254), 0x800000 - offset))

    while len(inputs) < count + len(special_values()):
        inputs.append(rng.getrandbits(32) if rng.getrandbits(2) == 0 else random_float(rng))
    return [(a, 0, fp32.recip(a)) for a in inputs]


def signed_51(value):
    return value - (1 << 51) if value >> 50 else value


def convert_vectors(rng, count):
    values = [0, 1, -1, 2, -2, (1 << 50) - 1, -(1 << 50), -(1 << 50) + 1]

    # exact limits and ties around 2^24 and above
    for power in range(22, 51):
        for offset in (-3, -2, -1, 0, 1, 2, 3):
            values.append((1 << power) + offset)
            values.append(-((1 << power) + offset))
        if power >= 25:
            step = 1 << (power - 24)
            base = rng.randint(1 << 23, (1 << 24) - 1) * step
            for extra in (step // 2, step // 2 + 1, step // 2 - 1, step // 2 + step):
                values.append(base + extra)
                values.append(-(base + extra))

    # every magnitude range
    while len(values) < count:
        bits = rng.randint(1, 51)
        value = rng.getrandbits(bits)
        if rng.getrandbits(1):
            value = -value
        values.append(max(-(1 << 50), min((1 << 50) - 1, value)))
    values = [value for value in values if -(1 << 50) <= value < (1 << 50)]
    return [(value & ((1 << 51) - 1), 0, fp32.from_int(value)) for value in values]


def lod_vectors(rng, count):
    nonnegative = [value for value in special_values() if value < 0x80000000]
    pairs = [(a, b) for a in nonnegative for b in nonnegative]

    # fractions around the rounding step of the LOD
    for _ in range(count // 4):
        exponent = rng.randint(1, 254)
        fraction = (rng.getrandbits(7) << 16) | rng.choice([0x7FFF, 0x8000, 0x8001, 0xFFFF, 0])
        value = pack(0, exponent, fraction)
        pairs.append((value, value - rng.randint(0, 3) if value > 3 else value))

    while len(pairs) < count + len(nonnegative) ** 2:
        pairs.append((rng.getrandbits(31), rng.getrandbits(31) if rng.getrandbits(1) else random_float(rng) & 0x7FFFFFFF))
    return [(a, b, fp32.lod(fp32.maximum(a, b))) for a, b in pairs]


GENERATORS = {
    "mul": mul_vectors,
    "add": add_vectors,
    "recip": recip_vectors,
    "convert": convert_vectors,
    "lod": lod_vectors,
}


def write_vectors(path, vectors):
    with open(path, "wb") as handle:
        for a, b, expected in vectors:
            handle.write(struct.pack("<QII", a, b, expected))


def recip_sweep(arguments):
    """Expected reciprocals of every significand at one exponent and sign."""
    base, start, stop = arguments
    return [fp32.recip(base | fraction) for fraction in range(start, stop)]
