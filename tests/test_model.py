"""Tests of the Wheatear-DPD reference model (model/).

Run: python3 -m pytest -q tests/test_model.py

The binary32 values below were derived by hand (derivations in the comments),
not by running the model.
"""
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fp32  # noqa: E402
from fp32 import fma, mul, neg, int_to_f32, recip_seed, recip, to_q214  # noqa: E402


# Constants used below
ONE = 0x3F800000     # 1.0
TWO = 0x40000000     # 2.0
HALF = 0x3F000000    # 0.5
THREE = 0x40400000   # 3.0
THIRD = 0x3EAAAAAB   # nearest binary32 to 1/3: 0xAAAAAB * 2**-25
MIN_NORMAL = 0x00800000  # 2**-126
MAX_FINITE = 0x7F7FFFFF  # 0xFFFFFF * 2**104


# --------------------------------------------------------------------------
# fma / mul, hand-checked

FMA_CASES = [
    # (a, b, c, expected, reason)
    (ONE, ONE, 0, 0x3F800000, "1*1+0 = 1"),
    (TWO, THREE, ONE, 0x40E00000, "2*3+1 = 7 = 1.75*2**2"),
    # 3 * 0xAAAAAB * 2**-25 = 0x2000001 * 2**-25 = 1 + 2**-25 -> rounds to 1.0
    (THREE, THIRD, 0, 0x3F800000, "3*(1/3) rounds to 1"),
    # fused: 3*THIRD - 1 = 2**-25 exactly = exponent 102 = 0x33000000
    (THREE, THIRD, 0xBF800000, 0x33000000, "3*(1/3)-1 = 2**-25 exact"),
    (neg(THREE), THIRD, ONE, 0xB3000000, "-3*(1/3)+1 = -2**-25"),
    # specials
    (PINF := 0x7F800000, 0, 0, 0x7FC00000, "inf*0 = NaN"),
    (0, 0xFF800000, ONE, 0x7FC00000, "0*(-inf)+1 = NaN"),
    (0x00000001, 0x7F800000, 0, 0x7FC00000, "denormal*inf = 0*inf = NaN"),
    (PINF, ONE, 0xFF800000, 0x7FC00000, "inf - inf = NaN"),
    (PINF, neg(ONE), 0xFF800000, 0xFF800000, "-inf - inf = -inf"),
    (ONE, ONE, 0xFF800000, 0xFF800000, "1 - inf = -inf"),
    (0x7F800001, ONE, 0, 0x7FC00000, "signalling NaN in -> canonical NaN"),
    (ONE, 0xFFC12345, 0, 0x7FC00000, "negative NaN in -> canonical NaN"),
    (ONE, ONE, 0x7FC00001, 0x7FC00000, "NaN addend -> canonical NaN"),
    (PINF, PINF, PINF, 0x7F800000, "inf*inf+inf = inf"),
    # zeros and their signs
    (0x80000000, ONE, 0x80000000, 0x80000000, "(-0)*1 + (-0) = -0"),
    (0x80000000, ONE, 0x00000000, 0x00000000, "(-0) + (+0) = +0"),
    (0x00000000, ONE, 0x80000000, 0x00000000, "(+0) + (-0) = +0"),
    (neg(ONE), 0x00000000, 0x80000000, 0x80000000, "(-1)*(+0) + (-0) = -0"),
    (ONE, ONE, 0xBF800000, 0x00000000, "1 - 1 = +0"),
    (neg(ONE), ONE, ONE, 0x00000000, "-1 + 1 = +0"),
    (0x80000001, ONE, 0x80000000, 0x80000000, "-denormal is -0: (-0)+(-0) = -0"),
    (0x00000001, ONE, 0x00000000, 0x00000000, "denormal input is +0"),
    (ONE, ONE, 0x007FFFFF, 0x3F800000, "denormal addend is zero: 1 exact"),
    (0, 0, THREE, THREE, "0*0 + 3 = 3"),
    # underflow: 0x00FFFFFF = 0xFFFFFF*2**-149; times 0.5 = 0xFFFFFF*2**-150,
    # exact, biased exponent 0 -> zero of the sum's sign
    (0x00FFFFFF, HALF, 0, 0x00000000, "just below 2**-126 flushed"),
    (0x80FFFFFF, HALF, 0, 0x80000000, "just above -2**-126 flushed to -0"),
    # 2**-126 - 2**-150 = 0xFFFFFF*2**-150, exact, below 2**-126 -> +0
    # (product: -2**-126 * 2**-24 = -2**-150; 2**-24 = 0x33800000)
    (0x80800000, 0x33800000, MIN_NORMAL, 0x00000000, "2**-126 - 2**-150 flushed"),
    # 2**-126 - 2**-151 is a tie between 0xFFFFFF*2**-150 (odd) and 2**-126
    # (even) -> rounds up to 2**-126, kept (2**-25 = 0x33000000)
    (0x80800000, 0x33000000, MIN_NORMAL, 0x00800000, "tie rounds up to 2**-126, kept"),
    # 2**-126 - 2**-160 rounds up to 2**-126 (2**-34 = 0x2E800000)
    (0x80800000, 0x2E800000, MIN_NORMAL, 0x00800000, "rounds up to 2**-126, kept"),
    # overflow: max finite * 2 = 2**128*(1-2**-24) -> inf
    (MAX_FINITE, TWO, 0, 0x7F800000, "overflow to +inf"),
    (MAX_FINITE, neg(TWO), 0, 0xFF800000, "overflow to -inf"),
    # max finite + 2**103 (half an ulp at 2**127): tie, 0xFFFFFF odd -> up
    # to 2**128 -> inf; 2**103 = exponent 230 = 0x73000000
    (MAX_FINITE, ONE, 0x73000000, 0x7F800000, "tie rounds up to 2**128: inf"),
    # + 2**102 is below half an ulp: stays max finite (0x72800000 = 2**102)
    (MAX_FINITE, ONE, 0x72800000, 0x7F7FFFFF, "below half ulp: max finite"),
    # rounding ties in the middle: 1 + 2**-24 is a tie, 1.0 even -> 1.0
    (ONE, ONE, 0x33800000, 0x3F800000, "1 + 2**-24 ties to 1"),
    # 1 + 3*2**-24 is a tie between 1+2**-23 (odd) and 1+2**-22 (even)
    (THREE, 0x33800000, ONE, 0x3F800002, "1 + 3*2**-24 ties to even"),
    # huge cancellation: (1+2**-23)*(1-2**-23) - 1 = -2**-46 exactly
    (0x3F800001, 0x3F7FFFFE, 0xBF800000, 0xA8800000, "fused cancellation -2**-46"),
    # a forward-substitution step of the cancel case, 38 bits cancel
    (0xBF804401, 0x4DA0E348, 0x4DA138C2, 0xBB520000, "fused cancellation in the cancel case"),
]


@pytest.mark.parametrize("a,b,c,expected,reason", FMA_CASES,
                         ids=[case[4] for case in FMA_CASES])
def test_fma_hand(a, b, c, expected, reason):
    got = fma(a, b, c)
    assert got == expected, "%s: got 0x%08X" % (reason, got)


def test_mul_is_fma_plus_zero():
    # mul(-1, +0): product -0, plus +0 -> +0
    assert mul(neg(ONE), 0) == 0x00000000
    # mul(-0, -0) = +0 product plus +0 = +0
    assert mul(0x80000000, 0x80000000) == 0x00000000
    # mul(-2, 3) = -6 = -1.5*2**2 = 0xC0C00000
    assert mul(neg(TWO), THREE) == 0xC0C00000


def test_neg():
    assert neg(ONE) == 0xBF800000
    assert neg(0) == 0x80000000
    assert neg(0x80000000) == 0
    assert neg(0x7FC00000) == 0xFFC00000


# --------------------------------------------------------------------------
# int_to_f32

INT_CASES = [
    (0, 0x00000000, "zero is +0"),
    (1, 0x3F800000, "1"),
    (-1, 0xBF800000, "-1"),
    (1 << 24, 0x4B800000, "2**24"),
    ((1 << 24) + 1, 0x4B800000, "2**24+1 ties to even (2**24)"),
    ((1 << 24) + 3, 0x4B800002, "2**24+3 ties to even (2**24+4)"),
    (-((1 << 24) + 1), 0xCB800000, "-(2**24+1) ties to even"),
    ((1 << 25) + 2, 0x4C000000, "2**25+2 ties to even (2**25)"),
    ((1 << 25) + 6, 0x4C000002, "2**25+6 ties to even (2**25+8)"),
    ((1 << 25) + 3, 0x4C000001, "2**25+3 rounds up (2**25+4)"),
    ((1 << 39) - 1, 0x53000000, "largest 40-bit: rounds to 2**39"),
    (-(1 << 39), 0xD3000000, "most negative 40-bit: -2**39"),
]


@pytest.mark.parametrize("v,expected,reason", INT_CASES, ids=[c[2] for c in INT_CASES])
def test_int_to_f32(v, expected, reason):
    got = int_to_f32(v)
    assert got == expected, "%s: got 0x%08X" % (reason, got)


def test_int_to_f32_range():
    with pytest.raises(ValueError):
        int_to_f32(1 << 39)


# --------------------------------------------------------------------------
# reciprocal

def test_seed_table():
    t = fp32.SEED_TABLE
    assert len(t) == 128
    # T[0] = floor(262401 / 514) = 510 (514*510 = 262140)
    assert t[0] == 510
    # T[64] = floor(262529 / 770) = 340 (770*340 = 261800, 770*341 = 262570)
    assert t[64] == 340
    # T[127] = floor(262655 / 1022) = 257 (1022*257 = 262654)
    assert t[127] == 257
    assert all(257 <= x <= 510 for x in t)
    assert all(t[i] >= t[i + 1] for i in range(127))


def test_recip_seed():
    # 1.0: E = 127, k = 0 -> exponent 126, fraction 254 << 15 = 0x7F0000
    assert recip_seed(ONE) == 0x3F7F0000
    # 3.0: E = 128, k = 64 -> exponent 125, fraction 84 << 15 = 0x2A0000
    assert recip_seed(THREE) == 0x3EAA0000
    # E = 253 gives a seed exponent 0 -> +0; E = 252 gives exponent 1
    assert recip_seed(0x7E800000) == 0
    assert recip_seed(0x7E000000) == 0x00FF0000


def test_recip_hand():
    # 1.0: x0 = 255/256, e0 = 2**-8, x1 = 65535/65536, e1 = 2**-16,
    # r = (2**32-1)/2**32 -> rounds to 1.0
    assert recip(ONE) == 0x3F800000
    # 3.0: x0 = 340/1024, e0 = 1 - 1020/1024 = 2**-8, x1 = 87380/2**18,
    # e1 = (2**18 - 262140)/2**18 = 2**-16, r = 87380*65537/2**34
    # = 5726623060/2**34 = 1/3 - (4/3)/2**34; nearest binary32 is 0x3EAAAAAB
    assert recip(THREE) == THIRD
    # 3 * (1/3) via the reciprocal: exactly 1.0 after rounding (see FMA_CASES)
    assert mul(THREE, recip(THREE)) == ONE
    # 2.0: seed 0x3EFF0000 (255/512), same steps as 1.0 -> 0.5 exactly
    assert recip(TWO) == HALF


def test_recip_accuracy_sweep():
    # Within one ulp of the exact reciprocal over a spread of inputs
    from fractions import Fraction
    for k in range(0, 1 << 23, 9973):
        for e in (1, 60, 127, 200, 252):
            d = (e << 23) | k
            r = recip(d)
            exact = fp32.from_fraction(1 / fp32.to_fraction(d))
            if exact == 0:
                continue
            assert abs(r - exact) <= 1, "d=0x%08X r=0x%08X exact=0x%08X" % (d, r, exact)
    assert Fraction  # silence linters


# --------------------------------------------------------------------------
# Q2.14 output

Q_CASES = [
    (ONE, 16384, "1.0"),
    (0xC0000000, -32768, "-2.0"),
    (TWO, 32767, "2.0 clamps"),
    (0x38000000, 0, "2**-15 -> 0.5 ties to 0"),
    (0x38C00000, 2, "3*2**-15 -> 1.5 ties to 2"),
    (0xB8C00000, -2, "-3*2**-15 -> -1.5 ties to -2"),
    (0x39200000, 2, "5*2**-15 -> 2.5 ties to 2"),
    (0x3FFFFFFF, 32767, "just below 2.0 rounds to 32768, clamps"),
    (0x7F800000, 32767, "+inf clamps high"),
    (0xFF800000, -32768, "-inf clamps low"),
    (0x7FC00000, 32767, "NaN with sign 0 clamps high"),
    (0xFFC00000, -32768, "NaN with sign 1 clamps low"),
    (0x00400000, 0, "denormal is zero"),
    (0x80000000, 0, "-0 is 0"),
    (0xBEAAAAAB, -5461, "-1/3 -> -5461.33 -> -5461"),
]


@pytest.mark.parametrize("x,expected,reason", Q_CASES, ids=[c[2] for c in Q_CASES])
def test_to_q214(x, expected, reason):
    got = to_q214(x)
    assert got == expected, "%s: got %d" % (reason, got)


def test_q214_word():
    # {im, re}: re = -1 (0xFFFF), im = 16384 (0x4000)
    assert fp32.q214_word(-1, 16384) == 0x4000FFFF


# ==========================================================================
# The update model

import wheatear_model as wm  # noqa: E402
import make_cases as mc  # noqa: E402

CASES_DIR = os.path.join(ROOT, "tests", "cases")


def test_basis_hand():
    # I = -32768, Q = 0: m2 = (2**30 + 2**14) >> 15 = 32768, and so m4 = m6
    # = 32768; order 3: (-2**30 + 2**14) >> 15 = floor(-32767.5) = -32768
    s = wm.basis_sample(-32768, 0)
    assert (s["m2"], s["m4"], s["m6"]) == (32768, 32768, 32768)
    assert s[3] == (-32768, 0) and s[5] == (-32768, 0) and s[7] == (-32768, 0)
    # full scale I = Q = 32767: m2 = (2*32767**2 + 2**14) >> 15
    # = 2147368962 >> 15 = 65532; order 3 = (32767*65532 + 2**14) >> 15
    # = 65530 -> saturates to 32767
    s = wm.basis_sample(32767, 32767)
    assert s["m2"] == 65532
    assert s[3] == (32767, 32767) and s[5] == (32767, 32767) and s[7] == (32767, 32767)
    # most negative I = Q = -32768: m2 = 65536, m4 = 131072, m6 = 262144
    # (the specification's maxima); order 3 = -65536 -> saturates to -32768
    s = wm.basis_sample(-32768, -32768)
    assert (s["m2"], s["m4"], s["m6"]) == (65536, 131072, 262144)
    assert s[3] == (-32768, -32768) and s[7] == (-32768, -32768)
    # I = 1000, Q = -2000: m2 = 5016384 >> 15 = 153; order 3: I
    # (153000 + 16384) >> 15 = 5, Q (-306000 + 16384) >> 15 = floor(-8.84)
    # = -9; m4 = (23409 + 16384) >> 15 = 1; order 5: 0, 0; m6 = 0
    s = wm.basis_sample(1000, -2000)
    assert (s["m2"], s["m4"], s["m6"]) == (153, 1, 0)
    assert s[3] == (5, -9) and s[5] == (0, 0) and s[7] == (0, 0)


def test_basis_memories_pack():
    # B3 word of the sample I = 1000, Q = -2000 is {Q = -9, I = 5}
    w = wm.pack_iq(1000, -2000)
    assert w == 0xF83003E8
    b3, b5, b7 = wm.basis_memories([w])
    assert b3 == [0xFFF70005] and b5 == [0] and b7 == [0]


def test_lane_rounding():
    # re = -12: (-12 + 4) >> 3 = floor(-1.0) = -1 (-1.5 rounds half-up to -1)
    assert wm.lane_product((-3, 0), (4, 0)) == (-1, 0)
    # re = -4: -0.5 rounds half-up to 0; re = -20: -2.5 -> -2
    assert wm.lane_product((-1, 0), (4, 0)) == (0, 0)
    assert wm.lane_product((-5, 0), (4, 0)) == (-2, 0)
    # positive ties go up: 4 -> 1, 12 -> 2
    assert wm.lane_product((1, 0), (4, 0)) == (1, 0)
    assert wm.lane_product((3, 0), (4, 0)) == (2, 0)
    # im = ar*bi - ai*br = 2*(-2) = -4 -> 0; conj(a): im of conj(j)*1 = -1*...
    assert wm.lane_product((2, 0), (0, -2)) == (0, 0)
    # conj(j*4) * 3 = -12j -> im (-12 + 4) >> 3 = -1
    assert wm.lane_product((0, 4), (3, 0)) == (0, -1)
    # extremes: conj(-32768-32768j) * (-32768-32768j) = 2**31 -> 2**28
    assert wm.lane_product((-32768, -32768), (-32768, -32768)) == (1 << 28, 0)
    # re = -2*32768*32767 = -2147418112 = -8 * 268427264, exact: -268427264;
    # im = 32768**2 - 32767**2 = 65535 -> (65539) >> 3 = 8192
    assert wm.lane_product((-32768, 32767), (32767, -32768)) == (-268427264, 8192)
    # re = -32768*32767 - 32767 = -1073741823 -> (-1073741819) >> 3
    # = floor(-134217727.375) = -134217728; im = 32768*32767 - 32767
    # = 1073676289 -> 1073676293 >> 3 = floor(134209536.625) = 134209536
    assert wm.lane_product((-32768, 1), (32767, -32767)) == (-134217728, 134209536)


def test_idx():
    assert wm.idx(0, 0) == 0
    assert wm.idx(0, 15) == 15
    assert wm.idx(1, 1) == 16
    assert wm.idx(2, 2) == 31
    assert wm.idx(15, 15) == 135


def _case(name):
    return wm.read_case(os.path.join(CASES_DIR, name + ".hex"))


def _strip(res):
    return {k: v for k, v in res.items() if k != "lanes"}


def test_lanes_do_not_change_results():
    tx, fb, _ = _case("random_lag7")
    r1 = _strip(wm.run_update(tx, fb, lanes=1))
    r2 = _strip(wm.run_update(tx, fb, lanes=2))
    r3 = _strip(wm.run_update(tx, fb, lanes=3))
    assert r1 == r2
    assert r2 == r3


def _case_names():
    return sorted(f[:-4] for f in os.listdir(CASES_DIR) if f.endswith(".hex"))


@pytest.mark.parametrize("name", _case_names())
def test_one_and_two_lanes_give_the_same_outputs(name):
    """Every case: the coefficient words, LAG and SINGULAR of the one-lane
    macro equal the two-lane macro's, and both equal the case file's."""
    tx, fb, exp = _case(name)
    r1 = wm.run_update(tx, fb, lanes=1)
    r2 = wm.run_update(tx, fb, lanes=2)
    assert (r1["lag"], r1["singular"], r1["coef"]) == (r2["lag"], r2["singular"], r2["coef"])
    assert wm.expected_words(r1) == wm.expected_words(r2) == exp
    assert len(r1["coef"]) == (0 if r1["singular"] else 16)


def test_near_tie_one_product_flips_lag():
    """near_tie: lags 13 and 14 hold the two top metrics, and they differ by
    less than one product changes either: the first or the last product of
    the capture (n = 0, or n = 511 - lag) taken out of lag 13's sum, or
    counted twice in lag 14's, moves the metric by more than the difference
    and makes lag 14 the lag found. So a lag sum with a product too many or
    too few shows at LAG."""
    tx, fb, exp = _case("near_tie")
    res = wm.run_update(tx, fb, lanes=2)
    met, sums = res["metrics"], res["lag_sums"]
    assert res["lag"] == exp[0] == 13
    ranked = sorted(range(32), key=lambda k: met[k], reverse=True)
    assert ranked[:2] == [13, 14]
    gap = fp32.to_fraction(met[13]) - fp32.to_fraction(met[14])
    assert gap > 0
    tx_iq = [wm.unpack_iq(w) for w in tx]
    b1_iq = [wm.unpack_iq(w) for w in fb]
    effects = []
    for lag, sign in ((13, -1), (14, 1)):
        for n in (0, 511 - lag):
            pr, pi = wm.lane_product(tx_iq[n], b1_iq[n + lag])
            assert (pr, pi) != (0, 0)
            words = list(res["lag_words"])
            words[lag] = wm.convert((sums[lag][0] + sign * pr, sums[lag][1] + sign * pi))
            metrics, found = wm.lag_search(words)
            effect = abs(fp32.to_fraction(metrics[lag]) - fp32.to_fraction(met[lag]))
            effects.append(effect)
            assert effect > gap, (lag, n)
            assert found == 14, (lag, n)
    # the product of the first cycle of a pass at two lanes, in which B1 leads
    # TX: TX[511] is still in the target entry and lane 1's tap holds B1[L],
    # for lag 13's own pass (L = 12) and the next (L = 14)
    for base in (12, 14):
        pr, pi = wm.lane_product(tx_iq[511], b1_iq[base])
        words = list(res["lag_words"])
        words[13] = wm.convert((sums[13][0] + pr, sums[13][1] + pi))
        metrics, found = wm.lag_search(words)
        assert abs(fp32.to_fraction(metrics[13]) - fp32.to_fraction(met[13])) > gap, base
        assert found == 14, base
    # the generator's own account of the same six changes agrees
    changes = mc.one_product_changes(tx, fb, 13, 14)
    assert sorted(found for _, found, _ in changes.values()) == [14] * 6
    # close_lags, the older close case, is not one: its first product of lag 10 is
    # smaller than its gap, so that sum missing it still wins
    tx, fb, _ = _case("close_lags")
    changes = mc.one_product_changes(tx, fb, 10, 9)
    assert changes["lag 10, one product fewer (first row)"][1] == 10


def _int_sums_numpy(a, b):
    """Independent exact check: sum of ((conj(a)*b) parts + 4) >> 3 in int64."""
    import numpy as np
    ar, ai = a[:, 0].astype(np.int64), a[:, 1].astype(np.int64)
    br, bi = b[:, 0].astype(np.int64), b[:, 1].astype(np.int64)
    re = ((ar * br + ai * bi + 4) >> 3).sum()
    im = ((ar * bi - ai * br + 4) >> 3).sum()
    return int(re), int(im)


@pytest.mark.parametrize("name", ["random_lag7", "lag31", "saturate"])
def test_sums_against_numpy(name):
    """Alignment and build sums against an independent int64 computation."""
    import numpy as np
    tx, fb, _ = _case(name)
    res = wm.run_update(tx, fb)
    txa = np.array([wm.unpack_iq(w) for w in tx])
    b = {1: np.array([wm.unpack_iq(w) for w in fb])}
    for k in (3, 5, 7):
        b[k] = np.array([wm.unpack_iq(w) for w in res["b%d" % k]])
    zero = np.zeros((512, 2), dtype=np.int64)
    for lag in range(32):
        shifted = np.concatenate([b[1][lag:], zero[:lag]])
        assert res["lag_sums"][lag] == _int_sums_numpy(txa, shifted), lag
    lag = res["lag"]
    phi = []
    for order in (1, 3, 5, 7):
        for tap in range(4):
            col = np.zeros((512, 2), dtype=np.int64)
            for n in range(tap, 512):
                if n + lag - tap <= 511:
                    col[n] = b[order][n + lag - tap]
            phi.append(col)
    rows = slice(3, 512 - lag)
    for t, (kind, i, j) in enumerate(wm.TERMS):
        other = phi[j] if kind == "R" else txa
        want = _int_sums_numpy(phi[i][rows], other[rows])
        assert res["terms"][t] == want, t
    # the words in the matrix image are the converted sums
    for t in range(152):
        re, im = res["terms"][t]
        assert res["mem_build"][t] == (fp32.int_to_f32(im) << 32) | fp32.int_to_f32(re)
    for lag in range(32):
        assert res["mem_build"][152 + lag] == res["lag_words"][lag]


def _f32(x):
    from fractions import Fraction
    return fp32.from_fraction(Fraction(x))


def _solve_image(mat, rhs):
    """Matrix image of a Hermitian system (upper triangle and p) in binary32."""
    mem = [0] * 256
    for i in range(16):
        for j in range(i, 16):
            z = mat[i][j]
            mem[wm.idx(i, j)] = wm.mword(_f32(z.real), _f32(z.imag if i != j else 0.0))
        mem[136 + i] = wm.mword(_f32(rhs[i].real), _f32(rhs[i].imag))
    return mem


def test_solver_against_numpy():
    """The in-place solve gives the solution of R w = p (float64 reference)."""
    import numpy as np
    rng = np.random.default_rng(5)
    a = rng.standard_normal((40, 16)) + 1j * rng.standard_normal((40, 16))
    r = a.conj().T @ a
    p = rng.standard_normal(16) + 1j * rng.standard_normal(16)
    mem = _solve_image(r, p)
    # reference on the binary32-rounded inputs
    rr = np.zeros((16, 16), complex)
    pp = np.zeros(16, complex)
    for i in range(16):
        for j in range(i, 16):
            w = mem[wm.idx(i, j)]
            z = complex(float(fp32.to_fraction(wm.wre(w))), float(fp32.to_fraction(wm.wim(w))))
            rr[i, j], rr[j, i] = z, z.conjugate()
        w = mem[136 + i]
        pp[i] = complex(float(fp32.to_fraction(wm.wre(w))), float(fp32.to_fraction(wm.wim(w))))
    ref = np.linalg.solve(rr, pp)
    wm.factorize(mem)
    for j in range(16):
        d, rj = wm.wre(mem[wm.idx(j, j)]), wm.wim(mem[wm.idx(j, j)])
        assert rj == fp32.recip(d)
    wm.forward_substitution(mem)
    wm.diagonal_scaling(mem)
    wm.back_substitution(mem)
    got = np.array([complex(float(fp32.to_fraction(wm.wre(mem[136 + i]))),
                            float(fp32.to_fraction(wm.wim(mem[136 + i])))) for i in range(16)])
    assert np.max(np.abs(got - ref)) < 1e-4 * np.max(np.abs(ref))


def test_solver_singular():
    import numpy as np
    # R = diag(1..16) but D[5] = -1: stops at j = 5 with v scratch and rows
    # 0..4 done, row 5 untouched
    r = np.diag(np.arange(1.0, 17.0)).astype(complex)
    r[5, 5] = -1.0
    mem = _solve_image(r, np.ones(16, complex))
    before = list(mem)
    with pytest.raises(wm.Singular) as exc:
        wm.factorize(mem)
    assert exc.value.j == 5
    assert mem[wm.idx(5, 5)] == before[wm.idx(5, 5)]
    assert wm.wim(mem[wm.idx(4, 4)]) == fp32.recip(wm.wre(before[wm.idx(4, 4)]))


def test_zero_case_singular():
    res = wm.run_update([0] * 512, [0] * 512)
    assert (res["lag"], res["singular"], res["singular_at"]) == (0, 1, 0)
    assert res["coef"] == [] and wm.expected_words(res) == [0, 1] + [0] * 16


def test_tie_smaller_lag_wins():
    tx, fb, exp = _case("tie")
    res = wm.run_update(tx, fb)
    assert res["metrics"][3] == res["metrics"][17] == max(res["metrics"])
    assert res["lag"] == 3


def test_lag_search_strictly_larger():
    # words with metrics m(lag): equal at 0 and 5, larger at 9 and 9 again at 20
    one, two = 0x3F800000, 0x40000000
    words = [0] * 32
    words[0] = wm.mword(one, 0)
    words[5] = wm.mword(0, one)      # im only: same metric 1.0
    words[9] = wm.mword(two, 0)
    words[20] = wm.mword(0, two)
    metrics, lag = wm.lag_search(words)
    assert metrics[0] == metrics[5] == one
    assert lag == 9


def test_case_files_match_model():
    names = sorted(f[:-4] for f in os.listdir(CASES_DIR) if f.endswith(".hex"))
    assert set(names) == {c[0] for c in mc.case_list()}
    for name in names:
        path = os.path.join(CASES_DIR, name + ".hex")
        with open(path) as f:
            first = f.readline().rstrip("\n")
        assert first == "// generated by model/make_cases.py, do not edit"
        words = wm.read_memh(path)
        assert len(words) == 1042
        tx, fb, exp = wm.read_case(path)
        res = wm.run_update(tx, fb)
        want = wm.expected_words(res)
        assert exp == want, name


def test_cases_on_disk_equal_fresh_generation():
    for name, _, _, _ in mc.case_list():
        text, _ = mc.generate(name)
        with open(os.path.join(CASES_DIR, name + ".hex")) as f:
            disk = f.read()
        assert disk == text, "%s.hex differs from a fresh generation" % name


def test_trace_files(tmp_path):
    path = os.path.join(CASES_DIR, "random_lag7.hex")
    assert wm.main(["--trace", path, str(tmp_path)]) == 0
    res = wm.run_update(*wm.read_case(path)[:2])
    assert wm.read_memh(str(tmp_path / "lag_words.hex")) == res["lag_words"]
    assert wm.read_memh(str(tmp_path / "mat_build.hex")) == res["mem_build"]
    assert wm.read_memh(str(tmp_path / "mat_final.hex")) == res["mem_final"]
    b3 = wm.read_memh(str(tmp_path / "b3.hex"))
    assert b3 == res["b3"]
