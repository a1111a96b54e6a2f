"""Anti-diagonal fold and track projection of the engine against model.givens."""

import numpy as np

from model import engine, fastfp, fp36, givens
from tests.arith import frames


def _carriers(rows):
    delta = fastfp.to_carrier(np.array([row[0] for row in rows], dtype=np.int64))
    x = fastfp.to_carrier(np.array([row[1] for row in rows], dtype=np.int64))
    return delta, x


def _same_factor(result, factor):
    assert np.array_equal(fastfp.to_words(result.d), factor.d)
    assert np.array_equal(np.triu(fastfp.to_words(result.rbar), 1), np.triu(factor.r, 1))


def _track_words(rng, tracks, observations, anchor=None):
    out = []
    for _ in range(tracks):
        n = observations or int(rng.integers(3, 17))
        slots = rng.choice(16, size=n, replace=False)
        rows = givens.to_words(frames.track_rows(rng, n, anchor=anchor if anchor is not None else -1,
                                                 slots=slots))
        out.append(rows)
    return out


def _projected(rng, tracks):
    """Projected rows of random tracks, through the engine's own projection."""
    arith = fastfp.Floats()
    weight = np.zeros((tracks, 32))
    rows = np.zeros((tracks, 32, 100))
    for t, track in enumerate(_track_words(rng, tracks, 0, anchor=int(rng.integers(16)))):
        delta, x = _carriers(track)
        weight[t, :delta.size] = delta
        rows[t, :delta.size] = x
    delta, projected, _, _ = engine.project(arith, weight, rows, weight != 0.0)
    return [(int(fastfp.to_words(d)), fastfp.to_words(x)) for d, x in zip(delta, projected)]


def test_fold_equals_row_by_row():
    rng = np.random.default_rng(21)
    rows = _projected(rng, 3)[:24]
    factor, counts, _ = givens.fold_frame_rows(rows)
    result = engine.fold_frame(fastfp.Floats(), *_carriers(rows), weighted_first=True)
    _same_factor(result, factor)
    assert result.counts.vectorings == counts.vectorings
    assert result.counts.second_form == counts.second_form
    assert result.counts.pairs == counts.pairs
    assert result.counts.absorbed == counts.absorbed


def test_fold_equals_anti_diagonal_frame():
    rng = np.random.default_rng(22)
    rows = _projected(rng, 8)
    assert len(rows) > 60
    factor, counts, sat = givens.fold_frame(rows)
    arith = fastfp.Floats()
    result = engine.fold_frame(arith, *_carriers(rows), weighted_first=True)
    _same_factor(result, factor)
    assert result.counts.second_form == counts.second_form
    assert arith.sat == sat


def test_fold_small_first_pivot():
    rows = [(1.0, [0.00001, 1.0] + [0.0] * 95), (1.0, [3.0, 1.5] + [0.0] * 95),
            (2.0, [0.0, 0.25] + [0.5] * 95)]
    words = givens.to_words(rows)
    factor, _, _ = givens.fold_frame_rows(words)
    result = engine.fold_frame(fastfp.Floats(), *_carriers(words), weighted_first=True)
    _same_factor(result, factor)
    assert abs(result.rbar[0, 1] - 0.5000011111) < 1e-5


def test_projection_equals_track_fold():
    rng = np.random.default_rng(23)
    tracks = _track_words(rng, 6, 0, anchor=3)
    # a rank-deficient track: no row has a third feature column
    flat = []
    for n in range(6):
        x = np.zeros(100)
        x[0:2] = rng.standard_normal(2)
        x[3 + 6 * n:9 + 6 * n] = rng.standard_normal(6)
        x[99] = rng.normal(0.0, 1e-3)
        flat.append((2.5e5, x))
    tracks.append(givens.to_words(flat))
    weight = np.zeros((len(tracks), 32))
    rows = np.zeros((len(tracks), 32, 100))
    for t, track in enumerate(tracks):
        delta, x = _carriers(track)
        weight[t, :delta.size] = delta
        rows[t, :delta.size] = x
    delta, projected, rejected, _ = engine.project(fastfp.Floats(), weight, rows, weight != 0.0, True)
    start = 0
    for t, track in enumerate(tracks):
        out, _, reject = givens.project_track(track)
        assert bool(rejected[t]) == reject, t
        assert reject == (t == len(tracks) - 1), t
        got_delta = fastfp.to_words(delta[start:start + len(out)])
        got_rows = fastfp.to_words(projected[start:start + len(out)])
        assert np.array_equal(got_delta, [row[0] for row in out]), t
        assert np.array_equal(got_rows, np.array([row[1] for row in out])), t
        start += len(out)
    assert start == delta.size


def _spec_fold(rows):
    """Row-by-row fold written from the specification's vectoring, t = δ x_k first."""
    unit = fp36.Unit()
    d = np.zeros(96, dtype=np.int64)
    r = np.zeros((96, 97), dtype=np.int64)
    for delta, x in rows:
        x = np.array(x, dtype=np.int64)
        delta = np.int64(delta)
        for k in range(96):
            if fp36.is_zero(x[k]) or fp36.is_zero(delta):
                continue
            cx = unit.coef(x[k])
            t = unit.mul(delta, x[k])
            d_new = unit.add(d[k], unit.rmul(cx, t))
            g = unit.recip(d_new)
            cbar = unit.mul(d[k], g)
            sbar = unit.coef(unit.mul(t, g))
            x_new = unit.sub(x[k + 1:], unit.rmul(cx, r[k, k + 1:]))
            if ((int(cbar) >> 27) & 0xFF) < 126:
                r[k, k + 1:] = unit.add(unit.rmul(unit.coef(cbar), r[k, k + 1:]), unit.rmul(sbar, x[k + 1:]))
            else:
                r[k, k + 1:] = unit.add(r[k, k + 1:], unit.rmul(sbar, x_new))
            d[k] = d_new
            x[k + 1:] = x_new
            delta = unit.mul(delta, cbar)
    return d, r


def test_fold_in_specification_order():
    rng = np.random.default_rng(24)
    rows = _projected(rng, 3)[:24]
    d, r = _spec_fold(rows)
    result = engine.fold_frame(fastfp.Floats(), *_carriers(rows))
    assert np.array_equal(fastfp.to_words(result.d), d)
    assert np.array_equal(np.triu(fastfp.to_words(result.rbar), 1), np.triu(r, 1))


def test_weighted_element_keeps_range():
    """A row with a tiny weight and a huge x_k: δ x_k² is moderate, x_k² alone is not."""
    rows = [(1.0, [1.0, 1.0] + [0.0] * 95), (1e-30, [1e20, 3.0] + [1.0] * 95)]
    arith = fastfp.Floats()
    result = engine.fold_frame(arith, *_carriers(givens.to_words(rows)))
    assert not arith.sat
    assert abs(result.d[0] / (1.0 + 1e10) - 1.0) < 2.0 ** -17
