"""Checks of the float64 reference filter and the schedule model on the committed short case."""

import os

import numpy as np

from model import reference, schedule, trajectory
from model.geometry import quat_exp, quat_log, quat_multiply, quat_to_rotation

CASE = os.path.join(os.path.dirname(__file__), "..", "cases", "trajectories", "figure_eight_short.npz")

NEES_RANGE = (1.0, 24.0)
SCHEDULE_TOLERANCE = 1e-9
ANCHOR_TOLERANCE = 1e-9


def case():
    return trajectory.load(CASE)


def test_case_is_usable():
    data = case()
    assert data["frame_tick"].size >= 60
    assert np.all(np.diff(data["imu_tick"]) > 0)
    assert np.all(data["frame_tick"] == data["strobe_tick"].min(axis=1))
    counts = np.diff(data["batch_start"])
    assert counts.max() <= trajectory.MAX_FINISHED
    assert data["track_count"].max() <= trajectory.MAX_OBSERVATIONS
    assert np.all(data["track_generation"] < 16)


def test_imu_matches_truth():
    # noise-free biases from the truth; the drift over 1 s must stay near the noise level
    data = case()
    ticks = data["imu_tick"]
    gyro = data["imu_gyro"].astype(float)
    accel = data["imu_accel"].astype(float)
    start = 100
    state = reference.ImuState(data["truth_q"][start], data["truth_v"][start], data["truth_p"][start],
                               data["truth_bg"][start], data["truth_ba"][start])
    for k in range(start + 1, start + 1001):
        state, _ = reference.propagate_mean(state, gyro[k - 1], accel[k - 1], gyro[k], accel[k],
                                            (ticks[k] - ticks[k - 1]) / float(data["tick_rate"]))
    end = start + 1000
    angle = np.linalg.norm(quat_log(quat_multiply(data["truth_q"][end], state.q * [1, -1, -1, -1])))
    assert angle < 5e-3, angle
    assert np.linalg.norm(state.v - data["truth_v"][end]) < 0.03
    assert np.linalg.norm(state.p - data["truth_p"][end]) < 0.02


def test_measurement_jacobian():
    data = case()
    frames = list(range(40, 56))
    clone_q = data["frame_truth_q"][frames].copy()
    clone_p = data["frame_truth_p"][frames].copy()
    frame_slot = dict(zip(frames, range(16)))
    batch = reference.TrackBatch(data, 55, frame_slot, clone_q, clone_p)
    feature, status = reference.triangulate(batch, float(data["pixel_sigma"]))
    track = int(np.flatnonzero(status == reference.REJECT_NONE)[0])
    _, rows = reference.build_rows(batch, feature, float(data["pixel_sigma"]))
    analytic = rows[track, :, :-1]
    numeric = np.zeros_like(analytic)
    step = 1e-7

    def residual(q, p, point):
        shifted = reference.TrackBatch(data, 55, frame_slot, q, p)
        _, moved = reference.build_rows(shifted, np.repeat(point[None], len(shifted), axis=0),
                                        float(data["pixel_sigma"]))
        return moved[track, :, -1]

    base = residual(clone_q, clone_p, feature[track])
    for slot in range(16):
        for term in range(6):
            delta = np.zeros(6)
            delta[term] = step
            q, p = clone_q.copy(), clone_p.copy()
            q[slot], p[slot] = reference.inject_pose(clone_q[slot], clone_p[slot], delta)
            numeric[:, 3 + 6 * slot + term] = -(residual(q, p, feature[track]) - base) / step
    for axis in range(3):
        point = feature[track].copy()
        point[axis] += step
        numeric[:, axis] = -(residual(clone_q, clone_p, point) - base) / step
    error = np.abs(numeric - analytic).max()
    assert error < 1e-5 * max(1.0, np.abs(analytic).max()), error


def test_triangulation_rules():
    data = case()
    rng = np.random.default_rng(5)
    frames = list(range(16))
    clone_q = np.array([quat_exp(rng.normal(size=3) * 0.05) for _ in frames])
    clone_p = np.cumsum(rng.normal(size=(16, 3)) * 0.03, axis=0)
    batch = reference.TrackBatch(data, 0, {}, clone_q, clone_p)
    # three tracks in camera 0: a good one, one without baseline, one behind the cameras
    count = 3
    batch.valid = np.ones((count, 16), dtype=bool)
    batch.slot = np.tile(np.arange(16), (count, 1))
    batch.rotation_wb = np.repeat(quat_to_rotation(clone_q)[None], count, axis=0)
    batch.position_wb = np.repeat(clone_p[None], count, axis=0)
    batch.position_wb[1] = 0.0
    batch.rotation_bc = np.repeat(data["camera_rotation"][0][None, None], 16, axis=1).repeat(count, axis=0)
    batch.position_bc = np.zeros((count, 16, 3))
    batch.rotation_wc = batch.rotation_wb @ batch.rotation_bc
    batch.position_wc = batch.position_wb.copy()
    point = batch.position_wc[0, 0] + batch.rotation_wc[0, 0] @ np.array([0.2, -0.1, 1.0]) * 4.0
    camera = np.einsum("nji,nj->ni", batch.rotation_wc[0], point - batch.position_wc[0])
    batch.xy = np.repeat((camera[:, :2] / camera[:, 2:3])[None], count, axis=0)
    still = np.einsum("nji,nj->ni", batch.rotation_wc[1], point - batch.position_wc[1])
    batch.xy[1] = still[:, :2] / still[:, 2:3]
    batch.track = np.arange(count)
    batch.xy[2, 8:] = [0.3, 0.3]
    feature, status = reference.triangulate(batch, float(data["pixel_sigma"]))
    assert status[0] == reference.REJECT_NONE, status
    assert np.linalg.norm(feature[0] - point) < 1e-9
    assert status[1] == reference.REJECT_SINGULAR, status
    assert status[2] in (reference.REJECT_REPROJECTION, reference.REJECT_DEPTH), status


def test_reference_nees():
    data = case()
    result = reference.run(data)
    nees = result["nees"][16:]
    assert np.all(np.isfinite(nees))
    assert result["updates"] > 40
    mean = float(np.mean(nees))
    assert NEES_RANGE[0] <= mean <= NEES_RANGE[1], mean


def test_schedule_equals_reference_without_delay():
    data = case()
    expected = reference.run(data)
    result = schedule.run(data, batch_delay=0.0, processing_time=0.0, anchor=False)
    assert result["updates"] == expected["updates"]
    error = np.abs(result["position"] - expected["position"]).max()
    assert error < SCHEDULE_TOLERANCE, error
    assert np.abs(result["quat"] - expected["quat"]).max() < SCHEDULE_TOLERANCE


def test_anchor_equals_absolute():
    data = case()
    absolute = schedule.run(data, anchor=False)
    anchored = schedule.run(data, anchor=True)
    assert absolute["updates"] > 40
    scale = np.maximum(np.linalg.norm(absolute["position"], axis=1), 1.0)
    error = (np.linalg.norm(anchored["position"] - absolute["position"], axis=1) / scale).max()
    assert error < ANCHOR_TOLERANCE, error
    assert np.abs(anchored["quat"] - absolute["quat"]).max() < ANCHOR_TOLERANCE


def test_delayed_schedule_stays_close():
    data = case()
    expected = reference.run(data)
    result = schedule.run(data)
    assert result["missed_frames"] == 0 and result["late_updates"] == 0
    assert result["position_rms"] < 1.5 * expected["position_rms"] + 0.01


def test_late_batch_goes_through_held_pair():
    # a batch 25 ms after its strobe is applied after the next frame event
    data = case()
    expected = reference.run(data)
    absolute = schedule.run(data, batch_delay=0.025, anchor=False)
    anchored = schedule.run(data, batch_delay=0.025, anchor=True)
    assert anchored["late_updates"] > 40 and anchored["missed_frames"] == 0
    assert anchored["updates"] == expected["updates"]
    assert abs(anchored["position_rms"] / expected["position_rms"] - 1.0) < 0.02
    assert np.abs(anchored["position"] - absolute["position"]).max() < ANCHOR_TOLERANCE
