"""Triangulation and builder: word arithmetic equals carriers, and both follow the float64 reference."""

import types

import numpy as np

from model import builder, fastfp, imu, reference, trajectory, triangulation
from model.geometry import euler_zyx_to_quat, quat_to_rotation

PIXEL_WEIGHT = 1.0 / 0.002 ** 2


def _scene(rng, tracks=5):
    """Clone poses, and tracks with their slots, cameras, coordinates and validity."""
    slots = np.arange(16)
    clone_q = euler_zyx_to_quat(0.02 * slots + 0.3, rng.normal(0.0, 0.02, 16), rng.normal(0.0, 0.02, 16))
    clone_p = np.stack([0.08 * slots + 3.0, 0.01 * slots - 2.0, 1.6 + rng.normal(0.0, 0.01, 16)], axis=-1)
    rig_rotation, rig_position = trajectory.camera_rig()
    slot = np.zeros((tracks, 16), dtype=np.int64)
    camera = np.zeros((tracks, 16), dtype=np.int64)
    valid = np.zeros((tracks, 16), dtype=bool)
    xy = np.zeros((tracks, 16, 2))
    for t in range(tracks):
        n = [16, 9, 4, 1, 6][t % 5]
        cam = int(rng.integers(4))
        chosen = np.sort(rng.choice(16, size=n, replace=False)) if t % 5 != 4 else np.full(n, 7)
        first_r = quat_to_rotation(clone_q[chosen[0]]) @ rig_rotation[cam]
        first_p = clone_p[chosen[0]] + quat_to_rotation(clone_q[chosen[0]]) @ rig_position[cam]
        landmark = first_p + first_r @ np.array([rng.uniform(-0.3, 0.3), rng.uniform(-0.2, 0.2), 1.0]) * \
            rng.uniform(2.0, 8.0)
        for i, s in enumerate(chosen):
            r_wc = quat_to_rotation(clone_q[s]) @ rig_rotation[cam]
            p_wc = clone_p[s] + quat_to_rotation(clone_q[s]) @ rig_position[cam]
            local = r_wc.T @ (landmark - p_wc)
            seen = local[:2] / local[2] + rng.normal(0.0, 0.002, 2)
            xy[t, i] = np.round(seen * 2.0 ** 21) / 2.0 ** 21
            slot[t, i], camera[t, i], valid[t, i] = s, cam, True
    return clone_q, clone_p, rig_rotation, rig_position, slot, camera, valid, xy


def _pipeline(arith, scene, anchor_slot, position_first=True):
    clone_q, clone_p, rig_rotation, rig_position, slot, camera, valid, xy = scene
    c = arith.const
    k_imu = imu.Constants(arith, np.zeros(15))
    weight = c(PIXEL_WEIGHT)
    k = triangulation.Constants(arith, weight)
    q, p = c(clone_q), c(clone_p)
    r_wb, r_wc, p_wc = builder.camera_poses(arith, k_imu, q, p, c(rig_rotation), c(rig_position))
    slot = np.where(valid, slot, slot[:, :1])
    camera = np.where(valid, camera, camera[:, :1])
    coordinates = c(np.where(valid[..., None], xy, xy[:, :1]))
    feature, status = triangulation.triangulate(arith, k, r_wc[slot, camera], p_wc[slot, camera], coordinates,
                                                valid)
    weights, rows = builder.build_rows(arith, feature, slot, valid, coordinates, r_wc[slot, camera],
                                       p_wc[slot, camera], p[slot], anchor_slot, weight, position_first)
    return dict(r_wc=r_wc, p_wc=p_wc, r_wb=r_wb, feature=feature, status=status, weights=weights, rows=rows,
                slot=slot, camera=camera)


def test_words_equal_carriers():
    scene = _scene(np.random.default_rng(51))
    words = _pipeline(fastfp.Words(), scene, anchor_slot=4)
    carriers = _pipeline(fastfp.Floats(), scene, anchor_slot=4)
    assert np.array_equal(words["status"], carriers["status"])
    for key in ("r_wc", "p_wc", "feature", "weights", "rows"):
        assert np.array_equal(words[key], fastfp.to_words(carriers[key])), key


class Batch(types.SimpleNamespace):
    def __len__(self):
        return self.slot.shape[0]


def test_follows_float64_reference():
    scene = _scene(np.random.default_rng(52), tracks=10)
    clone_q, clone_p, rig_rotation, rig_position, slot, camera, valid, xy = scene
    fixed = _pipeline(fastfp.Floats(), scene, anchor_slot=None, position_first=False)
    r_wc = fixed["r_wc"][fixed["slot"], fixed["camera"]]
    p_wc = fixed["p_wc"][fixed["slot"], fixed["camera"]]
    batch = Batch(rotation_wc=r_wc, position_wc=p_wc, xy=np.where(valid[..., None], xy, 0.0), valid=valid,
                  slot=fixed["slot"], rotation_wb=fixed["r_wb"][fixed["slot"]],
                  position_wb=fastfp.Floats().const(clone_p)[fixed["slot"]])
    feature, status = reference.triangulate(batch, 0.002)
    assert np.array_equal(status, fixed["status"]), (status, fixed["status"])
    assert reference.REJECT_FEW in status and reference.REJECT_SINGULAR in status
    good = status == reference.REJECT_NONE
    assert good.sum() >= 4
    assert np.allclose(fixed["feature"][good], feature[good], rtol=0.0, atol=1e-5)
    weights, rows = reference.build_rows(batch, fixed["feature"], 0.002)
    assert np.allclose(fixed["weights"], weights, rtol=1e-7)
    scale = np.abs(rows).max()
    assert np.allclose(fixed["rows"][good], rows[good], rtol=0.0, atol=2e-6 * scale)


def test_position_first_layout():
    scene = _scene(np.random.default_rng(53), tracks=5)
    first = _pipeline(fastfp.Floats(), scene, anchor_slot=2)["rows"]
    slot_order = _pipeline(fastfp.Floats(), scene, anchor_slot=2, position_first=False)["rows"]
    swap = np.arange(100)
    for s in range(16):
        swap[3 + 6 * s:9 + 6 * s] = 3 + 6 * s + np.array([3, 4, 5, 0, 1, 2])
    assert np.array_equal(first, slot_order[..., swap])
    assert not np.any(first[..., 3 + 12:3 + 15])
