"""Covariance update of the engine against model.covupdate."""

import numpy as np

from model import covupdate, engine, fastfp, fp36
from tests.arith import cov_scenario


def _bank(rng, slots):
    bank = covupdate.Covariance()
    covupdate.init(bank, cov_scenario.init_words())
    for i, slot in enumerate(slots):
        covupdate.sync_augment(bank, cov_scenario.held_pair(rng), slot, i == 0)
    return bank


def _fast(bank, d, rbar, dmin=1e-3, state_index=engine.SLOT_ORDER):
    arith = fastfp.Floats()
    new, correction = engine.update(arith, fastfp.to_carrier(bank.packed), fastfp.to_carrier(d),
                                    fastfp.to_carrier(rbar), float(arith.const(dmin)), bank.live, bank.anchor,
                                    state_index=state_index)
    return new, correction, arith.sat


def test_update_equals_covupdate():
    rng = np.random.default_rng(31)
    bank = _bank(rng, [3, 7, 0, 12, 5])
    d, rbar = cov_scenario.update_factor(rng, bank.live, bank.anchor, rows=40, uninformed=(20, 31))
    expected = bank.copy()
    dx, rejected = covupdate.update(expected, d, rbar, dmin=fp36.word(1e-3), state_index=covupdate.SLOT_ORDER)
    new, correction, sat = _fast(bank, d, rbar)
    assert not rejected
    assert np.array_equal(fastfp.to_words(new), expected.packed)
    assert np.array_equal(fastfp.to_words(correction), dx)
    assert sat == expected.sat


def test_rejected_update():
    rng = np.random.default_rng(32)
    bank = _bank(rng, [0, 1])
    corner = covupdate.packed_index(covupdate.C, covupdate.C)
    bank.packed[corner] = fp36.word(-3.0)
    d, rbar = cov_scenario.negative_factor()
    expected = bank.copy()
    dx, rejected = covupdate.update(expected, d, rbar, state_index=covupdate.SLOT_ORDER)
    new, correction, _ = _fast(bank, d, rbar, dmin=0.0)
    assert rejected and dx is None
    assert new is None and correction is True


def test_no_informed_pivot():
    rng = np.random.default_rng(33)
    bank = _bank(rng, [2])
    d = np.zeros(96, dtype=np.int64)
    rbar = np.zeros((96, 97), dtype=np.int64)
    new, correction, _ = _fast(bank, d, rbar)
    assert new is None and correction is False


def test_position_first_columns():
    """σ(k) reads the clone block with position and orientation swapped; compare on a permuted bank."""
    rng = np.random.default_rng(34)
    bank = _bank(rng, [3, 7, 0, 12])
    bank.anchor = None
    d, rbar = cov_scenario.update_factor(rng, bank.live, None, rows=30)
    order = np.concatenate([np.arange(15), engine.SIGMA])
    permuted = bank.copy()
    permuted.packed = covupdate.pack_upper(bank.full()[np.ix_(order, order)])
    dx, rejected = covupdate.update(permuted, d, rbar, dmin=fp36.word(1e-3), state_index=covupdate.SLOT_ORDER)
    new, correction, _ = _fast(bank, d, rbar, state_index=engine.SIGMA)
    assert not rejected
    # a stored pair whose two indices swap order takes W[j] B[i] for W[i] B[j], so only
    # the pairs that keep their order are compared word for word
    expected = np.zeros((covupdate.N, covupdate.N), dtype=np.int64)
    expected[np.ix_(order, order)] = permuted.full()
    inverse = np.argsort(order)
    kept = inverse[covupdate.UPPER_I] <= inverse[covupdate.UPPER_J]
    assert kept.sum() > 5000
    got = fastfp.to_words(new)
    assert np.array_equal(got[kept], covupdate.pack_upper(expected)[kept])
    expected_dx = np.zeros(covupdate.N, dtype=np.int64)
    expected_dx[order] = dx
    assert np.array_equal(fastfp.to_words(correction), expected_dx)
