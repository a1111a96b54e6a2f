"""Random fp36 operands for the carrier checks."""

import numpy as np

from model import fp36


def words(rng, n, low=1, high=254):
    sign = rng.integers(0, 2, n)
    exponent = rng.integers(low, high + 1, n)
    fraction = rng.integers(0, 1 << 27, n)
    return fp36.pack(sign, exponent, fraction)


def sparse(rng, n, low=100, high=154):
    """Significands with few set bits, so sums and products often land on ties."""
    sign = rng.integers(0, 2, n)
    exponent = rng.integers(low, high + 1, n)
    fraction = np.zeros(n, dtype=np.int64)
    for _ in range(3):
        fraction |= np.int64(1) << rng.integers(0, 27, n)
    fraction &= np.where(rng.random(n) < 0.3, 0, fp36.FRAC_MASK)
    fraction |= np.where(rng.random(n) < 0.2, fp36.FRAC_MASK, 0)
    return fp36.pack(sign, exponent, fraction)


def pairs(rng, n):
    """Operand pairs: wide exponents, close exponents, sparse significands, zeros, edges."""
    a = [words(rng, n), words(rng, n, 120, 134), sparse(rng, n), words(rng, n, 1, 3), words(rng, n, 250, 254)]
    b = [words(rng, n), words(rng, n, 120, 134), sparse(rng, n), words(rng, n, 1, 3), words(rng, n, 250, 254)]
    a = np.concatenate(a)
    b = np.concatenate(b)
    close = rng.random(a.size) < 0.25
    b = np.where(close, (a ^ rng.integers(0, 1 << 6, a.size)) ^ (rng.integers(0, 2, a.size) << 35), b)
    zero = rng.random(a.size) < 0.02
    b = np.where(zero, 0, b)
    edge = np.array([0, fp36.ONE, fp36.HALF, fp36.MAX, fp36.MIN, fp36.MAX | (1 << 35), fp36.MIN | (1 << 35),
                     fp36.ONE | 1, fp36.ONE | fp36.FRAC_MASK], dtype=np.int64)
    ea, eb = np.meshgrid(edge, edge)
    return np.concatenate([a, ea.ravel()]), np.concatenate([b, eb.ravel()])
