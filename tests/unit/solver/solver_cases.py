#!/usr/bin/env python3
"""Write the matrix images, lag, SINGULAR and coefficients of the solver bench's cases."""
import argparse
import glob
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import wheatear_model as model  # noqa: E402


def write_words(path, words):
    with open(path, "w") as f:
        for w in words:
            f.write("%016X\n" % w)


def random_capture(rng, amplitude):
    words = []
    for _ in range(model.NSAMP):
        i = rng.randint(-amplitude, amplitude) & 0xFFFF
        q = rng.randint(-amplitude, amplitude) & 0xFFFF
        words.append((q << 16) | i)
    return words


def delayed(rng, tx, lag, gain):
    """Feedback that lags the transmit capture by lag samples, plus a little noise."""
    fb = []
    for n in range(model.NSAMP):
        src = tx[n - lag] if n >= lag else 0
        i = model.s16(src) * gain // 8 + rng.randint(-64, 64)
        q = model.s16(src >> 16) * gain // 8 + rng.randint(-64, 64)
        fb.append(((model.sat16(q) & 0xFFFF) << 16) | (model.sat16(i) & 0xFFFF))
    return fb


def emit(outdir, name, tx, fb, corrupt=False):
    res = model.run_update(tx, fb)
    case_dir = os.path.join(outdir, name)
    os.makedirs(case_dir, exist_ok=True)
    write_words(os.path.join(case_dir, "build.hex"), res["mem_build"])
    end = res["mem_factor"] if res["singular"] else res["mem_final"]
    expect = [res["lag"], res["singular"]]
    for re, im in (res["coef_f32"] if not res["singular"] else [(0, 0)] * model.NTERMS):
        expect.append((im << 32) | re)
    if corrupt:
        expect[2 + 5] ^= 1
    write_words(os.path.join(case_dir, "end.hex"), end)
    write_words(os.path.join(case_dir, "expect.hex"), expect)
    print("%-24s lag %2d singular %d" % (name, res["lag"], res["singular"]))
    return case_dir


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--out", required=True, help="output directory")
    ap.add_argument("--random", type=int, default=0,
                    help="also this many random captures, a weak one and an all-zero one (both singular)")
    ap.add_argument("--seed", type=int, default=1)
    ap.add_argument("--corrupt", action="store_true",
                    help="spoil one expected coefficient of every case (to see the bench fail)")
    ap.add_argument("cases", nargs="*",
                    help="case files (default tests/cases/*.hex)")
    args = ap.parse_args()

    cases = args.cases or sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.hex")))
    dirs = []
    for path in cases:
        tx, fb, _ = model.read_case(path)
        name = os.path.splitext(os.path.basename(path))[0]
        dirs.append(emit(args.out, name, tx, fb, args.corrupt))

    rng = random.Random(args.seed)
    for n in range(args.random):
        tx = random_capture(rng, rng.choice((16000, 24000, 30000)))
        fb = delayed(rng, tx, rng.randint(0, 31), rng.randint(8, 12))
        dirs.append(emit(args.out, "random%02d" % n, tx, fb, args.corrupt))
    if args.random:
        # a weak capture fails the pivot test part way through the factorization
        tx = random_capture(rng, 8000)
        dirs.append(emit(args.out, "weak", tx, delayed(rng, tx, 3, 4), args.corrupt))
        zero = [0] * model.NSAMP
        dirs.append(emit(args.out, "zero", zero, zero, args.corrupt))

    if not dirs:
        raise SystemExit("no solver cases: tests/cases is empty and --random is 0")
    with open(os.path.join(args.out, "cases.txt"), "w") as f:
        for d in dirs:
            f.write(os.path.abspath(d) + "\n")


if __name__ == "__main__":
    main()
