"""Camera pose table and residual/Jacobian builder, bit-exact."""

import numpy as np

from model import imu

CLONE_COLUMNS = 96
ROW_COLUMNS = 3 + CLONE_COLUMNS + 1


def camera_poses(arith, k, clone_q, clone_p, camera_rotation, camera_position):
    """R_wb, R_wc = R_wb R_bc and p_wc = p_wb + R_wb p_bc for every clone slot and camera.

    Returns R_wb (16, 3, 3), R_wc (16, 4, 3, 3) and p_wc (16, 4, 3).
    """
    a = arith
    r_wb = imu.rotation(a, k, clone_q)
    r_wc = None
    lever = None
    for m in range(3):
        term = a.mul(r_wb[:, None, :, m, None], camera_rotation[None, :, m, None, :])
        r_wc = term if r_wc is None else a.add(r_wc, term)
        term = a.mul(r_wb[:, None, :, m], camera_position[None, :, m, None])
        lever = term if lever is None else a.add(lever, term)
    p_wc = a.add(clone_p[:, None, :], lever)
    return r_wb, r_wc, p_wc


def build_rows(arith, feature, slot, valid, xy, r_wc, p_wc, p_wb, anchor_slot, weight, position_first=True):
    """Two rows an observation: 3 feature columns, 96 clone columns, residual.

    r_wc (T, 16, 3, 3), p_wc and p_wb (T, 16, 3) are gathered per observation.
    Returns the row weights (T, 32) and rows (T, 32, 100); rows of observations
    that are not valid are zero with weight zero.
    """
    a = arith
    count = slot.shape[0]
    zero = a.zeros(1)[0]

    # feature in the camera
    relative = a.sub(feature[:, None, :], p_wc)
    camera = None
    for j in range(3):
        term = a.mul(r_wc[..., j, :], relative[..., j, None])
        camera = term if camera is None else a.add(camera, term)
    g = a.recip(np.where(valid, camera[..., 2], a.const(1.0)))
    z = a.mul(camera[..., 0:2], g[..., None])
    residual = a.sub(xy, z)

    # projection Jacobian [[g, 0, −z_u g], [0, g, −z_v g]] times R_wcᵀ
    corner = a.neg(a.mul(z, g[..., None]))
    feature_jacobian = a.add(a.mul(r_wc[..., :, 0:2].swapaxes(-1, -2), g[..., None, None]),
                             a.mul(corner[..., :, None], r_wc[..., None, :, 2]))

    # orientation columns: H_f [f − p_wb]x
    lever = a.sub(feature[:, None, :], p_wb)
    hf0, hf1, hf2 = feature_jacobian[..., 0], feature_jacobian[..., 1], feature_jacobian[..., 2]
    l0, l1, l2 = lever[..., 0, None], lever[..., 1, None], lever[..., 2, None]
    orientation = np.stack([
        a.sub(a.mul(hf1, l2), a.mul(hf2, l1)),
        a.add(a.neg(a.mul(hf0, l2)), a.mul(hf2, l0)),
        a.sub(a.mul(hf0, l1), a.mul(hf1, l0)),
    ], axis=-1)
    position = a.neg(feature_jacobian)

    rows = a.zeros((count, 16, 2, ROW_COLUMNS))
    rows[..., 0:3] = feature_jacobian
    tracks, observations = np.nonzero(valid)
    slots = slot[tracks, observations]
    turn, shift = (6, 3) if position_first else (3, 6)
    for offset in range(3):
        rows[tracks, observations, :, turn + 6 * slots + offset] = orientation[tracks, observations, :, offset]
        if anchor_slot is None:
            rows[tracks, observations, :, shift + 6 * slots + offset] = position[tracks, observations, :, offset]
        else:
            keep = slots != anchor_slot
            rows[tracks[keep], observations[keep], :, shift + 6 * slots[keep] + offset] = \
                position[tracks[keep], observations[keep], :, offset]
    rows[..., -1] = residual
    rows = np.where(valid[..., None, None], rows, zero)
    weights = np.where(valid[..., None], weight, zero) + a.zeros((count, 16, 2))
    return weights.reshape(count, 32), rows.reshape(count, 32, ROW_COLUMNS)
