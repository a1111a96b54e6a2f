"""Float64 model of the engine's own frame schedule, built from replaceable unit functions."""

import numpy as np

from model import reference
from model.reference import (CLONE_BASE, CLONE_COLUMNS, CLONE_SLOTS, IMU_SIZE, STATE_SIZE, TrackBatch,
                             clone_index)

DEFAULT_BATCH_DELAY = 10e-3
DEFAULT_PROCESSING_TIME = 19.2e-3
DEFAULT_UPDATE_DMIN = 0.0


class ScheduleError(Exception):
    pass


class Factor:
    """Scaled QR factor: weights d_k and unit upper-triangular rows r̄ (column 96 is the residual).

    Pivots run in slot order, or with one slot moved to the end when last_slot is given.
    With position_first, each slot's position columns come before its orientation
    columns, as in the engine's row record.
    """

    def __init__(self, last_slot=None, position_first=False):
        self.d = np.zeros(CLONE_COLUMNS)
        self.rbar = np.zeros((CLONE_COLUMNS, CLONE_COLUMNS + 1))
        self.last_slot = last_slot
        self.position_first = position_first
        slots = [slot for slot in range(CLONE_SLOTS) if slot != last_slot]
        if last_slot is not None:
            slots.append(last_slot)
        within = [3, 4, 5, 0, 1, 2] if position_first else [0, 1, 2, 3, 4, 5]
        self.order = np.concatenate([6 * slot + np.array(within) for slot in slots])


class SquareRootFactor:
    """Householder factor rows [R | r] with unit noise."""

    def __init__(self, upper=None):
        self.upper = np.zeros((0, CLONE_COLUMNS + 1)) if upper is None else upper


def position_indices(live_slots, anchor_slot):
    """Per axis, the IMU position and every live clone position other than the anchor's."""
    indices = []
    for axis in range(3):
        axis_indices = [12 + axis]
        axis_indices += [clone_index(slot) + 3 + axis for slot in live_slots if slot != anchor_slot]
        indices.append(axis_indices)
    return indices


class Float64Backend:
    """Float64 units. A bit-exact backend provides the same methods."""

    def __init__(self, noise, pixel_sigma, scaled=False, anchor_last=False, position_first=False,
                 update_dmin=DEFAULT_UPDATE_DMIN):
        self.noise = noise
        self.pixel_sigma = pixel_sigma
        self.scaled = scaled
        self.anchor_last = anchor_last
        self.position_first = position_first
        self.update_dmin = update_dmin

    @classmethod
    def from_data(cls, data, **options):
        return cls(reference.noise_diagonal(data), float(data["pixel_sigma"]), **options)

    # sample path

    def propagate_mean(self, state, gyro0, accel0, gyro1, accel1, dt):
        return reference.propagate_mean(state, gyro0, accel0, gyro1, accel1, dt)

    def accumulate_transition(self, pair, aux, dt):
        phi, q_d = reference.transition(aux, dt, self.noise)
        phi_run, q_run = pair
        return phi @ phi_run, phi @ q_run @ phi.T + q_d

    def close_pair_at_strobe(self, pair, aux, tau):
        return self.accumulate_transition(pair, aux, tau)

    def inject(self, state, clone_q, clone_p, live_slots, pending, correction, held_phi, running_phi):
        """Adds an absolute correction that refers to the last frame time.

        The IMU part is carried to the present through the held pair (when the
        next frame event has passed, which also corrects the pending clone)
        and the running pair.
        """
        clone_q = clone_q.copy()
        clone_p = clone_p.copy()
        for slot in live_slots:
            index = clone_index(slot)
            clone_q[slot], clone_p[slot] = reference.inject_pose(clone_q[slot], clone_p[slot],
                                                                 correction[index:index + 6])
        imu = correction[:IMU_SIZE]
        if held_phi is not None:
            imu = held_phi @ imu
            frame, q, p = pending
            q, p = reference.inject_pose(q, p, np.concatenate([imu[0:3], imu[12:15]]))
            pending = (frame, q, p)
        state = reference.inject_imu(state, running_phi @ imu)
        return state, clone_q, clone_p, pending

    # covariance passes

    def sync(self, covariance, held):
        phi, q_held = held
        covariance = covariance.copy()
        covariance[:IMU_SIZE, :IMU_SIZE] = phi @ covariance[:IMU_SIZE, :IMU_SIZE] @ phi.T + q_held
        covariance[:IMU_SIZE, IMU_SIZE:] = phi @ covariance[:IMU_SIZE, IMU_SIZE:]
        covariance[IMU_SIZE:, :IMU_SIZE] = covariance[:IMU_SIZE, IMU_SIZE:].T
        return covariance

    def augment(self, covariance, slot, first_anchor):
        covariance = reference.augment(covariance.copy(), slot)
        if first_anchor:
            covariance[12:15, :] = 0.0
            covariance[:, 12:15] = 0.0
        return covariance

    def marginalize(self, covariance, slot, next_anchor, live_slots, anchor_mode):
        covariance = covariance.copy()
        if anchor_mode:
            transform = np.eye(STATE_SIZE)
            for axis, indices in enumerate(position_indices([s for s in live_slots if s != next_anchor],
                                                            slot)):
                old = clone_index(slot) + 3 + axis
                if next_anchor == slot:
                    transform[indices, old] = 1.0
                else:
                    new = clone_index(next_anchor) + 3 + axis
                    transform[indices, new] = -1.0
                    transform[new, old] = 1.0
            covariance = transform @ covariance @ transform.T
        return reference.marginalize(covariance, slot)

    # per-track pipeline

    def triangulate(self, batch):
        return reference.triangulate(batch, self.pixel_sigma)

    def build_rows(self, batch, feature, anchor_slot):
        return reference.build_rows(batch, feature, self.pixel_sigma, anchor_slot)

    def project(self, weight, rows):
        """Left null space of each track's feature columns by a complete Householder QR."""
        whitened = rows * np.sqrt(weight)[..., None]
        basis, _ = np.linalg.qr(whitened[..., :3], mode="complete")
        projected = np.einsum("tki,tkj->tij", basis[..., 3:], whitened[..., 3:])
        projected = projected.reshape(-1, projected.shape[-1])
        projected = projected[np.any(projected != 0.0, axis=1)]
        return np.ones(projected.shape[0]), projected

    def new_factor(self, anchor_slot=None):
        if not self.scaled:
            return SquareRootFactor()
        return Factor(anchor_slot if self.anchor_last else None, self.position_first)

    def qr_fold(self, factor, weight, rows):
        if rows.shape[0] == 0:
            return factor
        whitened = rows * np.sqrt(weight)[:, None]
        if not self.scaled:
            upper = np.linalg.qr(np.vstack([factor.upper, whitened]), mode="r")
            return SquareRootFactor(upper[:min(upper.shape[0], CLONE_COLUMNS)])
        # columns in pivot order; exactly zero columns are left out so that no row stops at them
        stacked = np.vstack([np.sqrt(factor.d)[:, None] * factor.rbar, whitened])
        columns = factor.order[np.any(stacked[:, factor.order] != 0.0, axis=0)]
        selected = np.append(columns, CLONE_COLUMNS)
        upper = np.linalg.qr(stacked[:, selected], mode="r")
        result = Factor(factor.last_slot, factor.position_first)
        for row in range(min(upper.shape[0], columns.size)):
            pivot = upper[row, row]
            if pivot == 0.0:
                continue
            column = columns[row]
            result.d[column] = pivot * pivot
            result.rbar[column, selected] = upper[row] / pivot
        return result

    def update(self, covariance, factor, anchor_slot, live_slots):
        """Returns the covariance and the absolute correction (None when S is not positive definite)."""
        if isinstance(factor, SquareRootFactor):
            jacobian = factor.upper[:, :CLONE_COLUMNS]
            residual = factor.upper[:, CLONE_COLUMNS]
            noise = np.ones(jacobian.shape[0])
        else:
            informed = np.flatnonzero((factor.d != 0.0) & (factor.d >= self.update_dmin))
            jacobian = factor.rbar[informed, :CLONE_COLUMNS]
            residual = factor.rbar[informed, CLONE_COLUMNS]
            noise = 1.0 / factor.d[informed]
        if jacobian.shape[0] == 0:
            return covariance, np.zeros(STATE_SIZE)
        cross = covariance[:, CLONE_BASE:] @ jacobian.T
        innovation = jacobian @ cross[CLONE_BASE:] + np.diag(noise)
        try:
            lower = np.linalg.cholesky(innovation)
        except np.linalg.LinAlgError:
            return covariance, None
        scaled = np.linalg.solve(lower, cross.T).T
        covariance = covariance - scaled @ scaled.T
        covariance = 0.5 * (covariance + covariance.T)
        correction = scaled @ np.linalg.solve(lower, residual)
        if anchor_slot is not None:
            anchor = clone_index(anchor_slot) + 3
            for axis, indices in enumerate(position_indices(live_slots, anchor_slot)):
                correction[indices] += correction[anchor + axis]
        live = np.zeros(STATE_SIZE, dtype=bool)
        live[:IMU_SIZE] = True
        for slot in live_slots:
            live[clone_index(slot):clone_index(slot) + 6] = True
        correction[~live] = 0.0
        return covariance, correction


class ScheduleFilter:
    """Event-ordered model of the engine: samples, frame events, batch arrivals and update completions."""

    def __init__(self, data, backend=None, batch_delay=DEFAULT_BATCH_DELAY,
                 processing_time=DEFAULT_PROCESSING_TIME, anchor=True):
        self.data = data
        self.backend = backend or Float64Backend.from_data(data)
        self.rate = float(data["tick_rate"])
        self.delay_ticks = int(round(batch_delay * self.rate))
        self.processing_ticks = int(round(processing_time * self.rate))
        self.anchor_mode = anchor
        frame_period = np.median(np.diff(data["frame_tick"])) if data["frame_tick"].size > 1 else np.inf
        if self.processing_ticks >= frame_period:
            raise ScheduleError("processing time must be shorter than a frame period")

    def run(self):
        data = self.data
        backend = self.backend
        ticks = data["imu_tick"]
        gyro = data["imu_gyro"].astype(np.float64)
        accel = data["imu_accel"].astype(np.float64)
        frame_ticks = data["frame_tick"]
        frames = frame_ticks.size
        record = reference.Recorder(ticks.size, frames)
        self.late_updates = 0
        self.missed = 0

        self.state, self.covariance = reference.initial_state(data)
        self.clone_q = np.tile([1.0, 0.0, 0.0, 0.0], (CLONE_SLOTS, 1))
        self.clone_p = np.zeros((CLONE_SLOTS, 3))
        self.free = list(range(CLONE_SLOTS))
        self.live = []
        self.anchor = None
        self.running = (np.eye(IMU_SIZE), np.zeros((IMU_SIZE, IMU_SIZE)))
        self.running_tick = ticks[0]
        self.held = None
        self.pending = None
        self.open_frame = None
        self.arrival = {}
        self.completion = None
        record.position[0] = self.state.p
        record.quat[0] = self.state.q

        next_frame = 0
        for k in range(1, ticks.size):
            # events before this sample, in time order; ties go frame, arrival, completion
            while True:
                candidates = []
                if next_frame < frames and frame_ticks[next_frame] < ticks[k]:
                    candidates.append((frame_ticks[next_frame], 0))
                arrival_frame = self._arrival_due(ticks[k])
                if arrival_frame is not None:
                    candidates.append((frame_ticks[arrival_frame] + self.delay_ticks, 1))
                if self.completion is not None and self.completion[1] < ticks[k]:
                    candidates.append((self.completion[1], 2))
                if not candidates:
                    break
                tick, kind = min(candidates)
                if kind == 0:
                    self._frame_event(next_frame, ticks, gyro, accel, k, record)
                    next_frame += 1
                elif kind == 1:
                    self._batch_arrival(arrival_frame, tick)
                else:
                    self._complete(record)

            dt = (ticks[k] - ticks[k - 1]) / self.rate
            self.state, aux = backend.propagate_mean(self.state, gyro[k - 1], accel[k - 1], gyro[k], accel[k], dt)
            record.position[k] = self.state.p
            record.quat[k] = self.state.q
            step = (ticks[k] - self.running_tick) / self.rate
            self.running = backend.accumulate_transition(self.running, aux, step)
            self.running_tick = ticks[k]
        result = record.result(data)
        result.update(late_updates=self.late_updates, missed_frames=self.missed)
        return result

    # events

    def _arrival_due(self, before_tick):
        frame = self._next_arrival
        if frame is None:
            return None
        tick = self.data["frame_tick"][frame] + self.delay_ticks
        return frame if tick < before_tick else None

    @property
    def _next_arrival(self):
        candidates = [f for f in self._frames_waiting_batch()]
        return min(candidates) if candidates else None

    def _frames_waiting_batch(self):
        waiting = []
        if self.open_frame is not None and self.open_frame not in self.arrival:
            waiting.append(self.open_frame)
        if self.pending is not None and self.pending[0] not in self.arrival:
            waiting.append(self.pending[0])
        return waiting

    def _frame_event(self, frame, ticks, gyro, accel, k, record):
        backend = self.backend
        frame_tick = self.data["frame_tick"][frame]
        tau = (frame_tick - ticks[k - 1]) / self.rate
        clone, aux = backend.propagate_mean(self.state, gyro[k - 1], accel[k - 1], gyro[k - 1], accel[k - 1], tau)
        if self.held is not None:
            raise ScheduleError("frame %d: held pair still in use at the next frame event" % frame)
        step = (frame_tick - self.running_tick) / self.rate
        self.held = backend.close_pair_at_strobe(self.running, aux, step)
        self.running = (np.eye(IMU_SIZE), np.zeros((IMU_SIZE, IMU_SIZE)))
        self.running_tick = frame_tick
        self.pending = (frame, clone.q, clone.p)

        # the previous frame's batch is accepted until now
        if self.open_frame is not None and self.open_frame not in self.arrival:
            self.missed += 1
            self._close_frame(frame_tick)
        elif self.open_frame is None:
            self._sync_and_augment(frame_tick)

    def _batch_arrival(self, frame, tick):
        self.arrival[frame] = tick
        if frame == self.open_frame and self.completion is None:
            self._start(frame, tick)

    def _start(self, frame, tick):
        self.completion = (frame, tick + self.processing_ticks)

    def _sync_and_augment(self, now):
        backend = self.backend
        frame, q, p = self.pending
        self.pending = None
        self.covariance = backend.sync(self.covariance, self.held)
        self.held = None
        slot = self.free.pop(0)
        first = self.anchor_mode and self.anchor is None
        self.covariance = backend.augment(self.covariance, slot, first)
        if first:
            self.anchor = slot
        self.clone_q[slot], self.clone_p[slot] = q, p
        self.live.append((frame, slot))
        self.open_frame = frame
        if frame in self.arrival:
            self._start(frame, max(self.arrival[frame], now))

    def _close_frame(self, now):
        backend = self.backend
        self.arrival.pop(self.open_frame, None)
        self.open_frame = None
        if len(self.live) == CLONE_SLOTS:
            _, oldest = self.live.pop(0)
            live_slots = [slot for _, slot in self.live]
            if self.anchor_mode:
                next_anchor = live_slots[0] if live_slots else oldest
                self.covariance = backend.marginalize(self.covariance, oldest, next_anchor, live_slots, True)
                self.anchor = live_slots[0] if live_slots else None
            else:
                self.covariance = backend.marginalize(self.covariance, oldest, None, live_slots, False)
            self.free.append(oldest)
        if self.pending is not None:
            self._sync_and_augment(now)

    def _complete(self, record):
        backend = self.backend
        frame, tick = self.completion
        self.completion = None
        if tick - self.data["frame_tick"][frame] > int(round(33.3e-3 * self.rate)):
            self.late_updates += 1
        live_slots = [slot for _, slot in self.live]
        anchor = self.anchor if self.anchor_mode else None
        batch = TrackBatch(self.data, frame, dict(self.live), self.clone_q, self.clone_p)
        correction = None
        if len(batch):
            feature, status = backend.triangulate(batch)
            record.rejected += np.bincount(status, minlength=5)
            keep = status == reference.REJECT_NONE
            if np.any(keep):
                weight, rows = backend.build_rows(batch, feature, anchor)
                weight, projected = backend.project(weight[keep], rows[keep])
                factor = backend.qr_fold(backend.new_factor(anchor), weight, projected)
                self.covariance, correction = backend.update(self.covariance, factor, anchor, live_slots)
                record.updates += 1
                record.rows += projected.shape[0]
        if correction is not None:
            self._inject(correction)
        self._close_frame(tick)

    def _inject(self, correction):
        held_phi = None if self.held is None else self.held[0]
        self.state, self.clone_q, self.clone_p, self.pending = self.backend.inject(
            self.state, self.clone_q, self.clone_p, [slot for _, slot in self.live], self.pending, correction,
            held_phi, self.running[0])


def run(data, **options):
    return ScheduleFilter(data, **options).run()
