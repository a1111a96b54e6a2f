"""Square-root-free Givens fold, bit-exact in fp36."""

import numpy as np

from model import fp36

CLONE_COLUMNS = 96
FACTOR_COLUMNS = 97
FEATURE_COLUMNS = 3

# c̄ below one half is seen from its exponent alone
HALF_EXP = 126


class Counts:
    def __init__(self):
        self.pairs = 0
        self.vectorings = 0
        self.second_form = 0
        self.rows = 0
        self.absorbed = 0

    def __repr__(self):
        return (f"Counts(rows={self.rows}, vectorings={self.vectorings}, pairs={self.pairs}, "
                f"second_form={self.second_form}, absorbed={self.absorbed})")


class Factor:
    """Weights d_k and unit upper-triangular rows r̄_k of one fold."""

    def __init__(self, pivots, columns):
        self.pivots = pivots
        self.columns = columns
        self.d = np.zeros(pivots, dtype=np.int64)
        self.r = np.zeros((pivots, columns), dtype=np.int64)

    def element(self, k, j):
        """The word that the factor read port returns for (k, j)."""
        if j == k:
            return int(self.d[k])
        if j > k:
            return int(self.r[k, j])
        return 0


def fold_row(factor, delta, x, unit, counts, forms="switch"):
    """Fold one row into the factor and return its remaining weight and elements.

    forms is "switch" for the rule of the specification, or "first" or
    "second" to force one form of r̄' (for error studies only).
    """
    x = np.array(x, dtype=np.int64)
    delta = np.int64(delta)
    absorbed = False
    for k in range(factor.pivots):
        xk = x[k]
        if fp36.is_zero(xk) or fp36.is_zero(delta):
            continue

        # vectoring
        dk = factor.d[k]
        cx = unit.coef(xk)
        t = unit.mul(delta, xk)
        d_new = unit.add(dk, unit.rmul(cx, t))
        g = unit.recip(d_new)
        cbar = unit.mul(dk, g)
        sbar = unit.coef(unit.mul(t, g))
        delta_new = unit.mul(delta, cbar)
        small = ((int(cbar) >> 27) & 0xFF) < HALF_EXP
        second = small if forms == "switch" else forms == "second"
        counts.vectorings += 1
        counts.second_form += int(small)
        if fp36.is_zero(dk):
            absorbed = True

        # rotation
        tail = slice(k + 1, factor.columns)
        rk = factor.r[k, tail]
        xj = x[tail]
        xj_new = unit.sub(xj, unit.rmul(cx, rk))
        if second:
            rk_new = unit.add(unit.rmul(unit.coef(cbar), rk), unit.rmul(sbar, xj))
        else:
            rk_new = unit.add(rk, unit.rmul(sbar, xj_new))
        counts.pairs += factor.columns - k - 1

        factor.r[k, tail] = rk_new
        factor.d[k] = d_new
        x[tail] = xj_new
        delta = delta_new
    counts.rows += 1
    counts.absorbed += int(absorbed)
    return int(delta), x, absorbed


def fold_frame_rows(rows, unit=None, forms="switch"):
    """Fold projected rows (weight, 96 clone columns, residual) one after another."""
    unit = unit or fp36.Unit()
    factor = Factor(CLONE_COLUMNS, FACTOR_COLUMNS)
    counts = Counts()
    for delta, x in rows:
        fold_row(factor, delta, x, unit, counts, forms)
    return factor, counts, unit.sat


def fold_frame(rows, pivots=CLONE_COLUMNS, columns=FACTOR_COLUMNS):
    """The same fold as fold_frame_rows, computed on anti-diagonals.

    Row n meets pivot k at step n + k. Every pair on one step touches a
    different pivot, and both of its inputs were written on earlier steps,
    so a step can be evaluated as one vector operation.
    """
    factor = Factor(pivots, columns)
    counts = Counts()
    if not rows:
        return factor, counts, False
    x = np.array([row[1] for row in rows], dtype=np.int64).reshape(len(rows), columns)
    delta = np.array([row[0] for row in rows], dtype=np.int64)
    absorbed = np.zeros(len(rows), dtype=bool)
    col = np.arange(columns)
    sat = False

    for step in range(len(rows) + pivots - 1):
        n = np.arange(max(0, step - pivots + 1), min(len(rows), step + 1))
        k = step - n
        xk = x[n, k]
        dn = delta[n]
        live = ~fp36.is_zero(xk) & ~fp36.is_zero(dn)
        if not live.any():
            continue
        n, k, xk, dn = n[live], k[live], xk[live], dn[live]
        dk = factor.d[k]

        # vectoring
        cx, s1 = fp36.coef(xk)
        t, s2 = fp36.mul(dn, xk)
        p, s3 = fp36.rmul(cx, t)
        d_new, s4 = fp36.add(dk, p)
        g, s5 = fp36.recip(d_new)
        cbar, s6 = fp36.mul(dk, g)
        p, s8 = fp36.mul(t, g)
        sbar, s9 = fp36.coef(p)
        delta_new, s10 = fp36.mul(dn, cbar)
        second = ((cbar >> 27) & 0xFF) < HALF_EXP
        sat = sat or bool(np.any(s1 | s2 | s3 | s4 | s5 | s6 | s8 | s9 | s10))

        # rotation over the whole width, kept only right of the pivot
        tail = col[None, :] > k[:, None]
        rk = factor.r[k]
        xj = x[n]
        p, t1 = fp36.rmul(cx[:, None], rk)
        xj_new, t2 = fp36.sub(xj, p)
        p, t3 = fp36.rmul(sbar[:, None], xj_new)
        first_r, t4 = fp36.add(rk, p)
        cc, t5 = fp36.coef(cbar)
        p, t6 = fp36.rmul(cc[:, None], rk)
        q, t7 = fp36.rmul(sbar[:, None], xj)
        second_r, t8 = fp36.add(p, q)
        rk_new = np.where(second[:, None], second_r, first_r)
        flags = t1 | t2 | np.where(second[:, None], t5[:, None] | t6 | t7 | t8, t3 | t4)
        sat = sat or bool(np.any(flags & tail))

        factor.r[k] = np.where(tail, rk_new, rk)
        x[n] = np.where(tail, xj_new, xj)
        factor.d[k] = d_new
        delta[n] = delta_new
        absorbed[n] |= fp36.is_zero(dk)
        counts.vectorings += int(n.size)
        counts.second_form += int(second.sum())
        counts.pairs += int((columns - 1 - k).sum())

    counts.rows = len(rows)
    counts.absorbed = int(absorbed.sum())
    return factor, counts, sat


def project_track(rows, unit=None):
    """Projection of one track's builder rows (weight, 3 feature, 96 clone, residual).

    The feature columns are pivots 0..2 of a small factor of the track's own.
    Returns the rows that go on to the array (weight, 96 clone columns and the
    residual), the counts, and whether the track is rejected.
    """
    unit = unit or fp36.Unit()
    factor = Factor(FEATURE_COLUMNS, FEATURE_COLUMNS + FACTOR_COLUMNS)
    counts = Counts()
    out = []
    for delta, x in rows:
        delta_out, x_out, absorbed = fold_row(factor, delta, x, unit, counts)
        if not absorbed:
            out.append((delta_out, x_out[FEATURE_COLUMNS:].copy()))
    rejected = counts.absorbed < FEATURE_COLUMNS
    return out, counts, rejected


# float64 mirror of the same algebra

def fold_frame_float(rows, pivots=CLONE_COLUMNS, columns=FACTOR_COLUMNS, forms="switch"):
    d = np.zeros(pivots)
    r = np.zeros((pivots, columns))
    for delta, x in rows:
        x = np.array(x, dtype=np.float64)
        for k in range(pivots):
            if x[k] == 0.0 or delta == 0.0:
                continue
            d_new = d[k] + delta * x[k] * x[k]
            cbar = d[k] / d_new
            sbar = delta * x[k] / d_new
            xj = x[k + 1:]
            xj_new = xj - x[k] * r[k, k + 1:]
            second = cbar < 0.5 if forms == "switch" else forms == "second"
            if second:
                r[k, k + 1:] = cbar * r[k, k + 1:] + sbar * xj
            else:
                r[k, k + 1:] = r[k, k + 1:] + sbar * xj_new
            d[k] = d_new
            x[k + 1:] = xj_new
            delta = delta * cbar
    return d, r


def information(d, r):
    """R̄ᵀ D R̄ over the factor columns, R̄ with its unit diagonal."""
    unit_r = r.copy()
    n = d.size
    unit_r[np.arange(n), np.arange(n)] = 1.0
    unit_r[:, :n] = np.triu(unit_r[:, :n])
    return unit_r.T @ (d[:, None] * unit_r)


def to_words(rows):
    """(weight, elements) float rows to fp36 words."""
    return [(fp36.word(delta), fp36.from_float(np.asarray(x))[0]) for delta, x in rows]
