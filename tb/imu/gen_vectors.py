"""Command script and expected words of the imu_prop testbench, from model.imu."""

import argparse
import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fastfp, fp36, imu  # noqa: E402

IMU_SIZE = imu.IMU_SIZE
TICKS_PER_SAMPLE = 50_000
QUEUED = 0x8000
MICROCODE = ROOT / "rtl" / "imu" / "imu_microcode.vh"


def rom_options():
    """Scale and noise words that the microcode generator put into the constant table."""
    found = re.findall(r"36'h([0-9a-fA-F]+); // (\w+)", MICROCODE.read_text())
    table = {name: int(value, 16) for value, name in found}
    names = ["GYRO_SCALE", "ACCEL_SCALE", "N_GYRO", "N_GYRO_WALK", "N_ACCEL", "N_ACCEL_WALK"]
    missing = [name for name in names if name not in table]
    if missing:
        raise SystemExit("constant table of %s lacks %s" % (MICROCODE, ", ".join(missing)))
    return [table[name] for name in names]


class UnitModel:
    """Request-level behaviour of imu_prop on top of model.imu."""

    def __init__(self):
        self.a = fastfp.Words()
        gyro_scale, accel_scale, *noise = rom_options()
        self.gyro_scale, self.accel_scale = np.int64(gyro_scale), np.int64(accel_scale)
        density = np.repeat(fp36.to_float(np.array(noise, dtype=np.int64)), 3)
        self.k = imu.Constants(self.a, np.concatenate([density, np.zeros(3)]))
        self.clones = {}
        self.reset()

    def reset(self):
        self.ready = False
        self.state = None
        self.last = None
        self.held = None
        self.pending = None
        self.flags = dict(injected=False, late=False)

    def init(self, words):
        w = np.array(words, dtype=np.int64)
        self.state = imu.MeanState(w[0:4], w[4:7], w[7:10], w[10:13], w[13:16])
        self.state.rotation = imu.rotation(self.a, self.k, self.state.q)
        self.ready = True
        self.last = None
        self.pair = (np.where(np.eye(IMU_SIZE, dtype=bool), fp36.ONE, 0).astype(np.int64),
                     np.zeros((IMU_SIZE, IMU_SIZE), dtype=np.int64))
        self.held = None
        self.pending = None
        self.a.sat = False
        self.flags = dict(injected=False, late=False)

    def ticks(self, n):
        assert 0 < n < 1 << 28
        return imu.interval(self.a, self.k, n)

    def words_of(self, gyro, accel):
        c = lambda counts: self.a.const(np.asarray(counts, dtype=np.float64))
        return self.a.mul(c(gyro), self.gyro_scale), self.a.mul(c(accel), self.accel_scale)

    def sample(self, stamp, gyro, accel):
        """Returns the pose payload values, or None when no pose is sent."""
        if not self.ready:
            return None
        gyro1, accel1 = self.words_of(gyro, accel)
        if self.last is None:
            self.last = (stamp, gyro1, accel1)
            self.run_start = stamp
            return None
        stamp0, gyro0, accel0 = self.last
        state, aux = imu.propagate_mean(self.a, self.k, self.state, gyro0, accel0, gyro1, accel1,
                                        self.ticks(stamp - stamp0))
        phi, q_diagonal = imu.transition(self.a, self.k, aux, self.ticks(stamp - self.run_start))
        self.pair = imu.fold_pair(self.a, self.pair, phi, q_diagonal)
        self.state = state
        self.last = (stamp, gyro1, accel1)
        self.run_start = stamp
        return state

    def frame(self, stamp):
        """Frame event: pending clone and held pair. Returns False when it is dropped."""
        if not self.ready or self.last is None:
            return False
        assert self.held is None and self.pending is None
        stamp0, gyro0, accel0 = self.last
        clone, aux = imu.propagate_mean(self.a, self.k, self.state, gyro0, accel0, gyro0, accel0,
                                        self.ticks(stamp - stamp0))
        self.pending = (clone.q, clone.p)
        phi, q_diagonal = imu.transition(self.a, self.k, aux, self.ticks(stamp - self.run_start))
        self.held = imu.fold_pair(self.a, self.pair, phi, q_diagonal)
        self.pair = (np.where(np.eye(IMU_SIZE, dtype=bool), fp36.ONE, 0).astype(np.int64),
                     np.zeros((IMU_SIZE, IMU_SIZE), dtype=np.int64))
        self.run_start = stamp
        return True

    def release(self):
        self.held = None

    def augment(self, slot):
        self.clones[slot] = self.pending
        self.pending = None

    def correct(self, dx, live):
        dx = np.asarray(dx, dtype=np.int64)
        for slot in live:
            q, p = self.clones[slot]
            base = IMU_SIZE + 6 * slot
            self.clones[slot] = imu.inject_pose(self.a, self.k, q, p, dx[base:base + 6])
        present = dx[:IMU_SIZE]
        if self.held is not None:
            present = imu.apply(self.a, self.held[0], present)
            q, p = self.pending
            self.pending = imu.inject_pose(self.a, self.k, q, p, np.concatenate([present[0:3], present[12:15]]))
        present = imu.apply(self.a, self.pair[0], present)
        self.state = imu.inject(self.a, self.k, self.state, present)
        self.state.rotation = imu.rotation(self.a, self.k, self.state.q)
        self.flags["injected"] = True

    def pose_words(self, state, stamp, number, inertial, last_frame):
        # no case drives a saturation, so flag bit 1 stays clear
        assert not self.a.sat
        flags = int(inertial) | (int(self.flags["injected"]) << 2) | (int(self.flags["late"]) << 3)
        self.flags = dict(injected=False, late=False)
        payload = stamp.to_bytes(6, "big") + (number & 0xFFFF).to_bytes(2, "big") + flags.to_bytes(2, "big")
        payload += bytes([last_frame & 0xFF, 0])
        for word in list(state.p) + list(state.q) + list(state.v):
            payload += int(word).to_bytes(5, "big")
        assert len(payload) == 62
        payload += bytes(2)
        words = [(1 << 35) | (0x81 << 24) | 62]
        for i in range(16):
            words.append(int.from_bytes(payload[4 * i:4 * i + 4], "big") | ((i == 15) << 34))
        return words


# Records

def sample_record(number, stamp, gyro, accel, temperature=0x1234):
    u = lambda x: int(x) & 0xFFFF
    return [(1 << 35) | (1 << 32) | ((stamp >> 32) & 0xFFFF) << 16 | (number & 0xFFFF),
            stamp & 0xFFFFFFFF,
            (temperature << 16) | u(gyro[0]),
            (u(gyro[1]) << 16) | u(gyro[2]),
            (u(accel[0]) << 16) | u(accel[1]),
            u(accel[2]) << 16]


def frame_record(frame_id, stamp, pixel_weight=0x3F8000000 + 12345, dmin=0x300000000):
    return [(1 << 35) | (2 << 32) | ((stamp >> 32) & 0xFFFF) << 16 | (frame_id & 0xFF) << 8,
            stamp & 0xFFFFFFFF, pixel_weight >> 32, pixel_weight & 0xFFFFFFFF, dmin >> 32, dmin & 0xFFFFFFFF]


def report_record(frame_id, stamp, strobes):
    words = [(1 << 35) | (3 << 32) | ((stamp >> 32) & 0xFFFF) << 16 | (frame_id & 0xFF) << 8 | 0xF0,
             stamp & 0xFFFFFFFF]
    for t in strobes:
        words += [(t >> 32) & 0xFFFF, t & 0xFFFFFFFF]
    return words


# Motion

class Motion:
    """Smooth rates and specific forces, as IMU counts, from a short synthetic motion."""

    def __init__(self, model, seed):
        self.random = np.random.default_rng(seed)
        self.phase = self.random.uniform(0, 2 * np.pi, 6)
        self.gyro_scale = float(fp36.to_float(model.gyro_scale))
        self.accel_scale = float(fp36.to_float(model.accel_scale))
        self.rotation = np.eye(3)
        self.time = 0.0

    def counts(self, seconds):
        t = self.time = self.time + seconds
        rate = np.array([0.6 * np.sin(2.1 * t + self.phase[0]), 0.4 * np.cos(1.3 * t + self.phase[1]),
                         0.9 * np.sin(0.7 * t + self.phase[2])])
        world = np.array([1.5 * np.sin(3.0 * t + self.phase[3]), 0.8 * np.cos(2.2 * t + self.phase[4]),
                          0.5 * np.sin(1.7 * t + self.phase[5])])
        angle = rate * seconds
        theta = np.linalg.norm(angle)
        skew = np.array([[0, -angle[2], angle[1]], [angle[2], 0, -angle[0]], [-angle[1], angle[0], 0]])
        step = np.eye(3) + skew * (np.sin(theta) / theta if theta else 1.0) + \
            skew @ skew * ((1 - np.cos(theta)) / theta ** 2 if theta else 0.5)
        self.rotation = self.rotation @ step
        force = self.rotation.T @ (world - np.array([0.0, 0.0, -9.81]))
        gyro = np.clip(np.round(rate / self.gyro_scale), -32768, 32767).astype(int)
        accel = np.clip(np.round(force / self.accel_scale), -32768, 32767).astype(int)
        return gyro, accel


# Script

class Script:
    def __init__(self, seed):
        self.lines = []
        self.model = UnitModel()
        self.motion = Motion(self.model, seed)
        self.random = np.random.default_rng(seed + 1)
        self.stamp = (0x1234 << 32) + 0xFFF0_0000
        self.number = 0
        self.tag = 0
        self.frame_id = 0
        self.inertial = 0
        self.last_frame = 0

    def emit(self, *tokens):
        self.lines.append(" ".join(t if isinstance(t, str) else "%x" % t for t in tokens))

    def case(self, name, stalls):
        self.emit("case", name)
        self.emit("stall", *stalls)

    def end(self):
        self.emit("idle")
        self.emit("end")

    def init(self, now=False):
        r = self.random
        q = r.normal(size=4)
        q /= np.linalg.norm(q)
        values = np.concatenate([q, r.normal(0, 0.3, 3), r.normal(0, 2.0, 3), r.normal(0, 2e-3, 3),
                                 r.normal(0, 3e-2, 3)])
        words = [int(w) for w in fp36.from_float(values)[0]]
        self.model.init(words)
        self.emit("initnow" if now else "init", *words)

    def flags(self, inertial, last_frame):
        self.inertial, self.last_frame = inertial, last_frame
        self.emit("flags", inertial, last_frame)

    def late(self):
        self.model.flags["late"] = True
        self.emit("late")

    def sample(self, ticks=TICKS_PER_SAMPLE, now=False, expect=True, settle=True, queued=False, behind=False):
        jitter = int(self.random.integers(-40, 41))
        self.stamp += ticks + jitter
        gyro, accel = self.motion.counts((ticks + jitter) / 50e6)
        record = sample_record(self.number, self.stamp, gyro, accel)
        state = self.model.sample(self.stamp, gyro, accel) if expect else None
        self.tag += 1
        # A queued sample waits behind work that a 1 kHz stream would have
        # let finish, so the testbench does not judge its latency.
        tag = self.tag | (QUEUED if queued else 0)
        if state is not None:
            self.emit("pose", tag, *self.model.pose_words(state, self.stamp, self.number, self.inertial,
                                                               self.last_frame))
        self.emit("eventnow" if now else "eventbehind" if behind else "event", tag, len(record), *record)
        self.number += 1
        # At 1 kHz the unit is idle again long before the next sample, so a
        # sample is queued only when it is, unless a case says otherwise.
        if settle:
            self.emit("idle")
        return state

    def frame(self, after=13_000):
        stamp = self.stamp + after
        self.frame_id = (self.frame_id + 1) & 0xFF
        taken = self.model.frame(stamp)
        self.emit("event", 0, 6, *frame_record(self.frame_id, stamp))
        return taken

    def report(self, stamp=None):
        strobes = [self.stamp + 100 * c for c in range(4)]
        record = report_record(self.frame_id, self.stamp + 100_000 if stamp is None else stamp, strobes)
        self.emit("event", 0, len(record), *record)

    def stray(self):
        self.emit("event", 0, 2, 0x0DEADBEEF, 0x012345678)

    def check_held(self):
        phi, q = self.model.held
        self.emit("held", *[int(w) for w in np.concatenate([np.ravel(phi), np.ravel(q)])])

    def check_pose(self, base, pose):
        q, p = pose
        self.emit("clone", base, *[int(w) for w in list(q) + list(p)])

    def check_state(self):
        self.check_pose(128, (self.model.state.q, self.model.state.p))

    def check_pending(self):
        self.check_pose(136, self.model.pending)

    def check_slot(self, slot):
        self.check_pose(8 * slot, self.model.clones[slot])

    def release(self):
        self.model.release()
        self.emit("release")

    def augment(self, slot):
        self.model.augment(slot)
        self.emit("augment", slot)

    def correction(self, live, held_reads=False, sample_after=None):
        r = self.random
        scale = np.array([1e-3] * 3 + [1e-5] * 3 + [1e-2] * 3 + [1e-3] * 3 + [1e-2] * 3)
        dx = np.concatenate([r.normal(0, scale), r.normal(0, 1e-3, 96)])
        words = [int(w) for w in fp36.from_float(dx)[0]]
        mask = sum(1 << s for s in live)
        if held_reads:
            self.emit("heldreads", 1)
        self.emit("dx", mask, *words)

        # A sample that comes in while the clone words are read is served
        # between clone slots, which equals the sample before the correction.
        if sample_after is not None:
            self.emit("wait", sample_after)
            self.sample(settle=False)
        self.model.correct(words, live)
        self.emit("dxwait")
        if held_reads:
            self.emit("idle")
            self.emit("heldreads", 0)

    def write(self, path):
        path.write_text("\n".join(self.lines) + "\n")


CLEAN = (0, 0, 0, 0, 0, 0)
STALLS = (30, 30, 30, 30, 30, 30)
HEAVY = (60, 60, 60, 60, 60, 60)


def build(seed):
    s = Script(seed)

    # smooth motion, clean streams
    s.case("samples_clean", CLEAN)
    s.init()
    s.flags(1, 0)
    for _ in range(10):
        s.sample()
        s.emit("idle")
    s.check_state()
    s.end()

    # smooth motion with stalls on every stream, records back to back
    s.case("samples_stalled", STALLS)
    s.flags(0, 0x5A)
    for i in range(10):
        s.sample(ticks=2 * TICKS_PER_SAMPLE if i == 7 else TICKS_PER_SAMPLE)
        s.emit("idle")
        if i == 4:
            s.late()
    s.check_state()
    s.end()

    # frame events between samples, frame reports and stray words dropped
    s.case("frame_events", STALLS)
    for frame in range(3):
        for _ in range(3):
            s.sample()
        s.stray()
        s.frame(after=7_000 + 5_000 * frame)
        s.emit("idle")
        s.check_held()
        s.check_pending()
        s.check_state()
        s.report()
        s.release()
        s.augment(frame)
        s.check_slot(frame)
        s.emit("idle")
    s.sample()
    s.end()

    # frame event and its pair fold, with a sample arriving behind it
    for delay in (60, 1_200, 6_000):
        s.case("sample_during_frame_%d" % delay, STALLS if delay > 60 else CLEAN)
        s.sample()
        s.emit("idle")
        s.frame(after=11_000)
        s.emit("wait", delay)
        s.sample(settle=False)
        s.emit("idle")
        s.check_held()
        s.check_pending()
        s.release()
        s.augment(3 + delay % 7)
        s.check_slot(3 + delay % 7)
        s.sample()
        s.emit("idle")
        s.check_state()
        s.end()

    # correction without the held pair: Φ_run only
    s.case("correction_run_only", STALLS)
    s.sample()
    s.emit("idle")
    s.correction(live=[0, 2, 4])
    s.emit("idle")
    for slot in (0, 1, 2, 4):
        s.check_slot(slot)
    s.check_state()
    s.sample()
    s.sample()
    s.emit("idle")
    s.end()

    # correction with the held pair pending: Φ_held then Φ_run, pending clone corrected
    s.case("correction_held_pending", STALLS)
    s.sample()
    s.emit("idle")
    s.frame(after=9_000)
    s.emit("idle")
    s.check_held()
    s.correction(live=[1, 2, 4, 7], held_reads=True)
    s.emit("idle")
    for slot in (1, 2, 4, 7, 0):
        s.check_slot(slot)
    s.check_pending()
    s.check_state()
    s.release()
    s.augment(6)
    s.check_slot(6)
    for _ in range(3):
        s.sample()
    s.emit("idle")
    s.frame(after=4_000)
    s.emit("idle")
    s.check_held()
    s.check_pending()
    s.release()
    s.augment(7)
    s.end()

    # sample queued right behind the last correction word
    s.case("sample_after_correction", STALLS)
    s.sample()
    s.emit("idle")
    s.correction(live=[6, 7])
    s.sample(settle=False)
    s.emit("idle")
    s.check_slot(6)
    s.check_slot(7)
    s.check_state()
    s.end()

    # sample queued with a correction, or while the clone words come in
    for name, delay in (("sample_with_correction", None), ("sample_during_correction_40", 40),
                        ("sample_during_correction_100", 100), ("sample_during_correction_300", 300)):
        s.case(name, STALLS)
        if delay is None:
            s.sample(settle=False)
            s.correction(live=[0, 6, 7])
        else:
            s.correction(live=[0, 6, 7], sample_after=delay)
        s.emit("idle")
        for slot in (0, 6, 7):
            s.check_slot(slot)
        s.check_state()
        s.sample()
        s.end()

    # heavy stalls over samples, a frame and a correction
    s.case("heavy_stalls", HEAVY)
    for _ in range(4):
        s.sample()
    s.frame(after=20_000)
    s.emit("idle")
    s.check_held()
    s.check_pending()
    s.release()
    s.augment(8)
    s.sample()
    s.emit("idle")
    s.correction(live=[6, 8])
    s.emit("idle")
    s.sample()
    s.check_slot(8)
    s.check_state()
    s.end()

    # records queued back to back, a frame event among them
    s.case("queued_records", STALLS)
    for _ in range(3):
        s.sample(settle=False, queued=True)
    s.frame(after=3_000)
    s.report()
    s.stray()
    s.sample(settle=False, queued=True)
    s.sample(settle=False, queued=True)
    s.emit("idle")
    s.check_held()
    s.check_pending()
    s.release()
    s.augment(9)
    s.check_slot(9)
    s.check_state()
    s.end()

    # core reset in the middle of a sample's fold, record in the first cycle after it
    s.case("reset_then_record", STALLS)
    s.sample(settle=False)
    s.emit("wait", 2_000)
    s.emit("reset", 4)
    s.model.reset()
    s.sample(now=True, expect=False)
    s.emit("idle")
    s.emit("quiet")
    s.init()
    s.frame()
    for _ in range(4):
        s.sample()
    s.emit("quiet")
    s.check_state()
    s.end()

    # core reset in the middle of a sample's fold, init in the first cycle after it
    s.case("reset_then_init", STALLS)
    s.sample(settle=False)
    s.emit("wait", 5_000)
    s.emit("reset", 9)
    s.model.reset()
    s.init(now=True)
    for _ in range(3):
        s.sample()
    s.emit("idle")
    s.frame()
    s.emit("idle")
    s.check_held()
    s.check_pending()
    s.release()
    s.augment(0)
    s.sample()
    s.emit("idle")
    s.check_state()
    s.end()

    # frame report at the close of a 50 us strobe window, while the frame
    # event's engine jobs run, and a sample right behind it or 20 us later
    for delay, slot in ((0, 10), (1_800, 11)):
        s.case("sample_behind_frame_report_%d" % delay, CLEAN)
        s.sample()
        s.emit("idle")
        stamp = s.stamp + 11_000
        s.frame(after=11_000)
        s.emit("wait", 4_500)
        s.report(stamp=stamp + 2_500)
        s.emit("wait", delay)
        s.sample(settle=False, behind=True)
        s.emit("idle")
        s.check_held()
        s.check_pending()
        s.release()
        s.augment(slot)
        s.check_slot(slot)
        s.sample()
        s.emit("idle")
        s.check_state()
        s.end()

    s.emit("done")
    return s


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    script = build(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    script.write(out / "commands.txt")
    print("+commands=%s" % (out / "commands.txt"))


if __name__ == "__main__":
    main()
