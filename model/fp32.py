"""Binary32 arithmetic on 32-bit patterns, computed with integers only."""

MASK32 = 0xFFFFFFFF
SIGN = 0x80000000
QNAN = 0x7FC00000
PINF = 0x7F800000
NINF = 0xFF800000
PZERO = 0x00000000
NZERO = 0x80000000
ONE = 0x3F800000

# Bias of the significand-as-integer: a normal value is m * 2**(E - 150),
# with m = 2**23 | fraction and E the biased exponent field.
_BIAS = 150


def fields(x):
    """Split a pattern into (sign, biased exponent, fraction)."""
    x &= MASK32
    return x >> 31, (x >> 23) & 0xFF, x & 0x7FFFFF


def pack(sign, exp, frac):
    """Build a pattern from (sign, biased exponent, fraction)."""
    return ((sign & 1) << 31) | ((exp & 0xFF) << 23) | (frac & 0x7FFFFF)


def neg(x):
    """x with its sign bit inverted (also for zeros, infinities and NaNs)."""
    return (x ^ SIGN) & MASK32


def is_nan(x):
    _, e, f = fields(x)
    return e == 0xFF and f != 0


def is_inf(x):
    _, e, f = fields(x)
    return e == 0xFF and f == 0


def is_positive_normal(x):
    """The solver's test of D[j]: sign clear, exponent field neither 0 nor 255."""
    s, e, _ = fields(x)
    return s == 0 and 0 < e < 0xFF


def _rne_shift_right(mag, sh):
    """Round the non-negative integer mag / 2**sh to nearest, ties to even."""
    if sh <= 0:
        return mag << (-sh)
    q = mag >> sh
    r = mag & ((1 << sh) - 1)
    half = 1 << (sh - 1)
    if r > half or (r == half and (q & 1)):
        q += 1
    return q


def _round_pack(sign, mag, exp2):
    """Round the value (-1)**sign * mag * 2**exp2 (mag > 0) to binary32.

    Rounds to a 24-bit significand with an unbounded exponent, to nearest
    even, then applies the overflow (2**128 or more -> infinity) and the
    underflow (below 2**-126 -> zero) rules, both with the sign of the sum.
    """
    assert mag > 0
    n = mag.bit_length()
    if n > 24:
        sh = n - 24
        mag = _rne_shift_right(mag, sh)
        exp2 += sh
        if mag == 1 << 24:  # rounding carried into a new bit
            mag >>= 1
            exp2 += 1
    else:
        mag <<= 24 - n
        exp2 -= 24 - n
    # mag in [2**23, 2**24); value = mag * 2**exp2 = 1.f * 2**(exp2 + 23)
    biased = exp2 + _BIAS
    if biased >= 0xFF:
        return NINF if sign else PINF
    if biased <= 0:
        return NZERO if sign else PZERO
    return pack(sign, biased, mag & 0x7FFFFF)


def fma(a, b, c):
    """a*b + c, rounded once, with the specification's rules."""
    sa, ea, fa = fields(a)
    sb, eb, fb = fields(b)
    sc, ec, fc = fields(c)
    if (ea == 0xFF and fa) or (eb == 0xFF and fb) or (ec == 0xFF and fc):
        return QNAN
    sp = sa ^ sb
    a_zero, b_zero, c_zero = ea == 0, eb == 0, ec == 0
    a_inf, b_inf, c_inf = ea == 0xFF, eb == 0xFF, ec == 0xFF
    if a_inf or b_inf:
        if a_zero or b_zero:
            return QNAN  # inf * 0
        if c_inf and sc != sp:
            return QNAN  # inf - inf
        return NINF if sp else PINF
    if c_inf:
        return NINF if sc else PINF
    # Both product and addend are finite; zero exponent fields are zeros.
    if a_zero or b_zero:
        if c_zero:
            return NZERO if (sp and sc) else PZERO
        return pack(sc, ec, fc)  # exact: the sum is c itself, a normal
    pm = ((1 << 23) | fa) * ((1 << 23) | fb)
    pe = ea + eb - 2 * _BIAS
    pv = -pm if sp else pm
    if c_zero:
        cv, ce = 0, pe
    else:
        cm = (1 << 23) | fc
        cv, ce = (-cm if sc else cm), ec - _BIAS
    e = min(pe, ce)
    s = (pv << (pe - e)) + (cv << (ce - e))
    if s == 0:
        return PZERO  # exact zero sum of non-zero terms
    return _round_pack(1 if s < 0 else 0, abs(s), e)


def mul(a, b):
    """mul(a, b) = fma(a, b, +0)."""
    return fma(a, b, PZERO)


def add(a, c):
    """a + c as fma(a, 1.0, c) (a helper; not used by the solver)."""
    return fma(a, ONE, c)


def int_to_f32(v):
    """Signed 40-bit integer to binary32, nearest even; 0 gives +0."""
    if not -(1 << 39) <= v < (1 << 39):
        raise ValueError("int_to_f32 takes a signed 40-bit integer, got %d" % v)
    if v == 0:
        return PZERO
    return _round_pack(1 if v < 0 else 0, abs(v), 0)


# Reciprocal seed: T[k] = floor((262144 + 257 + 2k) / (2 * (257 + 2k))),
# i.e. 512 / (1 + (k + 0.5)/128) rounded half-up, in 257..510.
SEED_TABLE = tuple((262144 + 257 + 2 * k) // (2 * (257 + 2 * k)) for k in range(128))


def recip_seed(d):
    """Seed x0 for 1/d, d a positive normal (the formula is applied to any bits).

    k = f[22:16]; x0 has sign 0, biased exponent 253 - E and fraction
    (T[k] - 256) << 15; a seed exponent of 0 or less gives +0.
    """
    _, e, f = fields(d)
    k = (f >> 16) & 0x7F
    se = 253 - e
    if se <= 0:
        return PZERO
    return pack(0, se, (SEED_TABLE[k] - 256) << 15)


def recip(d):
    """Seed plus two Newton steps, each two FMAs, in the specification's order."""
    x0 = recip_seed(d)
    nd = neg(d)
    e0 = fma(nd, x0, ONE)
    x1 = fma(x0, e0, x0)
    e1 = fma(nd, x1, ONE)
    return fma(x1, e1, x1)


Q214_MIN = -32768
Q214_MAX = 32767


def to_q214(x):
    """round(x * 2**14), nearest even, clamped to -32768..32767 (a signed int).

    An exponent field of 255 (infinity or NaN) clamps by its sign bit; an
    exponent field of 0 is a zero.
    """
    s, e, f = fields(x)
    if e == 0xFF:
        return Q214_MIN if s else Q214_MAX
    if e == 0:
        return 0
    m = (1 << 23) | f
    sh = e - 136  # x * 2**14 = m * 2**(e - 150 + 14)
    if sh >= 0:
        v = m << min(sh, 32)  # already far past the clamp at 32
    else:
        v = _rne_shift_right(m, -sh)
    if s:
        v = -v
    return max(Q214_MIN, min(Q214_MAX, v))


def q214_word(re, im):
    """coef_tdata = {im[15:0], re[15:0]}, each 16-bit two's complement."""
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


# ---------------------------------------------------------------------------
# Debugging helpers (exact, via fractions; never used by the model itself)

def to_fraction(x):
    """Exact value of a finite pattern as a Fraction (zero exponent -> 0)."""
    from fractions import Fraction
    s, e, f = fields(x)
    if e == 0xFF:
        raise ValueError("not finite: 0x%08X" % x)
    if e == 0:
        return Fraction(0)
    v = Fraction((1 << 23) | f) * Fraction(2) ** (e - _BIAS)
    return -v if s else v


def from_fraction(q):
    """Round an exact rational (Fraction or int) to binary32 with the rules above."""
    from fractions import Fraction
    q = Fraction(q)
    if q == 0:
        return PZERO
    sign = 1 if q < 0 else 0
    q = abs(q)
    # scale to an integer with at least 26 significant bits, keeping a sticky bit
    n, d = q.numerator, q.denominator
    sh = max(0, d.bit_length() - n.bit_length() + 30)
    quo, rem = divmod(n << sh, d)
    quo = (quo << 1) | (1 if rem else 0)  # sticky bit below the kept bits
    return _round_pack(sign, quo, -sh - 1)


def hexf(x):
    return "0x%08X" % (x & MASK32)
