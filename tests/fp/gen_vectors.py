# -----------------------------------------------------------------------------
# gen_vectors.py : FMA and adder vectors from the exact model
# -----------------------------------------------------------------------------

import argparse
import multiprocessing
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import fp32  # noqa: E402

# -----------------------------------------------------------------------------
# Operand classes
# -----------------------------------------------------------------------------

SPECIALS = [
    0x00000000, 0x80000000,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF,
    0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,
    0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF,
    0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x3F800001,
]


def pack(sign, field, fraction):
    return (sign << 31) | ((field & 0xFF) << 23) | (fraction & 0x7FFFFF)


def with_field(generator, field):
    return pack(generator.getrandbits(1), max(0, min(254, field)), generator.getrandbits(23))


def short_fraction(generator, bits):
    """Fraction whose set bits sit in the top few positions, for exact ties."""
    return generator.getrandbits(bits) << (23 - bits)


def operand(generator):
    kind = generator.randrange(10)
    if kind == 0:
        return generator.choice(SPECIALS)
    if kind == 1:
        return pack(generator.getrandbits(1), 0, generator.getrandbits(23))
    if kind == 2:
        return with_field(generator, generator.randrange(240, 255))
    if kind == 3:
        return with_field(generator, generator.randrange(1, 20))
    if kind == 4:
        return with_field(generator, generator.randrange(110, 145))
    if kind == 5:
        return pack(generator.getrandbits(1), generator.randrange(1, 255), short_fraction(generator, 4))
    return generator.getrandbits(32)


# -----------------------------------------------------------------------------
# FMA cases
# -----------------------------------------------------------------------------

def fma_case(generator):
    kind = generator.randrange(12)
    a = operand(generator)
    b = operand(generator)
    c = operand(generator)

    if kind == 0:
        # Addend near the product, every relative exponent
        field = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + generator.randrange(-80, 81)
        c = with_field(generator, field)
    elif kind == 1:
        # Cancellation against the rounded product
        product = fp32.mul32(a, b)
        if not (fp32.is_nan(product) or fp32.is_inf(product)):
            c = (product ^ 0x80000000) + generator.randrange(-3, 4)
            c &= 0xFFFFFFFF
    elif kind == 2:
        # Exact ties: two short odd significands give products of up to 25 bits
        x = generator.randrange(1 << 12, 1 << 13) | 1
        y = generator.randrange(1 << 11, 1 << 12) | 1
        a = pack(generator.getrandbits(1), generator.randrange(100, 160), (x << 11) & 0x7FFFFF)
        b = pack(generator.getrandbits(1), generator.randrange(100, 160), (y << 12) & 0x7FFFFF)
        c = generator.choice([0x00000000, 0x80000000, operand(generator)])
    elif kind == 3:
        # Results around the subnormal range
        a = with_field(generator, generator.randrange(1, 80))
        b = with_field(generator, generator.randrange(20, 127))
        c = generator.choice([0x00000000, 0x80000000, pack(generator.getrandbits(1), 0, generator.getrandbits(23)),
                              with_field(generator, generator.randrange(1, 4))])
    elif kind == 4:
        # Products near overflow
        a = with_field(generator, generator.randrange(190, 255))
        b = with_field(generator, generator.randrange(60, 130))
        c = generator.choice([operand(generator), with_field(generator, generator.randrange(240, 255))])
    elif kind == 5:
        # Operation mapping of add and multiply
        if generator.getrandbits(1):
            b = fp32.ONE
        else:
            c = fp32.NEGATIVE_ZERO
    elif kind == 6:
        # Subnormal times large
        a = pack(generator.getrandbits(1), 0, generator.getrandbits(generator.randrange(1, 24)))
        b = with_field(generator, generator.randrange(120, 255))
        c = with_field(generator, generator.randrange(1, 130))
    elif kind == 7:
        # Zeros of both signs
        a = generator.choice([0x00000000, 0x80000000, a])
        b = generator.choice([0x00000000, 0x80000000, b])
        c = generator.choice([0x00000000, 0x80000000])

    return a, b, c, fp32.fma32(a, b, c)


# -----------------------------------------------------------------------------
# Adder cases
# -----------------------------------------------------------------------------

def add_case(generator):
    kind = generator.randrange(10)
    a = operand(generator)
    b = operand(generator)

    if kind == 0:
        # Close exponents
        b = with_field(generator, ((a >> 23) & 0xFF) + generator.randrange(-30, 31))
    elif kind == 1:
        # Cancellation
        b = ((a ^ 0x80000000) + generator.randrange(-4, 5)) & 0xFFFFFFFF
    elif kind == 2:
        # Exact ties: the smaller operand is half an ulp of the larger one
        field = generator.randrange(25, 255)
        a = pack(generator.getrandbits(1), field, generator.getrandbits(23))
        b = pack(generator.getrandbits(1), field - 24 - generator.randrange(0, 2), short_fraction(generator, 2))
    elif kind == 3:
        # Subnormal operands and results
        a = pack(generator.getrandbits(1), generator.randrange(0, 3), generator.getrandbits(23))
        b = pack(generator.getrandbits(1), generator.randrange(0, 3), generator.getrandbits(23))
    elif kind == 4:
        # Near overflow
        a = with_field(generator, generator.randrange(250, 255))
        b = with_field(generator, generator.randrange(200, 255))
    elif kind == 5:
        # Zeros of both signs
        a = generator.choice([0x00000000, 0x80000000, a])
        b = generator.choice([0x00000000, 0x80000000])

    if generator.getrandbits(1):
        a, b = b, a
    return a, b, fp32.add32(a, b)


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def fma_block(seed_and_count):
    seed, count = seed_and_count
    generator = random.Random(seed)
    return [fma_case(generator) for _ in range(count)]


def add_block(seed_and_count):
    seed, count = seed_and_count
    generator = random.Random(seed)
    return [add_case(generator) for _ in range(count)]


def blocks(seed, count, size=10000):
    return [(seed * 1000 + index, min(size, count - start)) for index, start in enumerate(range(0, count, size))]


def write(path, entries):
    with open(path, "w") as handle:
        handle.write("// generated by tests/fp/gen_vectors.py, do not edit\n")
        handle.write(f"{len(entries):x}\n")
        for entry in entries:
            handle.write("".join(f"{word:08x}" for word in entry) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--fma", type=int, default=250000)
    parser.add_argument("--add", type=int, default=250000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    with multiprocessing.Pool(arguments.jobs) as pool:
        fma = [case for block in pool.map(fma_block, blocks(arguments.seed, arguments.fma)) for case in block]
        add = [case for block in pool.map(add_block, blocks(arguments.seed + 1, arguments.add)) for case in block]

    write(os.path.join(arguments.out, "fma_vectors.hex"), fma)
    write(os.path.join(arguments.out, "add_vectors.hex"), add)
    print(f"{len(fma)} fma vectors, {len(add)} add vectors")


if __name__ == "__main__":
    main()
