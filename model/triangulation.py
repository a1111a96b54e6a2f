"""Feature triangulation unit: inverse-depth Gauss-Newton, bit-exact."""

import numpy as np

from model.reference import (DEPTH_SPREAD, INITIAL_INVERSE_DEPTH, REJECT_DEPTH, REJECT_FEW, REJECT_NONE,
                             REJECT_REPROJECTION, REJECT_SINGULAR, REPROJECTION_LIMIT, SINGULAR_PIVOT,
                             TRIANGULATION_ITERATIONS)

ITERATIONS = TRIANGULATION_ITERATIONS

# normal matrix entries (m, l), m ≤ l, then the three right-hand sides
NORMAL_PAIRS = [(0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)]


class Constants:
    def __init__(self, arith, weight):
        c = arith.const
        self.one = c(1.0)
        self.initial = c(INITIAL_INVERSE_DEPTH)
        self.singular = c(SINGULAR_PIVOT)
        self.spread = c(DEPTH_SPREAD ** 2)
        self.reprojection = c(REPROJECTION_LIMIT ** 2)
        self.weight = weight


def observation_sum(arith, terms, valid):
    """Σ over observations ascending, each observation's u term before its v term.

    terms is (..., tracks, 16, 2); observations that are not valid add nothing.
    """
    a = arith
    acc = None
    for n in range(terms.shape[-2]):
        for axis in range(2):
            term = np.where(valid[..., n], terms[..., n, axis], a.zeros(1)[0])
            acc = term if acc is None else a.add(acc, term)
    return acc


def _positive(arith, x):
    return arith.value(x) > 0.0


def solve3(arith, k, normal, rhs):
    """LDLᵀ solve of the 3 x 3 normal matrix; returns the step, the pivots and their validity.

    normal holds N00, N01, N02, N11, N12, N22 along axis 0. A pivot that is not
    positive has no reciprocal formed and marks the system singular.
    """
    a = arith
    n00, n01, n02, n11, n12, n22 = normal
    r0, r1, r2 = rhs

    def inverse(d):
        good = _positive(a, d)
        return a.recip(np.where(good, d, k.one)), good

    g0, ok0 = inverse(n00)
    l10 = a.mul(n01, g0)
    l20 = a.mul(n02, g0)
    d1 = a.sub(n11, a.mul(l10, n01))
    g1, ok1 = inverse(d1)
    t21 = a.sub(n12, a.mul(l20, n01))
    l21 = a.mul(t21, g1)
    d2 = a.sub(a.sub(n22, a.mul(l20, n02)), a.mul(l21, t21))
    g2, ok2 = inverse(d2)

    y1 = a.sub(r1, a.mul(l10, r0))
    y2 = a.sub(a.sub(r2, a.mul(l20, r0)), a.mul(l21, y1))
    x2 = a.mul(y2, g2)
    x1 = a.sub(a.mul(y1, g1), a.mul(l21, x2))
    x0 = a.sub(a.sub(a.mul(r0, g0), a.mul(l10, x1)), a.mul(l20, x2))

    # relative pivot test against the largest diagonal entry
    scale = np.where(a.value(n00) >= a.value(n11), n00, n11)
    scale = np.where(a.value(scale) >= a.value(n22), scale, n22)
    floor = a.value(a.mul(scale, k.singular))
    good = ok0 & ok1 & ok2
    for d in (n00, d1, d2):
        good &= a.value(d) > floor
    return np.stack([x0, x1, x2]), d2, good


def bearing_point(arith, r_ja, p_ja, alpha, beta, rho):
    """h = R_ja (α, β, 1) + ρ p_ja, each element summed in that order; (..., 16, 3)."""
    a = arith
    acc = a.add(a.mul(r_ja[..., 0], alpha[:, None, None]), a.mul(r_ja[..., 1], beta[:, None, None]))
    acc = a.add(acc, r_ja[..., 2])
    if rho is not None:
        acc = a.add(acc, a.mul(p_ja, rho[:, None, None]))
    return acc


def triangulate(arith, k, r_wc, p_wc, xy, valid):
    """Feature in world coordinates and rejection code of every track.

    r_wc (T, 16, 3, 3) and p_wc (T, 16, 3) are the camera poses of the
    observations, xy (T, 16, 2) the normalized coordinates. Observation 0 is
    the anchor camera. Observations that are not valid must carry a finite
    pose (the builder repeats observation 0 there).
    """
    a = arith
    count = valid.shape[0]
    u, v = xy[..., 0], xy[..., 1]

    # anchor camera in every observing camera
    r_wa = r_wc[:, 0]
    p_wa = p_wc[:, 0]
    r_ja = None
    for j in range(3):
        term = a.mul(r_wc[:, :, j, :, None], r_wa[:, None, j, None, :])
        r_ja = term if r_ja is None else a.add(r_ja, term)
    offset = a.sub(p_wa[:, None, :], p_wc)
    p_ja = None
    for j in range(3):
        term = a.mul(r_wc[:, :, j, :], offset[:, :, j, None])
        p_ja = term if p_ja is None else a.add(p_ja, term)

    # linear start for the inverse depth
    alpha = u[:, 0].copy()
    beta = v[:, 0].copy()
    rotated = bearing_point(a, r_ja, p_ja, alpha, beta, None)
    c = np.stack([a.sub(rotated[..., 0], a.mul(u, rotated[..., 2])),
                  a.sub(rotated[..., 1], a.mul(v, rotated[..., 2]))], axis=-1)
    d = np.stack([a.sub(p_ja[..., 0], a.mul(u, p_ja[..., 2])),
                  a.sub(p_ja[..., 1], a.mul(v, p_ja[..., 2]))], axis=-1)
    sums = observation_sum(a, np.stack([a.mul(c, d), a.mul(d, d)]), valid)
    numerator, denominator = sums[0], sums[1]
    usable = _positive(a, denominator)
    rho = a.neg(a.mul(numerator, a.recip(np.where(usable, denominator, k.one))))
    rho = np.where(usable & _positive(a, rho), rho, k.initial)

    # Gauss-Newton on (α, β, ρ)
    singular = np.zeros(count, dtype=bool)
    depth_pivot = None
    columns = [r_ja[..., 0], r_ja[..., 1], p_ja]
    for _ in range(ITERATIONS):
        h = bearing_point(a, r_ja, p_ja, alpha, beta, rho)
        g = a.recip(h[..., 2])
        z = a.mul(h[..., 0:2], g[..., None])
        error = a.sub(xy, z)
        jacobian = [a.mul(a.sub(col[..., 0:2], a.mul(z, col[..., 2:3])), g[..., None]) for col in columns]
        terms = [a.mul(jacobian[m], jacobian[l]) for m, l in NORMAL_PAIRS]
        terms += [a.mul(jacobian[m], error) for m in range(3)]
        sums = observation_sum(a, np.stack(terms), valid)
        step, depth_pivot, good = solve3(a, k, sums[:6], sums[6:])
        singular |= ~good
        step = np.where(singular[None, :], a.zeros(1)[0], step)
        alpha = a.add(alpha, step[0])
        beta = a.add(beta, step[1])
        rho = a.add(rho, step[2])

    # spread of ρ from the last inverse-depth pivot: d2 ρ² 0.25 δ > 1
    spread = a.mul(a.mul(a.mul(a.mul(depth_pivot, rho), rho), k.spread), k.weight)
    singular |= ~(a.value(spread) > 1.0)

    # depth and reprojection of the result
    h = bearing_point(a, r_ja, p_ja, alpha, beta, rho)
    behind = np.any((a.value(h[..., 2]) <= 0.0) & valid, axis=1) | ~_positive(a, rho)
    g = a.recip(np.where(a.value(h[..., 2]) != 0.0, h[..., 2], k.one))
    error = a.sub(xy, a.mul(h[..., 0:2], g[..., None]))
    squared = a.add(a.mul(error[..., 0], error[..., 0]), a.mul(error[..., 1], error[..., 1]))
    worst = np.max(np.where(valid, a.value(squared), 0.0), axis=1)
    worst_word = a.const(worst)
    large = ~(a.value(a.mul(worst_word, k.weight)) <= a.value(k.reprojection))

    status = np.full(count, REJECT_NONE, dtype=np.int64)
    status[valid.sum(axis=1) < 2] = REJECT_FEW
    for code, mask in ((REJECT_SINGULAR, singular), (REJECT_DEPTH, behind), (REJECT_REPROJECTION, large)):
        status[(status == REJECT_NONE) & mask] = code

    # world position p_wa + R_wa (α, β, 1) / ρ
    inverse = a.recip(np.where(_positive(a, rho), rho, k.one))
    ray = None
    for j, factor in enumerate((alpha, beta, None)):
        term = r_wa[:, :, j] if factor is None else a.mul(r_wa[:, :, j], factor[:, None])
        ray = term if ray is None else a.add(ray, term)
    feature = a.add(p_wa, a.mul(ray, inverse[:, None]))
    return feature, status
