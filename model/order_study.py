"""Per-frame correction of the scaled factor against the square-root factor, for three pivot orders."""

import sys

import numpy as np

from model import reference, schedule, trajectory

ORDERS = (("slot", {}), ("anchor_last", dict(anchor_last=True)), ("position_first", dict(position_first=True)))


class Probe(schedule.Float64Backend):
    def __init__(self, noise, pixel_sigma):
        super().__init__(noise, pixel_sigma)
        self.deviation = {name: [] for name, _ in ORDERS}

    def qr_fold(self, factor, weight, rows):
        self.rows = (weight, rows)
        return super().qr_fold(factor, weight, rows)

    def update(self, covariance, factor, anchor, live):
        weight, rows = self.rows
        covariance_out, correction = super().update(covariance, factor, anchor, live)
        for name, options in ORDERS:
            scaled = schedule.Float64Backend(self.noise, self.pixel_sigma, scaled=True, **options)
            folded = scaled.qr_fold(scaled.new_factor(anchor), weight, rows)
            _, other = scaled.update(covariance, folded, anchor, live)
            if correction is not None and other is not None:
                size = max(np.linalg.norm(correction), 1e-30)
                self.deviation[name].append(np.linalg.norm(other - correction) / size)
        return covariance_out, correction


def main(name, folder="build/reference/trajectories"):
    data = trajectory.load("%s/%s.npz" % (folder, name))
    probe = Probe(reference.noise_diagonal(data), float(data["pixel_sigma"]))
    schedule.ScheduleFilter(data, backend=probe).run()
    for order, values in probe.deviation.items():
        values = np.array(values)
        print("%s %s frames %d median %.2e p90 %.2e max %.2e" % (
            name, order, values.size, np.median(values), np.percentile(values, 90), values.max()))


if __name__ == "__main__":
    main(*sys.argv[1:])
