"""IMU unit: carrier and word arithmetic give the same words, and the step follows float64."""

import numpy as np

from model import fastfp, imu, reference
from model.geometry import quat_normalize

NOISE = np.array([4e-8] * 3 + [4e-10] * 3 + [4e-6] * 3 + [9e-8] * 3 + [0.0] * 3)


def _inputs(rng):
    q = quat_normalize(rng.standard_normal(4))
    state = dict(q=q, v=rng.normal(0.0, 1.0, 3), p=rng.normal(0.0, 50.0, 3), bg=rng.normal(0.0, 3e-3, 3),
                 ba=rng.normal(0.0, 5e-2, 3))
    samples = [np.float32(x).astype(np.float64) for x in
               (rng.normal(0.0, 2.0, 3), rng.normal(0.0, 3.0, 3) + [0, 0, 9.81],
                rng.normal(0.0, 2.0, 3), rng.normal(0.0, 3.0, 3) + [0, 0, 9.81])]
    return state, samples


def _run(arith, state, samples, ticks, steps=3):
    k = imu.Constants(arith, NOISE)
    c = arith.const
    mean = imu.MeanState(*(c(state[key]) for key in ("q", "v", "p", "bg", "ba")))
    pair = (c(np.eye(15)), c(np.zeros((15, 15))))
    gyro0, accel0, gyro1, accel1 = (c(x) for x in samples)
    out = []
    for _ in range(steps):
        dt = imu.interval(arith, k, ticks)
        mean, aux = imu.propagate_mean(arith, k, mean, gyro0, accel0, gyro1, accel1, dt)
        phi, q_diagonal = imu.transition(arith, k, aux, dt)
        pair = imu.fold_pair(arith, pair, phi, q_diagonal)
        out += [mean.q, mean.v, mean.p, phi.ravel(), q_diagonal]
    out += list(pair)
    correction = c(np.concatenate([[1e-3, -2e-3, 5e-4], [1e-5] * 3, [1e-2, 0.0, -1e-2], [1e-4] * 3, [0.02] * 3]))
    present = imu.apply(arith, pair[0], correction)
    injected = imu.inject(arith, k, mean, present)
    q, p = imu.inject_pose(arith, k, mean.q, mean.p, correction[[0, 1, 2, 12, 13, 14]])
    out += [present, injected.q, injected.v, injected.p, injected.bg, injected.ba, q, p]
    return [np.ravel(x) for x in out]


def test_words_equal_carriers():
    rng = np.random.default_rng(41)
    for trial in range(2):
        state, samples = _inputs(rng)
        words = _run(fastfp.Words(), state, samples, 50_000 + trial)
        carriers = _run(fastfp.Floats(), state, samples, 50_000 + trial)
        for index, (w, f) in enumerate(zip(words, carriers)):
            assert np.array_equal(w, fastfp.to_words(f)), index


def test_step_follows_float64():
    rng = np.random.default_rng(42)
    arith = fastfp.Floats()
    k = imu.Constants(arith, NOISE)
    for _ in range(20):
        state, (g0, a0, g1, a1) = _inputs(rng)
        dt = 50_001 / 50e6
        exact, (rotation, force) = reference.propagate_mean(reference.ImuState(**state), g0, a0, g1, a1, dt)
        c = arith.const
        mean = imu.MeanState(*(c(state[key]) for key in ("q", "v", "p", "bg", "ba")))
        fixed, aux = imu.propagate_mean(arith, k, mean, c(g0), c(a0), c(g1), c(a1), imu.interval(arith, k, 50_001))
        assert np.allclose(fixed.q, exact.q, rtol=0.0, atol=5e-8)
        assert abs(np.linalg.norm(fixed.q) - 1.0) < 3e-8
        assert np.allclose(fixed.v, exact.v, rtol=0.0, atol=2e-7 * (1 + np.abs(exact.v).max()))
        assert np.allclose(fixed.p, exact.p, rtol=0.0, atol=1e-7 * (1 + np.abs(exact.p).max()))
        phi, q_diagonal = imu.transition(arith, k, aux, imu.interval(arith, k, 50_001))
        phi_exact, q_exact = reference.transition((rotation, force), dt, NOISE)
        assert np.allclose(phi, phi_exact, rtol=0.0, atol=1e-8)
        assert np.allclose(q_diagonal, np.diag(q_exact), rtol=1e-7, atol=0.0)


def test_normalisation_converges():
    arith = fastfp.Floats()
    k = imu.Constants(arith, NOISE)
    q = arith.const(np.array([0.7, 0.2, -0.1, 0.7]))
    for _ in range(4):
        q = imu.normalize(arith, k, q)
    assert abs(np.linalg.norm(q) - 1.0) < 2e-8
