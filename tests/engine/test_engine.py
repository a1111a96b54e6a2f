"""The whole engine in fp36 on the committed short trajectory, beside the float64 schedule model."""

import os

import numpy as np

from model import engine, precision, schedule, trajectory

CASE = os.path.join(os.path.dirname(__file__), "..", "cases", "trajectories", "figure_eight_short.npz")


def test_short_run_follows_float64():
    data = precision.cut(trajectory.load(CASE), 1.0)
    fixed = engine.run(data)
    plain = schedule.run(data)
    assert fixed["updates"] == plain["updates"] > 10
    assert not fixed["saturated"]
    difference = np.linalg.norm(fixed["position"] - plain["position"], axis=1)
    assert difference.max() < 0.01, difference.max()
    assert abs(fixed["position_rms"] / plain["position_rms"] - 1.0) < 0.2
    frames = fixed["frames"]
    assert all(f["counts"]["rows"] > 0 for f in frames)
    assert not any(f["rejected"] for f in frames)
