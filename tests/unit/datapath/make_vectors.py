#!/usr/bin/env python3
"""Write the vectors of the datapath unit testbenches from the reference model.

make_vectors.py OUTDIR writes basis.hex, lane.hex and int2float.hex.
"""
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import fp32  # noqa: E402
import wheatear_model as wm  # noqa: E402

MASK40 = (1 << 40) - 1
EDGES = (0, 1, -1, 2, -2, 32767, -32768, 32766, -32767, 16384, -16384, 23170, -23170, 23171)


def basis_vectors(rng):
    """Lines {in, b3, b5, b7}, 4 x 32 bits."""
    samples = [(i, q) for i in EDGES for q in EDGES]
    samples += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(1500)]
    # moderate amplitudes, where the orders do not saturate
    samples += [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(500)]
    lines = []
    for i, q in samples:
        out = wm.basis_sample(i, q)
        words = [wm.pack_iq(i, q)] + [wm.pack_iq(*out[k]) for k in (3, 5, 7)]
        lines.append("".join("%08X" % w for w in words))
    return lines


def lane_vectors(rng):
    """Lines {control, a, b} and the dumps that the lane must give.

    control bits: 0 valid, 1 first, 2 dump, 3 flush. Each pass loads on its
    first product, every pass but the first dumps the pass before it, and a
    flush a few cycles after the last product gives the final pass. The
    expected dumps go to a separate list, in order.
    """
    lines = []
    dumps = []
    full = (-32768, -32768)

    def operand():
        pick = rng.random()
        if pick < 0.1:
            return full
        if pick < 0.2:
            return (rng.choice(EDGES), rng.choice(EDGES))
        return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))

    for phase in range(3):
        lengths = [rng.randint(1, 40) for _ in range(6)]
        if phase == 1:
            lengths = [512]
        sums = None
        for index, length in enumerate(lengths):
            lane = wm.Lane()
            for n in range(length):
                if phase == 1:
                    a, b = full, (32767, -32768) if n % 2 else full
                else:
                    a, b = operand(), operand()
                first = n == 0
                control = 1 | (first << 1) | ((first and index > 0) << 2)
                lines.append("%X%08X%08X" % (control, wm.pack_iq(*a), wm.pack_iq(*b)))
                lane.step(a, b, first)
                if rng.random() < 0.1 and phase != 1:
                    lines.append("%X%08X%08X" % (0, rng.getrandbits(32), rng.getrandbits(32)))
            if sums is not None:
                dumps.append(sums)
            sums = (lane.re, lane.im)
        # explicit flush four cycles after the last product enters
        for k in range(4):
            lines.append("%X%08X%08X" % (8 if k == 3 else 0, 0, 0))
        dumps.append(sums)
        for _ in range(6):
            lines.append("%X%08X%08X" % (0, 0, 0))
    dump_lines = ["%010X%010X" % (im & MASK40, re & MASK40) for re, im in dumps]
    return lines, dump_lines


def int2float_vectors(rng):
    """Lines {in (40 bits), out (32 bits)}."""
    values = [0, 1, -1, 2, -2, 3, (1 << 39) - 1, -(1 << 39), -(1 << 39) + 1]
    for k in range(24, 40):
        # ties and neighbours around the rounding point
        step = 1 << (k - 24)
        for base in ((1 << k), (1 << k) + 2 * step, (1 << (k + 1)) - step):
            for delta in (-1, 0, 1, step // 2 if step > 1 else 0):
                for sign in (1, -1):
                    v = sign * (base + delta)
                    if -(1 << 39) <= v < (1 << 39):
                        values.append(v)
    for _ in range(3000):
        bits = rng.randint(1, 40)
        values.append(rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1))
    return ["%010X%08X" % (v & MASK40, fp32.int_to_f32(v)) for v in values]


def write(path, lines):
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip())
        return 2
    outdir = argv[1]
    os.makedirs(outdir, exist_ok=True)
    rng = random.Random(20261223)
    basis = basis_vectors(rng)
    lane, dumps = lane_vectors(rng)
    convert = int2float_vectors(rng)
    write(os.path.join(outdir, "basis.hex"), basis)
    write(os.path.join(outdir, "lane.hex"), lane)
    write(os.path.join(outdir, "lane_dumps.hex"), dumps)
    write(os.path.join(outdir, "int2float.hex"), convert)
    with open(os.path.join(outdir, "counts.svh"), "w") as f:
        f.write("localparam int BASIS_COUNT = %d;\n" % len(basis))
        f.write("localparam int LANE_COUNT = %d;\n" % len(lane))
        f.write("localparam int LANE_DUMP_COUNT = %d;\n" % len(dumps))
        f.write("localparam int INT2FLOAT_COUNT = %d;\n" % len(convert))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
