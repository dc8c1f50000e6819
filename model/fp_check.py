import argparse
import multiprocessing
import random
import struct

import hau_fp

TWO_TO_64 = float(2 ** 64)


def double_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


# OPERAND GENERATION
def random_fraction(rng):
    fraction = rng.getrandbits(23)
    choice = rng.randrange(4)
    if choice == 0:
        fraction &= ~((1 << rng.randrange(24)) - 1) & 0x7FFFFF
    elif choice == 1:
        fraction |= (1 << rng.randrange(24)) - 1
    return fraction


def random_normal(rng, exponent):
    exponent = min(254, max(1, exponent))
    return (rng.getrandbits(1) << 31) | (exponent << 23) | random_fraction(rng)


def random_pair(rng, operation):
    choice = rng.randrange(5)
    if choice == 0:
        exponent_a = rng.randint(1, 254)
        exponent_b = rng.randint(1, 254)
    elif choice == 1:
        exponent_a = rng.randint(1, 254)
        exponent_b = exponent_a + rng.randint(-3, 3)
    elif choice == 2:
        exponent_a = rng.randint(1, 254)
        exponent_b = exponent_a + rng.randint(-30, 30)
    elif operation == "add":
        exponent_a = rng.randint(1, 6)
        exponent_b = exponent_a + rng.randint(-2, 2)
    else:
        # products near the underflow and overflow thresholds
        exponent_a = rng.randint(1, 254)
        if rng.getrandbits(1):
            exponent_b = 126 + 1 - exponent_a + rng.randint(-2, 2)
        else:
            exponent_b = 127 + 254 - exponent_a + rng.randint(-2, 2)
    return random_normal(rng, exponent_a), random_normal(rng, exponent_b)


# REFERENCE BY DOUBLE ROUNDING
def reference(exact):
    """binary32 result of a double that holds the exact or 53-bit rounded value.

    Rounding to 53 bits and then to 24 bits equals one rounding to 24 bits,
    because 53 >= 2 * 24 + 2. A tiny value is scaled by 2^64 before it is
    rounded, so that it is rounded to 24 bits and not to a denormal.
    """
    if exact == 0.0:
        return 0
    if abs(exact) < 2.0 ** -100:
        scaled = hau_fp.from_float(exact * TWO_TO_64)
        if ((scaled >> 23) & 0xFF) < 1 + 64:
            return 0x80000000 if exact < 0 else 0
        return scaled - (64 << 23)
    return hau_fp.from_float(exact)


def check_add_mul(count, seed):
    rng = random.Random(seed)
    failures = []
    for _ in range(count):
        a, b = random_pair(rng, "add")
        expected = reference(double_of(a) + double_of(b))
        got = hau_fp.add(a, b)
        if got != expected:
            failures.append(("add", a, b, expected, got))

        a, b = random_pair(rng, "mul")
        expected = reference(double_of(a) * double_of(b))
        got = hau_fp.mul(a, b)
        if got != expected:
            failures.append(("mul", a, b, expected, got))
    return failures


# RECIPROCAL ACCURACY
def recip_error(w):
    """Error of recip(w) in ulp of the exact reciprocal, for 1 <= w < 2."""
    r, _ = hau_fp.recip(w)
    significand_w = (w & 0x7FFFFF) | 0x800000
    significand_r, exponent_r = hau_fp.significand(r)

    # 1/w lies in (0.5, 1], whose ulp is 2^-24, except w = 1 (ulp 2^-23).
    scaled_r = significand_r << (exponent_r + 24) if exponent_r + 24 >= 0 else 0
    difference = abs(scaled_r * significand_w - (1 << 47)) / significand_w
    return difference / 2 if significand_w == 0x800000 else difference


def _recip_chunk(bounds):
    start, stop = bounds
    worst = (0.0, None)
    for fraction in range(start, stop):
        w = (127 << 23) | fraction
        error = recip_error(w)
        if error > worst[0]:
            worst = (error, w)
    return worst


def recip_accuracy(fractions, processes=1):
    chunks = [(start, min(start + 65536, fractions)) for start in range(0, fractions, 65536)]
    if processes > 1:
        with multiprocessing.Pool(processes) as pool:
            results = pool.map(_recip_chunk, chunks)
    else:
        results = [_recip_chunk(chunk) for chunk in chunks]
    return max(results, key=lambda item: item[0])


def recip_sampled(per_entry, seed):
    rng = random.Random(seed)
    worst = (0.0, None)
    for index in range(128):
        for low in [0, 0xFFFF] + [rng.getrandbits(16) for _ in range(per_entry)]:
            w = (127 << 23) | (index << 16) | low
            error = recip_error(w)
            if error > worst[0]:
                worst = (error, w)
    return worst


def recip_scaling_failures(count, seed):
    """Inputs of other exponents whose reciprocal is not the scaled one of [1, 2)."""
    rng = random.Random(seed)
    failures = []
    for _ in range(count):
        fraction = rng.getrandbits(23)
        exponent = rng.randint(1, 251)
        r, _ = hau_fp.recip((exponent << 23) | fraction)
        r_one, _ = hau_fp.recip((127 << 23) | fraction)
        expected = r_one + ((127 - exponent) << 23)
        if r != expected:
            failures.append((exponent, fraction, r, expected))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exhaustive", action="store_true")
    parser.add_argument("--processes", type=int, default=4)
    arguments = parser.parse_args()

    failures = check_add_mul(arguments.vectors, arguments.seed)
    print(f"add and mul: {2 * arguments.vectors} random normal pairs, {len(failures)} mismatches")
    for operation, a, b, expected, got in failures[:10]:
        print(f"  {operation} {a:08x} {b:08x} expected {expected:08x} got {got:08x}")

    scaling = recip_scaling_failures(arguments.vectors // 10, arguments.seed)
    print(f"recip: {arguments.vectors // 10} random exponents 1 to 251, {len(scaling)} not scaled exactly")

    if arguments.exhaustive:
        error, w = recip_accuracy(1 << 23, arguments.processes)
        print(f"recip: all 2^23 fractions, max error {error:.4f} ulp at w = {w:08x}")
    else:
        error, w = recip_sampled(256, arguments.seed)
        print(f"recip: 128 table entries x 258 fractions, max error {error:.4f} ulp at w = {w:08x}")

    if failures or scaling:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
