"""Bit-exact model of the fp36 word and its rotation coefficient."""

import numpy as np

FRAC_BITS = 27
COEF_FRAC_BITS = 17
BIAS = 127

WORD_MASK = (1 << 36) - 1
COEF_MASK = (1 << 26) - 1
FRAC_MASK = (1 << FRAC_BITS) - 1
COEF_FRAC_MASK = (1 << COEF_FRAC_BITS) - 1

ZERO = 0
ONE = BIAS << FRAC_BITS
HALF = (BIAS - 1) << FRAC_BITS
MAX = (254 << FRAC_BITS) | FRAC_MASK
MIN = 1 << FRAC_BITS
COEF_MAX = (254 << COEF_FRAC_BITS) | COEF_FRAC_MASK

# Guard bits kept below the larger operand of an add. Any operand shifted
# further than this is folded into the sticky bit.
ADD_GUARD = 30


def _arr(x):
    return np.asarray(x, dtype=np.int64)


def _bit_length(m):
    m = _arr(m).copy()
    n = np.zeros_like(m)
    for step in (32, 16, 8, 4, 2, 1):
        high = m >> step
        sel = high > 0
        m = np.where(sel, high, m)
        n = n + np.where(sel, step, 0)
    return n + (m > 0)


# Field access

def decode(word):
    """Sign, biased exponent and 28-bit significand (zero for a zero word)."""
    word = _arr(word)
    sign = (word >> 35) & 1
    exp = (word >> FRAC_BITS) & 0xFF
    frac = word & FRAC_MASK
    top = exp == 255
    exp = np.where(top, 254, exp)
    frac = np.where(top, FRAC_MASK, frac)
    zero = exp == 0
    sig = np.where(zero, 0, frac | (1 << FRAC_BITS))
    return np.where(zero, 0, sign), exp, sig


def decode_coef(word):
    word = _arr(word)
    sign = (word >> 25) & 1
    exp = (word >> COEF_FRAC_BITS) & 0xFF
    frac = word & COEF_FRAC_MASK
    top = exp == 255
    exp = np.where(top, 254, exp)
    frac = np.where(top, COEF_FRAC_MASK, frac)
    zero = exp == 0
    sig = np.where(zero, 0, frac | (1 << COEF_FRAC_BITS))
    return np.where(zero, 0, sign), exp, sig


def pack(sign, exp, frac):
    return (_arr(sign) << 35) | (_arr(exp) << FRAC_BITS) | _arr(frac)


def neg(word):
    word = _arr(word)
    zero = ((word >> FRAC_BITS) & 0xFF) == 0
    return np.where(zero, 0, word ^ (1 << 35))


def is_zero(word):
    return ((_arr(word) >> FRAC_BITS) & 0xFF) == 0


# Rounding

def round_pack(sign, mag, scale, sticky=0, precision=28):
    """Round sign * (mag + sticky fraction) * 2**scale to the given significand.

    mag is a non-negative int64 below 2**62. A set sticky bit means the exact
    value lies strictly between mag and mag + 1 units, so callers keep at
    least two bits below the rounding point whenever sticky can be set.
    Returns the packed word (fp36, or coefficient for precision 18) and the
    saturation flag.
    """
    sign = _arr(sign)
    mag = _arr(mag)
    scale = _arr(scale)
    sticky = _arr(sticky) != 0
    frac_bits = precision - 1

    length = _bit_length(mag)
    shift = length - precision
    right = np.maximum(shift, 0)
    left = np.maximum(-shift, 0)
    q = np.where(shift > 0, mag >> right, mag << left)
    rem = mag & ((np.int64(1) << right) - 1)
    half = np.where(right > 0, np.int64(1) << np.maximum(right - 1, 0), 0)
    above = (rem > half) | ((rem == half) & sticky & (right > 0))
    tie = (rem == half) & ~sticky & (right > 0)
    up = above | (tie & ((q & 1) == 1))
    q = q + up
    carry = q >> precision
    q = q >> carry
    exp = scale + shift + carry + frac_bits + BIAS

    zero = (mag == 0) | (exp <= 0)
    sat = ~zero & (exp >= 255)
    frac = q & ((np.int64(1) << frac_bits) - 1)
    top = (254 << frac_bits) | ((1 << frac_bits) - 1)
    sign_shift = 35 if precision == 28 else 25
    word = (sign << sign_shift) | (np.clip(exp, 0, 255) << frac_bits) | frac
    word = np.where(sat, (sign << sign_shift) | top, word)
    word = np.where(zero, 0, word)
    return word, sat


# Operations, each returning (word, saturation flag)

def add(a, b):
    sa, ea, ma = decode(a)
    sb, eb, mb = decode(b)
    swap = (eb > ea) | ((eb == ea) & (mb > ma))
    s1, e1, m1 = np.where(swap, sb, sa), np.where(swap, eb, ea), np.where(swap, mb, ma)
    s2, e2, m2 = np.where(swap, sa, sb), np.where(swap, ea, eb), np.where(swap, ma, mb)

    dist = np.where(m2 == 0, 0, e1 - e2)
    big = m1 << ADD_GUARD
    wide = m2 << ADD_GUARD
    cut = np.minimum(dist, 62)
    small = np.where(dist > 61, 0, wide >> cut)
    lost = np.where(dist > 61, wide != 0, (wide & ((np.int64(1) << cut) - 1)) != 0)

    same = s1 == s2
    mag = np.where(same, big + small, big - small - lost)
    scale = e1 - BIAS - FRAC_BITS - ADD_GUARD
    return round_pack(s1, mag, scale, lost)


def sub(a, b):
    return add(a, neg(b))


def mul(a, b):
    sa, ea, ma = decode(a)
    sb, eb, mb = decode(b)
    scale = ea + eb - 2 * (BIAS + FRAC_BITS)
    return round_pack(sa ^ sb, ma * mb, scale)


def rmul(c, a):
    sc, ec, mc = decode_coef(c)
    sa, ea, ma = decode(a)
    scale = ec + ea - 2 * BIAS - FRAC_BITS - COEF_FRAC_BITS
    return round_pack(sc ^ sa, mc * ma, scale)


RECIP_SHIFT = 58


def recip(a):
    sa, ea, ma = decode(a)
    zero = ma == 0
    safe = np.where(zero, 1, ma)
    numerator = np.int64(1) << RECIP_SHIFT
    quotient = numerator // safe
    remainder = numerator - quotient * safe
    scale = BIAS + FRAC_BITS - ea - RECIP_SHIFT
    word, sat = round_pack(sa, quotient, scale, remainder != 0)
    word = np.where(zero, MAX, word)
    return word, sat | zero


def coef(a):
    sa, ea, ma = decode(a)
    return round_pack(sa, ma, ea - BIAS - FRAC_BITS, 0, precision=18)


# Conversions

def from_float(x):
    x = np.asarray(x, dtype=np.float64)
    if np.isnan(x).any():
        raise ValueError("NaN has no fp36 encoding")
    sign = (np.signbit(x) & (x != 0)).astype(np.int64)
    finite = np.isfinite(x)
    mant, exp = np.frexp(np.where(finite, np.abs(x), 1.0))
    mag = (mant * 2.0 ** 53).astype(np.int64)
    word, sat = round_pack(sign, mag, exp.astype(np.int64) - 53)
    word = np.where(finite, word, (sign << 35) | MAX)
    return word, sat | ~finite


def to_float(word):
    sign, exp, sig = decode(word)
    value = np.ldexp(sig.astype(np.float64), (exp - BIAS - FRAC_BITS).astype(np.int32))
    return np.where(sign == 1, -value, value)


def coef_to_float(word):
    sign, exp, sig = decode_coef(word)
    value = np.ldexp(sig.astype(np.float64), (exp - BIAS - COEF_FRAC_BITS).astype(np.int32))
    return np.where(sign == 1, -value, value)


def from_int(n):
    n = _arr(n)
    return round_pack((n < 0).astype(np.int64), np.abs(n), 0)


def to_fixed(word, bits, frac_bits):
    """Signed fixed-point field of the given width, ties to even, saturating."""
    sign, exp, sig = decode(word)
    shift = exp - BIAS - FRAC_BITS + frac_bits
    limit = np.int64(1) << (bits - 1)
    huge = (sig != 0) & (shift + 28 > bits)

    right = np.clip(-shift, 0, 40)
    q = np.where(shift >= 0, sig << np.clip(shift, 0, 62 - 28), sig >> right)
    rem = sig & ((np.int64(1) << right) - 1)
    half = np.where(right > 0, np.int64(1) << np.maximum(right - 1, 0), 0)
    up = (right > 0) & ((rem > half) | ((rem == half) & ((q & 1) == 1)))
    q = q + up

    value = np.where(sign == 1, -q, q)
    over = huge | (value > limit - 1) | (value < -limit)
    value = np.where(over, np.where(sign == 1, -limit, limit - 1), value)
    return value, over


# Scalar helpers

def word(x):
    """fp36 word of a Python float, rounded once."""
    return int(from_float(x)[0])


def value(w):
    return float(to_float(w))


def scalar(op, *args):
    y, sat = op(*[np.int64(a) for a in args])
    return int(y), bool(sat)


class Unit:
    """Operations with one sticky saturation flag, as a unit holds it."""

    def __init__(self):
        self.sat = False

    def _keep(self, result):
        y, sat = result
        self.sat = self.sat or bool(np.any(sat))
        return y

    def add(self, a, b):
        return self._keep(add(a, b))

    def sub(self, a, b):
        return self._keep(sub(a, b))

    def mul(self, a, b):
        return self._keep(mul(a, b))

    def rmul(self, c, a):
        return self._keep(rmul(c, a))

    def recip(self, a):
        return self._keep(recip(a))

    def coef(self, a):
        return self._keep(coef(a))
