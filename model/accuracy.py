"""Position accuracy of the filter variants against the float64 reference on the ten trajectories."""

import argparse
import importlib
import json
import multiprocessing
import os
import sys
import time
import traceback

# one BLAS thread a process, so that the parallel jobs do not oversubscribe the cores
for _variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_variable, "1")


import numpy as np  # noqa: E402

from model import reference, schedule, trajectory  # noqa: E402

BAR_RATIO = 1.05
MISSES_PER_TEN = 1

VARIANTS = {
    "reference": None,
    "reference-perturbed": None,
    "schedule": dict(),
    "schedule-absolute": dict(anchor=False),
    "schedule-zero-delay": dict(batch_delay=0.0, processing_time=0.0),
    "schedule-scaled": dict(backend=dict(scaled=True)),
    "schedule-scaled-anchor-last": dict(backend=dict(scaled=True, anchor_last=True)),
    "schedule-scaled-position-first": dict(backend=dict(scaled=True, position_first=True)),
}


def make_backend(spec, data):
    module_name, class_name = spec.split(":")
    backend_class = getattr(importlib.import_module(module_name), class_name)
    if hasattr(backend_class, "from_data"):
        return backend_class.from_data(data)
    return backend_class(reference.noise_diagonal(data), float(data["pixel_sigma"]))


def mean_nees(values):
    finite = [float(value) for value in values[16:] if value == value]
    return sum(finite) / len(finite) if finite else None


def run_job(job):
    path, variant, backend_spec = job
    began = time.time()
    try:
        data = trajectory.load(path)
        if variant == "reference":
            result = reference.run(data)
        elif variant == "reference-perturbed":
            # a relative 1e-7 on every IMU sample shows how far the float64 result itself moves
            rng = np.random.default_rng(7)
            for key in ("imu_gyro", "imu_accel"):
                values = data[key].astype(np.float64)
                data[key] = values * (1.0 + 1e-7 * rng.standard_normal(values.shape))
            result = reference.run(data)
        else:
            options = dict(VARIANTS.get(variant, {}))
            if backend_spec:
                options["backend"] = make_backend(backend_spec, data)
            elif "backend" in options:
                options["backend"] = schedule.Float64Backend.from_data(data, **options["backend"])
            result = schedule.run(data, **options)
        return dict(path=path, variant=variant, rms=result["position_rms"], seconds=time.time() - began,
                    updates=result["updates"], rejected=result["rejected"].tolist(),
                    missed=result.get("missed_frames", 0), late=result.get("late_updates", 0),
                    nees=mean_nees(result["nees"]), error=None)
    except Exception:
        return dict(path=path, variant=variant, error=traceback.format_exc(), seconds=time.time() - began)


def ensure_trajectories(folder, names, jobs):
    missing = [name for name in names if not os.path.exists(os.path.join(folder, name + ".npz"))]
    if missing:
        work = [(name, folder, {}) for name in missing]
        with multiprocessing.Pool(min(jobs, len(work))) as pool:
            for path, text, seconds in pool.map(trajectory.build_one, work):
                print("generated %s (%.1f s)" % (path, seconds))
    return [os.path.join(folder, name + ".npz") for name in names]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Position RMS error of filter variants against float64.")
    parser.add_argument("--variants", default="schedule,schedule-absolute",
                        help="comma-separated list from %s" % ", ".join(v for v in VARIANTS if v != "reference"))
    parser.add_argument("--backend", action="append", default=[], metavar="NAME=MODULE:CLASS",
                        help="extra schedule variant that uses the given backend class")
    parser.add_argument("--trajectories", default=",".join(trajectory.TRAJECTORIES))
    parser.add_argument("--folder", default="build/reference/trajectories")
    parser.add_argument("--out", default="build/reference/accuracy/accuracy.txt")
    parser.add_argument("--jobs", type=int, default=min(15, os.cpu_count() or 1))
    args = parser.parse_args(argv)

    began = time.time()
    names = [name for name in args.trajectories.split(",") if name]
    variants = [v for v in args.variants.split(",") if v]
    backends = {}
    for entry in args.backend:
        label, _, spec = entry.partition("=")
        backends[label] = spec
        variants.append(label)
    unknown = [v for v in variants if v not in VARIANTS and v not in backends]
    if unknown:
        print("unknown variant: %s" % ", ".join(unknown))
        print("0 passed, %d failed" % len(unknown))
        return 1

    paths = ensure_trajectories(args.folder, names, args.jobs)
    jobs = [(path, "reference", None) for path in paths]
    jobs += [(path, variant, backends.get(variant)) for path in paths for variant in variants]
    with multiprocessing.Pool(min(args.jobs, len(jobs))) as pool:
        results = pool.map(run_job, jobs)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(os.path.splitext(args.out)[0] + ".json", "w") as handle:
        json.dump(results, handle, indent=1)
    table = {(os.path.basename(r["path"])[:-4], r["variant"]): r for r in results}

    lines = []
    header = "%-14s %12s" % ("trajectory", "float64 [m]")
    for variant in variants:
        header += "  %22s %7s %4s" % (variant + " [m]", "ratio", "5%")
    lines.append(header)
    lines.append("-" * len(header))
    within = {variant: 0 for variant in variants}
    broken = []
    for name in names:
        base = table[(name, "reference")]
        if base["error"]:
            broken.append((name, "reference", base["error"]))
            lines.append("%-14s %12s" % (name, "error"))
            continue
        line = "%-14s %12.4f" % (name, base["rms"])
        for variant in variants:
            entry = table[(name, variant)]
            if entry["error"]:
                broken.append((name, variant, entry["error"]))
                line += "  %22s %7s %4s" % ("error", "-", "no")
                continue
            ratio = entry["rms"] / base["rms"]
            good = ratio <= BAR_RATIO
            within[variant] += int(good)
            line += "  %22.4f %7.3f %4s" % (entry["rms"], ratio, "yes" if good else "no")
        lines.append(line)
    lines.append("")
    passed = failed = 0
    bar = len(names) - MISSES_PER_TEN * (len(names) // 10)
    for variant in variants:
        ok = within[variant] >= bar and not any(v == variant for _, v, _ in broken)
        passed += int(ok)
        failed += int(not ok)
        lines.append("%-22s %d of %d within 5 %% (bar %d): %s" % (variant, within[variant], len(names), bar,
                                                                 "met" if ok else "NOT met"))
    if any(v == "reference" for _, v, _ in broken):
        failed += 1
    lines.append("ratio is variant RMS over float64 RMS; within 5 %% means a ratio of at most %.2f" % BAR_RATIO)
    lines.append("run time %.0f s on %d processes; per job:" % (time.time() - began, min(args.jobs, len(jobs))))
    for result in results:
        nees = result.get("nees")
        lines.append("  %-14s %-22s %7.1f s  updates %s  tracks used/few/singular/depth/reprojection %s  missed %s  late %s  pose NEES %s" % (
            os.path.basename(result["path"])[:-4], result["variant"], result["seconds"], result.get("updates", "-"),
            result.get("rejected", "-"), result.get("missed", "-"), result.get("late", "-"),
            "-" if nees is None else "%.1f" % nees))
    for name, variant, error in broken:
        lines.append("error in %s / %s:\n%s" % (name, variant, error))
    text = "\n".join(lines)
    print(text)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text + "\n")
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
