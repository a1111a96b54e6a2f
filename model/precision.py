"""Kilometre study: covariance storage precision in the absolute and the anchor-relative forms."""

import argparse
import json
import multiprocessing
import os
import sys
import time

for _variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_variable, "1")

import numpy as np  # noqa: E402

from model import fastfp, reference, schedule, trajectory  # noqa: E402
from model.reference import CLONE_BASE, CLONE_SLOTS  # noqa: E402

BIN_METRES = 100.0


def ldl_pivots(s):
    """Pivots of S = L D Lᵀ without pivoting; stops after the first pivot that is not positive."""
    try:
        return np.diag(np.linalg.cholesky(s)) ** 2
    except np.linalg.LinAlgError:
        pass
    a = np.array(s, dtype=np.float64)
    pivots = []
    for q in range(a.shape[0]):
        pivot = a[q, q]
        pivots.append(pivot)
        if not pivot > 0.0:
            break
        column = a[q + 1:, q] / pivot
        a[q + 1:, q + 1:] -= np.outer(column, a[q, q + 1:])
    return np.array(pivots)


class Banks:
    """The stored covariance and a float64 shadow that goes through the same passes unrounded."""

    def __init__(self, stored, shadow):
        self.stored = stored
        self.shadow = shadow


class StoredBackend(schedule.Float64Backend):
    """Float64 units, with every covariance word rounded to fp36 after each pass.

    A shadow covariance takes the same passes, with the same transitions and
    Jacobians, in float64 without rounding, so the pivots of S can be compared
    update by update. With store=False nothing is rounded (the float64 run).
    """

    def __init__(self, noise, pixel_sigma, store=True):
        super().__init__(noise, pixel_sigma)
        self.store = store
        self.arith = fastfp.Floats()
        self.samples = 0
        self.log = []

    def _banks(self, covariance):
        if isinstance(covariance, Banks):
            return covariance
        return Banks(self._round(covariance), covariance.copy())

    def _round(self, matrix):
        return self.arith.const(matrix) if self.store else matrix

    def accumulate_transition(self, pair, aux, dt):
        self.samples += 1
        return super().accumulate_transition(pair, aux, dt)

    def close_pair_at_strobe(self, pair, aux, tau):
        return schedule.Float64Backend.accumulate_transition(self, pair, aux, tau)

    def sync(self, covariance, held):
        banks = self._banks(covariance)
        return Banks(self._round(super().sync(banks.stored, held)), super().sync(banks.shadow, held))

    def augment(self, covariance, slot, first_anchor):
        banks = self._banks(covariance)
        return Banks(self._round(super().augment(banks.stored, slot, first_anchor)),
                     super().augment(banks.shadow, slot, first_anchor))

    def marginalize(self, covariance, slot, next_anchor, live_slots, anchor_mode):
        banks = self._banks(covariance)
        return Banks(self._round(super().marginalize(banks.stored, slot, next_anchor, live_slots, anchor_mode)),
                     super().marginalize(banks.shadow, slot, next_anchor, live_slots, anchor_mode))

    def _pivots(self, covariance, factor):
        jacobian = factor.upper[:, :reference.CLONE_COLUMNS]
        cross = covariance[CLONE_BASE:, CLONE_BASE:] @ jacobian.T
        return ldl_pivots(jacobian @ cross + np.eye(jacobian.shape[0]))

    def update(self, covariance, factor, anchor_slot, live_slots):
        banks = self._banks(covariance)
        if factor.upper.shape[0] == 0:
            return banks, np.zeros(reference.STATE_SIZE)
        stored_pivots = self._pivots(banks.stored, factor)
        shadow_pivots = self._pivots(banks.shadow, factor)
        new_stored, correction = super().update(banks.stored, factor, anchor_slot, live_slots)
        count = min(stored_pivots.size, shadow_pivots.size)
        ratio = stored_pivots[:count] / shadow_pivots[:count]
        positions = [CLONE_BASE + 6 * slot + 3 + axis for slot in range(CLONE_SLOTS) for axis in range(3)]
        self.log.append(dict(sample=self.samples, rejected=correction is None,
                             smallest_stored=float(stored_pivots.min()), smallest_shadow=float(shadow_pivots.min()),
                             worst_ratio=float(ratio.min()),
                             position_variance=float(np.max(np.diag(banks.shadow)[positions]))))
        if correction is None:
            return banks, None
        new_shadow, _ = super().update(banks.shadow, factor, anchor_slot, live_slots)
        return Banks(self._round(new_stored), new_shadow), correction


class ScaledLogBackend(schedule.Float64Backend):
    """Float64 units with the scaled factor, logging the smallest LDLᵀ pivot of S = H P Hᵀ + D⁻¹."""

    def __init__(self, noise, pixel_sigma):
        super().__init__(noise, pixel_sigma, scaled=True)
        self.samples = 0
        self.log = []

    def accumulate_transition(self, pair, aux, dt):
        self.samples += 1
        return super().accumulate_transition(pair, aux, dt)

    def close_pair_at_strobe(self, pair, aux, tau):
        return schedule.Float64Backend.accumulate_transition(self, pair, aux, tau)

    def update(self, covariance, factor, anchor_slot, live_slots):
        informed = np.flatnonzero((factor.d != 0.0) & (factor.d >= self.update_dmin))
        if informed.size:
            jacobian = factor.rbar[informed, :reference.CLONE_COLUMNS]
            cross = covariance[CLONE_BASE:, CLONE_BASE:] @ jacobian.T
            pivots = ldl_pivots(jacobian @ cross + np.diag(1.0 / factor.d[informed]))
            self.log.append(dict(sample=self.samples, smallest=float(pivots.min())))
        return super().update(covariance, factor, anchor_slot, live_slots)


def run_engine_variant(job):
    from model import engine
    path, form, fixed, seconds = job
    began = time.time()
    data = cut(trajectory.load(path), seconds)
    anchor = form == "anchor"
    if fixed:
        result = engine.run(data, anchor=anchor)
        log = [dict(sample=f["sample"], smallest=f.get("smallest_pivot", np.nan), rejected=f["rejected"])
               for f in result["frames"]]
    else:
        backend = ScaledLogBackend(reference.noise_diagonal(data), float(data["pixel_sigma"]))
        result = schedule.run(data, backend=backend, anchor=anchor)
        log = backend.log
    return dict(form=form, fixed=fixed, position=result["position"], log=log, rms=result["position_rms"],
                seconds=time.time() - began)


def engine_report(data, runs, bin_metres):
    along = distance(data["truth_p"])
    bins = int(np.ceil(along[-1] / bin_metres))
    lines = []
    for form in ("absolute", "anchor"):
        plain = runs[(form, False)]
        fixed = runs[(form, True)]
        error = np.linalg.norm(fixed["position"] - plain["position"], axis=1)
        reference_pivot = {entry["sample"]: entry["smallest"] for entry in plain["log"]}
        lines.append("%s form: position RMS against truth, float64 %.4f m, fp36 engine %.4f m"
                     % (form, plain["rms"], fixed["rms"]))
        lines.append("%9s %8s %9s %12s %12s %12s" % ("metres", "updates", "rejected", "worst ratio", "median",
                                                   "max |dp| m"))
        for b in range(bins):
            low, high = b * bin_metres, (b + 1) * bin_metres
            entries = [e for e in fixed["log"] if low <= along[min(e["sample"], along.size - 1)] < high]
            ratios = [e["smallest"] / reference_pivot[e["sample"]] for e in entries
                      if e["sample"] in reference_pivot and reference_pivot[e["sample"]] > 0]
            inside = (along >= low) & (along < high)
            lines.append("%4.0f-%-4.0f %8d %9d %12.6g %12.6g %12.3g" % (
                low, high, len(entries), sum(e["rejected"] for e in entries),
                min(ratios) if ratios else float("nan"), float(np.median(ratios)) if ratios else float("nan"),
                float(error[inside].max()) if inside.any() else float("nan")))
        lines.append("")
    return "\n".join(lines)


def run_variant(job):
    path, form, store, seconds = job
    began = time.time()
    data = trajectory.load(path)
    if seconds:
        data = cut(data, seconds)
    backend = StoredBackend(reference.noise_diagonal(data), float(data["pixel_sigma"]), store=store)
    result = schedule.run(data, backend=backend, anchor=(form == "anchor"))
    return dict(form=form, store=store, position=result["position"], log=backend.log,
                rms=result["position_rms"], seconds=time.time() - began)


def cut(data, seconds):
    """The first part of a trajectory (samples, frames and batches up to the given time)."""
    samples = int(round(seconds * 1000.0)) + 1
    data = dict(data)
    end_tick = data["imu_tick"][samples - 1]
    frames = int(np.sum(data["frame_tick"] < end_tick - int(0.05 * data["tick_rate"])))
    for key in ("imu_tick", "imu_gyro", "imu_accel", "truth_p", "truth_q", "truth_v", "truth_bg", "truth_ba"):
        data[key] = data[key][:samples]
    for key in ("frame_tick", "frame_truth_p", "frame_truth_q", "strobe_tick"):
        data[key] = data[key][:frames]
    data["batch_start"] = data["batch_start"][:frames + 1]
    return data


def distance(truth):
    step = np.linalg.norm(np.diff(truth, axis=0), axis=1)
    return np.concatenate([[0.0], np.cumsum(step)])


def report(data, runs):
    along = distance(data["truth_p"])
    bins = int(np.ceil(along[-1] / BIN_METRES))
    lines = []
    for form in ("absolute", "anchor"):
        plain = runs[(form, False)]
        stored = runs[(form, True)]
        error = np.linalg.norm(stored["position"] - plain["position"], axis=1)
        lines.append("%s form: position RMS against truth, float64 %.4f m, fp36 storage %.4f m"
                     % (form, plain["rms"], stored["rms"]))
        lines.append("%9s %8s %9s %12s %12s %12s %14s" % ("metres", "updates", "rejected", "worst ratio",
                                                         "min pivot", "max |dp| m", "max var m2"))
        log = stored["log"]
        where = np.array([along[min(entry["sample"], along.size - 1)] for entry in log])
        for b in range(bins):
            low, high = b * BIN_METRES, (b + 1) * BIN_METRES
            entries = [entry for entry, x in zip(log, where) if low <= x < high]
            inside = (along >= low) & (along < high)
            if not entries and not inside.any():
                continue
            rejected = sum(entry["rejected"] for entry in entries)
            worst = min((entry["worst_ratio"] for entry in entries), default=float("nan"))
            smallest = min((entry["smallest_stored"] for entry in entries), default=float("nan"))
            variance = max((entry["position_variance"] for entry in entries), default=float("nan"))
            lines.append("%4.0f-%-4.0f %8d %9d %12.6g %12.4g %12.3g %14.3g" % (
                low, high, len(entries), rejected, worst, smallest, float(error[inside].max()), variance))
        total = sum(entry["rejected"] for entry in log)
        lines.append("total: %d updates, %d rejected, worst pivot ratio %.3g, max |dp| %.3g m"
                     % (len(log), total, min((e["worst_ratio"] for e in log), default=float("nan")),
                        float(error.max())))
        lines.append("")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Absolute against anchor-relative covariance in fp36 storage.")
    parser.add_argument("--trajectory", default="build/engine/trajectories/kilometre.npz")
    parser.add_argument("--seconds", type=float, default=0.0, help="run only the first part (default: all)")
    parser.add_argument("--out", default="build/engine/precision/precision.txt")
    parser.add_argument("--engine", action="store_true",
                        help="bit-exact engine against the float64 scaled schedule model, both forms")
    args = parser.parse_args(argv)

    began = time.time()
    if not os.path.exists(args.trajectory):
        print("no trajectory at %s (python3 -m model.trajectory kilometre --out ...)" % args.trajectory)
        print("0 passed, 1 failed")
        return 1
    if args.engine:
        jobs = [(args.trajectory, form, fixed, args.seconds) for form in ("absolute", "anchor")
                for fixed in (True, False)]
        with multiprocessing.Pool(len(jobs)) as pool:
            results = pool.map(run_engine_variant, jobs)
        runs = {(r["form"], r["fixed"]): r for r in results}
        text = engine_report(cut(trajectory.load(args.trajectory), args.seconds), runs, 20.0)
        text += "\nrun time %.0f s, first %.0f s of the trajectory\n" % (time.time() - began, args.seconds)
        print(text)
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
        rejected = sum(e["rejected"] for e in runs[("anchor", True)]["log"])
        print("%d passed, %d failed" % (int(rejected == 0), int(rejected > 0)))
        return int(rejected > 0)

    jobs = [(args.trajectory, form, store, args.seconds) for form in ("absolute", "anchor") for store in (False, True)]
    with multiprocessing.Pool(len(jobs)) as pool:
        results = pool.map(run_variant, jobs)
    runs = {(r["form"], r["store"]): r for r in results}
    data = trajectory.load(args.trajectory)
    if args.seconds:
        data = cut(data, args.seconds)
    text = report(data, runs)
    text += "\nrun time %.0f s (%s)\n" % (time.time() - began, ", ".join(
        "%s%s %.0f s" % (r["form"], " fp36" if r["store"] else " float64", r["seconds"]) for r in results))
    print(text)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    with open(os.path.splitext(args.out)[0] + ".json", "w") as handle:
        json.dump([dict(form=r["form"], store=r["store"], log=r["log"], rms=r["rms"]) for r in results], handle)

    failed = int(sum(e["rejected"] for e in runs[("anchor", True)]["log"]) > 0)
    print("%d passed, %d failed" % (1 - failed, failed))
    return failed


if __name__ == "__main__":
    sys.exit(main())
