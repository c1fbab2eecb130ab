#!/usr/bin/env python3
"""Share of singular solves against the feedback level, from the reference model.

Each trial draws a feedback capture of 512 complex Gaussian samples whose rms
magnitude is LEVEL dBFS (full scale 1.0 = 32768 on I and on Q), rounded to
Q1.15 and clipped, and a transmit capture that is the same signal LAG samples
earlier, LAG drawn from 0 to 31, so that the lag search finds the lag as in a
working loop. Only the feedback and the lag enter the normal equations, so
the transmit signal's own level does not matter. Kinds of signal:

  white  independent samples
  band   band-limited, the test cases' low-pass at a cutoff of 0.35

Every trial has its own seed (kind, level and trial number), so a table is
repeatable and does not depend on --jobs.

Usage: singular_level.py [--kind white|band] [--levels FROM:TO:STEP]
                         [--trials N] [--jobs J]
Prints one line a level, with the terms at which the singular solves
stopped, and exits 1 if a model run fails.
"""
import argparse
import math
import multiprocessing
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "model"))

import make_cases as mc  # noqa: E402
import wheatear_model as wm  # noqa: E402

N = wm.NSAMP
MAX_LAG = 31
FILTER = mc.lowpass(0.35)


def signal(rng, kind, length):
    """Complex Gaussian samples of unit rms magnitude."""
    if kind == "white":
        x = [complex(rng.gauss(0.0, 1.0), rng.gauss(0.0, 1.0)) for _ in range(length)]
    else:
        guard = 2 * len(FILTER)
        raw = [complex(rng.gauss(0.0, 1.0), rng.gauss(0.0, 1.0)) for _ in range(length + guard)]
        x = mc.fir(FILTER, raw)[guard:]
    rms = math.sqrt(sum(abs(v) ** 2 for v in x) / length)
    return [v / rms for v in x]


def trial(args):
    kind, level, number = args
    rng = random.Random(f"{kind}/{level:.2f}/{number}")
    lag = rng.randrange(MAX_LAG + 1)
    scale = 10.0 ** (level / 20.0)
    x = [mc.quantize(v * scale) for v in signal(rng, kind, N + MAX_LAG)]
    fb = [wm.pack_iq(*v) for v in x[MAX_LAG:MAX_LAG + N]]
    tx = [wm.pack_iq(*v) for v in x[MAX_LAG + lag:] + x[:lag]][:N]
    result = wm.run_update(tx, fb, lanes=1)
    measured = 20.0 * math.log10(math.sqrt(sum((i * i + q * q) for i, q in
                                               (wm.unpack_iq(w) for w in fb)) / N) / mc.FULL)
    return level, result["singular"], result["lag"] == lag, measured, result["singular_at"]


def levels(text):
    start, stop, step = (float(v) for v in text.split(":"))
    count = int(round((stop - start) / step))
    if step <= 0 or count < 0:
        raise argparse.ArgumentTypeError("FROM:TO:STEP with FROM <= TO and STEP > 0")
    return [round(start + k * step, 2) for k in range(count + 1)]


def main(argv=None):
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--kind", choices=("white", "band"), default="white")
    ap.add_argument("--levels", type=levels, default=levels("-20:-10:1"))
    ap.add_argument("--trials", type=int, default=100)
    ap.add_argument("--jobs", type=int, default=1)
    args = ap.parse_args(argv)
    if args.trials < 1:
        ap.error("--trials must be 1 or more")
    work = [(args.kind, lv, k) for lv in args.levels for k in range(args.trials)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(trial, work, chunksize=8)
    print(f"kind {args.kind}, {args.trials} trials a level")
    print("level_dbfs  singular  share  lag_found  measured_dbfs  stopped_at_term")
    for lv in args.levels:
        rows = [r for r in results if r[0] == lv]
        singular = sum(r[1] for r in rows)
        found = sum(1 for r in rows if r[2])
        mean = sum(r[3] for r in rows) / len(rows)
        terms = {}
        for r in rows:
            if r[1]:
                terms[r[4]] = terms.get(r[4], 0) + 1
        stops = " ".join(f"{t}:{n}" for t, n in sorted(terms.items())) or "-"
        print(f"{lv:10.2f}  {singular:8d}  {singular / len(rows):5.2f}  {found:9d}  {mean:13.2f}  {stops}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
