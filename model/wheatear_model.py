#!/usr/bin/env python3
"""Bit-exact reference model of one Wheatear-DPD update.

Usage: wheatear_model.py [--lanes N] [--trace] CASE.hex [OUTDIR]
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402
from fp32 import fma, mul, neg, int_to_f32, recip, to_q214, q214_word  # noqa: E402

NSAMP = 512
NLAGS = 32
NTERMS = 16          # basis functions
NBUILD = 152         # R upper triangle (136) + p (16)
P_BASE = 136         # p[i] at word 136 + i
LAG_BASE = 152       # c[lag] at word 152 + lag
V_BASE = 184         # solver scratch v[k] at word 184 + k
MEM_WORDS = 256
ORDERS = (1, 3, 5, 7)
TAPS = 4

ACC_BITS = 40


# ---------------------------------------------------------------------------
# Sample and word helpers

def s16(v):
    """Sign-extend a 16-bit field."""
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def unpack_iq(word):
    """A 32-bit beat to (I, Q): I in bits 15:0, Q in bits 31:16."""
    return s16(word), s16(word >> 16)


def pack_iq(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def sat16(v):
    return -32768 if v < -32768 else 32767 if v > 32767 else v


def mword(re, im):
    """Matrix word from two binary32 patterns: {im, re}."""
    return ((im & 0xFFFFFFFF) << 32) | (re & 0xFFFFFFFF)


def wre(w):
    return w & 0xFFFFFFFF


def wim(w):
    return (w >> 32) & 0xFFFFFFFF


def idx(i, j):
    """Matrix word of R[i][j], i <= j: 16i - i(i-1)/2 + (j - i)."""
    assert 0 <= i <= j < NTERMS
    return 16 * i - i * (i - 1) // 2 + (j - i)


# Term t (0..151) -> what it sums: ('R', i, j) or ('p', i, None)
TERMS = [("R", i, j) for i in range(NTERMS) for j in range(i, NTERMS)] + \
        [("p", i, None) for i in range(NTERMS)]
assert all(idx(i, j) == t for t, (kind, i, j) in enumerate(TERMS) if kind == "R")


# ---------------------------------------------------------------------------
# Basis generator

def basis_sample(i, q):
    """Orders 3, 5, 7 of one feedback sample, as (I, Q) pairs, plus m2, m4, m6."""
    m2 = (i * i + q * q + (1 << 14)) >> 15
    m4 = (m2 * m2 + (1 << 14)) >> 15
    m6 = (m4 * m2 + (1 << 14)) >> 15
    out = {"m2": m2, "m4": m4, "m6": m6}
    for k, m in ((3, m2), (5, m4), (7, m6)):
        out[k] = (sat16((i * m + (1 << 14)) >> 15), sat16((q * m + (1 << 14)) >> 15))
    return out


def basis_memories(b1_words):
    """B3, B5, B7 images (lists of 512 beats) from B1."""
    b3, b5, b7 = [], [], []
    for w in b1_words:
        s = basis_sample(*unpack_iq(w))
        b3.append(pack_iq(*s[3]))
        b5.append(pack_iq(*s[5]))
        b7.append(pack_iq(*s[7]))
    return b3, b5, b7


# ---------------------------------------------------------------------------
# Lanes

def lane_product(a, b):
    """conj(a) * b of two (I, Q) pairs, each part rounded half-up to 30 bits."""
    ar, ai = a
    br, bi = b
    re = ar * br + ai * bi
    im = ar * bi - ai * br
    return (re + 4) >> 3, (im + 4) >> 3


def wrap40(v):
    """Two's complement wrap to the 40-bit accumulator (never needed in range)."""
    v &= (1 << ACC_BITS) - 1
    return v - (1 << ACC_BITS) if v >> (ACC_BITS - 1) else v


class Lane:
    """One lane: conj(a)*b, rounded to 30 bits, into a 40-bit accumulator.

    The first product of a pass loads the accumulator instead of adding.
    """

    def __init__(self):
        self.re = 0
        self.im = 0

    def step(self, a, b, first):
        pr, pi = lane_product(a, b)
        if first:
            self.re, self.im = pr, pi
        else:
            self.re = wrap40(self.re + pr)
            self.im = wrap40(self.im + pi)


def convert(sum_pair):
    """A (re, im) 40-bit sum to a matrix word of binary32s."""
    re, im = sum_pair
    return mword(int_to_f32(re), int_to_f32(im))


# ---------------------------------------------------------------------------
# Alignment and lag search

def alignment(tx_iq, b1_iq, lanes):
    """c[lag] for lags 0..31 as (re, im) 40-bit sums, in passes of LANES lags.

    Pass with lowest lag L: lane l correlates lag L + l,
    c[lag] = sum_n conj(TX[n]) * B1[n + lag], B1[a] = 0 for a > 511.
    A lag slot past 31 is masked.
    """
    zero = (0, 0)
    sums = [None] * NLAGS
    for base in range(0, NLAGS, lanes):
        slots = [base + l for l in range(lanes)]
        lane_objs = [Lane() for _ in slots]
        for n in range(NSAMP):
            for lane, lag in zip(lane_objs, slots):
                if lag >= NLAGS:
                    continue  # masked slot
                a = n + lag
                lane.step(tx_iq[n], b1_iq[a] if a < NSAMP else zero, n == 0)
        for lane, lag in zip(lane_objs, slots):
            if lag < NLAGS:
                sums[lag] = (lane.re, lane.im)
    return sums


def lag_metric(word):
    """metric = fma(im, im, mul(re, re)) of a lag-sum word."""
    re, im = wre(word), wim(word)
    return fma(im, im, mul(re, re))


def lag_search(lag_words):
    """Metrics of the 32 words and the winning lag (strictly larger wins)."""
    metrics = [lag_metric(w) for w in lag_words]
    best, best_m = 0, metrics[0]
    for lag in range(1, NLAGS):
        if metrics[lag] > best_m:  # unsigned compare of non-negative binary32
            best, best_m = lag, metrics[lag]
    return metrics, best


# ---------------------------------------------------------------------------
# Build

def basis_functions(b_iq, lag):
    """phi_i[n] = B(order)[n + lag - tap], zero where n + lag - tap > 511 or
    n - tap < 0; i = 4 * order_index + tap. b_iq maps order -> list of (I, Q)."""
    zero = (0, 0)
    phi = []
    for order in ORDERS:
        mem = b_iq[order]
        for tap in range(TAPS):
            row = []
            for n in range(NSAMP):
                a = n + lag - tap
                row.append(mem[a] if (n - tap >= 0 and a <= NSAMP - 1) else zero)
            phi.append(row)
    return phi


def build(tx_iq, b_iq, lag, lanes):
    """The 152 sums (word order) as (re, im) 40-bit integers, LANES terms a pass."""
    phi = basis_functions(b_iq, lag)
    sums = [None] * NBUILD
    npass = -(-NBUILD // lanes)
    for k in range(npass):
        terms = [k * lanes + l for l in range(lanes)]
        live = [t for t in terms if t < NBUILD]  # a lane past 151 is masked
        operands = []
        for t in live:
            kind, i, j = TERMS[t]
            operands.append((phi[i], phi[j] if kind == "R" else tx_iq))
        lane_objs = [Lane() for _ in live]
        # only rows whose four taps all lie inside the capture are summed
        first, last = TAPS - 1, NSAMP - 1 - lag
        for n in range(first, last + 1):
            for lane, (a, b) in zip(lane_objs, operands):
                lane.step(a[n], b[n], n == first)
        for t, lane in zip(live, lane_objs):
            sums[t] = (lane.re, lane.im)
    return sums


# ---------------------------------------------------------------------------
# Solver (in place on the 256-word matrix image)

class Singular(Exception):
    def __init__(self, j):
        super().__init__("D[%d] is not a positive normal" % j)
        self.j = j


def factorize(m):
    """R = U^H D U in place. Raises Singular(j) where the test fails."""
    for j in range(NTERMS):
        # 1. v[k] = D[k] * U[k][j]
        for k in range(j):
            d = wre(m[idx(k, k)])
            u = m[idx(k, j)]
            m[V_BASE + k] = mword(mul(d, wre(u)), mul(d, wim(u)))
        # 2. D[j]
        a = wre(m[idx(j, j)])
        for k in range(j):
            v = m[V_BASE + k]
            u = m[idx(k, j)]
            a = fma(neg(wre(v)), wre(u), a)
            a = fma(neg(wim(v)), wim(u), a)
        # 3. SINGULAR test
        if not fp32.is_positive_normal(a):
            raise Singular(j)
        # 4. reciprocal in the imaginary half of the diagonal word
        r = recip(a)
        m[idx(j, j)] = mword(a, r)
        # 5. row j of U
        for i in range(j + 1, NTERMS):
            e = m[idx(j, i)]
            er, ei = wre(e), wim(e)
            for k in range(j):
                v = m[V_BASE + k]
                u = m[idx(k, i)]
                vr, vi, ur, ui = wre(v), wim(v), wre(u), wim(u)
                er = fma(neg(vr), ur, er)
                er = fma(neg(vi), ui, er)
                ei = fma(neg(vr), ui, ei)
                ei = fma(vi, ur, ei)
            m[idx(j, i)] = mword(mul(er, r), mul(ei, r))


def forward_substitution(m):
    """U^H z = p in place on words 136..151."""
    for i in range(NTERMS):
        z = m[P_BASE + i]
        zr, zi = wre(z), wim(z)
        for k in range(i):
            u = m[idx(k, i)]
            q = m[P_BASE + k]
            ur, ui, qr, qi = wre(u), wim(u), wre(q), wim(q)
            zr = fma(neg(ur), qr, zr)
            zr = fma(neg(ui), qi, zr)
            zi = fma(neg(ur), qi, zi)
            zi = fma(ui, qr, zi)
        m[P_BASE + i] = mword(zr, zi)


def diagonal_scaling(m):
    """y = D^-1 z with r[i] from the imaginary half of the diagonal word."""
    for i in range(NTERMS):
        z = m[P_BASE + i]
        r = wim(m[idx(i, i)])
        m[P_BASE + i] = mword(mul(wre(z), r), mul(wim(z), r))


def back_substitution(m):
    """U w = y in place on words 136..151, i from 15 down to 0."""
    for i in range(NTERMS - 1, -1, -1):
        w = m[P_BASE + i]
        wr, wi = wre(w), wim(w)
        for k in range(i + 1, NTERMS):
            u = m[idx(i, k)]
            q = m[P_BASE + k]
            ur, ui, qr, qi = wre(u), wim(u), wre(q), wim(q)
            wr = fma(neg(ur), qr, wr)
            wr = fma(ui, qi, wr)
            wi = fma(neg(ur), qi, wi)
            wi = fma(neg(ui), qr, wi)
        m[P_BASE + i] = mword(wr, wi)


# ---------------------------------------------------------------------------
# One update

def run_update(tx_words, fb_words, lanes=2, mem=None):
    """Run one update. mem is the matrix image before it (default all zero;
    in hardware words 184..255 keep whatever they held)."""
    if not 1 <= lanes <= 3:
        raise ValueError("LANES is 1 to 3")
    tx_words = [w & 0xFFFFFFFF for w in tx_words]
    fb_words = [w & 0xFFFFFFFF for w in fb_words]
    if len(tx_words) != NSAMP or len(fb_words) != NSAMP:
        raise ValueError("each capture is exactly 512 beats")
    m = list(mem) if mem is not None else [0] * MEM_WORDS
    assert len(m) == MEM_WORDS

    tx_iq = [unpack_iq(w) for w in tx_words]
    b1_iq = [unpack_iq(w) for w in fb_words]

    # Alignment
    lag_sums = alignment(tx_iq, b1_iq, lanes)
    lag_words = [convert(s) for s in lag_sums]
    for lag, w in enumerate(lag_words):
        m[LAG_BASE + lag] = w
    metrics, lag = lag_search(lag_words)

    # Basis
    b3, b5, b7 = basis_memories(fb_words)
    b_iq = {1: b1_iq,
            3: [unpack_iq(w) for w in b3],
            5: [unpack_iq(w) for w in b5],
            7: [unpack_iq(w) for w in b7]}

    # Build
    terms = build(tx_iq, b_iq, lag, lanes)
    for t, s in enumerate(terms):
        m[t] = convert(s)
    mem_build = list(m)

    # Solve
    singular_at = None
    mem_forward = mem_scaled = None
    try:
        factorize(m)
    except Singular as exc:
        singular_at = exc.j
    mem_factor = list(m)
    coef, coef_f32 = [], []
    if singular_at is None:
        forward_substitution(m)
        mem_forward = list(m)
        diagonal_scaling(m)
        mem_scaled = list(m)
        back_substitution(m)
        for i in range(NTERMS):
            w = m[P_BASE + i]
            coef_f32.append((wre(w), wim(w)))
            coef.append(q214_word(to_q214(wre(w)), to_q214(wim(w))))

    return {
        "lag": lag,
        "singular": 0 if singular_at is None else 1,
        "singular_at": singular_at,
        "coef": coef,
        "coef_f32": coef_f32,
        "lag_sums": lag_sums,
        "lag_words": lag_words,
        "metrics": metrics,
        "b3": b3, "b5": b5, "b7": b7,
        "terms": terms,
        "mem_build": mem_build,
        "mem_factor": mem_factor,
        "mem_forward": mem_forward,
        "mem_scaled": mem_scaled,
        "mem_final": list(m),
        "lanes": lanes,
    }


def expected_words(result):
    """Lines 1024..1041 of a case file: LAG, SINGULAR, 16 coef_tdata beats."""
    coef = result["coef"] if not result["singular"] else [0] * NTERMS
    return [result["lag"], result["singular"]] + list(coef)


def q214_clamps(x):
    """True if to_q214(x) clamped (the rounded value lies outside 16 bits)."""
    _, e, _ = fp32.fields(x)
    if e == 0xFF:
        return True
    r = round(fp32.to_fraction(x) * 16384)  # Fraction rounds half to even
    return not fp32.Q214_MIN <= r <= fp32.Q214_MAX


def coef_clamped(result):
    """(i, 're' or 'im') of every coefficient part whose Q2.14 value clamped."""
    out = []
    for i, (re, im) in enumerate(result["coef_f32"]):
        for name, x in (("re", re), ("im", im)):
            if q214_clamps(x):
                out.append((i, name))
    return out


# ---------------------------------------------------------------------------
# Files

def read_memh(path):
    """Read a $readmemh file of 32-bit words (// and /* */ comments, @addr)."""
    text = open(path).read()
    words = {}
    addr = 0
    pos = 0
    n = len(text)
    tokens = []
    while pos < n:
        if text.startswith("//", pos):
            pos = text.find("\n", pos)
            pos = n if pos < 0 else pos
        elif text.startswith("/*", pos):
            end = text.find("*/", pos + 2)
            pos = n if end < 0 else end + 2
        elif text[pos].isspace():
            pos += 1
        else:
            start = pos
            while pos < n and not text[pos].isspace() and not text.startswith("//", pos) \
                    and not text.startswith("/*", pos):
                pos += 1
            tokens.append(text[start:pos])
    for tok in tokens:
        if tok.startswith("@"):
            addr = int(tok[1:], 16)
        else:
            words[addr] = int(tok.replace("_", ""), 16)
            addr += 1
    size = max(words) + 1 if words else 0
    return [words.get(a, 0) for a in range(size)]


def read_case(path):
    """(tx_words, fb_words, expected lines 1024..1041 or None) of a case file."""
    words = read_memh(path)
    if len(words) < 2 * NSAMP:
        raise ValueError("%s: %d words, need at least 1024" % (path, len(words)))
    tx, fb = words[:NSAMP], words[NSAMP:2 * NSAMP]
    exp = words[2 * NSAMP:2 * NSAMP + 18] if len(words) >= 2 * NSAMP + 18 else None
    return tx, fb, exp


def write_memh(path, words, digits, header):
    with open(path, "w") as f:
        f.write("// %s\n" % header)
        for w in words:
            f.write("%0*X\n" % (digits, w))


def write_trace(result, outdir, source=""):
    """Write the intermediates of an update as $readmemh files into outdir."""
    os.makedirs(outdir, exist_ok=True)
    src = (" of %s" % source) if source else ""
    m40 = (1 << 40) - 1

    def mem(name, key, what):
        img = result[key]
        if img is not None:
            write_memh(os.path.join(outdir, name), img, 16,
                       "matrix image %s%s: 256 words {im, re} binary32" % (what, src))

    write_memh(os.path.join(outdir, "lag_words.hex"), result["lag_words"], 16,
               "lag sums c[0..31]%s as matrix words {im, re} binary32 (words 152..183)" % src)
    write_memh(os.path.join(outdir, "lag_sums_int.hex"),
               [((im & m40) << 40) | (re & m40) for re, im in result["lag_sums"]], 20,
               "lag sums c[0..31]%s as 40-bit integers {im[39:0], re[39:0]}" % src)
    write_memh(os.path.join(outdir, "metrics.hex"), result["metrics"], 8,
               "lag metrics 0..31%s, binary32; lag found %d" % (src, result["lag"]))
    for k in ("b3", "b5", "b7"):
        write_memh(os.path.join(outdir, "%s.hex" % k), result[k], 8,
                   "basis memory %s%s, {Q, I}" % (k.upper(), src))
    write_memh(os.path.join(outdir, "terms_int.hex"),
               [((im & m40) << 40) | (re & m40) for re, im in result["terms"]], 20,
               "build sums, words 0..151%s, 40-bit integers {im[39:0], re[39:0]}" % src)
    mem("mat_build.hex", "mem_build", "after the build")
    mem("mat_factor.hex", "mem_factor",
        "after the factorization" if not result["singular"]
        else "where SINGULAR stopped the factorization (j = %d)" % result["singular_at"])
    mem("mat_forward.hex", "mem_forward", "after forward substitution")
    mem("mat_scaled.hex", "mem_scaled", "after diagonal scaling")
    mem("mat_final.hex", "mem_final", "at the end of the update")
    write_memh(os.path.join(outdir, "expected.hex"), expected_words(result), 8,
               "LAG, SINGULAR, 16 coef_tdata beats%s" % src)
    with open(os.path.join(outdir, "summary.txt"), "w") as f:
        f.write(summary(result, source) + "\n")


def summary(result, name=""):
    s = "%s lag %d singular %d" % (name, result["lag"], result["singular"])
    if result["singular"]:
        s += " (at D[%d])" % result["singular_at"]
    else:
        c0 = result["coef"][0]
        s += " coef0 %08X (%+.4f%+.4fj)" % (c0, s16(c0) / 16384.0, s16(c0 >> 16) / 16384.0)
        qs = []
        for w in result["coef"]:
            qs.append("%+.4f%+.4fj" % (s16(w) / 16384.0, s16(w >> 16) / 16384.0))
        s += " all [" + " ".join(qs) + "]"
    return s.strip()


def main(argv=None):
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--trace", action="store_true", help="write intermediates into OUTDIR")
    ap.add_argument("--lanes", type=int, default=2, help="LANES (1 to 3), default 2")
    ap.add_argument("case", help="case file (tests/cases/NAME.hex)")
    ap.add_argument("outdir", nargs="?", help="output directory for --trace")
    args = ap.parse_intermixed_args(argv)
    if args.trace and not args.outdir:
        ap.error("--trace needs OUTDIR")
    tx, fb, exp = read_case(args.case)
    res = run_update(tx, fb, lanes=args.lanes)
    name = os.path.basename(args.case)
    print(summary(res, name))
    if args.trace:
        write_trace(res, args.outdir, name)
        print("trace written to %s" % args.outdir)
    if exp is not None:
        got = expected_words(res)
        if got != exp:
            print("MISMATCH with the expectations in %s" % args.case)
            for k, (g, e) in enumerate(zip(got, exp)):
                if g != e:
                    print("  line %d: model %08X, file %08X" % (1024 + k, g, e))
            return 1
        print("matches the expectations in the case file")
    return 0


if __name__ == "__main__":
    sys.exit(main())
