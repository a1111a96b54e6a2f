"""Bit-exact backend of the schedule model: every filter result from fp36 operations."""

import argparse
import json
import multiprocessing
import os
import sys
import time
import traceback

for _variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_variable, "1")

import numpy as np  # noqa: E402

from model import builder, covupdate, fastfp, imu, precision, reference, schedule, trajectory, triangulation  # noqa: E402
from model.reference import IMU_SIZE  # noqa: E402

PIVOTS = 96
COLUMNS = 97
FEATURE_PIVOTS = 3

# packed factor: pivot k holds columns k+1 .. 96 at OFFSET[k] ..
LENGTH = COLUMNS - 1 - np.arange(PIVOTS)
OFFSET = np.concatenate([[0], np.cumsum(LENGTH)])
PACKED_PIVOT = np.repeat(np.arange(PIVOTS), LENGTH)
PACKED_COLUMN = np.concatenate([np.arange(k + 1, COLUMNS) for k in range(PIVOTS)])
# row n meets pivot k at step n + k, so its column j sits at step * COLUMNS + BASE
PACKED_BASE = PACKED_COLUMN - COLUMNS * PACKED_PIVOT

# state index of each factor column: a row record puts a clone's position first
SIGMA = np.array([15 + k + 3 if k % 6 < 3 else 15 + k - 3 for k in range(PIVOTS)])
SLOT_ORDER = 15 + np.arange(PIVOTS)


class FoldCounts:
    def __init__(self):
        self.rows = 0
        self.vectorings = 0
        self.second_form = 0
        self.pairs = 0
        self.second_pairs = 0
        self.absorbed = 0


class Factor:
    def __init__(self, d, rbar, counts):
        self.d = d
        self.rbar = rbar
        self.counts = counts


def vectoring(arith, dk, delta, xk, weighted_first=True):
    """c_x, d', c̄, s̄ and δ' of the live pivots.

    The specification forms t = δ x_k first. weighted_first=False gives the
    earlier order d' = d + δ (c_x x_k), which model.givens still follows.
    """
    a = arith
    cx = a.coef(xk)
    if weighted_first:
        t = a.mul(delta, xk)
        d_new = a.add(dk, a.rmul(cx, t))
    else:
        t = None
        d_new = a.add(dk, a.mul(delta, a.rmul(cx, xk)))
    g = a.recip(d_new)
    cbar = a.mul(dk, g)
    sbar = a.coef(a.mul(t if weighted_first else a.mul(delta, xk), g))
    return cx, d_new, cbar, sbar, a.mul(delta, cbar)


def rotate(arith, cx, sbar, cbar_coef, second, r, x):
    """New row and factor elements; second selects the three-product form per element."""
    a = arith
    if not second.any():
        x_new = a.sub(x, a.rmul(cx, r))
        return x_new, a.add(r, a.rmul(sbar, x_new))
    x_new = a.sub(x, a.rmul(cx, r))
    r_new = np.empty_like(r)
    first = ~second
    if first.any():
        r_new[first] = a.add(r[first], a.rmul(sbar[first], x_new[first]))
    r_new[second] = a.add(a.rmul(cbar_coef[second], r[second]), a.rmul(sbar[second], x[second]))
    return x_new, r_new


def fold_frame(arith, delta, rows, weighted_first=True):
    """QR fold of a frame's projected rows (weight, 96 clone columns and the residual).

    Anti-diagonal order: row n meets pivot k at step n + k, and the pivots of one
    step hold a contiguous run of the packed factor, so a step is one vector
    operation. Gives the words of model.givens.fold_frame_rows.
    """
    a = arith
    count = len(delta)
    counts = FoldCounts()
    counts.rows = count
    d = np.zeros(PIVOTS)
    packed = np.zeros(OFFSET[-1])
    x = np.array(rows, dtype=np.float64).reshape(-1).copy()
    weight = np.array(delta, dtype=np.float64).copy()
    absorbed = np.zeros(count, dtype=bool)

    for step in range(count + PIVOTS - 1):
        low, high = max(0, step - count + 1), min(PIVOTS - 1, step)
        pivots = np.arange(low, high + 1)
        row = step - pivots
        xk = x[row * COLUMNS + pivots]
        dn = weight[row]
        live = np.flatnonzero((xk != 0.0) & (dn != 0.0))
        if live.size == 0:
            continue

        # vectoring of the live pivots
        k = pivots[live]
        dk = d[k]
        cx, d_new, cbar, sbar, delta_new = vectoring(a, dk, dn[live], xk[live], weighted_first)
        second = np.abs(cbar) < 0.5
        d[k] = d_new
        weight[row[live]] = delta_new
        absorbed[row[live][dk == 0.0]] = True
        counts.vectorings += live.size
        counts.second_form += int(second.sum())
        counts.pairs += int(LENGTH[k].sum())
        counts.second_pairs += int(LENGTH[k[second]].sum())

        # rotation of the run of pivots low .. high; dead pivots rotate by zero
        lengths = LENGTH[low:high + 1]
        cx_run = np.zeros(pivots.size)
        sbar_run = np.zeros(pivots.size)
        cx_run[live] = cx
        sbar_run[live] = sbar
        run = slice(OFFSET[low], OFFSET[high + 1])
        index = step * COLUMNS + PACKED_BASE[run]
        if second.any():
            second_run = np.zeros(pivots.size, dtype=bool)
            second_run[live[second]] = True
            coef_run = np.zeros(pivots.size)
            coef_run[live[second]] = a.coef(cbar[second])
            x_new, r_new = rotate(a, np.repeat(cx_run, lengths), np.repeat(sbar_run, lengths),
                                  np.repeat(coef_run, lengths), np.repeat(second_run, lengths),
                                  packed[run], x[index])
        else:
            x_new, r_new = rotate(a, np.repeat(cx_run, lengths), np.repeat(sbar_run, lengths), None,
                                  np.zeros(1, dtype=bool), packed[run], x[index])
        packed[run] = r_new
        x[index] = x_new

    counts.absorbed = int(absorbed.sum())
    rbar = np.zeros((PIVOTS, COLUMNS))
    rbar[PACKED_PIVOT, PACKED_COLUMN] = packed
    return Factor(d, rbar, counts)


def project(arith, weight, rows, keep_rows, weighted_first=True):
    """Null-space projection of every track at once: feature pivots 0..2, rows in order.

    weight (T, R) and rows (T, R, 100). Returns the weights and rows (96 clone
    columns and the residual) that leave, track by track, and the rank-deficient
    tracks. Their rows that were not absorbed leave too, as the projection unit
    sends them on, and the tracks are only counted.
    """
    a = arith
    tracks, length, columns = rows.shape
    d = np.zeros((tracks, FEATURE_PIVOTS))
    factor = np.zeros((tracks, FEATURE_PIVOTS, columns))
    x = np.array(rows, dtype=np.float64).copy()
    delta = np.array(weight, dtype=np.float64).copy()
    absorbed = np.zeros((tracks, length), dtype=bool)
    counts = FoldCounts()

    for r in range(length):
        for k in range(FEATURE_PIVOTS):
            live = np.flatnonzero((x[:, r, k] != 0.0) & (delta[:, r] != 0.0))
            if live.size == 0:
                continue
            dk = d[live, k]
            cx, d_new, cbar, sbar, delta_new = vectoring(a, dk, delta[live, r], x[live, r, k], weighted_first)
            second = np.abs(cbar) < 0.5
            d[live, k] = d_new
            delta[live, r] = delta_new
            absorbed[live[dk == 0.0], r] = True
            counts.vectorings += live.size
            counts.second_form += int(second.sum())

            tail = columns - k - 1
            shape = (live.size, tail)
            spread = np.repeat(second, tail).reshape(shape)
            coef = np.zeros(live.size)
            if second.any():
                coef[second] = a.coef(cbar[second])
            x_new, r_new = rotate(a, np.repeat(cx, tail).reshape(shape), np.repeat(sbar, tail).reshape(shape),
                                  np.repeat(coef, tail).reshape(shape), spread,
                                  factor[live, k, k + 1:], x[live, r, k + 1:])
            factor[live, k, k + 1:] = r_new
            x[live, r, k + 1:] = x_new

    rejected = absorbed.sum(axis=1) < FEATURE_PIVOTS
    leave = keep_rows & ~absorbed
    return delta[leave], x[leave][:, FEATURE_PIVOTS:], rejected, counts


# Covariance update

def update(arith, packed, d, rbar, dmin, live, anchor, stats=None, state_index=SIGMA):
    """Update pass of the covariance unit on carriers; the words of model.covupdate.update.

    Returns the new packed triangle and the absolute correction, or None and
    True when a pivot of S is not positive.
    """
    a = arith
    n = covupdate.N
    rbar = np.triu(np.asarray(rbar, dtype=np.float64), 1)
    keys = [k for k in range(PIVOTS) if d[k] != 0.0 and d[k] >= dmin]
    m = len(keys)
    if m == 0:
        return None, False
    p = np.zeros((n, n))
    p[covupdate.UPPER_I, covupdate.UPPER_J] = packed
    p[covupdate.UPPER_J, covupdate.UPPER_I] = packed
    h = rbar[keys, :PIVOTS]
    used = [j for j in range(1, PIVOTS) if np.any(h[:, j] != 0.0)]

    # 1. A = P Hᵀ and 2. S = H A + D⁻¹; columns of H that are all zero add +0
    columns = [state_index[k] for k in keys]
    acc = p[:, columns].copy()
    for j in used:
        acc = a.add(acc, a.mul(p[:, state_index[j]][:, None], h[:, j][None, :]))
    s = acc[columns, :].copy()
    for j in used:
        s = a.add(s, a.mul(h[:, j][:, None], acc[state_index[j], :][None, :]))
    diagonal = np.arange(m)
    s[diagonal, diagonal] = a.add(s[diagonal, diagonal], a.recip(d[keys]))

    # 3. S = L D Lᵀ; the right-looking order keeps every element's chain
    lower = np.zeros((m, m))
    scaled = np.zeros((m, m))
    g = np.zeros(m)
    for q in range(m):
        pivot = s[q, q]
        if stats is not None:
            stats["smallest_pivot"] = min(stats.get("smallest_pivot", np.inf), float(pivot))
        if not pivot > 0.0:
            return None, True
        g[q] = a.recip(pivot)
        scaled[q + 1:, q] = s[q, q + 1:]
        lower[q + 1:, q] = a.mul(s[q, q + 1:], g[q])
        if q + 1 < m:
            block = a.mul(scaled[q + 1:, q][None, :], lower[q + 1:, q][:, None])
            s[q + 1:, q + 1:] = a.sub(s[q + 1:, q + 1:], block)

    # 4. B = A L⁻ᵀ
    b = acc
    for q in range(m - 1):
        b[:, q + 1:] = a.sub(b[:, q + 1:], a.mul(b[:, q][:, None], lower[q + 1:, q][None, :]))

    # 5. P' = P − B D⁻¹ Bᵀ
    w = a.mul(b, g[None, :])
    total = None
    for q in range(m):
        term = a.mul(w[covupdate.UPPER_I, q], b[covupdate.UPPER_J, q])
        total = term if total is None else a.add(total, term)
    new = a.sub(packed, total)

    # 6. correction
    y = rbar[keys, PIVOTS].copy()
    for q in range(m - 1):
        y[q + 1:] = a.sub(y[q + 1:], a.mul(lower[q + 1:, q], y[q]))
    z = a.mul(y, g)
    dx = None
    for q in range(m):
        term = a.mul(b[:, q], z[q])
        dx = term if dx is None else a.add(dx, term)
    return new, absolute(a, dx, live, anchor)


def absolute(arith, dx, live, anchor):
    out = np.array(dx, dtype=np.float64)
    if anchor is not None:
        anchor_position = covupdate.position(anchor)
        for axis in range(3):
            targets = [12 + axis] + [covupdate.position(s)[axis] for s in live if s != anchor]
            out[targets] = arith.add(dx[targets], dx[anchor_position[axis]])
    for s in range(covupdate.SLOTS):
        if s not in live:
            out[covupdate.orientation(s) + covupdate.position(s)] = 0.0
    return out


# The backend

class EngineBackend:
    """fp36 units in place of the float64 ones of model.schedule."""

    def __init__(self, data, update_dmin=schedule.DEFAULT_UPDATE_DMIN, slot_order=False):
        # slot_order keeps the earlier row layout and vectoring, for comparison runs
        self.slot_order = slot_order
        self.arith = a = fastfp.Floats()
        self.rate = float(data["tick_rate"])
        self.imu = imu.Constants(a, reference.noise_diagonal(data))
        self.weight = a.const(1.0 / float(data["pixel_sigma"]) ** 2)
        self.triangulation = triangulation.Constants(a, self.weight)
        self.camera_rotation = a.const(data["camera_rotation"])
        self.camera_position = a.const(data["camera_position"])
        self.rig = np.asarray(data["camera_rotation"])
        self.dmin = float(a.const(update_dmin))
        self.held = None
        self.schedule = None
        self.frames = []
        self.current = None
        self.samples = 0

    @classmethod
    def from_data(cls, data):
        return cls(data)

    # conversions at the boundary with the schedule model

    def _mean(self, state):
        if isinstance(state, imu.MeanState):
            return state
        c = self.arith.const
        return imu.MeanState(c(state.q), c(state.v), c(state.p), c(state.bg), c(state.ba))

    def _interval(self, seconds):
        return imu.interval(self.arith, self.imu, int(round(seconds * self.rate)))

    def _covariance(self, covariance):
        if isinstance(covariance, covupdate.Covariance):
            return covariance
        bank = covupdate.Covariance()
        covupdate.init(bank, fastfp.to_words(self.arith.const(np.diag(covariance)[:IMU_SIZE])))
        return bank

    # sample path

    def propagate_mean(self, state, gyro0, accel0, gyro1, accel1, dt):
        gyro0, accel0 = imu.measured_words(self.arith, self.imu, gyro0, accel0)
        gyro1, accel1 = imu.measured_words(self.arith, self.imu, gyro1, accel1)
        return imu.propagate_mean(self.arith, self.imu, self._mean(state), gyro0, accel0, gyro1, accel1,
                                  self._interval(dt))

    def accumulate_transition(self, pair, aux, dt):
        self.samples += 1
        return self._fold(pair, aux, dt)

    def _fold(self, pair, aux, dt):
        phi, q_diagonal = imu.transition(self.arith, self.imu, aux, self._interval(dt))
        pair = tuple(self.arith.const(matrix) for matrix in pair)
        return imu.fold_pair(self.arith, pair, phi, q_diagonal)

    def close_pair_at_strobe(self, pair, aux, tau):
        return self._fold(pair, aux, tau)

    def propagate_correction(self, correction, phis):
        for phi in phis:
            correction = imu.apply(self.arith, phi, correction)
        return correction

    def inject_imu(self, state, correction):
        return imu.inject(self.arith, self.imu, self._mean(state), correction)

    def inject_pose(self, q, p, correction):
        return imu.inject_pose(self.arith, self.imu, np.asarray(q), np.asarray(p), correction)

    def inject(self, state, clone_q, clone_p, live_slots, pending, correction, held_phi, running_phi):
        """Clone corrections, the pending clone through Φ_held, and the IMU through Φ_run."""
        clone_q = np.array(clone_q)
        clone_p = np.array(clone_p)
        for slot in live_slots:
            index = reference.clone_index(slot)
            clone_q[slot], clone_p[slot] = self.inject_pose(clone_q[slot], clone_p[slot],
                                                            correction[index:index + 6])
        present = correction[:IMU_SIZE]
        if held_phi is not None:
            present = imu.apply(self.arith, held_phi, present)
            frame, q, p = pending
            q, p = self.inject_pose(q, p, np.concatenate([present[0:3], present[12:15]]))
            pending = (frame, q, p)
        state = self.inject_imu(state, imu.apply(self.arith, running_phi, present))
        return state, clone_q, clone_p, pending

    # covariance passes; the sync is applied in the augmentation pass

    def sync(self, covariance, held):
        self.held = held
        return self._covariance(covariance)

    def augment(self, covariance, slot, first_anchor):
        bank = self._covariance(covariance)
        phi, q = self.held
        self.held = None
        words = fastfp.to_words(np.concatenate([np.ravel(phi), np.ravel(q)]))
        covupdate.sync_augment(bank, words, slot, first_anchor)
        return bank

    def marginalize(self, covariance, slot, next_anchor, live_slots, anchor_mode):
        bank = self._covariance(covariance)
        if anchor_mode:
            covupdate.marginalize(bank, slot, next_anchor)
            return bank
        full = bank.full()
        freed = covupdate.orientation(slot) + covupdate.position(slot)
        full[freed, :] = 0
        full[:, freed] = 0
        bank.packed = covupdate.pack_upper(full)
        bank.live = [s for s in bank.live if s != slot]
        return bank

    # per-track pipeline

    def triangulate(self, batch):
        a = self.arith
        began = time.time()
        self.current = dict(tracks=len(batch))
        clone_q = np.asarray(self.schedule.clone_q)
        clone_p = np.asarray(self.schedule.clone_p)
        r_wb, r_wc, p_wc = builder.camera_poses(a, self.imu, clone_q, clone_p, self.camera_rotation,
                                                self.camera_position)
        matches = np.all(np.isclose(batch.rotation_bc[:, :, None], self.rig[None, None], rtol=0.0, atol=0.0),
                         axis=(-1, -2))
        camera = np.argmax(matches, axis=-1)

        # observations that are not valid repeat observation 0
        valid = batch.valid
        slot = np.where(valid, batch.slot, batch.slot[:, :1])
        camera = np.where(valid, camera, camera[:, :1])
        xy = a.const(np.where(valid[..., None], batch.xy, batch.xy[:, :1]))
        self.observations = dict(slot=slot, valid=valid, xy=xy, r_wc=r_wc[slot, camera],
                                 p_wc=p_wc[slot, camera], p_wb=clone_p[slot])
        feature, status = triangulation.triangulate(a, self.triangulation, r_wc[slot, camera],
                                                    p_wc[slot, camera], xy, valid)
        self.current["triangulate"] = time.time() - began
        return feature, status

    def build_rows(self, batch, feature, anchor_slot):
        began = time.time()
        o = self.observations
        weight, rows = builder.build_rows(self.arith, feature, o["slot"], o["valid"], o["xy"], o["r_wc"],
                                          o["p_wc"], o["p_wb"], anchor_slot, self.weight,
                                          position_first=not self.slot_order)
        self.current["build"] = time.time() - began
        return weight, rows

    def project(self, weight, rows):
        began = time.time()
        keep = np.asarray(weight) != 0.0
        delta, projected, rejected, _ = project(self.arith, weight, rows, keep, not self.slot_order)
        self.current["project"] = time.time() - began
        self.current["rank_rejected"] = int(rejected.sum())
        return delta, projected

    def new_factor(self, anchor_slot=None):
        return None

    def qr_fold(self, factor, weight, rows):
        began = time.time()
        result = fold_frame(self.arith, weight, rows, not self.slot_order)
        self.current["fold"] = time.time() - began
        self.current["counts"] = vars(result.counts).copy()
        return result

    def update(self, covariance, factor, anchor_slot, live_slots):
        began = time.time()
        bank = self._covariance(covariance)
        packed = fastfp.to_carrier(bank.packed)
        new, correction = update(self.arith, packed, factor.d, factor.rbar, self.dmin, bank.live, bank.anchor,
                                 self.current, SLOT_ORDER if self.slot_order else SIGMA)
        self.current["sample"] = self.samples
        self.current["update"] = time.time() - began
        self.current["rejected"] = new is None and correction is True
        self.frames.append(self.current)
        self.current = None
        if new is None:
            return bank, None if correction else np.zeros(reference.STATE_SIZE)
        bank.packed = fastfp.to_words(new)
        return bank, correction


class EngineFilter(schedule.ScheduleFilter):
    """The schedule model with the fp36 backend, which reads the clone poses it holds."""

    def __init__(self, data, backend=None, **options):
        backend = backend or EngineBackend(data)
        super().__init__(data, backend=backend, **options)
        backend.schedule = self


def run(data, **options):
    engine = EngineFilter(data, **options)
    result = engine.run()
    result["frames"] = engine.backend.frames
    result["saturated"] = engine.backend.arith.sat
    return result


# Accuracy runs of the engine beside the float64 filters

ALL_VARIANTS = ("reference", "schedule", "scaled", "scaled-position-first", "engine", "engine-slot")

def run_job(job):
    path, variant, seconds = job
    began = time.time()
    try:
        data = trajectory.load(path)
        if seconds:
            data = precision.cut(data, seconds)
        if variant == "reference":
            result = reference.run(data)
        elif variant == "schedule":
            result = schedule.run(data)
        elif variant.startswith("scaled"):
            backend = schedule.Float64Backend(reference.noise_diagonal(data), float(data["pixel_sigma"]),
                                              scaled=True, position_first=variant.endswith("position-first"))
            result = schedule.run(data, backend=backend)
        elif variant == "engine-slot":
            result = run(data, backend=EngineBackend(data, slot_order=True))
        else:
            result = run(data)
        out = dict(path=path, variant=variant, rms=result["position_rms"], seconds=time.time() - began,
                   updates=result["updates"], rows=result["rows"], rejected=result["rejected"].tolist(),
                   samples=int(data["imu_tick"].size), error=None)
        if variant.startswith("engine"):
            out["frames"] = result["frames"]
            out["saturated"] = bool(result["saturated"])
        return out
    except Exception:
        return dict(path=path, variant=variant, error=traceback.format_exc(), seconds=time.time() - began)


def full_load_summary(results):
    """Fold time and second-form share over the frames of 2,784 rows."""
    frames = [f for r in results if r.get("frames") and r["variant"] == "engine" for f in r["frames"]
              if f.get("counts") and f["counts"]["rows"] >= 2784]
    if not frames:
        return ["no full-load frame (2,784 rows) was folded"]
    counts = [f["counts"] for f in frames]
    vectorings = sum(c["vectorings"] for c in counts)
    second = sum(c["second_form"] for c in counts)
    pairs = sum(c["pairs"] for c in counts)
    second_pairs = sum(c["second_pairs"] for c in counts)
    keys = ("triangulate", "build", "project", "fold", "update")
    lines = ["full-load frames: %d" % len(frames)]
    lines.append("model time per full-load frame: " + ", ".join(
        "%s %.2f s" % (key, np.mean([f.get(key, 0.0) for f in frames])) for key in keys)
        + ", total %.2f s" % np.mean([sum(f.get(key, 0.0) for key in keys) for f in frames]))
    lines.append("three-product form: %d of %d vectorings (%.3f %%), %d of %d pair cycles (%.3f %%)"
                 % (second, vectorings, 100.0 * second / vectorings, second_pairs, pairs,
                    100.0 * second_pairs / pairs))
    share = [c["second_pairs"] / c["pairs"] for c in counts]
    lines.append("per frame pair-cycle share: min %.3f %%, median %.3f %%, max %.3f %%"
                 % (100 * min(share), 100 * float(np.median(share)), 100 * max(share)))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Bit-exact engine against the float64 filters.")
    parser.add_argument("--trajectories", default=",".join(trajectory.TRAJECTORIES))
    parser.add_argument("--folder", default="build/reference/trajectories")
    parser.add_argument("--seconds", type=float, default=0.0, help="first part only (default: whole trajectory)")
    parser.add_argument("--out", default="build/engine/accuracy/accuracy.txt")
    parser.add_argument("--jobs", type=int, default=min(15, os.cpu_count() or 1))
    parser.add_argument("--variants", default="engine,reference,schedule,scaled-position-first",
                        help="runs to make; the others are taken from --reuse")
    parser.add_argument("--reuse", metavar="JSON", help="results of an earlier run of the same length")
    args = parser.parse_args(argv)

    began = time.time()
    names = [name for name in args.trajectories.split(",") if name]
    paths = [os.path.join(args.folder, name + ".npz") for name in names]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        print("missing trajectories: %s (python3 -m model.trajectory)" % ", ".join(missing))
        print("0 passed, 1 failed")
        return 1

    # the long engine jobs first, full-load trajectories at the head
    variants = args.variants.split(",")
    heavy = sorted(paths, key=lambda p: not trajectory.TRAJECTORIES[os.path.basename(p)[:-4]][3])
    jobs = [(path, variant, args.seconds) for variant in ("engine", "engine-slot") for path in heavy
            if variant in variants]
    jobs += [(path, variant, args.seconds) for path in paths for variant in ALL_VARIANTS
             if variant in variants and not variant.startswith("engine")]
    results = []
    if args.reuse:
        with open(args.reuse) as handle:
            results = [r for r in json.load(handle) if r["variant"] not in variants]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    progress = os.path.splitext(args.out)[0] + ".partial.jsonl"
    with multiprocessing.Pool(min(args.jobs, len(jobs))) as pool, open(progress, "w") as handle:
        for result in pool.imap_unordered(run_job, jobs, chunksize=1):
            results.append(result)
            handle.write(json.dumps({k: v for k, v in result.items() if k != "frames"}) + "\n")
            handle.flush()
    table = {(os.path.basename(r["path"])[:-4], r["variant"]): r for r in results}
    shown = [v for v in ALL_VARIANTS if v != "reference" and any((name, v) in table for name in names)]
    for name in names:
        for variant in ["reference"] + shown:
            table.setdefault((name, variant), dict(path=name, variant=variant, error="not run\n"))

    header = "%-14s %9s" % ("trajectory", "reference")
    for variant in shown:
        header += " %*s %6s" % (max(9, len(variant)), variant, "ratio")
    header += " %4s" % "5%"
    lines = [header, "-" * len(header)]
    within = 0
    broken = []
    for name in names:
        entries = {v: table[(name, v)] for v in ["reference"] + shown}
        bad = [e for e in entries.values() if e["error"]]
        broken.extend((name, e["variant"], e["error"]) for e in bad)
        base = entries["reference"]
        if base["error"]:
            lines.append("%-14s error" % name)
            continue
        line = "%-14s %9.4f" % (name, base["rms"])
        for variant in shown:
            width = max(9, len(variant))
            entry = entries[variant]
            if entry["error"]:
                line += " %*s %6s" % (width, "-", "-")
            else:
                line += " %*.4f %6.3f" % (width, entry["rms"], entry["rms"] / base["rms"])
        engine_entry = entries.get("engine")
        good = engine_entry is not None and not engine_entry["error"] and engine_entry["rms"] / base["rms"] <= 1.05
        within += int(good)
        line += " %4s" % ("yes" if good else "no")
        lines.append(line)
    lines.append("")
    bar = len(names) - len(names) // 10
    met = within >= bar and not broken
    lines.append("fp36 engine within 5 %% of float64 on %d of %d (bar %d): %s"
                 % (within, len(names), bar, "met" if met else "NOT met"))
    lines.append("position RMS in metres; ratio is RMS over the float64 reference's RMS")
    lines.append("length: %s" % ("whole trajectories" if not args.seconds else "first %.1f s of each" % args.seconds))
    lines.extend(full_load_summary(results))
    lines.append("run time %.0f s on %d processes; per job:" % (time.time() - began, min(args.jobs, len(jobs))))
    for r in results:
        lines.append("  %-14s %-10s %7.1f s  updates %s  rows %s  tracks used/few/singular/depth/reprojection %s%s"
                     % (os.path.basename(r["path"])[:-4], r["variant"], r["seconds"], r.get("updates", "-"),
                        r.get("rows", "-"), r.get("rejected", "-"),
                        "  saturated %s" % r["saturated"] if "saturated" in r else ""))
    for name, variant, error in broken:
        lines.append("error in %s / %s:\n%s" % (name, variant, error))
    text = "\n".join(lines)
    print(text)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text + "\n")
    with open(os.path.splitext(args.out)[0] + ".json", "w") as handle:
        json.dump(results, handle)
    print("%d passed, %d failed" % (int(met), int(not met)))
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
