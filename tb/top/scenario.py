"""Motion stimulus of tb_top, and the check of its recorded run against the bit-exact core model."""

import argparse
import copy
import importlib.util
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fp36, trajectory  # noqa: E402

spec = importlib.util.spec_from_file_location("core_vectors", ROOT / "tb" / "core" / "gen_vectors.py")
core_vectors = importlib.util.module_from_spec(spec)
spec.loader.exec_module(core_vectors)

TICK_NS = 20.0
CORE_NS = 1000.0 / 90.0
LATE_LIMIT_CYCLES = 27_000
PIXEL_WEIGHT = 1e10
REST_TEMPERATURE = 0x0BB8

# Constant body rate and world acceleration from rest at the motion start.
# The rotation moves the cameras on their lever arms, which gives the
# triangulation its baseline within a few frames.
BODY_RATE = np.array([0.3, 1.5, -0.8])
ACCELERATION = np.array([6.0, -4.0, 2.0])

# Tracks: slots, generation, first landmark, cameras, motion frames observed,
# whether the host corrupts their CRC, and the batch (motion frame, delay
# after the strobe in frame periods or ns or the scaled gap behind the batch
# before, corrupted, entries as (slot, generation))
TRACKS = [
    dict(slots=[40, 41, 42, 43], generation=1, landmark=0, frames=[0, 1, 2]),
    dict(slots=[50, 51, 52, 53], generation=1, landmark=4, frames=[4, 5, 6]),
    dict(slots=[50, 51, 52], generation=2, landmark=8, frames=[7, 8, 9]),
    dict(slots=[60, 61, 62, 63], generation=1, landmark=11, frames=[10, 11, 12]),
    dict(slots=[80, 81, 82, 83], generation=1, landmark=4, frames=[14, 15, 17]),
    dict(slots=[90, 91], generation=1, landmark=6, frames=[17, 18, 19, 20]),
    dict(slots=[94, 95], generation=1, landmark=12, frames=[18, 19, 20]),
    dict(slots=[17], generation=1, landmark=2, frames=[2]),
] + [
    dict(slots=[17], generation=1 + n, landmark=2, frames=[2 + n], corrupt=True) for n in range(1, 16)
] + [
    dict(slots=[17], generation=17, landmark=9, frames=[18, 19, 20, 21, 22, 23, 24]),
    dict(slots=[20, 21, 22], generation=1, landmark=0, frames=[19, 20, 21]),
    dict(slots=[30, 31], generation=1, landmark=14, frames=[20, 21, 22]),
    dict(slots=[20, 21, 22], generation=2, landmark=3, frames=[22, 23, 24]),
]

# Timing of the review cases, scaled with the frame period as the late
# limit is (33.3 ms to 1 ms): the batch of motion frame 21 at strobe + 29 ms,
# the strobe of frame 22 right behind it, and the batch of frame 22 0.5 ms
# (15 us) after the batch of frame 21.
LATE_FRAMES = 29.0 / 33.3
BATCH_GAP_NS = 500_000 / 33.3
EARLY_FRAME = 22
EARLY_STROBE_NS = 4_000
EARLY_OBSERVATION_NS = 4_000
BATCHES = [
    dict(frame=2, delay_ns=250_000, corrupt=False, entries=[(40, 1), (41, 1), (42, 1), (43, 1)]),
    dict(frame=6, delay_ns=250_000, corrupt=True, entries=[(50, 1), (51, 1), (52, 1), (53, 1)]),
    dict(frame=9, delay_ns=250_000, corrupt=False, entries=[(50, 2), (51, 2), (52, 2), (53, 2)]),
    dict(frame=12, delay_frames=0.8, corrupt=False, entries=[(60, 1), (61, 1), (62, 1), (63, 1)]),
    dict(frame=17, delay_frames=0.8, corrupt=False, entries=[(80, 1), (81, 1), (82, 1), (83, 1)]),
    dict(frame=20, delay_ns=250_000, corrupt=False, entries=[(90, 1), (91, 1), (94, 1), (95, 1)]),
    dict(frame=21, delay_frames=LATE_FRAMES, corrupt=False, entries=[(20, 1), (21, 1), (22, 1)]),
    dict(frame=22, delay_gap=True, corrupt=False, entries=[(30, 1), (31, 1)]),
    dict(frame=24, delay_ns=250_000, corrupt=False, entries=[(20, 2), (21, 2), (22, 2), (17, 17)]),
]
MOTION_FRAMES = 27
STROBE_AFTER_DRDY = {1, 2}      # motion frames whose strobes come 1 us after a data-ready edge
DEFAULT_OFFSET_NS = 124_000
# later strobes in idle times of the IMU unit, so that the frame before is open
LATE_OFFSET_NS = {23: 400_000, 24: 650_000, 26: 650_000}


def rotation(angle_vector):
    angle = np.linalg.norm(angle_vector)
    if angle == 0.0:
        return np.eye(3)
    k = angle_vector / angle
    cross = np.array([[0, -k[2], k[1]], [k[2], 0, -k[0]], [-k[1], k[0], 0]])
    return np.eye(3) + np.sin(angle) * cross + (1 - np.cos(angle)) * cross @ cross


def body_pose(tau):
    """Rotation body to world and position at tau seconds after the motion start."""
    return rotation(BODY_RATE * tau), 0.5 * ACCELERATION * tau * tau


def scales():
    gyro_scale, accel_scale = core_vectors.rom_options()[:2]
    return fp36.to_float(np.int64(gyro_scale)), fp36.to_float(np.int64(accel_scale))


def imu_word(temperature, gyro, accel):
    word = temperature & 0xFFFF
    for count in list(gyro) + list(accel):
        word = (word << 16) | (int(count) & 0xFFFF)
    return word


def generate(out, seed, drdy_ns, frame_ns):
    rng = np.random.default_rng(seed)
    gyro_scale, accel_scale = scales()
    out.mkdir(parents=True, exist_ok=True)

    # IMU counts, one entry a data-ready period from the motion start, then the rest entry
    steps = int(MOTION_FRAMES * frame_ns / drdy_ns) + 40
    gyro = np.clip(np.round(BODY_RATE / gyro_scale), -32768, 32767)
    words = []
    for m in range(steps):
        r, _ = body_pose(m * drdy_ns * 1e-9)
        force = r.T @ (ACCELERATION - trajectory.GRAVITY)
        accel = np.clip(np.round(force / accel_scale), -32768, 32767)
        words.append(imu_word(REST_TEMPERATURE + m % 32, gyro, accel))
    rest = np.round(-trajectory.GRAVITY / accel_scale)
    words.append(imu_word(REST_TEMPERATURE, [0, 0, 0], rest))
    (out / "imu.hex").write_text("".join("%028x\n" % w for w in words))

    # the strobe of the early frame comes 4 us after the late batch of the
    # frame before, and its observations 4 us after its strobe
    late_batch_ns = DEFAULT_OFFSET_NS + LATE_FRAMES * frame_ns
    offsets = [0 if j in STROBE_AFTER_DRDY else LATE_OFFSET_NS.get(j, DEFAULT_OFFSET_NS)
               for j in range(MOTION_FRAMES)]
    offsets[EARLY_FRAME] = int(round(late_batch_ns - frame_ns + EARLY_STROBE_NS))
    (out / "offsets.hex").write_text("".join("%08x\n" % (o & 0xFFFFFFFF) for o in offsets))
    early = [EARLY_OBSERVATION_NS if j == EARLY_FRAME else 0 for j in range(MOTION_FRAMES)]
    (out / "early.hex").write_text("".join("%08x\n" % o for o in early))

    # landmarks 1.5 to 3 m in front of cameras 0 and 1 at the motion start
    rig_rotation, rig_position = trajectory.camera_rig()
    landmarks = []
    for index in range(16):
        camera = index % 2
        depth = rng.uniform(1.5, 3.0)
        ray = np.array([rng.uniform(-0.3, 0.3), rng.uniform(-0.25, 0.25), 1.0])
        landmarks.append(rig_position[camera] + rig_rotation[camera] @ (ray * depth))

    observations = []
    for track in TRACKS:
        for n, slot in enumerate(track["slots"]):
            camera = n % 2
            landmark = landmarks[(track["landmark"] + n) % 16]
            if (track["landmark"] + n) % 2 != camera:
                landmark = landmarks[(track["landmark"] + n + 1) % 16]
            for j in track["frames"]:
                tau = (j * frame_ns + offsets[j] + 1000.0) * 1e-9
                r_wb, p_wb = body_pose(tau)
                r_wc = r_wb @ rig_rotation[camera]
                p_wc = p_wb + r_wb @ rig_position[camera]
                x = r_wc.T @ (landmark - p_wc)
                u, v = core_vectors.fixed(x[0] / x[2]), core_vectors.fixed(x[1] / x[2])
                observations.append((int(track.get("corrupt", False)) << 87)
                                    | (slot << 72) | (track["generation"] << 64) | (j << 56) | (camera << 48)
                                    | (u << 24) | v)
    (out / "observations.hex").write_text("".join("%022x\n" % w for w in observations))

    batch_words = []
    for batch in BATCHES:
        if batch.get("delay_gap"):
            delay = int(round(BATCH_GAP_NS - EARLY_STROBE_NS))
        else:
            delay = int(round(batch.get("delay_ns", batch.get("delay_frames", 0) * frame_ns)))
        batch_words.append((batch["frame"] << 24) | (int(batch["corrupt"]) << 16) | len(batch["entries"]))
        batch_words.append(delay)
        batch_words += [(slot << 16) | (generation << 8) for slot, generation in batch["entries"]]
    (out / "batches.hex").write_text("".join("%08x\n" % w for w in batch_words))

    sizes = [steps, MOTION_FRAMES, len(observations), len(batch_words), fp36.word(PIXEL_WEIGHT)]
    (out / "sizes.hex").write_text("".join("%09x\n" % s for s in sizes))


# Recorded run

class Run:
    def __init__(self, path):
        self.drdy = {}          # sample number: (time, data)
        self.groups = {}        # group: (duplicates, strobe times)
        self.poses = {}         # sample number: payload
        self.pose_order = []
        self.frames = {}        # frame id: list of payloads
        self.dumps = []         # (data bytes by offset, status, offset)
        self.current_dump = {}
        self.obs = []           # (time, payload)
        self.batches = []       # (time, corrupt, payload)
        self.core_resets = []
        self.link_down = []
        self.params = []        # (time, weight word)
        self.window_ticks = 2500
        self.finished = False
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "drdy":
                self.drdy[int(fields[1])] = (float(fields[2]), int(fields[3], 16))
            elif kind == "group":
                self.groups[int(fields[1])] = (int(fields[2]), [float(t) for t in fields[3:7]])
            elif kind == "pose":
                payload = bytes.fromhex(fields[3])
                number = int.from_bytes(payload[6:8], "big")
                self.poses[number] = payload
                self.pose_order.append(number)
            elif kind == "frame":
                payload = bytes.fromhex(fields[3])
                self.frames.setdefault(payload[0], []).append(payload)
            elif kind == "logdata":
                payload = bytes.fromhex(fields[3])
                self.current_dump[int.from_bytes(payload[:4], "big")] = payload[4:]
            elif kind == "logstatus":
                payload = bytes.fromhex(fields[3])
                self.dumps.append((self.current_dump, payload[0], int.from_bytes(payload[1:5], "big")))
                self.current_dump = {}
            elif kind == "obs":
                self.obs.append((float(fields[1]), bytes.fromhex(fields[2])))
            elif kind == "batch":
                self.batches.append((float(fields[1]), int(fields[2]), bytes.fromhex(fields[3])))
            elif kind == "corereset":
                self.core_resets.append(float(fields[1]))
            elif kind == "linkdown":
                self.link_down.append((float(fields[1]), float(fields[2])))
            elif kind == "param":
                self.params.append((float(fields[1]), int(fields[2], 16)))
            elif kind == "window":
                self.window_ticks = int(fields[1])
            elif kind == "end":
                self.finished = True


def counts(data):
    fields = [(data >> (16 * (6 - i))) & 0xFFFF for i in range(7)]
    signed = [f - 0x10000 if f & 0x8000 else f for f in fields]
    return fields[0], signed[1:4], signed[4:7]


def payload_of(words):
    data = b"".join((w & 0xFFFFFFFF).to_bytes(4, "big") for w in words[1:])
    return data[:words[0] & 0xFFFF]


class Checker:
    def __init__(self, run):
        self.run = run
        self.results = []

    def result(self, name, problems, detail):
        self.results.append((name, problems, detail))

    # stamps: the data-ready edges have one phase against the control clock,
    # so every sample's stamp follows from its edge time and one offset
    def stamp_offset(self):
        offsets = {round(self.run.drdy[n][0] - TICK_NS * int.from_bytes(p[0:6], "big"), 3)
                   for n, p in self.run.poses.items() if n in self.run.drdy}
        if len(offsets) != 1:
            raise ValueError("data-ready edges against pose stamps give %d offsets: %s"
                             % (len(offsets), sorted(offsets)[:4]))
        return offsets.pop()

    def events(self, offset):
        run = self.run
        events = []
        for n, (time, data) in run.drdy.items():
            events.append((round((time - offset) / TICK_NS), 0, ("sample", n, data)))
        for frame, payloads in run.frames.items():
            payload = payloads[0]
            strobes = [int.from_bytes(payload[4 + 6 * c:10 + 6 * c], "big") for c in range(4)]
            frame_time = min(s for s in strobes if s) if any(strobes) else 0
            events.append((frame_time + run.window_ticks, 1, ("report", frame, payload[1], payload[2] & 0xF,
                                                                strobes)))
            events.append((frame_time, 2, ("frame", frame, frame_time)))
        for time, payload in run.obs:
            events.append((round((time - offset) / TICK_NS), 3, ("obs", payload)))
        for time, corrupt, payload in run.batches:
            if not corrupt:
                events.append((round((time - offset) / TICK_NS), 3, ("batch", payload, time)))
        return sorted(events, key=lambda e: (e[0], e[1]))

    def link_state(self, time):
        """Link up for the core at a pose started about 18 us after its edge, and whether that is certain."""
        start = time + 18_000.0
        for stop, restart in self.run.link_down:
            if stop - 30_000.0 < start < restart + 200_000.0:
                return not (stop + 3_000.0 < start < restart + 160_000.0), False
        return True, True

    def apply(self, model, stamp, event):
        """One report, frame event or host message into the model; a report returns its expected payload."""
        kind = event[0]
        if kind == "report":
            frame, mask, duplicates, strobes = event[1:]
            model.link_up, _ = self.link_state(self.report_time(frame))
            return payload_of(model.report(frame, mask, duplicates, strobes))
        if kind == "frame":
            frame, frame_time = event[1:]
            while self.params and (self.params[0][0] - self.offset) / TICK_NS < frame_time:
                self.weight = self.params.pop(0)[1]
            self.frame_stamps[frame] = frame_time
            model.frame_event(frame, frame_time, self.weight, core_vectors.UPDATE_DMIN)
        elif kind == "obs":
            payload = event[1]
            model.observation(int.from_bytes(payload[0:2], "big"), payload[2] & 0x1F, payload[3], payload[4],
                              int.from_bytes(payload[5:8], "big"), int.from_bytes(payload[8:11], "big"))
        elif kind == "batch":
            payload = event[1]
            frame = payload[0]
            entries = [(int.from_bytes(payload[2 + 3 * i:4 + 3 * i], "big"), payload[4 + 3 * i] & 0x1F)
                       for i in range(payload[1])]
            late = frame in self.frame_stamps and \
                (stamp - self.frame_stamps[frame]) * TICK_NS >= LATE_LIMIT_CYCLES * CORE_NS
            if model.processing is not None and event[2] not in self.queued_sends:
                model.complete()
            model.batch(frame, entries, late)
            if model.processing is not None and self.injection_of.get(event[2]) is None:
                model.complete()
        return None

    def report_time(self, frame):
        return self.run.groups.get(frame, (0, [0.0]))[1][0] + 50_000.0

    def sample_pose(self, model, n, stamp, data):
        model.link_up, _ = self.link_state(self.run.drdy[n][0])
        _, gyro, accel = counts(data)
        words = model.sample(n, stamp, gyro, accel)
        return None if words is None else payload_of(words)

    def masked(self, rtl, expected, flag_byte, flag_mask, time):
        """The RTL payload with the inertial-only flag taken from the model near a link change."""
        got = bytearray(rtl)
        if not self.link_state(time)[1]:
            got[flag_byte] = (got[flag_byte] & ~flag_mask & 0xFF) | (expected[flag_byte] & flag_mask)
        return bytes(got)

    def model_run(self):
        run = self.run
        self.offset = offset = self.stamp_offset()
        model = core_vectors.CoreModel()
        self.weight = core_vectors.PIXEL_WEIGHT
        self.params = sorted(run.params)
        self.frame_stamps = {}
        reset_stamps = [round((t + 20_480.0 - offset) / TICK_NS) for t in run.core_resets]
        pose_problems, frame_problems = [], []
        compared = frames_compared = 0
        started = False
        segment = 0
        # a core reset clears the model, but its snapshots are still in the log
        earlier_snapshots = []
        first_after = {}
        for reset_stamp in reset_stamps:
            later = [n for n in run.pose_order if round((run.drdy[n][0] - offset) / TICK_NS) > reset_stamp]
            first_after[reset_stamp] = min(later) - 1 if later else None
        load = min(run.pose_order) - 1 if run.pose_order else None

        # The poses show where an update's correction went in: the first pose
        # after the batch with the injection flag. A batch without one is
        # completed at once, which gives the same state as a rejected update.
        # A batch of the next frame that comes before that pose waits in the
        # second buffer, and the flagged poses go to the two batches in turn.
        sends = sorted((t, payload[0]) for t, corrupt, payload in run.batches if not corrupt)
        self.injection_of = {}
        self.queued_sends = set()
        outstanding = []
        for index, (send, frame) in enumerate(sends):
            following = sends[index + 1][0] if index + 1 < len(sends) else float("inf")
            if outstanding and not (len(outstanding) == 1 and frame == (outstanding[0][1] + 1) % 256):
                outstanding = []
            if outstanding:
                self.queued_sends.add(send)
            outstanding.append((send, frame))
            flagged = [n for n in sorted(run.poses) if n in run.drdy and send < run.drdy[n][0] < following
                       and run.poses[n][9] & 0x04]
            for earlier, _ in outstanding:
                self.injection_of[earlier] = None
            for (earlier, _), n in zip(list(outstanding), flagged):
                self.injection_of[earlier] = n
                outstanding.pop(0)
        injections = []

        # A frame event between the last sample before the injection and the
        # injection's own sample may come before or after the correction, which
        # the ports do not show. The model keeps both orders until that sample
        # and follows the one that matches.
        branch = None
        deferred = []

        def compare_report(frame, expected):
            nonlocal frames_compared
            got = self.masked(run.frames[frame][0], expected, 2, 0x10, self.report_time(frame))
            frames_compared += 1
            if got != expected and len(frame_problems) < 3:
                frame_problems.append("announcement of frame %d: expected %s, got %s"
                                      % (frame, expected.hex(), run.frames[frame][0].hex()))

        for stamp, _, event in self.events(offset):
            while segment < len(reset_stamps) and stamp > reset_stamps[segment]:
                if model.processing is not None:
                    model.complete()
                earlier_snapshots += model.snapshots
                model.reset()
                load = first_after[reset_stamps[segment]]
                started = False
                branch = None
                injections = []
                segment += 1
            kind = event[0]
            if kind == "batch":
                own = self.injection_of.get(event[2])
                injections = injections + [own] if event[2] in self.queued_sends else [own]
            injection = injections[0] if injections else None
            if kind != "sample":
                if not started and kind in ("report", "frame"):
                    continue
                if kind == "frame" and model.processing is not None and injection is not None and branch is None:
                    branch = (copy.deepcopy(model), [])
                if branch is not None:
                    branch[1].append((stamp, event))
                expected = self.apply(model, stamp, event)
                if expected is not None:
                    if branch is not None:
                        deferred.append((event[1], expected))
                    else:
                        compare_report(event[1], expected)
                continue

            n, data = event[1], event[2]
            if load is None or n < load or (not started and n != load):
                continue
            started = True
            rtl = run.poses.get(n)
            chosen_reports = deferred
            if model.processing is not None and n == injection:
                injections.pop(0)
                model.complete()
                expected = self.sample_pose(model, n, stamp, data)
                if branch is not None and rtl is not None and \
                        self.masked(rtl, expected, 9, 0x01, run.drdy[n][0]) != expected:
                    other, replay = branch
                    other.complete()
                    other_reports = []
                    for replay_stamp, replay_event in replay:
                        result = self.apply(other, replay_stamp, replay_event)
                        if result is not None:
                            other_reports.append((replay_event[1], result))
                    other_expected = self.sample_pose(other, n, stamp, data)
                    if self.masked(rtl, other_expected, 9, 0x01, run.drdy[n][0]) == other_expected:
                        model, expected, chosen_reports = other, other_expected, other_reports
            else:
                expected = self.sample_pose(model, n, stamp, data)
            for frame, report in chosen_reports:
                compare_report(frame, report)
            branch = None
            deferred = []
            if expected is None or rtl is None:
                continue
            compared += 1
            if self.masked(rtl, expected, 9, 0x01, run.drdy[n][0]) != expected and len(pose_problems) < 3:
                got = self.masked(rtl, expected, 9, 0x01, run.drdy[n][0])
                first = next(i for i in range(62) if got[i] != expected[i])
                pose_problems.append("pose of sample %d, byte %d: expected %s, got %s"
                                     % (n, first, expected[first:first + 10].hex(), rtl[first:first + 10].hex()))
        if model.processing is not None:
            model.complete()
        for frame, report in deferred:
            compare_report(frame, report)
        self.result("pose_bit_exact", pose_problems + ([] if compared else ["no pose compared"]),
                    "%d poses compared with the model" % compared)
        self.result("announcement_bit_exact", frame_problems + ([] if frames_compared else ["none compared"]),
                    "%d announcements compared" % frames_compared)
        model.snapshots = earlier_snapshots + model.snapshots
        return model

    # log dumps: block and record framing, then the contents
    def records_of(self, dump):
        data, status, end = dump
        stream = bytearray()
        position = 0
        problems = []
        for offset in sorted(data):
            if offset != position:
                problems.append("dump data at offset %d after %d" % (offset, position))
                return [], problems
            stream += data[offset]
            position += len(data[offset])
        words = [int.from_bytes(stream[i:i + 4], "big") for i in range(0, len(stream) - len(stream) % 4, 4)]
        records = []
        index = 0
        bad_blocks = 0
        while index < len(words):
            header = words[index]
            in_block = (4 * index) % 4096
            if header == 0:
                block_end = index + (4096 - in_block) // 4
                if any(words[index:block_end]):
                    problems.append("fill at byte %d holds non-zero words" % (4 * index))
                    break
                index = block_end
                continue
            kind, count = header >> 24, header >> 16 & 0xFF
            if kind not in (1, 2, 3, 4, 5, 6) or count == 0 or in_block + 4 * (count + 1) > 4096:
                # a host can pick up the record chain again at the next block
                if not bad_blocks:
                    problems.append("record at byte %d: header %08x (type %d, count %d, %d bytes into its block)"
                                    % (4 * index, header, kind, count, in_block))
                bad_blocks += 1
                index += (4096 - in_block) // 4
                continue
            if index + count + 1 > len(words):
                if status == 0:
                    problems.append("record at byte %d runs past the end of the dump" % (4 * index))
                break
            records.append(words[index:index + count + 1])
            index += count + 1
        if bad_blocks:
            problems.append("%d of %d blocks of the dump of %d bytes broken" % (bad_blocks, (len(stream) + 4095) // 4096,
                                                                          len(stream)))
        return records, problems

    def log_check(self, model):
        run = self.run
        complete = [d for d in run.dumps if d[1] == 0 and d[0]]
        problems = []
        kinds = {}
        samples_by_stamp = {}
        offset = self.stamp_offset()
        for n, (time, data) in run.drdy.items():
            samples_by_stamp[round((time - offset) / TICK_NS)] = data
        pose_payloads = {p: n for n, p in run.poses.items()}
        frame_payloads = {bytes(p) for payloads in run.frames.values() for p in payloads}
        logged_snapshots = []
        for dump in complete:
            records, framing = self.records_of(dump)
            problems += framing
            message_stamp = 0
            for r in records:
                kind = r[0] >> 24
                kinds[kind] = kinds.get(kind, 0) + 1
                stamp = (r[0] & 0xFFFF) << 32 | r[1]
                if kind == 1:
                    data = samples_by_stamp.get(stamp)
                    temperature, gyro, accel = counts(data) if data is not None else (0, [], [])
                    want = None if data is None else [
                        (gyro[0] & 0xFFFF) << 16 | gyro[1] & 0xFFFF, (gyro[2] & 0xFFFF) << 16 | accel[0] & 0xFFFF,
                        (accel[1] & 0xFFFF) << 16 | accel[2] & 0xFFFF, temperature << 16]
                    if len(r) != 6 or r[2:] != want:
                        problems.append("sample record stamped %d: %s, served %s" % (stamp, [hex(w) for w in r[2:]],
                                                                                     want))
                elif kind == 4:
                    payload = b"".join(w.to_bytes(4, "big") for w in r[2:])[:62]
                    if len(r) != 18 or payload not in pose_payloads or int.from_bytes(payload[:6], "big") != stamp:
                        problems.append("pose record stamped %d matches no pose received" % stamp)
                elif kind == 2:
                    payload = b"".join(w.to_bytes(4, "big") for w in r[2:])[:28]
                    strobes = [int.from_bytes(payload[4 + 6 * c:10 + 6 * c], "big") for c in range(4)]
                    if len(r) != 9 or payload not in frame_payloads or stamp != min([s for s in strobes if s] or [0]):
                        problems.append("frame record stamped %d matches no announcement received" % stamp)
                elif kind == 3:
                    # the message stamp restarts at zero after a core reset
                    if r[2] >> 24 not in (1, 2, 3) or r[2] & 0xFFFFFF or 0 < stamp < message_stamp:
                        problems.append("message record stamped %d: kind word %08x after stamp %d"
                                        % (stamp, r[2], message_stamp))
                    message_stamp = stamp
                elif kind in (5, 6):
                    logged_snapshots.append(r)
            if len(problems) > 3:
                break
        if not complete:
            problems.append("no complete dump with data")
        detail = "%d complete dumps, records by type %s" % (len(complete), dict(sorted(kinds.items())))
        self.result("log_records", problems[:3], detail)

        # snapshots: every one in the log against the model's, value for value
        snaps = core_vectors.snapshot_values(logged_snapshots)
        problems = []
        wanted = model.snapshots if model is not None else []
        by_frame = {}
        for s in wanted:
            by_frame.setdefault(s["frame"], s)
        for got in snaps:
            want = by_frame.get(got["frame"])
            if want is None:
                problems.append("snapshot of frame %d in the log, none in the model" % got["frame"])
                continue
            if got["chunks"] != list(range(28)):
                problems.append("snapshot of frame %d: chunks %s" % (got["frame"], got["chunks"][:30]))
            for name in ("state", "covariance"):
                for i, value in enumerate(want[name]):
                    # every word of a slot without a live clone must read zero
                    if name == "state" and i >= 16 and (i - 16) // 7 not in want["live"]:
                        value = 0
                    if i >= len(got[name]) or got[name][i] != value:
                        problems.append("snapshot of frame %d, %s value %d: expected %09x, got %s"
                                        % (got["frame"], name, i, value,
                                           "%09x" % got[name][i] if i < len(got[name]) else "none"))
                        break
        # every snapshot older than the newest one dumped must be in the log
        logged = {s["frame"] for s in snaps}
        order = [s["frame"] for s in wanted]
        newest = max((order.index(f) for f in logged if f in order), default=-1)
        missing = [f for f in order[:newest + 1] if f not in logged]
        if missing:
            problems.append("model snapshots of frames %s not in a complete dump" % missing)
        if not wanted:
            problems.append("the model made no snapshot, so no update was applied")
        elif not snaps:
            problems.append("no snapshot in a complete dump")
        self.result("snapshot_bit_exact", problems[:3], "%d snapshots in the log, %d in the model, %d made after the last dump"
                    % (len(snaps), len(wanted), len(order) - newest - 1))


def check(paths):
    passed = failed = 0
    for path in paths:
        print("record %s" % path)
        try:
            run = Run(path)
            checker = Checker(run)
            if not run.finished:
                checker.result("record_complete", ["the run did not reach its end"], "")
            model = None
            try:
                model = checker.model_run()
            except (ValueError, AssertionError, KeyError, IndexError) as error:
                checker.result("pose_bit_exact", ["model run stopped: %r" % error], "")
            try:
                checker.log_check(model)
            except (ValueError, KeyError, IndexError) as error:
                checker.result("log_records", ["log check stopped: %r" % error], "")
            results = checker.results
        except OSError as error:
            results = [("record_read", ["%s" % error], "")]
        for name, problems, detail in results:
            if problems:
                failed += 1
                print("FAIL %s (%s)" % (name, detail))
                for problem in problems:
                    print("  %s" % problem)
            else:
                passed += 1
                print("PASS %s (%s)" % (name, detail))
    print("%d passed, %d failed" % (passed, failed))
    return failed == 0 and passed > 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["generate", "check"])
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--drdy-ns", type=float, default=250_000.0)
    parser.add_argument("--frame-ns", type=float, default=1_000_000.0)
    parser.add_argument("records", nargs="*")
    args = parser.parse_args()
    if args.command == "generate":
        generate(args.out, args.seed, args.drdy_ns, args.frame_ns)
        return 0
    return 0 if check(args.records) else 1


if __name__ == "__main__":
    sys.exit(main())
