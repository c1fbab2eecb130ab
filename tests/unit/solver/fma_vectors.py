#!/usr/bin/env python3
"""Write FMA test vectors {a, b, c, expected} from the reference model."""
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import fp32  # noqa: E402

SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x3F800000, 0xBF800000,
    0x3F800001, 0x3FFFFFFF, 0x40000000, 0x7F7FFFFF, 0xFF7FFFFF,
    0x7F000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
    0x7F800001, 0xFFFFFFFF, 0x1F800000, 0x5F800000, 0x20000000,
    0x3EAAAAAB, 0x34000000, 0x33800000, 0x4B000000, 0x4B7FFFFF,
]


def pattern(sign, exp, frac):
    return fp32.pack(sign, exp, frac)


def rand_frac(rng):
    return rng.getrandbits(23)


def sparse_frac(rng):
    # a few set bits give exact ties and exact cancellations
    frac = 0
    for _ in range(rng.randint(0, 3)):
        frac |= 1 << rng.randrange(23)
    return frac


def value(rng, lo, hi, frac=rand_frac):
    return pattern(rng.getrandbits(1), rng.randint(lo, hi), frac(rng))


def near_product(rng, a, b):
    """An addend close to -a*b, so that most bits cancel."""
    p = fp32.mul(a, b)
    s, e, f = fp32.fields(p)
    if e in (0, 0xFF):
        return value(rng, 1, 254)
    delta = rng.randint(-4, 4)
    f2 = (f + delta) & 0x7FFFFF
    e2 = max(1, min(254, e + rng.choice((0, 0, 0, -1, 1))))
    sign = s ^ rng.choice((1, 1, 1, 0))
    return pattern(sign, e2, f2)


def generate(rng, count):
    out = []

    # special operands, every combination
    for a in SPECIALS:
        for b in SPECIALS:
            for c in SPECIALS:
                out.append((a, b, c))

    kinds = ["random", "normal", "cancel", "overflow", "underflow", "ties", "near"]
    while len(out) < count:
        kind = kinds[len(out) % len(kinds)]
        if kind == "random":
            a, b, c = (rng.getrandbits(32) for _ in range(3))
        elif kind == "normal":
            a = value(rng, 100, 154)
            b = value(rng, 100, 154)
            c = value(rng, 80, 180)
        elif kind == "cancel":
            a = value(rng, 90, 164)
            b = value(rng, 90, 164)
            c = near_product(rng, a, b)
        elif kind == "overflow":
            ea = rng.randint(120, 254)
            eb = max(1, min(254, 254 + 127 - ea + rng.randint(-3, 2)))
            a = value(rng, ea, ea)
            b = value(rng, eb, eb)
            c = rng.choice((value(rng, 250, 254), value(rng, 1, 254), 0))
        elif kind == "underflow":
            ea = rng.randint(1, 127)
            eb = max(1, min(254, 127 + 1 - ea + rng.randint(-2, 2)))
            a = value(rng, ea, ea)
            b = value(rng, eb, eb)
            c = rng.choice((value(rng, 1, 3), 0, 0x80000000, near_product(rng, a, b)))
        elif kind == "ties":
            a = value(rng, 110, 140, sparse_frac)
            b = value(rng, 110, 140, sparse_frac)
            c = value(rng, 90, 170, sparse_frac)
        else:
            # addend just beside the product's window edges
            a = value(rng, 60, 190)
            b = value(rng, 60, 190)
            _, ea, _ = fp32.fields(a)
            _, eb, _ = fp32.fields(b)
            ec = ea + eb - 127 + rng.randint(-52, 52)
            c = value(rng, max(1, min(254, ec)), max(1, min(254, ec)),
                      rng.choice((rand_frac, sparse_frac)))
        out.append((a, b, c))
    return out


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--count", type=int, default=250000)
    ap.add_argument("--seed", type=int, default=1)
    ap.add_argument("--corrupt", type=int, default=0,
                    help="flip the low result bit of this many vectors (to see the bench fail)")
    ap.add_argument("out")
    args = ap.parse_args()

    rng = random.Random(args.seed)
    vectors = generate(rng, args.count)
    with open(args.out, "w") as f:
        for n, (a, b, c) in enumerate(vectors):
            r = fp32.fma(a, b, c)
            if n < args.corrupt:
                r ^= 1
            f.write("%08X%08X%08X%08X\n" % (a, b, c, r))
    print("%d vectors written to %s" % (len(vectors), args.out))


if __name__ == "__main__":
    main()
