"""Givens fold: wavefront against row order, float64 algebra, projection."""

from fractions import Fraction

import numpy as np

from model import fp36, givens
from tests.arith import frames

SEED = 4656


def small_pivot(forms):
    factor = givens.Factor(1, 2)
    unit = fp36.Unit()
    counts = givens.Counts()
    for delta, x in givens.to_words([(1.0, [1e-5, 1.0]), (1.0, [3.0, 1.5])]):
        givens.fold_row(factor, delta, x, unit, counts, forms)
    return fp36.value(factor.r[0, 1]), counts


def small_pivot_exact():
    x1 = Fraction(fp36.value(fp36.word(1e-5)))
    return float((x1 * 1 + Fraction(3) * Fraction(3, 2)) / (x1 * x1 + 9))


def test_small_pivot():
    exact = small_pivot_exact()
    first, _ = small_pivot("first")
    switch, counts = small_pivot("switch")
    rows = [(1.0, [fp36.value(fp36.word(1e-5)), 1.0]), (1.0, [3.0, 1.5])]
    _, f64_first = givens.fold_frame_float(rows, 1, 2, "first")
    _, f64_switch = givens.fold_frame_float(rows, 1, 2, "switch")
    assert counts.second_form == 2
    assert abs(switch - exact) < 4e-6, switch
    assert abs(first - exact) > 0.1, first
    return (f"exact {exact:.10f}, fp36 first form {first:.10f} (error {first - exact:.3g}), "
            f"fp36 switch {switch:.10f} (error {switch - exact:.3g}), float64 first form error "
            f"{f64_first[0, 1] - exact:.3g}, float64 switch error {f64_switch[0, 1] - exact:.3g}")


def test_wavefront_matches_rows():
    rng = np.random.default_rng(SEED)
    rows = frames.dense_rows(rng, 24, density=0.4)
    rows += [(0.0, rng.standard_normal(97)), (1.0e4, np.zeros(97))]
    rows += frames.dense_rows(rng, 8, weight=3.0e5, density=0.9)
    rows = givens.to_words(rows)
    rows[5][1][0] = 0
    a, ca, sa = givens.fold_frame_rows(rows)
    b, cb, sb = givens.fold_frame(rows)
    assert np.array_equal(a.d, b.d) and np.array_equal(a.r, b.r)
    assert (ca.pairs, ca.second_form, ca.vectorings, ca.absorbed, sa) == (cb.pairs, cb.second_form, cb.vectorings, cb.absorbed, sb)
    return f"{ca}"


def test_fold_against_float64():
    rng = np.random.default_rng(SEED + 1)
    rows = frames.dense_rows(rng, 120, density=0.7)
    factor, counts, sat = givens.fold_frame(givens.to_words(rows))
    assert not sat
    d, r = givens.fold_frame_float(rows)
    d36 = fp36.to_float(factor.d)
    r36 = fp36.to_float(factor.r)
    upper = np.triu(np.ones_like(r, dtype=bool), 1)
    d_error = np.max(np.abs(d36 - d) / d)
    r_error = np.max(np.abs(r36 - r)[upper] / (1.0 + np.abs(r[upper])))

    info = sum(w * np.outer(x, x) for w, x in rows)
    info36 = givens.information(d36, r36)
    # the residual's own square stays partly in the rows' leftover weights
    info36[96, 96] = info[96, 96]
    info_error = np.max(np.abs(info36 - info)) / np.max(np.abs(info))
    assert d_error < 1e-4 and r_error < 1e-4 and info_error < 1e-5, (d_error, r_error, info_error)
    return f"d {d_error:.2g}, r {r_error:.2g}, information {info_error:.2g} relative"


def test_projection():
    rng = np.random.default_rng(SEED + 2)
    rows = frames.track_rows(rng, 10)
    projected, counts, rejected = givens.project_track(givens.to_words(rows))
    assert not rejected and counts.absorbed == 3 and len(projected) == 17

    info = sum(w * np.outer(x, x) for w, x in rows)
    schur = info[3:, 3:] - info[3:, :3] @ np.linalg.solve(info[:3, :3], info[:3, 3:])
    out = sum(fp36.value(w) * np.outer(fp36.to_float(x), fp36.to_float(x)) for w, x in projected)
    error = np.max(np.abs(out - schur)) / np.max(np.abs(schur))
    assert error < 1e-4, error

    flat = [(w, np.concatenate([x[:2], [0.0], x[3:]])) for w, x in frames.track_rows(rng, 6)]
    projected, counts, rejected = givens.project_track(givens.to_words(flat))
    assert rejected and counts.absorbed == 2 and len(projected) == 10
    return f"Schur complement agreement {error:.2g} relative"


def test_second_form_rate():
    rng = np.random.default_rng(SEED + 3)
    rows, sat = frames.projected_rows(rng, 12, observations=0)
    factor, counts, sat = givens.fold_frame(rows)
    others = counts.vectorings - 96
    rate = (counts.second_form - 96) / max(others, 1)
    assert counts.second_form >= 96
    return f"{counts.rows} rows, {counts.vectorings} vectorings, second form {counts.second_form} ({rate:.2%} beyond each pivot's first row)"


def test_saturation():
    rows = givens.to_words([(2.0 ** 100, np.full(97, 2.0 ** 20))])
    _, _, sat = givens.fold_frame(rows)
    assert sat
    _, _, sat = givens.fold_frame(givens.to_words([(1.0, np.full(97, 2.0))]))
    assert not sat
