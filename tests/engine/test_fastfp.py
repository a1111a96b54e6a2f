"""Carrier operations against the fp36 words of model.fp36."""

import numpy as np

from model import fastfp, fp36
from tests.engine import operands


def _check(name, reference, got, count):
    bad = np.flatnonzero(reference != got)
    assert bad.size == 0, "%s: %d of %d differ, first operands %s" % (name, bad.size, count, bad[:3])


def test_operations_match_words():
    rng = np.random.default_rng(11)
    a, b = operands.pairs(rng, 6000)
    ca, cb = fastfp.to_carrier(a), fastfp.to_carrier(b)
    for name in ("add", "sub", "mul"):
        reference, sat = getattr(fp36, name)(a, b)
        arith = fastfp.Floats()
        _check(name, reference, fastfp.to_words(getattr(arith, name)(ca, cb)), a.size)
        assert arith.sat == bool(sat.any()), name
    coefficient, _ = fp36.coef(a)
    arith = fastfp.Floats()
    carrier = arith.coef(ca)
    _check("coef", fp36.coef_to_float(coefficient), carrier, a.size)
    product, _ = fp36.rmul(coefficient, b)
    _check("rmul", product, fastfp.to_words(arith.rmul(carrier, cb)), a.size)
    inverse, sat = fp36.recip(a)
    arith = fastfp.Floats()
    _check("recip", inverse, fastfp.to_words(arith.recip(ca)), a.size)
    assert arith.sat == bool(sat.any())


def test_reciprocal_near_ties():
    rng = np.random.default_rng(12)
    fraction = rng.integers(0, 1 << 27, 300000)
    words = fp36.pack(rng.integers(0, 2, fraction.size), rng.integers(2, 253, fraction.size), fraction)
    reference, _ = fp36.recip(words)
    _check("recip", reference, fastfp.to_words(fastfp.Floats().recip(fastfp.to_carrier(words))), words.size)


def test_ties_of_sums_and_products():
    rng = np.random.default_rng(13)
    a = operands.sparse(rng, 50000)
    b = operands.sparse(rng, 50000)
    for name in ("add", "sub", "mul"):
        reference, _ = getattr(fp36, name)(a, b)
        got = getattr(fastfp.Floats(), name)(fastfp.to_carrier(a), fastfp.to_carrier(b))
        _check(name, reference, fastfp.to_words(got), a.size)


def test_conversions():
    rng = np.random.default_rng(14)
    x = np.concatenate([rng.standard_normal(20000) * 10.0 ** rng.integers(-40, 40, 20000),
                        [0.0, -0.0, 1e39, -1e39, 1e-39, 2.0 ** -126, 2.0 ** 128]])
    words, _ = fp36.from_float(x)
    _check("const", words, fastfp.to_words(fastfp.Floats().const(x)), x.size)
    _check("round trip", words, fastfp.to_words(fastfp.to_carrier(words)), x.size)
