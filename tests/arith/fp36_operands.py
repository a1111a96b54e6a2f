"""Operand sets for the fp36 checks and the primitive testbench vectors."""

import numpy as np

from model import fp36

EDGE_WORDS = [
    0,
    1 << 35,
    1,
    (1 << 35) | 5,
    fp36.FRAC_MASK,
    fp36.ONE,
    fp36.ONE | (1 << 35),
    fp36.HALF,
    fp36.ONE | 1,
    fp36.ONE | fp36.FRAC_MASK,
    fp36.MAX,
    fp36.MAX | (1 << 35),
    fp36.MIN,
    fp36.MIN | (1 << 35),
    fp36.MIN | 1,
    (255 << 27),
    (255 << 27) | 12345,
    (1 << 35) | (255 << 27) | fp36.FRAC_MASK,
    (254 << 27),
    (253 << 27) | fp36.FRAC_MASK,
    (128 << 27),
    (126 << 27) | fp36.FRAC_MASK,
    (2 << 27),
    (1 << 27) | (1 << 26),
    (127 << 27) | (1 << 10),
    (127 << 27) | (1 << 9),
    (127 << 27) | (3 << 9),
    (127 << 27) | ((1 << 27) - (1 << 9)),
    (127 << 27) | ((1 << 27) - (1 << 10)),
]

EDGE_COEFS = [
    0,
    1 << 25,
    77,
    fp36.COEF_MAX,
    fp36.COEF_MAX | (1 << 25),
    127 << 17,
    (127 << 17) | (1 << 25),
    126 << 17,
    1 << 17,
    (1 << 17) | 1,
    255 << 17,
    (255 << 17) | (1 << 25) | 3,
    (127 << 17) | fp36.COEF_FRAC_MASK,
]


def _words(rng, n, exp_low=1, exp_high=254):
    sign = rng.integers(0, 2, n)
    exp = rng.integers(exp_low, exp_high + 1, n)
    frac = rng.integers(0, 1 << 27, n)
    return fp36.pack(sign, exp, frac)


def _sparse_frac(rng, n):
    """Fractions with few set bits, so that sums and products land on ties."""
    keep = rng.integers(0, 28, n)
    frac = rng.integers(0, 1 << 27, n)
    mask = ((np.int64(1) << 27) - 1) ^ ((np.int64(1) << keep) - 1)
    frac = frac & mask
    ones = rng.random(n) < 0.2
    frac = np.where(ones, ((np.int64(1) << 27) - 1) ^ ((np.int64(1) << keep) - 1), frac)
    return frac


def _near(rng, n, exp_low, exp_high, sparse=True):
    sign = rng.integers(0, 2, n)
    exp = rng.integers(exp_low, exp_high + 1, n)
    frac = _sparse_frac(rng, n) if sparse else rng.integers(0, 1 << 27, n)
    return fp36.pack(sign, exp, frac)


def random_words(rng, n):
    """Every bit pattern, including e = 0 with junk bits and e = 255."""
    return rng.integers(0, 1 << 36, n)


def add_operands(rng, n):
    """Pairs for add: full range, close exponents, cancellation, ties, range edges."""
    q = n // 8
    parts_a, parts_b = [], []

    parts_a.append(random_words(rng, q))
    parts_b.append(random_words(rng, q))

    a = _words(rng, q, 100, 160)
    b = fp36.pack(rng.integers(0, 2, q), ((a >> 27) & 0xFF) + rng.integers(-3, 4, q), rng.integers(0, 1 << 27, q))
    parts_a.append(a)
    parts_b.append(b)

    # cancellation
    a = _words(rng, q, 2, 253)
    delta = rng.integers(-(1 << 12), 1 << 12, q)
    exp_a = (a >> 27) & 0xFF
    frac_b = np.clip((a & fp36.FRAC_MASK) + np.where(rng.random(q) < 0.5, delta, 0), 0, fp36.FRAC_MASK)
    exp_b = exp_a + rng.integers(-1, 2, q)
    b = fp36.pack(1 - (a >> 35), exp_b, frac_b)
    parts_a.append(a)
    parts_b.append(b)

    # ties and carries
    a = _near(rng, q, 120, 134)
    b = _near(rng, q, 90, 134)
    parts_a.append(a)
    parts_b.append(b)

    # alignment across the guard bits
    a = _words(rng, q, 60, 200)
    exp_b = ((a >> 27) & 0xFF) - rng.integers(25, 64, q)
    b = fp36.pack(rng.integers(0, 2, q), np.maximum(exp_b, 0), _sparse_frac(rng, q))
    parts_a.append(a)
    parts_b.append(b)

    # overflow edge
    a = _near(rng, q, 250, 254)
    b = _near(rng, q, 220, 254)
    b = b & ~(np.int64(1) << 35) | (a & (np.int64(1) << 35))
    parts_a.append(a)
    parts_b.append(b)

    # flush edge
    a = _near(rng, q, 1, 4, sparse=False)
    b = _near(rng, q, 1, 4, sparse=False)
    parts_a.append(a)
    parts_b.append(b)

    rest = n - 7 * q
    edges = np.array(EDGE_WORDS, dtype=np.int64)
    ea, eb = np.meshgrid(edges, edges)
    grid_a, grid_b = ea.ravel(), eb.ravel()
    a = np.concatenate([grid_a, _words(rng, max(rest - grid_a.size, 0))])[:rest]
    b = np.concatenate([grid_b, _words(rng, max(rest - grid_b.size, 0))])[:rest]
    parts_a.append(a)
    parts_b.append(b)
    return np.concatenate(parts_a), np.concatenate(parts_b)


def _edge_products(rng, n, b_frac_bits):
    """(2 - 2j u)(1 + j u) = 2 - 2 j**2 u**2 with u the ulp of b, scaled onto an edge."""
    limit = 5792 if b_frac_bits == 27 else 5
    j = rng.integers(1, limit + 1, n)
    j = np.where(rng.random(n) < 0.2, rng.integers(limit, 4 * limit, n), j)
    a_frac = (1 << 27) - 2 * j * (1 << (27 - b_frac_bits))
    b_frac = j
    low = rng.random(n) < 0.5
    exp_a = np.where(low, rng.integers(1, 120, n), rng.integers(130, 255, n))
    exp_b = np.where(low, 126 - exp_a + 1, 381 - exp_a)
    ok = (exp_b >= 1) & (exp_b <= 254)
    exp_b = np.where(ok, exp_b, 127)
    sign_a = rng.integers(0, 2, n)
    sign_b = rng.integers(0, 2, n)
    a = fp36.pack(sign_a, exp_a, a_frac)
    if b_frac_bits == 27:
        b = fp36.pack(sign_b, exp_b, b_frac)
    else:
        b = (sign_b << 25) | (exp_b << 17) | b_frac
    return a, b


def mul_operands(rng, n):
    q = n // 7
    parts_a, parts_b = [], []

    parts_a.append(random_words(rng, q))
    parts_b.append(random_words(rng, q))

    parts_a.append(_words(rng, q, 64, 190))
    parts_b.append(_words(rng, q, 64, 190))

    parts_a.append(_near(rng, q, 100, 150))
    parts_b.append(_near(rng, q, 100, 150))

    # overflow edge: exponent sum near 381
    a = _words(rng, q, 180, 254)
    b = fp36.pack(rng.integers(0, 2, q), np.clip(381 - ((a >> 27) & 0xFF) + rng.integers(-2, 3, q), 1, 254), rng.integers(0, 1 << 27, q))
    parts_a.append(a)
    parts_b.append(b)

    # flush edge: exponent sum near 128
    a = _words(rng, q, 1, 126)
    b = fp36.pack(rng.integers(0, 2, q), np.clip(128 - ((a >> 27) & 0xFF) + rng.integers(-2, 3, q), 1, 254), np.where(rng.random(q) < 0.5, fp36.FRAC_MASK - rng.integers(0, 1 << 14, q), rng.integers(0, 1 << 27, q)))
    parts_a.append(a)
    parts_b.append(b)

    # products just below 2**-126 or 2**128 that round onto the range edge
    a, b = _edge_products(rng, q, 27)
    parts_a.append(a)
    parts_b.append(b)

    rest = n - 6 * q
    edges = np.array(EDGE_WORDS, dtype=np.int64)
    ea, eb = np.meshgrid(edges, edges)
    a = np.concatenate([ea.ravel(), _words(rng, max(rest - ea.size, 0))])[:rest]
    b = np.concatenate([eb.ravel(), _words(rng, max(rest - eb.size, 0))])[:rest]
    parts_a.append(a)
    parts_b.append(b)
    return np.concatenate(parts_a), np.concatenate(parts_b)


def coef_words(rng, n, exp_low=1, exp_high=254):
    sign = rng.integers(0, 2, n)
    exp = rng.integers(exp_low, exp_high + 1, n)
    frac = rng.integers(0, 1 << 17, n)
    return (sign << 25) | (exp << 17) | frac


def rmul_operands(rng, n):
    q = n // 6
    parts_c, parts_a = [], []

    parts_c.append(rng.integers(0, 1 << 26, q))
    parts_a.append(random_words(rng, q))

    parts_c.append(coef_words(rng, q, 100, 150))
    parts_a.append(_near(rng, q, 100, 150))

    c = coef_words(rng, q, 180, 254)
    a = fp36.pack(rng.integers(0, 2, q), np.clip(381 - ((c >> 17) & 0xFF) + rng.integers(-2, 3, q), 1, 254), rng.integers(0, 1 << 27, q))
    parts_c.append(c)
    parts_a.append(a)

    c = coef_words(rng, q, 1, 126)
    a = fp36.pack(rng.integers(0, 2, q), np.clip(128 - ((c >> 17) & 0xFF) + rng.integers(-2, 3, q), 1, 254), rng.integers(0, 1 << 27, q))
    parts_c.append(c)
    parts_a.append(a)

    a, c = _edge_products(rng, q, 17)
    parts_c.append(c)
    parts_a.append(a)

    rest = n - 5 * q
    ec, ea = np.meshgrid(np.array(EDGE_COEFS, dtype=np.int64), np.array(EDGE_WORDS, dtype=np.int64))
    c = np.concatenate([ec.ravel(), coef_words(rng, max(rest - ec.size, 0))])[:rest]
    a = np.concatenate([ea.ravel(), _words(rng, max(rest - ea.size, 0))])[:rest]
    parts_c.append(c)
    parts_a.append(a)
    return np.concatenate(parts_c), np.concatenate(parts_a)


def recip_operands(rng, n):
    q = n // 4
    parts = [random_words(rng, q), _words(rng, q), _near(rng, q, 1, 254)]
    # significands that divide 2**k evenly or nearly so
    exp = rng.integers(1, 255, q)
    frac = np.where(rng.random(q) < 0.5, 0, fp36.FRAC_MASK - rng.integers(0, 64, q))
    parts.append(fp36.pack(rng.integers(0, 2, q), exp, frac))
    rest = n - 4 * q
    edges = np.array(EDGE_WORDS, dtype=np.int64)
    parts.append(np.concatenate([edges, _words(rng, max(rest - edges.size, 0), 120, 135)])[:rest])
    return np.concatenate(parts)


def coef_operands(rng, n):
    q = n // 4
    parts = [random_words(rng, q), _words(rng, q), _near(rng, q, 120, 254)]
    # ties at the 18-bit rounding point and carries out of the significand
    exp = rng.integers(240, 255, q)
    low = rng.integers(0, 4, q)
    tie = np.array([0, 1 << 9, 1 << 9, (1 << 10) - 1], dtype=np.int64)[low]
    frac = (rng.integers(0, 1 << 17, q) << 10) | tie
    frac = np.where(rng.random(q) < 0.3, fp36.FRAC_MASK - rng.integers(0, 1 << 10, q), frac)
    parts.append(fp36.pack(rng.integers(0, 2, q), exp, frac))
    rest = n - 4 * q
    edges = np.array(EDGE_WORDS, dtype=np.int64)
    parts.append(np.concatenate([edges, _words(rng, max(rest - edges.size, 0))])[:rest])
    return np.concatenate(parts)
