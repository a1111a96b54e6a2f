"""Covariance passes: literal scalar order, float64 algebra, bookkeeping."""

import numpy as np

from model import covupdate as cov
from model import fp36
from tests.arith import cov_scenario as scenario
from tests.arith.test_fp36 import reference

SEED = 6216


# Literal reference: scalar loops in the order of the unit section, with the
# exact-rational fp36 operations of the fp36 check.

class Ops:
    def __init__(self):
        self.sat = False

    def _op(self, name, x, y=None):
        word, sat = reference(name, int(x), None if y is None else int(y))
        self.sat = self.sat or sat
        return word

    def add(self, x, y):
        return self._op("add", x, y)

    def sub(self, x, y):
        return self._op("sub", x, y)

    def mul(self, x, y):
        return self._op("mul", x, y)

    def recip(self, x):
        return self._op("recip", x)


def literal_update(packed, d, rbar, keys):
    ops = Ops()
    P = lambda i, j: int(packed[cov.packed_index(i, j)])
    C, m = cov.C, len(keys)
    A = [[0] * m for _ in range(cov.N)]
    for i in range(cov.N):
        for q, k in enumerate(keys):
            acc = P(i, C + k)
            for j in range(k + 1, 96):
                acc = ops.add(acc, ops.mul(P(i, C + j), rbar[k][j]))
            A[i][q] = acc
    S = [[0] * m for _ in range(m)]
    for q, k in enumerate(keys):
        for q2 in range(q, m):
            acc = A[C + k][q2]
            for j in range(k + 1, 96):
                acc = ops.add(acc, ops.mul(rbar[k][j], A[C + j][q2]))
            if q == q2:
                acc = ops.add(acc, ops.recip(d[k]))
            S[q][q2] = acc
    U = [[0] * m for _ in range(m)]
    L = [[0] * m for _ in range(m)]
    g = [0] * m
    for q in range(m):
        for q2 in range(q, m):
            t = S[q][q2]
            for p in range(q):
                t = ops.sub(t, ops.mul(U[q2][p], L[q][p]))
            if q2 == q:
                if fp36.is_zero(t) or t >> 35:
                    return None, None, True, ops.sat
                g[q] = ops.recip(t)
            else:
                U[q2][q] = t
                L[q2][q] = ops.mul(t, g[q])
    B = [[0] * m for _ in range(cov.N)]
    for i in range(cov.N):
        for q in range(m):
            t = A[i][q]
            for p in range(q):
                t = ops.sub(t, ops.mul(B[i][p], L[q][p]))
            B[i][q] = t
    W = [[ops.mul(B[i][q], g[q]) for q in range(m)] for i in range(cov.N)]
    new = []
    for i in range(cov.N):
        for j in range(i, cov.N):
            acc = ops.mul(W[i][0], B[j][0])
            for q in range(1, m):
                acc = ops.add(acc, ops.mul(W[i][q], B[j][q]))
            new.append(ops.sub(P(i, j), acc))
    y = [0] * m
    for q, k in enumerate(keys):
        y[q] = int(rbar[k][96])
        for p in range(q):
            y[q] = ops.sub(y[q], ops.mul(L[q][p], y[p]))
    z = [ops.mul(y[q], g[q]) for q in range(m)]
    dx = []
    for i in range(cov.N):
        acc = ops.mul(B[i][0], z[0])
        for q in range(1, m):
            acc = ops.add(acc, ops.mul(B[i][q], z[q]))
        dx.append(acc)
    return new, dx, False, ops.sat


def literal_sync(packed, held, slot, first):
    ops = Ops()
    P = lambda i, j: int(packed[cov.packed_index(i, j)])
    phi = [[int(held[15 * i + j]) for j in range(15)] for i in range(15)]
    q = [[int(held[225 + 15 * i + j]) for j in range(15)] for i in range(15)]
    T = [[0] * 15 for _ in range(15)]
    for i in range(15):
        for j in range(15):
            acc = ops.mul(phi[i][0], P(0, j))
            for k in range(1, 15):
                acc = ops.add(acc, ops.mul(phi[i][k], P(k, j)))
            T[i][j] = acc
    out = {}
    for i in range(15):
        for j in range(i, 15):
            acc = ops.mul(T[i][0], phi[j][0])
            for k in range(1, 15):
                acc = ops.add(acc, ops.mul(T[i][k], phi[j][k]))
            out[(i, j)] = ops.add(acc, q[i][j])
        for c in range(15, cov.N):
            acc = ops.mul(phi[i][0], P(0, c))
            for k in range(1, 15):
                acc = ops.add(acc, ops.mul(phi[i][k], P(k, c)))
            out[(i, c)] = acc
    for u in range(15, cov.N):
        for v in range(u, cov.N):
            out[(u, v)] = P(u, v)
    get = lambda i, j: out[(min(i, j), max(i, j))]
    source = list(range(cov.N))
    for n, s in zip(cov.orientation(slot) + cov.position(slot), [0, 1, 2, 12, 13, 14]):
        source[n] = s
    result = []
    for u in range(cov.N):
        for v in range(u, cov.N):
            value = get(source[u], source[v])
            if first and (u in (12, 13, 14) or v in (12, 13, 14)):
                value = 0
            result.append(value)
    return result, ops.sat


def build_state(rng, slots=(3, 7, 1, 12)):
    state = cov.Covariance()
    cov.init(state, scenario.init_words())
    for n, slot in enumerate(slots):
        cov.sync_augment(state, scenario.held_pair(rng), slot, n == 0)
    return state


def test_sync_literal_order():
    rng = np.random.default_rng(SEED)
    state = build_state(rng, slots=(5, 9))
    held = scenario.held_pair(rng)
    want, sat = literal_sync(state.packed, held, 2, False)
    cov.sync_augment(state, held, 2, False)
    assert np.array_equal(state.packed, np.array(want)) and state.sat == sat
    state = cov.Covariance()
    cov.init(state, scenario.init_words())
    held = scenario.held_pair(rng)
    want, sat = literal_sync(state.packed, held, 11, True)
    cov.sync_augment(state, held, 11, True)
    assert np.array_equal(state.packed, np.array(want))
    return "first and later augmentation bit-exact"


def test_update_literal_order():
    rng = np.random.default_rng(SEED + 1)
    state = build_state(rng, slots=(4, 0))
    d, rbar = scenario.update_factor(rng, state.live, state.anchor, rows=6)
    d[:] = 0
    informed = [2, 4, 24, 26]
    d2, rbar2 = scenario.update_factor(rng, state.live, state.anchor, rows=12)
    for k in informed:
        d[k] = d2[k]
    keys = cov.informed(d, 0)
    assert keys == informed, keys
    before = state.packed.copy()
    new, dx, rejected, sat = literal_update(before, d, rbar2, keys)
    got, got_rejected = cov.update(state, d, rbar2, state_index=cov.SLOT_ORDER)
    assert not rejected and not got_rejected
    assert np.array_equal(state.packed, np.array(new)), "P' differs"
    want_dx = cov.absolute(state, dx)
    assert np.array_equal(got, want_dx), "correction differs"
    return f"m = {len(keys)}, P' and correction bit-exact"


def test_update_against_float64():
    rng = np.random.default_rng(SEED + 2)
    state = build_state(rng)
    d, rbar = scenario.update_factor(rng, state.live, state.anchor, uninformed=(1,))
    keys = cov.informed(d, 0)
    before = cov.to_float_full(state)
    dx, rejected = cov.update(state, d, rbar)
    assert not rejected and not state.sat
    p_ref, dx_ref = cov.update_float(before, fp36.to_float(d), fp36.to_float(rbar), keys)
    anchor = cov.position(state.anchor)
    for axis in range(3):
        targets = [12 + axis] + [cov.position(s)[axis] for s in state.live if s != state.anchor]
        dx_ref[targets] += dx_ref[anchor[axis]]
    got = cov.to_float_full(state)
    scale = np.sqrt(np.abs(np.outer(np.diag(p_ref), np.diag(p_ref))))
    used = scale > 0
    p_error = np.max(np.abs(got - p_ref)[used] / scale[used])
    dx_error = np.max(np.abs(fp36.to_float(dx) - dx_ref)) / np.max(np.abs(dx_ref))
    assert p_error < 1e-4 and dx_error < 1e-4, (p_error, dx_error)
    return f"m = {len(keys)}, P' {p_error:.2g}, correction {dx_error:.2g} relative"


def test_sync_and_marginalize_against_float64():
    rng = np.random.default_rng(SEED + 3)
    state = cov.Covariance()
    cov.init(state, scenario.init_words())
    p = cov.to_float_full(state)
    worst = 0.0
    for n, slot in enumerate((6, 2, 14, 9)):
        held = scenario.held_pair(rng)
        phi = fp36.to_float(held[:225]).reshape(15, 15)
        q = fp36.to_float(held[225:]).reshape(15, 15)
        p = cov.sync_augment_float(p, phi, q, slot, n == 0)
        cov.sync_augment(state, held, slot, n == 0)
        worst = max(worst, _relative(cov.to_float_full(state), p))
    live = list(state.live)
    p = cov.marginalize_float(p, live, 6, 2)
    cov.marginalize(state, 6, 2)
    worst = max(worst, _relative(cov.to_float_full(state), p))
    assert state.anchor == 2 and state.live == [2, 14, 9]
    free = cov.orientation(6) + cov.position(6)
    full = state.full()
    assert not full[free].any() and not full[:, free].any()
    assert worst < 1e-6 and not state.sat, worst
    return f"worst {worst:.2g} relative"


def test_last_clone_marginalized():
    rng = np.random.default_rng(SEED + 4)
    state = cov.Covariance()
    cov.init(state, scenario.init_words())
    cov.sync_augment(state, scenario.held_pair(rng), 8, True)
    cov.sync_augment(state, scenario.held_pair(rng), 8 + 1, False)
    cov.marginalize(state, 8, 9)
    cov.marginalize(state, 9, 9)
    assert state.live == [] and state.anchor is None
    assert not state.full()[cov.C:].any()


def test_rejected_update():
    rng = np.random.default_rng(SEED + 5)
    variances = scenario.init_words()
    variances[0] = fp36.word(-100.0)
    state = cov.Covariance()
    cov.init(state, variances)
    cov.sync_augment(state, scenario.held_pair(rng), 0, True)
    before = state.packed.copy()
    d, rbar = scenario.negative_factor()
    dx, rejected = cov.update(state, d, rbar, state_index=cov.SLOT_ORDER)
    assert rejected and dx is None and np.array_equal(state.packed, before)


def _relative(got, want):
    scale = np.sqrt(np.abs(np.outer(np.diag(want), np.diag(want))))
    used = scale > 0
    assert not np.any(got[~used]), "non-zero element where the reference is zero"
    return float(np.max(np.abs(got - want)[used] / scale[used]))


def literal_marginalize(packed, live, a, b):
    ops = Ops()
    P = lambda i, j: int(packed[cov.packed_index(i, j)])
    axis_of, pos, bpos, apos = {}, {}, {}, {}
    for axis in range(3):
        pos[axis] = [12 + axis] + [cov.position(s)[axis] for s in live if s not in (a, b)]
        apos[axis], bpos[axis] = cov.position(a)[axis], cov.position(b)[axis]

    def R(u, y):
        for axis in range(3):
            if u in pos[axis]:
                if a == b:
                    return ops.add(P(u, y), P(apos[axis], y))
                return ops.sub(P(u, y), P(bpos[axis], y))
            if a != b and u == bpos[axis]:
                return ops.add(P(u, y), P(apos[axis], y))
        return P(u, y)

    out = []
    freed = cov.orientation(a) + cov.position(a)
    for u in range(cov.N):
        for v in range(u, cov.N):
            value = None
            for axis in range(3):
                if v in pos[axis]:
                    if a == b:
                        value = ops.add(R(u, v), R(u, apos[axis]))
                    else:
                        value = ops.sub(R(u, v), R(u, bpos[axis]))
                elif a != b and v == bpos[axis]:
                    value = ops.add(R(u, v), R(u, apos[axis]))
            if value is None:
                value = R(u, v)
            if u in freed or v in freed:
                value = 0
            out.append(value)
    return out


def test_marginalize_literal_order():
    rng = np.random.default_rng(SEED + 6)
    state = build_state(rng, slots=(10, 3, 15))
    want = literal_marginalize(state.packed, state.live, 10, 3)
    cov.marginalize(state, 10, 3)
    assert np.array_equal(state.packed, np.array(want)), "re-anchoring differs"
    cov.marginalize(state, 3, 15)
    want = literal_marginalize(state.packed, state.live, 15, 15)
    cov.marginalize(state, 15, 15)
    assert np.array_equal(state.packed, np.array(want)), "last clone differs"
    return "re-anchoring and last clone bit-exact"
