"""fp36 operations on float64 carriers, giving the words of model.fp36."""

import numpy as np

from model import fp36

# A carrier is a float64 that holds an fp36 value exactly: a 28-bit
# significand, an exponent inside the fp36 range and never a negative zero.
# A float64 product or sum is rounded once to 53 bits, so its rounding to 28
# bits is the correct one except when the float64 result lies exactly on a
# 28-bit midpoint. Only there the sign of the exact error decides, and it is
# found by an error-free transformation.

SIGN = np.int64(-0x8000000000000000)
MAGNITUDE = np.int64(0x7FFFFFFFFFFFFFFF)
MIN_BITS = np.int64((1023 - 126) << 52)


def _drop_masks(precision):
    drop = 53 - precision
    low = np.int64((1 << drop) - 1)
    half = np.int64(1 << (drop - 1))
    top = np.int64(((1023 + 127) << 52) | (((1 << (precision - 1)) - 1) << drop))
    return drop, low, half, top


WORD_ROUND = _drop_masks(28)
COEF_ROUND = _drop_masks(18)
MAX = float(np.int64(WORD_ROUND[3]).view(np.float64))
SPLIT = float(2 ** 39 + 1)


def _split(a):
    """a = high + low with 14-bit halves, so products with 28 or 29-bit values are exact."""
    c = a * SPLIT
    high = c - (c - a)
    return high, a - high


def to_carrier(words):
    return fp36.to_float(np.asarray(words, dtype=np.int64))


def to_words(carrier):
    bits = np.asarray(carrier, dtype=np.float64).view(np.int64)
    sign = (bits >> 63) & 1
    exponent = ((bits >> 52) & 0x7FF) - 1023 + fp36.BIAS
    fraction = (bits >> 25) & fp36.FRAC_MASK
    word = (sign << 35) | (exponent << 27) | fraction
    return np.where((bits & MAGNITUDE) == 0, 0, word)


class Floats:
    """The fp36 operations on carriers, with the unit's sticky saturation flag."""

    def __init__(self):
        self.sat = False

    def round(self, s, error=None, masks=WORD_ROUND, fresh=True):
        """Round a float64 result to the carrier grid; error() gives the exact remainder's sign.

        The rounding adds to the bit pattern, which rounds the magnitude for
        either sign. A zero result may come out as -0.0, which stands for the
        fp36 zero like +0.0 does.
        """
        drop, low, half, top = masks
        s = np.asarray(s, dtype=np.float64) if fresh else np.array(s, dtype=np.float64)
        bits = s.view(np.int64)
        if error is not None:
            middle = (bits & low) == half
            if middle.any():
                error_bits = np.broadcast_to(error(), s.shape).view(np.int64)
                inexact = middle & ((error_bits & MAGNITUDE) != 0)
                outward = (error_bits ^ bits) >= 0
                bits += (inexact & outward).astype(np.int64) - (inexact & ~outward)
        step = bits >> drop
        step &= 1
        step += half - 1
        bits += step
        bits &= ~low

        # exponent range
        magnitude = bits & MAGNITUDE
        if magnitude.size and magnitude.max() > top:
            self.sat = True
            over = magnitude > top
            bits[over] = (bits[over] & SIGN) | top
        magnitude -= 1
        if magnitude.size and magnitude.view(np.uint64).min() < np.uint64(MIN_BITS - 1):
            bits[magnitude.view(np.uint64) < np.uint64(MIN_BITS - 1)] = 0
        return s

    # operations

    def add(self, a, b):
        s = a + b

        def error():
            back = s - a
            return (a - (s - back)) + (b - back)

        return self.round(s, error)

    def sub(self, a, b):
        s = a - b

        def error():
            back = s - a
            return (a - (s - back)) - (b + back)

        return self.round(s, error)

    def neg(self, a):
        return 0.0 - np.asarray(a, dtype=np.float64)

    def signed(self, a, signs):
        return np.where(np.asarray(signs) < 0, self.neg(a), a)

    def mul(self, a, b):
        s = a * b

        def error():
            high, low = _split(np.asarray(a, dtype=np.float64))
            return (high * b - s) + low * b

        return self.round(s, error)

    def rmul(self, c, a):
        # 18 x 28 bits fits in a float64 significand
        return self.round(c * a)

    def coef(self, a):
        return self.round(a, None, COEF_ROUND, fresh=False)

    def recip(self, a):
        a = np.asarray(a, dtype=np.float64)
        zero = a == 0.0
        with np.errstate(divide="ignore"):
            s = 1.0 / np.where(zero, 1.0, a)

        def error():
            high, low = _split(a)
            residual = (1.0 - high * s) - low * s
            return residual * s

        out = self.round(s, error)
        if zero.any():
            self.sat = True
            out = np.where(zero, MAX, out)
        return out

    # conversions and constants

    def const(self, x):
        """A float64 rounded once to fp36, as a conversion does."""
        return self.round(x, fresh=False)

    def carrier(self, words):
        return to_carrier(words)

    def words(self, x):
        return to_words(x)

    def value(self, x):
        return np.asarray(x, dtype=np.float64)

    def zeros(self, shape):
        return np.zeros(shape)

    def is_zero(self, x):
        return np.asarray(x) == 0.0


class Words:
    """The same interface on fp36 words, straight from model.fp36 (slow, for checks)."""

    def __init__(self):
        self.sat = False

    def _keep(self, result):
        y, sat = result
        self.sat = self.sat or bool(np.any(sat))
        return y

    def add(self, a, b):
        return self._keep(fp36.add(a, b))

    def sub(self, a, b):
        return self._keep(fp36.sub(a, b))

    def mul(self, a, b):
        return self._keep(fp36.mul(a, b))

    def rmul(self, c, a):
        return self._keep(fp36.rmul(c, a))

    def coef(self, a):
        return self._keep(fp36.coef(a))

    def neg(self, a):
        return fp36.neg(a)

    def signed(self, a, signs):
        return np.where(np.asarray(signs) < 0, fp36.neg(a), a)

    def recip(self, a):
        return self._keep(fp36.recip(a))

    def const(self, x):
        return self._keep(fp36.from_float(x))

    def carrier(self, words):
        return np.asarray(words, dtype=np.int64)

    def words(self, x):
        return np.asarray(x, dtype=np.int64)

    def value(self, x):
        return fp36.to_float(x)

    def zeros(self, shape):
        return np.zeros(shape, dtype=np.int64)

    def is_zero(self, x):
        return fp36.is_zero(x)
