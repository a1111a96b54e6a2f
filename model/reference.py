"""Float64 MSCKF that applies every update at its frame time."""

import numpy as np

from model.geometry import quat_exp, quat_log, quat_multiply, quat_normalize, quat_to_rotation, skew
from model.trajectory import GRAVITY, MAX_OBSERVATIONS, observation_xy

STATE_SIZE = 111
IMU_SIZE = 15
CLONE_SLOTS = 16
CLONE_BASE = 15
CLONE_COLUMNS = 6 * CLONE_SLOTS

ORIENTATION = slice(0, 3)
GYRO_BIAS = slice(3, 6)
VELOCITY = slice(6, 9)
ACCEL_BIAS = slice(9, 12)
POSITION = slice(12, 15)

TRIANGULATION_ITERATIONS = 5
INITIAL_INVERSE_DEPTH = 0.2
SINGULAR_PIVOT = 1e-9
DEPTH_SPREAD = 0.5
REPROJECTION_LIMIT = 8.0

REJECT_NONE = 0
REJECT_FEW = 1
REJECT_SINGULAR = 2
REJECT_DEPTH = 3
REJECT_REPROJECTION = 4


def clone_index(slot):
    return CLONE_BASE + 6 * slot


class ImuState:
    __slots__ = ("q", "v", "p", "bg", "ba")

    def __init__(self, q, v, p, bg, ba):
        self.q = np.array(q, dtype=float)
        self.v = np.array(v, dtype=float)
        self.p = np.array(p, dtype=float)
        self.bg = np.array(bg, dtype=float)
        self.ba = np.array(ba, dtype=float)

    def copy(self):
        return ImuState(self.q, self.v, self.p, self.bg, self.ba)


def propagate_mean(state, gyro0, accel0, gyro1, accel1, dt):
    """Second-order step over [t0, t1] from the samples at both ends.

    Returns the new state and the rotation and world specific force that the
    transition of the same interval uses. A zero-order hold is the same call
    with both samples equal.
    """
    rate = 0.5 * (gyro0 + gyro1) - state.bg
    rotation0 = quat_to_rotation(state.q)
    q1 = quat_normalize(quat_multiply(state.q, quat_exp(rate * dt)))
    rotation1 = quat_to_rotation(q1)
    force = 0.5 * (rotation0 @ (accel0 - state.ba) + rotation1 @ (accel1 - state.ba))
    acceleration = force + GRAVITY
    p1 = state.p + state.v * dt + 0.5 * acceleration * dt * dt
    v1 = state.v + acceleration * dt
    return ImuState(q1, v1, p1, state.bg, state.ba), (rotation0, force)


def transition(aux, dt, noise):
    """Phi = exp(F dt), exact for F held over the step, and Q_d = G Qc G^T dt."""
    rotation, force = aux
    force_skew = skew(force)
    phi = np.eye(IMU_SIZE)
    phi[ORIENTATION, GYRO_BIAS] = -rotation * dt
    phi[VELOCITY, ORIENTATION] = -force_skew * dt
    phi[VELOCITY, GYRO_BIAS] = force_skew @ rotation * (0.5 * dt * dt)
    phi[VELOCITY, ACCEL_BIAS] = -rotation * dt
    phi[POSITION, ORIENTATION] = -force_skew * (0.5 * dt * dt)
    phi[POSITION, GYRO_BIAS] = force_skew @ rotation * (dt * dt * dt / 6.0)
    phi[POSITION, VELOCITY] = np.eye(3) * dt
    phi[POSITION, ACCEL_BIAS] = -rotation * (0.5 * dt * dt)
    q_d = np.diag(noise * dt)
    return phi, q_d


def noise_diagonal(data):
    return np.concatenate([
        np.full(3, float(data["gyro_noise_density"]) ** 2),
        np.full(3, float(data["gyro_bias_walk"]) ** 2),
        np.full(3, float(data["accel_noise_density"]) ** 2),
        np.full(3, float(data["accel_bias_walk"]) ** 2),
        np.zeros(3),
    ])


def initial_state(data):
    state = ImuState(data["init_q"], data["init_v"], data["init_p"], data["init_bg"], data["init_ba"])
    covariance = np.zeros((STATE_SIZE, STATE_SIZE))
    covariance[:IMU_SIZE, :IMU_SIZE] = np.diag(np.asarray(data["init_sigma"], dtype=float) ** 2)
    return state, covariance


def inject_imu(state, correction):
    return ImuState(quat_normalize(quat_multiply(quat_exp(correction[ORIENTATION]), state.q)),
                    state.v + correction[VELOCITY], state.p + correction[POSITION],
                    state.bg + correction[GYRO_BIAS], state.ba + correction[ACCEL_BIAS])


def inject_pose(q, p, correction):
    return quat_normalize(quat_multiply(quat_exp(correction[:3]), q)), p + correction[3:6]


class TrackBatch:
    """Finished tracks of one frame, padded to 16 observations, observations on live clones only."""

    def __init__(self, data, frame, frame_slot, clone_q, clone_p):
        listed = data["batch_track"][data["batch_start"][frame]:data["batch_start"][frame + 1]]
        count = len(listed)
        self.track = listed
        if "_xy" not in data:
            data["_xy"] = observation_xy(data)
        lookup = np.full(data["frame_tick"].size, -1, dtype=np.int64)
        for live_frame, slot in frame_slot.items():
            lookup[live_frame] = slot
        offsets = np.arange(MAX_OBSERVATIONS)
        start = data["track_start"][listed].astype(np.int64)
        length = data["track_count"][listed].astype(np.int64)
        obs = np.minimum(start[:, None] + offsets[None, :], max(data["obs_frame"].size - 1, 0))
        present = offsets[None, :] < length[:, None]
        slot = np.where(present, lookup[data["obs_frame"][obs]], -1)
        valid = slot >= 0
        # live observations first, in their original order
        order = np.argsort(~valid, axis=1, kind="stable")
        obs = np.take_along_axis(obs, order, axis=1)
        slot = np.take_along_axis(slot, order, axis=1)
        self.valid = np.take_along_axis(valid, order, axis=1)
        self.slot = np.where(self.valid, slot, 0)
        camera = data["obs_camera"][obs].astype(np.int64)
        self.xy = np.where(self.valid[..., None], data["_xy"][obs], 0.0)
        clone_rotation = quat_to_rotation(clone_q)
        self.rotation_wb = clone_rotation[self.slot]
        self.position_wb = clone_p[self.slot]
        self.rotation_bc = data["camera_rotation"][camera]
        self.position_bc = data["camera_position"][camera]
        self.rotation_wc = self.rotation_wb @ self.rotation_bc
        self.position_wc = self.position_wb + np.einsum("tnij,tnj->tni", self.rotation_wb, self.position_bc)

    def __len__(self):
        return self.slot.shape[0]


def solve_ldl3(normal, rhs):
    """3x3 LDL solve, vectorized; returns the solution and the smallest relative pivot."""
    a = normal
    d0 = a[:, 0, 0]
    safe0 = np.where(d0 > 0, d0, 1.0)
    l10 = a[:, 1, 0] / safe0
    l20 = a[:, 2, 0] / safe0
    d1 = a[:, 1, 1] - l10 * l10 * d0
    safe1 = np.where(d1 > 0, d1, 1.0)
    l21 = (a[:, 2, 1] - l20 * l10 * d0) / safe1
    d2 = a[:, 2, 2] - l20 * l20 * d0 - l21 * l21 * d1
    safe2 = np.where(d2 > 0, d2, 1.0)
    y0 = rhs[:, 0]
    y1 = rhs[:, 1] - l10 * y0
    y2 = rhs[:, 2] - l20 * y0 - l21 * y1
    x2 = y2 / safe2
    x1 = y1 / safe1 - l21 * x2
    x0 = y0 / safe0 - l10 * x1 - l20 * x2
    scale_diag = np.maximum(np.max(np.abs(np.diagonal(a, axis1=1, axis2=2)), axis=1), 1e-300)
    pivot = np.minimum(np.minimum(d0 / scale_diag, d1 / scale_diag), d2 / scale_diag)
    return np.stack([x0, x1, x2], axis=-1), pivot, d2


def triangulate(batch, pixel_sigma, iterations=TRIANGULATION_ITERATIONS):
    """Inverse-depth Gauss-Newton in the camera of the first observation.

    Returns the world feature positions and a rejection code per track.
    """
    count = len(batch)
    status = np.zeros(count, dtype=np.int64)
    valid = batch.valid
    status[valid.sum(axis=1) < 2] = REJECT_FEW
    rotation_wa = batch.rotation_wc[:, 0]
    position_wa = batch.position_wc[:, 0]
    # pose of the anchor camera in every observing camera
    rotation_ja = np.einsum("tnji,tjk->tnik", batch.rotation_wc, rotation_wa)
    position_ja = np.einsum("tnji,tnj->tni", batch.rotation_wc, position_wa[:, None, :] - batch.position_wc)
    weight = valid.astype(float)

    alpha = batch.xy[:, 0, 0].copy()
    beta = batch.xy[:, 0, 1].copy()
    bearing = np.stack([alpha, beta, np.ones(count)], axis=-1)
    rotated = np.einsum("tnij,tj->tni", rotation_ja, bearing)
    c = np.concatenate([rotated[..., 0] - batch.xy[..., 0] * rotated[..., 2],
                        rotated[..., 1] - batch.xy[..., 1] * rotated[..., 2]], axis=1)
    d = np.concatenate([position_ja[..., 0] - batch.xy[..., 0] * position_ja[..., 2],
                        position_ja[..., 1] - batch.xy[..., 1] * position_ja[..., 2]], axis=1)
    w2 = np.concatenate([weight, weight], axis=1)
    denominator = np.sum(w2 * d * d, axis=1)
    rho = -np.sum(w2 * c * d, axis=1) / np.where(denominator > 0, denominator, 1.0)
    rho = np.where((denominator > 0) & (rho > 0), rho, INITIAL_INVERSE_DEPTH)

    singular = np.zeros(count, dtype=bool)
    for _ in range(iterations):
        bearing = np.stack([alpha, beta, np.ones(count)], axis=-1)
        h = np.einsum("tnij,tj->tni", rotation_ja, bearing) + rho[:, None, None] * position_ja
        depth = np.where(np.abs(h[..., 2]) > 1e-12, h[..., 2], 1e-12)
        z = h[..., :2] / depth[..., None]
        error = (batch.xy - z) * weight[..., None]
        columns = np.stack([rotation_ja[..., 0], rotation_ja[..., 1], position_ja], axis=-1)
        jacobian = (columns[..., :2, :] - z[..., :, None] * columns[..., 2:3, :]) / depth[..., None, None]
        jacobian = jacobian * weight[..., None, None]
        normal = np.einsum("tnki,tnkj->tij", jacobian, jacobian)
        rhs = np.einsum("tnki,tnk->ti", jacobian, error)
        step, pivot, depth_pivot = solve_ldl3(normal, rhs)
        singular |= ~(pivot > SINGULAR_PIVOT)
        step = np.where(singular[:, None], 0.0, step)
        alpha = alpha + step[:, 0]
        beta = beta + step[:, 1]
        rho = rho + step[:, 2]

    # the inverse-depth pivot of the last iteration gives the spread of rho
    singular |= ~(depth_pivot * rho * rho * DEPTH_SPREAD ** 2 > pixel_sigma ** 2)

    bearing = np.stack([alpha, beta, np.ones(count)], axis=-1)
    h = np.einsum("tnij,tj->tni", rotation_ja, bearing) + rho[:, None, None] * position_ja
    behind = np.any((h[..., 2] <= 0) & valid, axis=1) | ~(rho > 0)
    depth = np.where(np.abs(h[..., 2]) > 1e-12, h[..., 2], 1e-12)
    error = (batch.xy - h[..., :2] / depth[..., None]) * weight[..., None]
    worst = np.max(np.sum(error * error, axis=-1), axis=1)
    large = ~(worst <= (REPROJECTION_LIMIT * pixel_sigma) ** 2)

    for code, mask in ((REJECT_SINGULAR, singular), (REJECT_DEPTH, behind), (REJECT_REPROJECTION, large)):
        status[(status == REJECT_NONE) & mask] = code
    safe_rho = np.where(rho > 0, rho, 1.0)
    feature = position_wa + np.einsum("tij,tj->ti", rotation_wa, bearing / safe_rho[:, None])
    return feature, status


def build_rows(batch, feature, pixel_sigma, anchor_slot=None):
    """Residual rows of every observation, unwhitened, with their weight 1/sigma^2.

    Columns: 3 feature terms, 96 clone terms (slot s at 6s, orientation then
    position), residual.
    """
    count = len(batch)
    relative = feature[:, None, :] - batch.position_wc
    camera = np.einsum("tnji,tnj->tni", batch.rotation_wc, relative)
    depth = np.where(batch.valid, camera[..., 2], 1.0)
    z = camera[..., :2] / depth[..., None]
    projection = np.zeros((count, MAX_OBSERVATIONS, 2, 3))
    projection[..., 0, 0] = 1.0 / depth
    projection[..., 1, 1] = 1.0 / depth
    projection[..., :, 2] = -z / depth[..., None]
    rotation_cw = np.swapaxes(batch.rotation_wc, -1, -2)
    feature_jacobian = projection @ rotation_cw
    lever = feature[:, None, :] - batch.position_wb
    lever_skew = np.zeros(lever.shape + (3,))
    lever_skew[..., 0, 1] = -lever[..., 2]
    lever_skew[..., 0, 2] = lever[..., 1]
    lever_skew[..., 1, 0] = lever[..., 2]
    lever_skew[..., 1, 2] = -lever[..., 0]
    lever_skew[..., 2, 0] = -lever[..., 1]
    lever_skew[..., 2, 1] = lever[..., 0]
    orientation_jacobian = feature_jacobian @ lever_skew

    rows = np.zeros((count, MAX_OBSERVATIONS, 2, 3 + CLONE_COLUMNS + 1))
    rows[..., 0:3] = feature_jacobian
    tracks, observations = np.nonzero(batch.valid)
    slots = batch.slot[tracks, observations]
    for offset in range(3):
        rows[tracks, observations, :, 3 + 6 * slots + offset] = orientation_jacobian[tracks, observations, :, offset]
        rows[tracks, observations, :, 6 + 6 * slots + offset] = -feature_jacobian[tracks, observations, :, offset]
    if anchor_slot is not None:
        rows[..., 6 + 6 * anchor_slot:9 + 6 * anchor_slot] = 0.0
    rows[..., -1] = batch.xy - z
    rows = rows * batch.valid[..., None, None]
    weight = np.where(batch.valid, 1.0 / pixel_sigma ** 2, 0.0)
    weight = np.repeat(weight, 2, axis=1)
    return weight, rows.reshape(count, 2 * MAX_OBSERVATIONS, -1)


def project_svd(weight, rows):
    """Left null-space projection by SVD of each track's feature columns."""
    whitened = rows * np.sqrt(weight)[..., None]
    feature = whitened[..., :3]
    left, _, _ = np.linalg.svd(feature, full_matrices=True)
    projected = np.einsum("tki,tkj->tij", left[..., 3:], whitened[..., 3:])
    return projected.reshape(-1, projected.shape[-1])


def compress(rows):
    """Householder QR of the stacked rows; keeps at most one row a clone column."""
    if rows.shape[0] == 0:
        return np.zeros((0, rows.shape[1]))
    factor = np.linalg.qr(rows, mode="r")
    return factor[:min(factor.shape[0], CLONE_COLUMNS)]


def ekf_update(covariance, factor):
    """Update with R_c dx_C = r, noise I; returns the new covariance and the correction."""
    if factor.shape[0] == 0:
        return covariance, np.zeros(STATE_SIZE)
    jacobian = np.zeros((factor.shape[0], STATE_SIZE))
    jacobian[:, CLONE_BASE:] = factor[:, :CLONE_COLUMNS]
    residual = factor[:, CLONE_COLUMNS]
    cross = covariance @ jacobian.T
    innovation = jacobian @ cross + np.eye(factor.shape[0])
    gain = np.linalg.solve(innovation, cross.T).T
    correction = gain @ residual
    covariance = covariance - gain @ innovation @ gain.T
    return 0.5 * (covariance + covariance.T), correction


def augment(covariance, slot):
    index = clone_index(slot)
    copy = np.r_[0:3, 12:15]
    covariance[index:index + 6, :] = covariance[copy, :]
    covariance[:, index:index + 6] = covariance[:, copy]
    return covariance


def marginalize(covariance, slot):
    index = clone_index(slot)
    covariance[index:index + 6, :] = 0.0
    covariance[:, index:index + 6] = 0.0
    return covariance


def pose_nees(data, frame, q, p, covariance_block):
    true_q = data["frame_truth_q"][frame]
    true_p = data["frame_truth_p"][frame]
    error = np.concatenate([quat_log(quat_multiply(true_q, np.array([q[0], -q[1], -q[2], -q[3]]))),
                            true_p - p])
    return float(error @ np.linalg.solve(covariance_block, error))


class Recorder:
    def __init__(self, samples, frames):
        self.position = np.zeros((samples, 3))
        self.quat = np.zeros((samples, 4))
        self.nees = np.full(frames, np.nan)
        self.rejected = np.zeros(5, dtype=np.int64)
        self.updates = 0
        self.rows = 0

    def result(self, data):
        error = self.position - data["truth_p"]
        return dict(position=self.position, quat=self.quat, nees=self.nees, rejected=self.rejected,
                    updates=self.updates, rows=self.rows,
                    position_rms=float(np.sqrt(np.mean(np.sum(error * error, axis=1)))))


class ReferenceFilter:
    """Per-sample covariance propagation; augmentation, update and marginalization at the frame time."""

    def __init__(self, data):
        self.data = data
        self.noise = noise_diagonal(data)
        self.sigma = float(data["pixel_sigma"])

    def run(self):
        data = self.data
        ticks = data["imu_tick"]
        gyro = data["imu_gyro"].astype(np.float64)
        accel = data["imu_accel"].astype(np.float64)
        frame_ticks = data["frame_tick"]
        record = Recorder(ticks.size, frame_ticks.size)

        state, covariance = initial_state(data)
        clone_q = np.tile([1.0, 0.0, 0.0, 0.0], (CLONE_SLOTS, 1))
        clone_p = np.zeros((CLONE_SLOTS, 3))
        free = list(range(CLONE_SLOTS))
        live = []
        frame = 0
        covariance_tick = ticks[0]
        record.position[0] = state.p
        record.quat[0] = state.q

        for k in range(1, ticks.size):
            # frames whose time falls before this sample
            while frame < frame_ticks.size and frame_ticks[frame] < ticks[k]:
                tau = (frame_ticks[frame] - ticks[k - 1]) / float(data["tick_rate"])
                clone, aux = propagate_mean(state, gyro[k - 1], accel[k - 1], gyro[k - 1], accel[k - 1], tau)
                step = (frame_ticks[frame] - covariance_tick) / float(data["tick_rate"])
                phi, q_d = transition(aux, step, self.noise)
                covariance = self._propagate(covariance, phi, q_d)
                covariance_tick = frame_ticks[frame]

                slot = free.pop(0)
                clone_q[slot], clone_p[slot] = clone.q, clone.p
                covariance = augment(covariance, slot)
                live.append((frame, slot))
                covariance, correction = self._update(frame, live, clone_q, clone_p, covariance, record)
                state = inject_imu(state, correction[:IMU_SIZE])
                for _, s in live:
                    index = clone_index(s)
                    clone_q[s], clone_p[s] = inject_pose(clone_q[s], clone_p[s], correction[index:index + 6])
                index = clone_index(slot)
                record.nees[frame] = pose_nees(data, frame, clone_q[slot], clone_p[slot],
                                               covariance[np.ix_(np.r_[index:index + 6], np.r_[index:index + 6])])
                if len(live) == CLONE_SLOTS:
                    _, oldest = live.pop(0)
                    covariance = marginalize(covariance, oldest)
                    free.append(oldest)
                frame += 1

            dt = (ticks[k] - ticks[k - 1]) / float(data["tick_rate"])
            new_state, aux = propagate_mean(state, gyro[k - 1], accel[k - 1], gyro[k], accel[k], dt)
            step = (ticks[k] - covariance_tick) / float(data["tick_rate"])
            phi, q_d = transition(aux, step, self.noise)
            covariance = self._propagate(covariance, phi, q_d)
            covariance_tick = ticks[k]
            state = new_state
            record.position[k] = state.p
            record.quat[k] = state.q
        return record.result(data)

    @staticmethod
    def _propagate(covariance, phi, q_d):
        covariance[:IMU_SIZE, :IMU_SIZE] = phi @ covariance[:IMU_SIZE, :IMU_SIZE] @ phi.T + q_d
        covariance[:IMU_SIZE, IMU_SIZE:] = phi @ covariance[:IMU_SIZE, IMU_SIZE:]
        covariance[IMU_SIZE:, :IMU_SIZE] = covariance[:IMU_SIZE, IMU_SIZE:].T
        return covariance

    def _update(self, frame, live, clone_q, clone_p, covariance, record):
        frame_slot = {f: s for f, s in live}
        batch = TrackBatch(self.data, frame, frame_slot, clone_q, clone_p)
        if len(batch) == 0:
            return covariance, np.zeros(STATE_SIZE)
        feature, status = triangulate(batch, self.sigma)
        record.rejected += np.bincount(status, minlength=5)
        keep = status == REJECT_NONE
        if not np.any(keep):
            return covariance, np.zeros(STATE_SIZE)
        weight, rows = build_rows(batch, feature, self.sigma)
        projected = project_svd(weight[keep], rows[keep])
        factor = compress(projected)
        record.updates += 1
        record.rows += projected.shape[0]
        return ekf_update(covariance, factor)


def run(data):
    return ReferenceFilter(data).run()
