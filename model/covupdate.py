"""Covariance passes on the packed upper triangle, bit-exact in fp36."""

import numpy as np

from model import fp36

N = 111
IMU = 15
C = 15
SLOTS = 16
PIVOTS = 96
RESIDUAL = 96
PACKED = N * (N + 1) // 2

UPPER_I, UPPER_J = np.triu_indices(N)

# state index of each factor column: a row record puts a clone's position
# columns before its orientation columns
SIGMA = np.array([C + k + 3 if k % 6 < 3 else C + k - 3 for k in range(PIVOTS)])
SLOT_ORDER = C + np.arange(PIVOTS)


def packed_index(i, j):
    i, j = min(i, j), max(i, j)
    return N * i - i * (i - 1) // 2 + (j - i)


def unpack(packed):
    """Full symmetric matrix of words from the packed row-major triangle."""
    full = np.zeros((N, N), dtype=np.int64)
    full[UPPER_I, UPPER_J] = packed
    full[UPPER_J, UPPER_I] = packed
    return full


def pack_upper(full):
    return np.array(full[UPPER_I, UPPER_J], dtype=np.int64)


def orientation(slot):
    return [C + 6 * slot + a for a in range(3)]


def position(slot):
    return [C + 6 * slot + 3 + a for a in range(3)]


class Covariance:
    """One bank's content and the unit's own bookkeeping."""

    def __init__(self):
        self.packed = np.zeros(PACKED, dtype=np.int64)
        self.live = []
        self.anchor = None
        self.sat = False

    def flag(self, *flags):
        for f in flags:
            self.sat = self.sat or bool(np.any(f))

    def full(self):
        return unpack(self.packed)

    def copy(self):
        other = Covariance()
        other.packed = self.packed.copy()
        other.live = list(self.live)
        other.anchor = self.anchor
        other.sat = self.sat
        return other


# Initialization

def init(state, variances):
    state.packed = np.zeros(PACKED, dtype=np.int64)
    for i in range(IMU):
        state.packed[packed_index(i, i)] = int(variances[i])
    state.live = []
    state.anchor = None
    state.sat = False


# Sync and augmentation

def _chain(pairs, state, mask=True):
    """Σ of mul(x, y) over pairs, the first product starting the sum."""
    acc = None
    for x, y in pairs:
        p, s = fp36.mul(x, y)
        state.flag(s & mask)
        if acc is None:
            acc = p
        else:
            acc, s = fp36.add(acc, p)
            state.flag(s & mask)
    return acc


def sync_augment(state, held, slot, first):
    """held holds Φ row-major in words 0..224 and Q row-major in 225..449."""
    held = np.asarray(held, dtype=np.int64)
    phi = held[:225].reshape(IMU, IMU)
    q = held[225:450].reshape(IMU, IMU)
    p = state.full()
    out = p.copy()

    # IMU block
    t = _chain(((phi[:, k][:, None], p[k, :IMU][None, :]) for k in range(IMU)), state)
    upper = np.triu(np.ones((IMU, IMU), dtype=bool))
    block = _chain(((t[:, k][:, None], phi[:, k][None, :]) for k in range(IMU)), state, upper)
    block, s = fp36.add(block, q)
    state.flag(s & upper)
    out[:IMU, :IMU] = np.where(upper, block, block.T)

    # IMU to clone block
    cross = _chain(((phi[:, k][:, None], p[k, C:][None, :]) for k in range(IMU)), state)
    out[:IMU, C:] = cross
    out[C:, :IMU] = cross.T

    # augmentation copies
    source = np.arange(N)
    clone = orientation(slot) + position(slot)
    source[clone] = [0, 1, 2, 12, 13, 14]
    out = out[np.ix_(source, source)]

    if first:
        out[12:15, :] = 0
        out[:, 12:15] = 0
        state.anchor = slot
    if slot not in state.live:
        state.live.append(slot)
    state.packed = pack_upper(out)


# Update

def informed(d, dmin):
    """Informed pivots: d_k non-zero and not below the threshold."""
    d = np.asarray(d, dtype=np.int64)
    nonzero = ~fp36.is_zero(d)
    at_least = fp36.to_float(d) >= fp36.to_float(np.int64(dmin))
    return [k for k in range(PIVOTS) if nonzero[k] and at_least[k]]


def update(state, d, rbar, dmin=0, state_index=SIGMA):
    """Returns (correction words or None, rejected).

    rbar is the 96 x 97 factor, r̄_kj for j > k and the residual in column 96.
    Elements on and below the diagonal are not read. state_index gives the
    state index of each factor column (SLOT_ORDER for the identity map).
    """
    d = np.asarray(d, dtype=np.int64)
    rbar = np.triu(np.asarray(rbar, dtype=np.int64), 1)
    keys = informed(d, dmin)
    m = len(keys)
    if m == 0:
        return None, False
    p = state.full()
    h = rbar[keys, :PIVOTS]

    # 1. A = P Hᵀ
    a = p[:, [state_index[k] for k in keys]].copy()
    for j in range(1, PIVOTS):
        term, s1 = fp36.mul(p[:, state_index[j]][:, None], h[:, j][None, :])
        a, s2 = fp36.add(a, term)
        state.flag(s1, s2)

    # 2. S = H A + D⁻¹, upper triangle
    s_full = a[[state_index[k] for k in keys], :].copy()
    upper = np.triu(np.ones((m, m), dtype=bool))
    for j in range(1, PIVOTS):
        term, s1 = fp36.mul(h[:, j][:, None], a[state_index[j], :][None, :])
        s_full, s2 = fp36.add(s_full, term)
        state.flag(s1 & upper, s2 & upper)
    inverse, s1 = fp36.recip(d[keys])
    diag, s2 = fp36.add(s_full[np.arange(m), np.arange(m)], inverse)
    state.flag(s1, s2)
    s_full[np.arange(m), np.arange(m)] = diag

    # 3. S = L D Lᵀ, left-looking
    lower = np.zeros((m, m), dtype=np.int64)
    scaled = np.zeros((m, m), dtype=np.int64)
    g = np.zeros(m, dtype=np.int64)
    for q in range(m):
        t = s_full[q, q:].copy()
        later = False
        for pp in range(q):
            term, s1 = fp36.mul(scaled[q:, pp], lower[q, pp])
            t, s2 = fp36.sub(t, term)
            state.flag(s1[0], s2[0])
            later = later or bool(np.any(s1[1:] | s2[1:]))
        pivot = t[0]
        if fp36.is_zero(pivot) or (int(pivot) >> 35) == 1:
            return None, True
        # flags of the elements below the pivot count once the pivot is accepted
        state.flag(later)
        g[q], s = fp36.recip(pivot)
        state.flag(s)
        scaled[q + 1:, q] = t[1:]
        lower[q + 1:, q], s = fp36.mul(t[1:], g[q])
        state.flag(s)

    # 4. B = A L⁻ᵀ
    b = a.copy()
    for q in range(m):
        t = a[:, q]
        for pp in range(q):
            term, s1 = fp36.mul(b[:, pp], lower[q, pp])
            t, s2 = fp36.sub(t, term)
            state.flag(s1, s2)
        b[:, q] = t

    # 5. P' = P − B D⁻¹ Bᵀ
    w, s = fp36.mul(b, g[None, :])
    state.flag(s)
    acc = None
    for q in range(m):
        term, s1 = fp36.mul(w[UPPER_I, q], b[UPPER_J, q])
        state.flag(s1)
        if acc is None:
            acc = term
        else:
            acc, s2 = fp36.add(acc, term)
            state.flag(s2)
    new, s = fp36.sub(state.packed, acc)
    state.flag(s)

    # 6. correction
    y = rbar[keys, RESIDUAL].copy()
    for q in range(m):
        for pp in range(q):
            term, s1 = fp36.mul(lower[q, pp], y[pp])
            y[q], s2 = fp36.sub(y[q], term)
            state.flag(s1, s2)
    z, s = fp36.mul(y, g)
    state.flag(s)
    dx = None
    for q in range(m):
        term, s1 = fp36.mul(b[:, q], z[q])
        state.flag(s1)
        if dx is None:
            dx = term
        else:
            dx, s2 = fp36.add(dx, term)
            state.flag(s2)

    state.packed = new
    return absolute(state, dx), False


def absolute(state, dx):
    """Add the anchor's δp back to every other position term, zero free slots."""
    dx = np.array(dx, dtype=np.int64)
    out = dx.copy()
    if state.anchor is not None:
        anchor = position(state.anchor)
        for axis in range(3):
            targets = [12 + axis] + [position(s)[axis] for s in state.live if s != state.anchor]
            out[targets], s = fp36.add(dx[targets], dx[anchor[axis]])
            state.flag(s)
    for s in range(SLOTS):
        if s not in state.live:
            out[orientation(s) + position(s)] = 0
    return out


# Marginalization

def marginalize(state, slot, next_anchor):
    p = state.full()
    a, b = slot, next_anchor
    rows = p.copy()
    needed = np.triu(np.ones((N, N), dtype=bool))
    for axis in range(3):
        needed[:, position(a)[axis]] = True
        needed[:, position(b)[axis]] = True

    for axis in range(3):
        a_axis, b_axis = position(a)[axis], position(b)[axis]
        others = [12 + axis] + [position(s)[axis] for s in state.live if s not in (a, b)]
        if b == a:
            rows[others], s = fp36.add(p[others], p[a_axis][None, :])
            state.flag(s & needed[others])
        else:
            rows[others], s = fp36.sub(p[others], p[b_axis][None, :])
            state.flag(s & needed[others])
            rows[b_axis], s = fp36.add(p[b_axis], p[a_axis])
            state.flag(s & needed[b_axis])

    cols = rows.copy()
    stored = np.triu(np.ones((N, N), dtype=bool))
    for axis in range(3):
        a_axis, b_axis = position(a)[axis], position(b)[axis]
        others = [12 + axis] + [position(s)[axis] for s in state.live if s not in (a, b)]
        if b == a:
            cols[:, others], s = fp36.add(rows[:, others], rows[:, a_axis][:, None])
            state.flag(s & stored[:, others])
        else:
            cols[:, others], s = fp36.sub(rows[:, others], rows[:, b_axis][:, None])
            state.flag(s & stored[:, others])
            cols[:, b_axis], s = fp36.add(rows[:, b_axis], rows[:, a_axis])
            state.flag(s & stored[:, b_axis])

    freed = orientation(a) + position(a)
    cols[freed, :] = 0
    cols[:, freed] = 0
    state.packed = pack_upper(cols)
    state.live = [s for s in state.live if s != a]
    state.anchor = None if b == a else b


# float64 mirror of the same algebra

def to_float_full(state):
    return fp36.to_float(state.full())


def update_float(p, d, rbar, keys, state_index=SIGMA):
    h = np.zeros((len(keys), N))
    for q, k in enumerate(keys):
        h[q, state_index[k]] = 1.0
        h[q, state_index[k + 1:PIVOTS]] = rbar[k, k + 1:PIVOTS]
    r = np.array([rbar[k, RESIDUAL] for k in keys])
    s = h @ p @ h.T + np.diag(1.0 / d[keys])
    gain = p @ h.T @ np.linalg.inv(s)
    return p - gain @ h @ p, gain @ r


def sync_augment_float(p, phi, q, slot, first):
    out = p.copy()
    out[:IMU, :IMU] = phi @ p[:IMU, :IMU] @ phi.T + q
    out[:IMU, C:] = phi @ p[:IMU, C:]
    out[C:, :IMU] = out[:IMU, C:].T
    source = np.arange(N)
    source[orientation(slot) + position(slot)] = [0, 1, 2, 12, 13, 14]
    out = out[np.ix_(source, source)]
    if first:
        out[12:15, :] = 0
        out[:, 12:15] = 0
    return out


def marginalize_float(p, live, a, b):
    n = np.eye(N)
    for axis in range(3):
        a_axis, b_axis = position(a)[axis], position(b)[axis]
        others = [12 + axis] + [position(s)[axis] for s in live if s not in (a, b)]
        if b == a:
            n[others, a_axis] = 1.0
        else:
            n[others, b_axis] = -1.0
            n[b_axis, a_axis] = 1.0
    out = n @ p @ n.T
    freed = orientation(a) + position(a)
    out[freed, :] = 0.0
    out[:, freed] = 0.0
    return out
