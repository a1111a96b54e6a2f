"""Command sequences for the covariance checks and the cov_unit testbench."""

import numpy as np

from model import covupdate as cov
from model import fp36, givens

IMU_SIGMA = np.array([1e-2] * 3 + [1e-3] * 3 + [1e-1] * 3 + [1e-2] * 3 + [1e-1] * 3)


def init_words(sigma=IMU_SIGMA):
    return fp36.from_float(sigma ** 2)[0]


def held_pair(rng, dt=1.0 / 30.0):
    """A Φ/Q pair of the shape the IMU unit produces over one frame."""
    phi = np.eye(cov.IMU)
    turn = 0.02 * rng.standard_normal((3, 3))
    phi[0:3, 0:3] += turn - turn.T
    phi[0:3, 3:6] = -dt * np.eye(3)
    phi[6:9, 0:3] = dt * 9.81 * np.array([[0, -1, 0], [1, 0, 0], [0, 0, 0]]) + 0.01 * rng.standard_normal((3, 3))
    phi[6:9, 9:12] = -dt * np.eye(3)
    phi[12:15, 6:9] = dt * np.eye(3)
    phi[12:15, 9:12] = -0.5 * dt * dt * np.eye(3)
    root = rng.standard_normal((cov.IMU, cov.IMU)) * 1e-3
    q = root @ root.T + np.diag(np.full(cov.IMU, 1e-6))
    words = np.concatenate([fp36.from_float(phi.ravel())[0], fp36.from_float(q.ravel())[0]])
    return words


def update_factor(rng, live, anchor, rows=40, uninformed=()):
    """A folded factor over the live slots' columns, some pivots forced uninformed."""
    raw = []
    for _ in range(rows):
        x = np.zeros(givens.FACTOR_COLUMNS)
        for s in live:
            if rng.random() < 0.7:
                x[6 * s:6 * s + 6] = rng.standard_normal(6)
        if anchor is not None:
            x[6 * anchor + 3:6 * anchor + 6] = 0.0
        x[96] = rng.normal(0.0, 1e-3)
        raw.append((float(rng.choice([1e3, 4e3])), x))
    factor, _, _ = givens.fold_frame(givens.to_words(raw))
    for k in uninformed:
        factor.d[k] = 0
    rbar = factor.r.copy()
    return factor.d.copy(), rbar


def negative_factor():
    """One informed pivot on slot 0's first column."""
    d = np.zeros(cov.PIVOTS, dtype=np.int64)
    rbar = np.zeros((cov.PIVOTS, givens.FACTOR_COLUMNS), dtype=np.int64)
    d[0] = fp36.word(1.0)
    rbar[0, 96] = fp36.word(0.5)
    return d, rbar
