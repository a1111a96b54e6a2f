"""fp36 model against exact rational arithmetic."""

from fractions import Fraction

import numpy as np

from model import fp36
from tests.arith import fp36_operands as operands

SEED = 36001
COUNT = 30000


# Exact reference, written independently of the model

def exact(word):
    sign = (word >> 35) & 1
    exp = (word >> 27) & 0xFF
    frac = word & ((1 << 27) - 1)
    if exp == 0:
        return Fraction(0)
    if exp == 255:
        exp, frac = 254, (1 << 27) - 1
    v = Fraction((1 << 27) + frac) * Fraction(2) ** (exp - 127 - 27)
    return -v if sign else v


def exact_coef(word):
    sign = (word >> 25) & 1
    exp = (word >> 17) & 0xFF
    frac = word & ((1 << 17) - 1)
    if exp == 0:
        return Fraction(0)
    if exp == 255:
        exp, frac = 254, (1 << 17) - 1
    v = Fraction((1 << 17) + frac) * Fraction(2) ** (exp - 127 - 17)
    return -v if sign else v


def reference_round(v, precision=28):
    frac_bits = precision - 1
    sign_bit = 35 if precision == 28 else 25
    top = (254 << frac_bits) | ((1 << frac_bits) - 1)
    if v == 0:
        return 0, False
    sign = 1 if v < 0 else 0
    a = abs(v)
    e = a.numerator.bit_length() - a.denominator.bit_length()
    while a < Fraction(2) ** e:
        e -= 1
    while a >= Fraction(2) ** (e + 1):
        e += 1
    scaled = a / Fraction(2) ** (e - frac_bits)
    q = scaled.numerator // scaled.denominator
    r = scaled - q
    if r > Fraction(1, 2) or (r == Fraction(1, 2) and q % 2 == 1):
        q += 1
    if q == 1 << precision:
        q >>= 1
        e += 1
    if e >= 128:
        return (sign << sign_bit) | top, True
    if e < -126:
        return 0, False
    return (sign << sign_bit) | ((e + 127) << frac_bits) | (q - (1 << frac_bits)), False


def reference(op, x, y=None):
    if op == "add":
        return reference_round(exact(x) + exact(y))
    if op == "sub":
        return reference_round(exact(x) - exact(y))
    if op == "mul":
        return reference_round(exact(x) * exact(y))
    if op == "rmul":
        return reference_round(exact_coef(x) * exact(y))
    if op == "recip":
        a = exact(x)
        if a == 0:
            return fp36.MAX, True
        return reference_round(1 / a)
    if op == "coef":
        return reference_round(exact(x), precision=18)
    raise ValueError(op)


def compare(op, model_op, x, y=None):
    if y is None:
        got, sat = model_op(x)
    else:
        got, sat = model_op(x, y)
    bad = 0
    first = None
    for i in range(len(x)):
        want = reference(op, int(x[i]), None if y is None else int(y[i]))
        if (int(got[i]), bool(sat[i])) != want:
            bad += 1
            if first is None:
                first = (i, int(x[i]), None if y is None else int(y[i]), int(got[i]), bool(sat[i]), want)
    assert bad == 0, f"{op}: {bad} of {len(x)} differ, first {first}"
    return f"{len(x)} cases"


def test_add():
    a, b = operands.add_operands(np.random.default_rng(SEED), COUNT)
    return compare("add", fp36.add, a, b)


def test_sub():
    a, b = operands.add_operands(np.random.default_rng(SEED + 1), COUNT // 2)
    return compare("sub", fp36.sub, a, b)


def test_mul():
    a, b = operands.mul_operands(np.random.default_rng(SEED + 2), COUNT)
    return compare("mul", fp36.mul, a, b)


def test_rmul():
    c, a = operands.rmul_operands(np.random.default_rng(SEED + 3), COUNT)
    return compare("rmul", fp36.rmul, c, a)


def test_recip():
    a = operands.recip_operands(np.random.default_rng(SEED + 4), COUNT)
    return compare("recip", fp36.recip, a)


def test_coef():
    a = operands.coef_operands(np.random.default_rng(SEED + 5), COUNT)
    return compare("coef", fp36.coef, a)


def test_named_cases():
    w = fp36.word
    one, half_ulp = w(1.0), w(2.0 ** -28)
    cases = [
        (fp36.add, (one, half_ulp), (one, False)),
        (fp36.add, (one, w(3 * 2.0 ** -28)), (w(1.0 + 2.0 ** -26), False)),
        (fp36.add, (fp36.ONE | fp36.FRAC_MASK, half_ulp), (w(2.0), False)),
        (fp36.add, (fp36.MAX, fp36.MAX), (fp36.MAX, True)),
        (fp36.add, (fp36.MAX | (1 << 35), fp36.MAX | (1 << 35)), (fp36.MAX | (1 << 35), True)),
        (fp36.add, (fp36.MAX, w(2.0 ** 99)), (fp36.MAX, True)),
        (fp36.add, (fp36.MAX, w(2.0 ** 98)), (fp36.MAX, False)),
        (fp36.sub, (fp36.MIN | 1, fp36.MIN), (0, False)),
        (fp36.sub, (one, one), (0, False)),
        (fp36.add, (1 << 35, 1 << 35), (0, False)),
        (fp36.add, ((1 << 35) | 99, one), (one, False)),
        (fp36.add, (255 << 27, 0), (fp36.MAX, False)),
        (fp36.mul, (w(2.0 ** -64), w(2.0 ** -64)), (0, False)),
        (fp36.mul, (w(2.0 ** -63), w(2.0 ** -63)), (fp36.MIN, False)),
        (fp36.mul, (w(-3.0), 0), (0, False)),
        (fp36.mul, (w(2.0 ** 64), w(-(2.0 ** 64))), (fp36.MAX | (1 << 35), True)),
        (fp36.recip, (0,), (fp36.MAX, True)),
        (fp36.recip, (1 << 35,), (fp36.MAX, True)),
        (fp36.recip, (w(2.0 ** 126),), (fp36.MIN, False)),
        (fp36.recip, (255 << 27,), (0, False)),
        (fp36.recip, (w(-4.0),), (w(-0.25), False)),
        (fp36.coef, (fp36.MAX,), (fp36.COEF_MAX, True)),
        (fp36.coef, (fp36.ONE | (1 << 9),), (127 << 17, False)),
        (fp36.coef, (fp36.ONE | (3 << 9),), ((127 << 17) | 2, False)),
        (fp36.coef, (fp36.ONE | fp36.FRAC_MASK,), (128 << 17, False)),
        (fp36.rmul, (127 << 17, w(1.5)), (w(1.5), False)),
        (fp36.rmul, (fp36.COEF_MAX, fp36.MAX), (fp36.MAX, True)),
    ]
    for op, args, want in cases:
        got = fp36.scalar(op, *args)
        assert got == want, f"{op.__name__}{args}: {got} != {want}"
    return f"{len(cases)} cases"


def test_float_conversion():
    rng = np.random.default_rng(SEED + 6)
    x = np.concatenate([
        rng.standard_normal(5000) * 10.0 ** rng.integers(-40, 40, 5000),
        np.ldexp(rng.random(2000) + 1.0, rng.integers(-140, 140, 2000)),
        [0.0, -0.0, 1.0, -1.0, 2.0 ** 128, -(2.0 ** 128), 2.0 ** -127, 5e-324, np.inf, -np.inf],
    ])
    got, sat = fp36.from_float(x)
    for i, v in enumerate(x):
        if np.isinf(v):
            want = ((1 << 35) if v < 0 else 0) | fp36.MAX, True
        else:
            want = reference_round(Fraction(float(v)))
        assert (int(got[i]), bool(sat[i])) == want, f"from_float({v!r})"
    back = fp36.to_float(got)
    for i in range(len(x)):
        assert Fraction(float(back[i])) == exact(int(got[i]))
    return f"{len(x)} cases"


def test_int_and_fixed_conversion():
    rng = np.random.default_rng(SEED + 7)
    n = np.concatenate([rng.integers(-(1 << 40), 1 << 40, 3000), rng.integers(-300, 300, 600), [0, 1, -1, (1 << 28) + 1, (1 << 28) + 3]])
    got, sat = fp36.from_int(n)
    for i, v in enumerate(n):
        assert (int(got[i]), bool(sat[i])) == reference_round(Fraction(int(v))), f"from_int({v})"

    words = np.concatenate([operands.random_words(rng, 3000), operands._words(rng, 3000, 110, 150)])
    value, over = fp36.to_fixed(words, 24, 21)
    for i, wv in enumerate(words):
        scaled = exact(int(wv)) * (1 << 21)
        q = scaled.numerator // scaled.denominator
        r = scaled - q
        if r > Fraction(1, 2) or (r == Fraction(1, 2) and q % 2 == 1):
            q += 1
        clipped = min(max(q, -(1 << 23)), (1 << 23) - 1)
        assert (int(value[i]), bool(over[i])) == (clipped, clipped != q), f"to_fixed({int(wv):#x})"
    return f"{len(n) + len(words)} cases"
