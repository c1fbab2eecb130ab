#!/usr/bin/env python3
"""Write the coefficient output vectors: binary32 pairs and the expected Q2.14 word."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.fp32 import pack, q214_word, to_q214  # noqa: E402

PACKETS = 8


def special_values():
    values = [
        0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
        0x00000001, 0x807FFFFF, 0x3F800000, 0xBF800000, 0x40000000, 0xC0000000,
        0x3FFFFFFF, 0xBFFFFFFF, 0x7F7FFFFF, 0xFF7FFFFF,
    ]
    # exponents at the edges of the shifter, with ties and near-ties
    for exponent in (110, 111, 112, 113, 121, 122, 134, 135, 136, 137):
        for fraction in (0, 1, 0x400000, 0x400001, 0x3FFFFF, 0x7FFFFF, 0x200000, 0x600000):
            for sign in (0, 1):
                values.append(pack(sign, exponent, fraction))
    # just inside and outside the clamp
    for sign in (0, 1):
        for fraction in (0x7FFE00, 0x7FFF00, 0x7FFF80, 0x7FFFC0, 0x7FFFFF):
            values.append(pack(sign, 134, fraction))
    return values


def main():
    output = Path(sys.argv[1])
    rng = random.Random(1)
    values = special_values()
    while len(values) < PACKETS * 16 * 2:
        values.append(pack(rng.getrandbits(1), rng.randint(100, 140), rng.getrandbits(23)))
    rng.shuffle(values)
    lines = []
    for index in range(PACKETS * 16):
        re, im = values[2 * index], values[2 * index + 1]
        word = q214_word(to_q214(re), to_q214(im))
        lines.append(f"{re:08x}{im:08x}{word:08x}")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
