"""Projection of one track's builder rows in the operation order of the specification."""

import numpy as np

from model import fp36

FEATURE_COLUMNS = 3
ROW_COLUMNS = 3 + 96 + 1

# c̄ below one half is seen from its exponent alone
HALF_EXP = 126


class Track:
    """Outcome of one track: rows that leave, absorbed rows and flags."""

    def __init__(self):
        self.out = []
        self.absorbed = []
        self.late_second_form = 0
        self.sat = False

    @property
    def rejected(self):
        return len(self.absorbed) < FEATURE_COLUMNS


def project(rows):
    """Fold the feature columns of rows [(δ, 100 words)] as pivots 0..2.

    Every row keeps its index. A row leaves as (index, δ', 97 words) unless it
    met an empty pivot, which absorbs it.
    """
    unit = fp36.Unit()
    d = np.zeros(FEATURE_COLUMNS, dtype=np.int64)
    r = np.zeros((FEATURE_COLUMNS, ROW_COLUMNS), dtype=np.int64)
    track = Track()

    for index, (delta, words) in enumerate(rows):
        x = np.array(words, dtype=np.int64)
        delta = np.int64(delta)
        absorbed = False
        for k in range(FEATURE_COLUMNS):
            xk = x[k]
            if fp36.is_zero(xk) or fp36.is_zero(delta):
                continue

            # vectoring, weighted element first
            dk = d[k]
            cx = unit.coef(xk)
            t = unit.mul(delta, xk)
            d_new = unit.add(dk, unit.rmul(cx, t))
            g = unit.recip(d_new)
            cbar = unit.mul(dk, g)
            sbar = unit.coef(unit.mul(t, g))
            delta_new = unit.mul(delta, cbar)
            second = ((int(cbar) >> 27) & 0xFF) < HALF_EXP
            if fp36.is_zero(dk):
                absorbed = True
            elif second:
                track.late_second_form += 1

            # rotation of every column right of the pivot
            tail = slice(k + 1, ROW_COLUMNS)
            rk = r[k, tail]
            xj = x[tail]
            xj_new = unit.sub(xj, unit.rmul(cx, rk))
            if second:
                rk_new = unit.add(unit.rmul(unit.coef(cbar), rk), unit.rmul(sbar, xj))
            else:
                rk_new = unit.add(rk, unit.rmul(sbar, xj_new))

            r[k, tail] = rk_new
            d[k] = d_new
            x[tail] = xj_new
            delta = delta_new

        if absorbed:
            track.absorbed.append(index)
        else:
            track.out.append((index, int(delta), [int(v) for v in x[FEATURE_COLUMNS:]]))

    track.sat = unit.sat
    return track
