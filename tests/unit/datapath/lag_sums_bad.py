#!/usr/bin/env python3
"""Write a model trace of the lag sums with one product too many, for the
negative run of tb_lag_sums.

lag_sums_bad.py CASE.hex TRACE_DIR OUT_DIR LAG copies lag_sums_int.hex and
lag_words.hex from TRACE_DIR into OUT_DIR with the sum of LAG changed by its
first product counted twice, conj(TX[0]) * B1[LAG], as a lane that
accumulated in the first cycle of its pass would give it. The binary32 word
of that lag is converted from the changed sum.
"""
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import wheatear_model as wm  # noqa: E402

MASK40 = (1 << 40) - 1


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip())
        return 2
    case, trace, outdir, lag = argv[1], argv[2], argv[3], int(argv[4])
    tx, fb, _ = wm.read_case(case)
    words = read_words(os.path.join(trace, "lag_sums_int.hex"))
    re, im = s40(words[lag] & MASK40), s40(words[lag] >> 40)
    pr, pi = wm.lane_product(wm.unpack_iq(tx[0]), wm.unpack_iq(fb[lag]))
    if (pr, pi) == (0, 0):
        print("lag_sums_bad: the first product of lag %d is 0, pick another lag" % lag)
        return 1
    re, im = re + pr, im + pi
    words[lag] = ((im & MASK40) << 40) | (re & MASK40)
    lag_words = read_words(os.path.join(trace, "lag_words.hex"))
    lag_words[lag] = wm.convert((re, im))
    os.makedirs(outdir, exist_ok=True)
    note = "with the first product of lag %d counted twice" % lag
    wm.write_memh(os.path.join(outdir, "lag_sums_int.hex"), words, 20,
                  "lag sums of %s as 40-bit integers {im, re}, %s" % (os.path.basename(case), note))
    wm.write_memh(os.path.join(outdir, "lag_words.hex"), lag_words, 16,
                  "lag words of %s, binary32 {im, re}, %s" % (os.path.basename(case), note))
    print("lag_sums_bad: lag %d of %s plus (%d, %d)" % (lag, os.path.basename(case), pr, pi))
    return 0


def s40(v):
    return v - (1 << 40) if v >> 39 else v


def read_words(path):
    """$readmemh words of any width (wm.read_memh reads them as Python integers)."""
    words = wm.read_memh(path)
    if len(words) != wm.NLAGS:
        raise ValueError("%s: %d words, expected %d" % (path, len(words), wm.NLAGS))
    return words


if __name__ == "__main__":
    sys.exit(main(sys.argv))
