"""Synthetic tracks and projected rows for the Givens checks and testbenches."""

import numpy as np

from model import fp36, givens

SLOTS = 16
PIXEL_SIGMA = 1.0 / 500.0


def _rotation(rng):
    q = rng.standard_normal(4)
    w, x, y, z = q / np.linalg.norm(q)
    return np.array([
        [1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
        [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
        [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)],
    ])


def _skew(v):
    return np.array([[0.0, -v[2], v[1]], [v[2], 0.0, -v[0]], [-v[1], v[0], 0.0]])


def track_rows(rng, observations, anchor=0, slots=None):
    """Builder rows of one track: weight, 3 feature columns, 96 clone columns, residual."""
    slots = slots if slots is not None else rng.choice(SLOTS, size=observations, replace=False)
    feature = rng.uniform(-3.0, 3.0, 3) + np.array([0.0, 0.0, 6.0])
    weight = 1.0 / PIXEL_SIGMA ** 2
    rows = []
    for s in slots:
        turn = _rotation(rng) if rng.random() < 0.1 else np.eye(3) + 0.05 * _skew(rng.standard_normal(3))
        centre = rng.normal(0.0, 0.3, 3)
        local = turn.T @ (feature - centre)
        z = max(local[2], 0.5)
        jac = np.array([[1.0 / z, 0.0, -local[0] / z ** 2], [0.0, 1.0 / z, -local[1] / z ** 2]])
        h_feature = jac @ turn.T
        h_angle = jac @ turn.T @ _skew(feature - centre)
        h_position = -h_feature if s != anchor else np.zeros((2, 3))
        residual = rng.normal(0.0, PIXEL_SIGMA, 2)
        for axis in range(2):
            x = np.zeros(3 + givens.FACTOR_COLUMNS)
            x[0:3] = h_feature[axis]
            base = 3 + 6 * int(s)
            x[base:base + 3] = h_angle[axis]
            x[base + 3:base + 6] = h_position[axis]
            x[-1] = residual[axis]
            rows.append((weight, x))
    return rows


def projected_rows(rng, tracks, observations=16, unit=None):
    """Projected rows (weight, 96 clone columns, residual) as fp36 words."""
    unit = unit or fp36.Unit()
    out = []
    for _ in range(tracks):
        n = observations if observations else int(rng.integers(3, 17))
        rows = givens.to_words(track_rows(rng, n))
        projected, _, _ = givens.project_track(rows, unit)
        out.extend(projected)
    return out, unit.sat


def dense_rows(rng, count, weight=1.0e4, density=1.0):
    rows = []
    for _ in range(count):
        x = rng.standard_normal(givens.FACTOR_COLUMNS)
        x = np.where(rng.random(givens.FACTOR_COLUMNS) < density, x, 0.0)
        rows.append((weight, x))
    return rows
