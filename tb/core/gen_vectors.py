"""Command script and expected outputs of the msckf_core testbench from the bit-exact model, and its checker."""

import argparse
import json
import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import builder, covupdate, engine, fastfp, fp36, imu, schedule, trajectory, triangulation  # noqa: E402

IMU_SIZE = imu.IMU_SIZE
SLOTS = 16
START = 1 << 35
LAST = 1 << 34
# samples every 10 ms of stamps, so that a few frames give the tracks a usable baseline
TICKS_PER_SAMPLE = 500_000
MICROCODE = ROOT / "rtl" / "imu" / "imu_microcode.vh"
PIXEL_WEIGHT = fp36.word(250_000.0)
UPDATE_DMIN = fp36.word(schedule.DEFAULT_UPDATE_DMIN)
COORDINATE_SCALE = 1 << 21


def rom_options():
    """Scale and noise words of the IMU unit's constant table."""
    found = re.findall(r"36'h([0-9a-fA-F]+); // (\w+)", MICROCODE.read_text())
    table = {name: int(value, 16) for value, name in found}
    names = ["GYRO_SCALE", "ACCEL_SCALE", "N_GYRO", "N_GYRO_WALK", "N_ACCEL", "N_ACCEL_WALK"]
    missing = [name for name in names if name not in table]
    if missing:
        raise SystemExit("constant table of %s lacks %s" % (MICROCODE, ", ".join(missing)))
    return [table[name] for name in names]


# Records and message words

def sample_record(number, stamp, gyro, accel, temperature=0x0BB8):
    u = lambda x: int(x) & 0xFFFF
    return [START | (1 << 32) | ((stamp >> 32) & 0xFFFF) << 16 | (number & 0xFFFF), stamp & 0xFFFFFFFF,
            (temperature << 16) | u(gyro[0]), (u(gyro[1]) << 16) | u(gyro[2]),
            (u(accel[0]) << 16) | u(accel[1]), u(accel[2]) << 16]


def frame_record(frame, stamp, weight=PIXEL_WEIGHT, dmin=UPDATE_DMIN):
    return [START | (2 << 32) | ((stamp >> 32) & 0xFFFF) << 16 | (frame & 0xFF) << 8, stamp & 0xFFFFFFFF,
            weight >> 32, weight & 0xFFFFFFFF, dmin >> 32, dmin & 0xFFFFFFFF]


def report_record(frame, close, mask, duplicates, strobes):
    words = [START | (3 << 32) | ((close >> 32) & 0xFFFF) << 16 | (frame & 0xFF) << 8 | mask << 4 | duplicates,
             close & 0xFFFFFFFF]
    for t in strobes:
        words += [(t >> 32) & 0xFFFF, t & 0xFFFFFFFF]
    return words


def message_words(kind, payload):
    words = [(kind << 32) | w for w in payload]
    words[0] |= START
    words[-1] |= LAST
    return words


def link_words(kind, payload):
    """Engine-to-host message words: header with type and length, then four bytes a word."""
    padded = payload + bytes(-len(payload) % 4)
    words = [START | (kind << 24) | len(payload)]
    words += [int.from_bytes(padded[i:i + 4], "big") for i in range(0, len(padded), 4)]
    words[-1] |= LAST
    return words


def fixed(value):
    return int(np.clip(np.round(value * COORDINATE_SCALE), -(1 << 23), (1 << 23) - 1)) & 0xFFFFFF


# Motion: starts at rest in the reset state (identity, origin, zero velocity)

class Motion:
    AMPLITUDE = np.array([0.25, 0.15, 0.04])
    RATE = np.array([2.0, 1.7, 3.1])
    YAW, YAW_RATE, ROLL, ROLL_RATE = 0.25, 1.3, 0.06, 2.3

    def pose(self, t):
        """R_wb, p_wb, v_wb, a_wb, body rate."""
        p = self.AMPLITUDE * (1 - np.cos(self.RATE * t))
        v = self.AMPLITUDE * self.RATE * np.sin(self.RATE * t)
        a = self.AMPLITUDE * self.RATE ** 2 * np.cos(self.RATE * t)
        yaw = self.YAW * (1 - np.cos(self.YAW_RATE * t))
        yaw_rate = self.YAW * self.YAW_RATE * np.sin(self.YAW_RATE * t)
        roll = self.ROLL * (1 - np.cos(self.ROLL_RATE * t))
        roll_rate = self.ROLL * self.ROLL_RATE * np.sin(self.ROLL_RATE * t)
        rz = trajectory.rotation_z(yaw)
        rx = np.array([[1, 0, 0], [0, np.cos(roll), -np.sin(roll)], [0, np.sin(roll), np.cos(roll)]])
        r = rz @ rx
        # body rate of R = Rz(yaw) Rx(roll): roll about body x plus yaw about world z seen in the body
        rate = np.array([roll_rate, 0.0, 0.0]) + rx.T @ np.array([0.0, 0.0, yaw_rate])
        return r, p, v, a, rate


# Bit-exact model of the core

class CoreModel:
    def __init__(self):
        self.a = fastfp.Floats()
        gyro_scale, accel_scale, *noise = rom_options()
        self.gyro_scale = fp36.to_float(np.int64(gyro_scale))
        self.accel_scale = fp36.to_float(np.int64(accel_scale))
        density = np.repeat(fp36.to_float(np.array(noise, dtype=np.int64)), 3)
        self.k = imu.Constants(self.a, np.concatenate([density, np.zeros(3)]))
        rotation, position = trajectory.camera_rig()
        self.camera_rotation = self.a.const(rotation)
        self.camera_position = self.a.const(position)
        self.reset()

    # reset state: imu_prop initialized, covariance diagonal, no clone, empty track store

    def reset(self):
        a = self.a
        c = a.const
        self.state = imu.MeanState(c(np.array([1.0, 0, 0, 0])), c(np.zeros(3)), c(np.zeros(3)), c(np.zeros(3)),
                                   c(np.zeros(3)))
        self.state.rotation = imu.rotation(a, self.k, self.state.q)
        self.last = None
        self.pair = self.fresh_pair()
        self.held = None
        self.pending = None
        self.clone_q = np.tile(c(np.array([1.0, 0, 0, 0])), (SLOTS, 1))
        self.clone_p = np.zeros((SLOTS, 3))
        self.bank = covupdate.Covariance()
        covupdate.init(self.bank, fp36.from_float(np.asarray(trajectory.INITIAL_SIGMA) ** 2)[0])
        self.free = list(range(SLOTS))
        self.live = []              # (frame id, slot), oldest first
        self.frame_live = set()     # frame ids from frame event to marginalization
        self.open_frame = None
        self.processing = None
        self.queued = None
        self.batch_seen = set()
        self.parameters = {}
        self.slots = {}             # track slot: generation and observations
        self.injected = False
        self.late = False
        self.last_applied = 0xFF
        self.frames_without_update = 2
        self.link_up = True
        self.snapshots = []
        self.counts = dict(obs_not_live=0, missed=0, late=0, tracks_rejected=0, updates_rejected=0,
                           entries_dropped=0)

    def fresh_pair(self):
        return np.eye(IMU_SIZE), np.zeros((IMU_SIZE, IMU_SIZE))

    def ticks(self, n):
        assert 0 < n < 1 << 28
        return imu.interval(self.a, self.k, n)

    def words_of(self, gyro, accel):
        a = self.a
        return (a.mul(a.const(np.asarray(gyro, dtype=np.float64)), self.gyro_scale),
                a.mul(a.const(np.asarray(accel, dtype=np.float64)), self.accel_scale))

    # sample path

    def sample(self, number, stamp, gyro, accel):
        a = self.a
        gyro1, accel1 = self.words_of(gyro, accel)
        if self.last is None:
            self.last = (stamp, gyro1, accel1)
            self.run_start = stamp
            return None
        stamp0, gyro0, accel0 = self.last
        state, aux = imu.propagate_mean(a, self.k, self.state, gyro0, accel0, gyro1, accel1,
                                        self.ticks(stamp - stamp0))
        phi, q_diagonal = imu.transition(a, self.k, aux, self.ticks(stamp - self.run_start))
        self.pair = imu.fold_pair(a, self.pair, phi, q_diagonal)
        self.state = state
        self.last = (stamp, gyro1, accel1)
        self.run_start = stamp
        return self.pose_words(stamp, number)

    def pose_words(self, stamp, number):
        flags = int(self.inertial()) | (int(self.injected) << 2) | (int(self.late) << 3)
        self.injected = self.late = False
        payload = stamp.to_bytes(6, "big") + (number & 0xFFFF).to_bytes(2, "big") + flags.to_bytes(2, "big")
        payload += bytes([self.last_applied & 0xFF, 0])
        s = self.state
        for word in fastfp.to_words(np.concatenate([s.p, s.q, s.v])):
            payload += int(word).to_bytes(5, "big")
        return link_words(0x81, payload)

    # frame path

    def frame_event(self, frame, stamp, weight, dmin):
        if self.last is None:
            return
        a = self.a
        stamp0, gyro0, accel0 = self.last
        clone, aux = imu.propagate_mean(a, self.k, self.state, gyro0, accel0, gyro0, accel0,
                                        self.ticks(stamp - stamp0))
        phi, q_diagonal = imu.transition(a, self.k, aux, self.ticks(stamp - self.run_start))
        assert self.held is None and self.pending is None, "frame event while the previous one is pending"
        self.held = imu.fold_pair(a, self.pair, phi, q_diagonal)
        self.pair = self.fresh_pair()
        self.run_start = stamp
        self.pending = (frame, clone.q, clone.p)
        self.parameters[frame] = (weight, dmin)
        self.frame_live.add(frame)
        self.frames_without_update += 1
        if self.processing is not None:
            return
        if self.open_frame is not None:
            self.counts["missed"] += 1
            self.close_frame()
        else:
            self.sync_augment()

    def inertial(self):
        return not self.link_up or self.frames_without_update >= 2

    def report(self, frame, mask, duplicates, strobes):
        status = duplicates | int(self.inertial()) << 4
        payload = bytes([frame & 0xFF, mask, status, self.last_applied & 0xFF])
        payload += b"".join(int(t).to_bytes(6, "big") for t in strobes)
        return link_words(0x82, payload)

    def sync_augment(self):
        frame, q, p = self.pending
        self.pending = None
        phi, q_held = self.held
        self.held = None
        slot = self.free.pop(0)
        held_words = fastfp.to_words(np.concatenate([np.ravel(phi), np.ravel(q_held)]))
        covupdate.sync_augment(self.bank, held_words, slot, self.bank.anchor is None)
        self.clone_q[slot], self.clone_p[slot] = q, p
        self.live.append((frame, slot))
        self.open_frame = frame
        if self.queued is not None and self.queued[0] == frame:
            self.processing, self.queued = self.queued, None

    def close_frame(self):
        self.open_frame = None
        if len(self.live) == SLOTS:
            frame, oldest = self.live.pop(0)
            remaining = [slot for _, slot in self.live]
            covupdate.marginalize(self.bank, oldest, remaining[0] if remaining else oldest)
            self.bank.live = [s for s in self.bank.live if s != oldest]
            self.bank.anchor = remaining[0] if remaining else None
            self.free.append(oldest)
            self.frame_live.discard(frame)
            for track in list(self.slots):
                observations = self.slots[track]["observations"]
                if observations and observations[0][0] == frame:
                    self.slots[track]["observations"] = []
        if self.pending is not None:
            self.sync_augment()

    # track store

    def observation(self, slot, generation, frame, camera, x, y):
        if frame not in self.frame_live:
            self.counts["obs_not_live"] += 1
            return False
        entry = self.slots.setdefault(slot, dict(generation=None, observations=[]))
        if entry["generation"] != generation:
            entry["generation"] = generation
            entry["observations"] = []
        if len(entry["observations"]) < 16:
            entry["observations"].append((frame, camera, x, y))
        return True

    def batch(self, frame, entries, late=False):
        """Copies and clears the listed tracks; returns False when the batch is not processed."""
        tracks = []
        for slot, generation in entries[:96]:
            entry = self.slots.get(slot)
            if entry is None or not entry["observations"] or entry["generation"] != generation:
                self.counts["entries_dropped"] += 1
                continue
            tracks.append(list(entry["observations"]))
            entry["observations"] = []
        if frame in self.batch_seen:
            return False
        if self.processing is not None and self.pending is not None and frame == self.pending[0]:
            # the second buffer: processed once its frame is open
            self.batch_seen.add(frame)
            self.queued = (frame, tracks, late)
            return True
        if frame != self.open_frame or self.processing is not None:
            return False
        self.batch_seen.add(frame)
        self.processing = (frame, tracks, late)
        return True

    # per-track pipeline, update, injection, snapshot and close

    def complete(self):
        frame, tracks, late = self.processing
        self.processing = None
        updated = False
        a = self.a
        weight_word, dmin_word = self.parameters[frame]
        weight = fastfp.to_carrier(np.int64(weight_word))
        slot_of = {f: s for f, s in self.live}
        anchor = self.bank.anchor
        correction = None
        if tracks:
            count = len(tracks)
            valid = np.zeros((count, 16), dtype=bool)
            slot = np.zeros((count, 16), dtype=np.int64)
            camera = np.zeros((count, 16), dtype=np.int64)
            xy = np.zeros((count, 16, 2))
            for t, observations in enumerate(tracks):
                for n, (f, c, x, y) in enumerate(observations):
                    valid[t, n] = f in slot_of
                    slot[t, n] = slot_of.get(f, 0)
                    camera[t, n] = c
                    xy[t, n] = [self.signed(x), self.signed(y)]
            slot = np.where(valid, slot, slot[:, :1])
            camera = np.where(valid, camera, camera[:, :1])
            xy = np.where(valid[..., None], xy, xy[:, :1])
            r_wb, r_wc, p_wc = builder.camera_poses(a, self.k, self.clone_q, self.clone_p, self.camera_rotation,
                                                    self.camera_position)
            constants = triangulation.Constants(a, weight)
            feature, status = triangulation.triangulate(a, constants, r_wc[slot, camera], p_wc[slot, camera], xy,
                                                        valid)
            self.status = [int(code) for code in status]
            keep = status == 0
            if keep.any():
                weights, rows = builder.build_rows(a, feature, slot, valid, xy, r_wc[slot, camera],
                                                   p_wc[slot, camera], self.clone_p[slot], anchor, weight)
                delta, projected, rejected, _ = engine.project(a, weights[keep], rows[keep],
                                                               np.asarray(weights[keep]) != 0.0)
                assert not rejected.any(), "rank-deficient track in the scenario"
                factor = engine.fold_frame(a, delta, projected)
                d = fastfp.to_words(factor.d)
                rbar = fastfp.to_words(factor.rbar)
                self.rows = int(delta.size)
                correction, rejected = covupdate.update(self.bank, d, rbar, dmin_word)
                assert not rejected, "S not positive in the scenario"
                updated = True
        if correction is not None:
            self.inject(fastfp.to_carrier(correction))
            self.last_applied = frame
            self.frames_without_update = 0
            self.late = self.late or late
            self.counts["late"] += int(late)
        if updated:
            self.snapshot(frame)
            self.snapshots[-1].update(status=self.status, rows=self.rows)
        self.close_frame()

    @staticmethod
    def signed(field):
        value = field - (1 << 24) if field >> 23 else field
        return value / COORDINATE_SCALE

    def inject(self, correction):
        a = self.a
        for _, slot in self.live:
            base = IMU_SIZE + 6 * slot
            self.clone_q[slot], self.clone_p[slot] = imu.inject_pose(a, self.k, self.clone_q[slot],
                                                                     self.clone_p[slot],
                                                                     correction[base:base + 6])
        present = correction[:IMU_SIZE]
        if self.held is not None:
            present = imu.apply(a, self.held[0], present)
            frame, q, p = self.pending
            q, p = imu.inject_pose(a, self.k, q, p, np.concatenate([present[0:3], present[12:15]]))
            self.pending = (frame, q, p)
        present = imu.apply(a, self.pair[0], present)
        self.state = imu.inject(a, self.k, self.state, present)
        self.state.rotation = imu.rotation(a, self.k, self.state.q)
        self.injected = True

    def snapshot(self, frame):
        s = self.state
        values = [s.q, s.v, s.p, s.bg, s.ba]
        for slot in range(SLOTS):
            values += [self.clone_q[slot], self.clone_p[slot]]
        state = [int(w) for w in fastfp.to_words(np.concatenate(values))]
        live = sorted(slot for _, slot in self.live)
        self.snapshots.append(dict(frame=frame, state=state, covariance=[int(w) for w in self.bank.packed],
                                   live=live))


# Scenario and command script

class Script:
    def __init__(self, seed):
        self.random = np.random.default_rng(seed)
        self.model = CoreModel()
        self.motion = Motion()
        self.lines = []
        self.cases = []
        self.time = 0.0
        self.stamp = (0x0042 << 32) | 0xFFFF_0000
        self.number = 0
        self.frame = 0
        self.frame_times = {}
        self.rotation, self.position = trajectory.camera_rig()
        self.landmarks = self.place_landmarks()
        self.generation = {}

    def emit(self, *tokens):
        self.lines.append(" ".join(t if isinstance(t, str) else "%x" % int(t) for t in tokens))

    def case(self, name, stall):
        if self.cases:
            self.cases[-1]["counters"] = dict(self.model.counts)
        self.cases.append(dict(name=name, poses=[], frames=[], snapshots=[]))
        self.emit("case", len(self.cases) - 1, stall)

    def current(self):
        return self.cases[-1]

    def event(self, words, gap=0):
        for i, w in enumerate(words):
            self.emit("ev", gap if i == 0 else int(self.random.integers(0, 3)), w)

    def sample(self, gap=0):
        self.time += TICKS_PER_SAMPLE / 50e6
        self.stamp += TICKS_PER_SAMPLE
        r, _, _, acceleration, rate = self.motion.pose(self.time)
        force = r.T @ (acceleration - trajectory.GRAVITY)
        gyro = np.clip(np.round(rate / float(self.model.gyro_scale)), -32768, 32767).astype(int)
        accel = np.clip(np.round(force / float(self.model.accel_scale)), -32768, 32767).astype(int)
        words = self.model.sample(self.number, self.stamp, gyro, accel)
        if words is not None:
            self.current()["poses"].append(words)
        self.event(sample_record(self.number, self.stamp, gyro, accel), gap)
        self.number += 1

    def frame_event(self, after=20_000, mask=0xF, duplicates=0, dmin=UPDATE_DMIN):
        stamp = self.stamp + after
        self.frame = (self.frame + 1) & 0xFF
        self.frame_times[self.frame] = self.time + after / 50e6
        self.model.frame_event(self.frame, stamp, PIXEL_WEIGHT, dmin)
        self.event(frame_record(self.frame, stamp, dmin=dmin))
        strobes = [stamp + 150 * c if mask >> c & 1 else 0 for c in range(4)]
        self.current()["frames"].append(self.model.report(self.frame, mask, duplicates, strobes))
        self.event(report_record(self.frame, stamp + 1_000, mask, duplicates, strobes))
        # the sequencer learns the frame id from the event stream before any observation of it
        self.emit("wait", 200)
        return self.frame

    # observations from the landmarks

    def place_landmarks(self):
        points = []
        for camera in (0, 1):
            for _ in range(8):
                depth = self.random.uniform(1.5, 3.0)
                ray = np.array([self.random.uniform(-0.3, 0.3), self.random.uniform(-0.25, 0.25), 1.0])
                points.append(self.position[camera] + self.rotation[camera] @ (ray * depth))
        return np.array(points)

    def project(self, landmark, camera, frame):
        r_wb, p_wb, _, _, _ = self.motion.pose(self.frame_times[frame])
        r_wc = r_wb @ self.rotation[camera]
        p_wc = p_wb + r_wb @ self.position[camera]
        x = r_wc.T @ (self.landmarks[landmark] - p_wc)
        noise = self.random.normal(0.0, 0.0005, 2)
        return x[0] / x[2] + noise[0], x[1] / x[2] + noise[1]

    def observe(self, slot, landmark, frame, camera, new=False):
        if new or slot not in self.generation:
            self.generation[slot] = (self.generation.get(slot, 0) + 1) & 0x1F
        generation = self.generation[slot]
        u, v = self.project(landmark, camera, frame)
        x, y = fixed(u), fixed(v)
        self.model.observation(slot, generation, frame, camera, x, y)
        payload = [(slot << 16) | (generation << 8) | frame, (camera << 24) | x, y << 8]
        for w in message_words(1, payload):
            self.emit("tap", w)
        self.emit("obs", int(self.random.integers(0, 20)), slot, generation, frame, camera, x, y)

    def batch(self, frame, slots, late=False):
        """slots holds slot numbers, or (slot, generation) for an entry with a generation of its own."""
        entries = [slot if isinstance(slot, tuple) else (slot, self.generation.get(slot, 0)) for slot in slots]
        self.model.batch(frame, entries, late)
        payload = [(frame << 24) | (len(entries) << 16)] + [(s << 16) | (g << 8) for s, g in entries]
        for w in message_words(2, payload):
            self.emit("tap", w)
        beats = [(1, frame, len(entries), 0, 0, int(not entries), 0)]
        beats += [(0, frame, len(entries), s, g, int(i == len(entries) - 1), 0) for i, (s, g) in enumerate(entries)]
        for beat in beats:
            self.emit("bat", int(self.random.integers(0, 4)), *beat)

    def complete(self):
        """The update of the batch in progress: wait for its state snapshot, then let the passes end."""
        before = len(self.model.snapshots)
        self.model.complete()
        if len(self.model.snapshots) > before:
            self.current()["snapshots"].append(self.model.snapshots[-1])
            self.emit("waitsnap", sum(len(c["snapshots"]) for c in self.cases))
            self.emit("mark", 1)
        self.emit("wait", 40_000)

    def link(self, up):
        # the flag is sampled when a pose starts, so the last sample's pose must be out first
        self.model.link_up = up
        self.emit("wait", 2_000)
        self.emit("link", int(up))

    def reset(self, cycles):
        self.emit("reset", cycles)
        self.model.reset()

    def quiet(self):
        self.emit("quiet", 30_000)

    def write(self, out):
        self.cases[-1]["counters"] = dict(self.model.counts)
        (out / "commands.txt").write_text("\n".join(self.lines + ["end"]) + "\n")
        expected = [dict(name=c["name"], poses=c["poses"], frames=c["frames"], snapshots=c["snapshots"],
                         counters=c["counters"]) for c in self.cases]
        (out / "expected.json").write_text(json.dumps(expected))


STALLED = 30


def build(seed, stage):
    s = Script(seed)

    # (a) reset state, samples only: the first sample loads, every later one gives a pose
    s.case("samples_only", STALLED)
    for _ in range(6):
        s.sample()
    s.quiet()

    # (b) frame events without batches: clones added, the oldest marginalized once 16 are live
    s.case("frames_without_batches", STALLED)
    for i in range(18):
        s.sample()
        s.sample(gap=int(s.random.integers(0, 50)))
        s.frame_event(after=int(s.random.integers(2_000, 40_000)), mask=0xF if i % 5 else 0x7,
                      duplicates=1 if i % 7 == 3 else 0)
    s.sample()
    s.quiet()
    if stage < 2:
        return s

    # (c) observations over six frames and one batch of four tracks
    s.case("one_batch", STALLED)
    tracks = [(40 + t, (t % 2) * 8 + t // 2, t % 2) for t in range(4)]   # slot, landmark, camera
    lengths = [4, 5, 6, 5]
    frames = []
    for f in range(6):
        s.sample()
        if f == 5:
            s.emit("mark", 0)
        frames.append(s.frame_event())
        for t, (slot, landmark, camera) in enumerate(tracks):
            if f >= 6 - lengths[t]:
                s.observe(slot, landmark, frames[-1], camera, new=f == 6 - lengths[t])
            elif t == 0:
                # an older track in the slot, cleared by the new generation
                s.observe(slot, 5, frames[-1], 0, new=f == 0)
        if f == 3:
            # an observation of a marginalized frame is dropped
            s.observe(tracks[1][0], tracks[1][1], 1, tracks[1][2])
        if f >= 4:
            s.observe(45, 4, frames[-1], 0, new=f == 4)
        for _ in range(3):
            s.sample()
    s.emit("mark", 2)
    # an entry for an empty slot and one with a stale generation are dropped
    s.batch(frames[-1], [slot for slot, _, _ in tracks] + [(99, 3), (45, (s.generation[45] + 1) & 0x1F)])
    s.complete()
    for _ in range(3):
        s.sample()

    # link down: poses inertial-only until it is up again
    s.link(False)
    s.sample()
    s.sample()
    s.link(True)
    s.sample()
    s.quiet()
    if stage < 3:
        return s

    # (d) a batch whose update ends after the next frame event, a missing batch, a batch after its frame closed
    s.case("late_and_missing", STALLED)
    tracks = [(60 + t, (t % 2) * 8 + 4 + t // 2, t % 2) for t in range(4)]
    frames = []
    for f in range(5):
        s.sample()
        frames.append(s.frame_event())
        for t, (slot, landmark, camera) in enumerate(tracks):
            s.observe(slot, landmark, frames[-1], camera, new=f == 0)
        for _ in range(3):
            s.sample()
    s.batch(frames[-1], [slot for slot, _, _ in tracks])
    s.sample()
    s.frame_event(after=5_000)
    s.complete()
    s.sample()
    s.sample()
    missing = s.frame_event()
    s.sample()
    s.sample()
    s.frame_event()
    s.emit("wait", 2_000)
    s.batch(missing, [slot for slot, _, _ in tracks])
    s.sample()
    s.sample()

    # the next frame's batch arrives while this one is processed: it waits in the second buffer
    first = [(90 + t, (t % 2) * 8 + 3 + t // 2, t % 2) for t in range(4)]
    second = [(94 + t, (t % 2) * 8 + 5 + t // 2, t % 2) for t in range(4)]
    for f in range(4):
        s.sample()
        frame = s.frame_event()
        for t in range(4):
            s.observe(first[t][0], first[t][1], frame, first[t][2], new=f == 0)
            if f >= 1:
                s.observe(second[t][0], second[t][1], frame, second[t][2], new=f == 1)
        for _ in range(3):
            s.sample()
    s.batch(frame, [slot for slot, _, _ in first])
    s.sample()
    following = s.frame_event(after=5_000)
    for t in range(4):
        s.observe(second[t][0], second[t][1], following, second[t][2])
    s.batch(following, [slot for slot, _, _ in second])
    s.complete()
    s.complete()
    s.sample()
    s.sample()

    # a batch whose header comes LATE_CYCLES (900,000) after its frame event: processed, flagged late
    tracks = [(70 + t, (t % 2) * 8 + 6 + t // 2, t % 2) for t in range(4)]
    for f in range(3):
        late = s.frame_event()
        for t, (slot, landmark, camera) in enumerate(tracks):
            s.observe(slot, landmark, late, camera, new=f == 0)
        if f < 2:
            for _ in range(3):
                s.sample()
    s.emit("wait", 910_000)
    s.batch(late, [slot for slot, _, _ in tracks], late=True)
    s.complete()
    s.sample()
    s.sample()

    # UPDATE_DMIN above every pivot: the update pass finds no informed pivot, sends no correction
    # and still takes its snapshot
    for f in range(3):
        frame = s.frame_event(dmin=fp36.word(1e30) if f == 2 else UPDATE_DMIN)
        for t in range(4):
            s.observe(first[t][0], first[t][1], frame, first[t][2], new=f == 0)
        for _ in range(3):
            s.sample()
    s.batch(frame, [slot for slot, _, _ in first])
    s.complete()
    s.sample()
    s.quiet()

    # (e) core reset while a sample is being folded, then a fresh start from the reset state
    s.case("reset_and_restart", STALLED)
    s.sample()
    s.emit("wait", 3_000)
    s.reset(6)
    for i in range(4):
        s.sample(gap=0)
    s.frame_event()
    s.sample()
    s.frame_event()
    s.sample()

    # a second reset while an update is running, then samples and frames again
    tracks = [(80 + t, (t % 2) * 8 + 2 + t // 2, t % 2) for t in range(4)]
    for f in range(4):
        frame = s.frame_event()
        for t, (slot, landmark, camera) in enumerate(tracks):
            s.observe(slot, landmark, frame, camera, new=f == 0)
        for _ in range(3):
            s.sample()
    s.batch(frame, [slot for slot, _, _ in tracks])
    s.emit("wait", 20_000)
    s.reset(3)
    for _ in range(3):
        s.sample()
    s.frame_event()
    s.sample()
    s.sample()
    s.quiet()
    return s


# Checker

def read_run(path):
    runs, current = [], None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "case":
            current = dict(pose=[], frame=[], record=[], errors=[], marks={}, done=False, start=int(fields[2]))
            runs.append(current)
        elif current is None:
            continue
        elif fields[0] in ("pose", "frame", "record"):
            current[fields[0]].append((int(fields[1]), int(fields[2], 16)))
        elif fields[0] == "error":
            current["errors"].append(" ".join(fields[1:]))
        elif fields[0] == "counters":
            current["counters"] = int(fields[1], 16)
        elif fields[0] == "mark":
            current["marks"][int(fields[1])] = int(fields[2])
        elif fields[0] == "caseend":
            current["done"] = True
    return runs


def messages(words):
    out, current = [], None
    for w in words:
        if w >> 35 & 1:
            if current is not None:
                out.append(current)
            current = [w]
        elif current is not None:
            current.append(w)
        else:
            out.append([w])
        if w >> 34 & 1 and current is not None:
            out.append(current)
            current = None
    if current is not None:
        out.append(current)
    return out


def unpack_values(words):
    values = []
    for group in range(0, len(words) - len(words) % 9, 9):
        bits = 0
        for w in words[group:group + 9]:
            bits = (bits << 32) | (w & 0xFFFFFFFF)
        values += [(bits >> (36 * (7 - i))) & ((1 << 36) - 1) for i in range(8)]
    return values


def compare_messages(kind, expected, got):
    for n, want in enumerate(expected):
        if n >= len(got):
            return "%s %d of %d missing" % (kind, n, len(expected))
        for i, w in enumerate(want):
            g = got[n][i] if i < len(got[n]) else None
            if g != w:
                return "%s %d word %d: expected %09x got %s" % (kind, n, i, w, "none" if g is None else "%09x" % g)
        if len(got[n]) != len(want):
            return "%s %d: %d words, expected %d" % (kind, n, len(got[n]), len(want))
    if len(got) > len(expected):
        return "%s: %d more than expected, first %s" % (kind, len(got) - len(expected),
                                                       " ".join("%09x" % w for w in got[len(expected)][:3]))
    return None


def snapshot_values(records):
    """State and covariance values of the snapshots in the log records, in order."""
    snaps = []
    for r in records:
        kind = r[0] >> 24 & 0xFF
        if kind == 0x05:
            snaps.append(dict(frame=r[2] >> 24 & 0xFF, state=unpack_values(r[3:]), covariance=[], chunks=[]))
        elif kind == 0x06 and snaps:
            snaps[-1]["chunks"].append(r[2] >> 16 & 0xFF)
            snaps[-1]["covariance"] += unpack_values(r[3:])
    return snaps


def check_case(case, run):
    problems = []
    poses = [m for m in messages([w for _, w in run["pose"]])]
    problem = compare_messages("pose", case["poses"], poses)
    if problem:
        problems.append(problem)
    problem = compare_messages("frame announcement", case["frames"], messages([w for _, w in run["frame"]]))
    if problem:
        problems.append(problem)
    records = messages([w for _, w in run["record"]])

    # the log carries every pose and announcement that left the core, payload for payload
    for name, kind, sent in (("pose", 0x04, poses), ("announcement", 0x02, messages([w for _, w in run["frame"]]))):
        logged = [r[2:] for r in records if r[0] >> 24 & 0xFF == kind]
        payloads = [m[1:] for m in sent]
        if logged != payloads:
            n = next((i for i, (a, b) in enumerate(zip(logged, payloads)) if a != b), min(len(logged), len(payloads)))
            problems.append("log %s record %d differs from the message sent (%d logged, %d sent)"
                            % (name, n, len(logged), len(payloads)))

    snaps = snapshot_values(records)
    if len(snaps) != len(case["snapshots"]):
        problems.append("%d snapshots in the log, expected %d" % (len(snaps), len(case["snapshots"])))
    for n, (want, got) in enumerate(zip(case["snapshots"], snaps)):
        if got["frame"] != want["frame"]:
            problems.append("snapshot %d: frame %d, expected %d" % (n, got["frame"], want["frame"]))
        if got["chunks"] != list(range(28)):
            problems.append("snapshot %d: chunk indices %s" % (n, got["chunks"][:30]))
        for name in ("state", "covariance"):
            w, g = want[name], got[name]
            for i, value in enumerate(w):
                # every word of a slot without a live clone must read zero
                if name == "state" and i >= 16 and (i - 16) // 7 not in want["live"]:
                    value = 0
                if i >= len(g) or g[i] != value:
                    problems.append("snapshot %d %s value %d: expected %09x got %s"
                                    % (n, name, i, value, "%09x" % g[i] if i < len(g) else "none"))
                    break
            if len(g) != len(w):
                problems.append("snapshot %d: %d %s values, expected %d" % (n, len(g), name, len(w)))
    if "counters" not in run:
        problems.append("no counter values")
    else:
        names = ("obs_not_live", "missed", "late", "tracks_rejected", "updates_rejected", "entries_dropped")
        for i, name in enumerate(names):
            value = gray_decode(run["counters"] >> (16 * i) & 0xFFFF)
            if value != case["counters"][name]:
                problems.append("counter %s: expected %d got %d" % (name, case["counters"][name], value))
    problems += run["errors"]
    return problems


def gray_decode(gray):
    value = gray
    shift = 1
    while shift < 16:
        value ^= value >> shift
        shift <<= 1
    return value


def check(out):
    cases = json.load(open(out / "expected.json"))
    try:
        runs = read_run(out / "outputs.txt")
    except OSError as error:
        print("no simulation output: %s" % error)
        runs = []
    passed = failed = 0
    for index, case in enumerate(cases):
        if index >= len(runs) or not runs[index]["done"]:
            print("FAIL %s: did not finish" % case["name"])
            failed += 1
            continue
        run = runs[index]
        problems = check_case(case, run)
        detail = "%d poses, %d announcements, %d snapshots" % (len(case["poses"]), len(case["frames"]),
                                                             len(case["snapshots"]))
        for snap in case["snapshots"]:
            detail += ", frame %d: track status %s, %d rows" % (snap["frame"], snap["status"], snap["rows"])
        if 0 in run["marks"] and 1 in run["marks"]:
            detail += ", frame event to state snapshot %d cycles" % (run["marks"][1] - run["marks"][0])
        if 2 in run["marks"] and 1 in run["marks"]:
            detail += ", batch to state snapshot %d cycles" % (run["marks"][1] - run["marks"][2])
        if problems:
            failed += 1
            print("FAIL %s (%s)" % (case["name"], detail))
            for line in problems[:6]:
                print("  " + line)
        else:
            passed += 1
            print("PASS %s (%s)" % (case["name"], detail))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("generate", "check"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stage", type=int, default=9, help="cases up to this one (1 = samples and frames)")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    if args.mode == "generate":
        out.mkdir(parents=True, exist_ok=True)
        script = build(args.seed, args.stage)
        script.write(out)
        print("+cases=%d" % len(script.cases))
        return 0
    return check(out)


if __name__ == "__main__":
    sys.exit(main())
