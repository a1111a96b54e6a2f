"""Tap streams, snapshots and expected log records of the core_log testbench, and its checker."""

import argparse
import json
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fp36  # noqa: E402

START = 1 << 35
LAST = 1 << 34
STATE_VALUES = 128
COV_VALUES = 6216
CHUNK_VALUES = 224
CHUNKS = 28
END_DELAY = 0xFFFF

EVENT, MESSAGE, POSE, FRAME = range(4)
STREAM_NAMES = ("event", "message", "pose", "frame", "snapshot")
SNAPSHOT = 4


# Record layout of the log

def pack_values(values):
    """fp36 values eight to nine words, most significant bit first."""
    values = [int(v) & ((1 << 36) - 1) for v in values]
    assert len(values) % 8 == 0
    words = []
    for group in range(0, len(values), 8):
        bits = 0
        for v in values[group:group + 8]:
            bits = (bits << 36) | v
        words += [(bits >> (32 * (8 - i))) & 0xFFFFFFFF for i in range(9)]
    return words


def record(kind, stamp, payload):
    """Record FIFO words: header, timestamp, payload, with start and last flags."""
    count = 1 + len(payload)
    assert 1 <= count <= 255
    words = [START | (kind << 24) | (count << 16) | ((stamp >> 32) & 0xFFFF), stamp & 0xFFFFFFFF]
    words += [w & 0xFFFFFFFF for w in payload]
    words[-1] |= LAST
    return words


def message_record(kind, payload):
    """Received message: a kind word ahead of the message words; the stamp is set by the checker."""
    return record(0x03, 0, [kind << 24] + payload)


def snapshot_records(frame, stamp, state, covariance):
    records = [record(0x05, stamp, [frame << 24] + pack_values(state))]
    for chunk in range(CHUNKS):
        values = covariance[CHUNK_VALUES * chunk:CHUNK_VALUES * (chunk + 1)]
        records.append(record(0x06, stamp, [(frame << 24) | (chunk << 16)] + pack_values(values)))
    return records


# Source words on the taps

def sample_event(number, stamp, gyro, accel, temperature, missed=0):
    u = lambda x: int(x) & 0xFFFF
    return [START | (1 << 32) | ((stamp >> 32) & 0xFFFF) << 16 | (number & 0xFFFF),
            stamp & 0xFFFFFFFF,
            (u(temperature) << 16) | u(gyro[0]),
            (u(gyro[1]) << 16) | u(gyro[2]),
            (u(accel[0]) << 16) | u(accel[1]),
            (u(accel[2]) << 16) | missed]


def sample_payload(gyro, accel, temperature):
    u = lambda x: int(x) & 0xFFFF
    return [(u(gyro[0]) << 16) | u(gyro[1]), (u(gyro[2]) << 16) | u(accel[0]),
            (u(accel[1]) << 16) | u(accel[2]), u(temperature) << 16]


def frame_event(frame, stamp, weight=0x3F8000000, dmin=0x300000000):
    return [START | (2 << 32) | ((stamp >> 32) & 0xFFFF) << 16 | (frame & 0xFF) << 8, stamp & 0xFFFFFFFF,
            weight >> 32, weight & 0xFFFFFFFF, dmin >> 32, dmin & 0xFFFFFFFF]


def report_event(frame, stamp, mask, strobes):
    words = [START | (3 << 32) | ((stamp >> 32) & 0xFFFF) << 16 | (frame & 0xFF) << 8 | mask << 4,
             stamp & 0xFFFFFFFF]
    for t in strobes:
        words += [(t >> 32) & 0xFFFF, t & 0xFFFFFFFF]
    return words


def message_words(kind, payload):
    words = [(kind << 32) | w for w in payload]
    words[0] |= START
    words[-1] |= LAST
    return words


def link_message(kind, payload_bytes):
    """Source words of an engine-to-host message: header with type and length, then four bytes a word."""
    padded = payload_bytes + bytes(-len(payload_bytes) % 4)
    words = [START | (kind << 24) | len(payload_bytes)]
    words += [int.from_bytes(padded[i:i + 4], "big") for i in range(0, len(padded), 4)]
    words[-1] |= LAST
    return words


# Scenario

class Case:
    def __init__(self, name, ready_low=0, full_every=0, full_length=0, flush_after=0, flush_length=0,
                 reset_after=0, drops=False):
        self.name = name
        self.taps = [[] for _ in range(4)]
        self.snapshots = []
        self.expected = [[] for _ in range(5)]
        self.settings = dict(ready_low=ready_low, full_every=full_every, full_length=full_length,
                             flush_after=flush_after, flush_length=flush_length, reset_after=reset_after)
        self.drops = drops
        self.repeats = 0


class Scenario:
    def __init__(self, seed):
        self.random = np.random.default_rng(seed)
        self.cases = []
        self.stamp = (0x0ABC << 32) | 0xFFFF_0000
        self.number = 0
        self.frame = 0
        self.last_event_stamp = 0

    def gap(self, mean):
        return int(self.random.integers(0, 2 * mean + 1)) if mean else 0

    def add_tap(self, case, stream, words, gap, spread=0):
        """Words of one tap record; spread gives random gaps between its words."""
        for i, w in enumerate(words):
            delay = gap if i == 0 else self.gap(spread)
            case.taps[stream].append((delay, w))

    def sample(self, case, gap, spread=0):
        self.stamp += 50_000 + int(self.random.integers(-30, 31))
        gyro = self.random.integers(-32768, 32768, 3)
        accel = self.random.integers(-32768, 32768, 3)
        temperature = int(self.random.integers(0, 65536))
        words = sample_event(self.number, self.stamp, gyro, accel, temperature,
                             missed=int(self.random.integers(0, 2)))
        self.number += 1
        self.add_tap(case, EVENT, words, gap, spread)
        self.last_event_stamp = self.stamp
        case.expected[EVENT].append(record(0x01, self.stamp, sample_payload(gyro, accel, temperature)))

    def frame_events(self, case, gap):
        """A frame event and a frame report on the event tap: neither is logged as a sample."""
        self.stamp += 3_000
        self.frame = (self.frame + 1) & 0xFF
        self.add_tap(case, EVENT, frame_event(self.frame, self.stamp), gap)
        strobes = [self.stamp + 120 * c for c in range(4)]
        self.add_tap(case, EVENT, report_event(self.frame, self.stamp + 100_000, 0xF, strobes), 3)
        self.last_event_stamp = self.stamp + 100_000

    def stray(self, case, gap):
        self.add_tap(case, EVENT, [0x0DEADBEEF, 0x012345678], gap)

    def observation(self, case, gap, spread=0):
        slot = int(self.random.integers(0, 256))
        payload = [(slot << 16) | (int(self.random.integers(0, 32)) << 8) | self.frame,
                   (int(self.random.integers(0, 4)) << 24) | int(self.random.integers(0, 1 << 24)),
                   int(self.random.integers(0, 1 << 24)) << 8]
        self.add_tap(case, MESSAGE, message_words(1, payload), gap, spread)
        case.expected[MESSAGE].append(message_record(1, payload))

    def batch(self, case, gap, count, spread=0):
        entries = [(int(self.random.integers(0, 256)) << 16) | (int(self.random.integers(0, 32)) << 8)
                   for _ in range(count)]
        payload = [(self.frame << 24) | (count << 16)] + entries
        self.add_tap(case, MESSAGE, message_words(2, payload), gap, spread)
        case.expected[MESSAGE].append(message_record(2, payload) if count <= 252 else None)

    def register(self, case, gap):
        payload = [(int(self.random.integers(0, 256)) << 24) | (1 << 16) | 0x0020,
                   int(self.random.integers(0, 1 << 32))]
        self.add_tap(case, MESSAGE, message_words(3, payload), gap)
        case.expected[MESSAGE].append(message_record(3, payload))

    def pose(self, case, gap):
        stamp = self.last_event_stamp
        payload = stamp.to_bytes(6, "big") + (self.number & 0xFFFF).to_bytes(2, "big")
        payload += int(self.random.integers(0, 16)).to_bytes(2, "big") + bytes([self.frame, 0])
        payload += b"".join(int(w).to_bytes(5, "big") for w in self.random_words(10))
        words = link_message(0x81, payload)
        self.add_tap(case, POSE, words, gap)
        case.expected[POSE].append(record(0x04, stamp, [w & 0xFFFFFFFF for w in words[1:]]))

    def announcement(self, case, gap):
        mask = int(self.random.integers(1, 16))
        strobes = [self.stamp + 200 * c if mask >> c & 1 else 0 for c in range(4)]
        payload = bytes([self.frame, mask, int(self.random.integers(0, 4)), (self.frame - 1) & 0xFF])
        payload += b"".join(t.to_bytes(6, "big") for t in strobes)
        words = link_message(0x82, payload)
        self.add_tap(case, FRAME, words, gap)
        first = min(t for c, t in enumerate(strobes) if mask >> c & 1)
        case.expected[FRAME].append(record(0x02, first, [w & 0xFFFFFFFF for w in words[1:]]))

    def random_words(self, n):
        values = self.random.normal(0, 1, n) * 10.0 ** self.random.integers(-6, 3, n)
        return fp36.from_float(values)[0]

    def snapshot(self, case, gap, state_gap=0, cov_gap=0, state_delay=0):
        stamp = self.stamp - 2_000
        state = [int(w) for w in self.random_words(STATE_VALUES)]
        covariance = [int(w) for w in self.random_words(COV_VALUES)]
        case.snapshots.append(dict(delay=gap, frame=self.frame, stamp=stamp, state=state, covariance=covariance,
                                   state_gap=state_gap, cov_gap=cov_gap, state_delay=state_delay))
        case.expected[SNAPSHOT].extend(snapshot_records(self.frame, stamp, state, covariance))

    def new_case(self, name, **settings):
        case = Case(name, **settings)
        self.cases.append(case)
        return case


def build(seed):
    s = Scenario(seed)

    # one record of each kind, one at a time, output never stalled
    case = s.new_case("each_kind_alone")
    s.sample(case, 5)
    s.frame_events(case, 200)
    s.stray(case, 50)
    s.observation(case, 300)
    s.batch(case, 200, 6)
    s.register(case, 200)
    s.pose(case, 300)
    s.announcement(case, 300)
    s.snapshot(case, 400)

    # taps at the link's and the IMU's own pace, a snapshot among them, random ready: nothing is dropped
    case = s.new_case("paced_taps", ready_low=30)
    s.snapshot(case, 3000, state_gap=1, cov_gap=1)
    for i in range(24):
        s.sample(case, 2500 if i else 10)
        s.pose(case, 2500 if i else 400)
        if i % 8 == 3:
            s.frame_events(case, 40)
            s.announcement(case, 500)
            s.batch(case, 900, int(s.random.integers(1, 97)))
        for _ in range(int(s.random.integers(20, 60))):
            s.observation(case, 19 + s.gap(3))
        if i % 13 == 5:
            s.register(case, 100)
            s.stray(case, 10)

    # every tap at once with gaps inside records, random ready: records may be dropped, never cut
    case = s.new_case("taps_concurrent", ready_low=30, drops=True)
    for i in range(40):
        s.sample(case, s.gap(40), spread=1)
        s.observation(case, s.gap(30), spread=2)
        s.observation(case, s.gap(10))
        s.pose(case, s.gap(60))
        if i % 8 == 3:
            s.frame_events(case, s.gap(20))
            s.announcement(case, s.gap(100))
            s.batch(case, s.gap(20), int(s.random.integers(0, 97)), spread=1)
        if i % 13 == 5:
            s.register(case, s.gap(20))
            s.stray(case, s.gap(10))

    # a snapshot while the taps keep running, random ready
    case = s.new_case("snapshot_with_taps", ready_low=40, drops=True)
    s.snapshot(case, 50, state_gap=2, cov_gap=1)
    for i in range(120):
        s.sample(case, s.gap(60))
        s.observation(case, s.gap(40))
        s.pose(case, s.gap(80))
        if i % 40 == 7:
            s.frame_events(case, s.gap(30))
            s.announcement(case, s.gap(50))
            s.batch(case, s.gap(20), 96)

    # long full periods: the staging fills and tap records are dropped whole
    case = s.new_case("full_drops", ready_low=10, full_every=6000, full_length=4000, drops=True)
    s.snapshot(case, 20)
    for i in range(300):
        s.sample(case, s.gap(10))
        s.observation(case, s.gap(8))
        s.observation(case, s.gap(8))
        s.pose(case, s.gap(10))
        if i % 50 == 9:
            s.frame_events(case, s.gap(5))
            s.announcement(case, s.gap(5))
            s.batch(case, s.gap(5), 96)

    # two snapshots back to back under full periods
    case = s.new_case("snapshots_full", ready_low=50, full_every=3000, full_length=2500, drops=True)
    s.snapshot(case, 10)
    s.snapshot(case, 10, state_gap=3)
    for i in range(60):
        s.pose(case, s.gap(200))

    # the state values held back while the covariance values wait from the first cycle: 9,500 cycles as
    # behind a sample's programs in imu_prop, then one cycle, with paced taps; no drop allowed
    case = s.new_case("state_held_back")
    s.snapshot(case, 20, state_delay=9_500)
    s.snapshot(case, 50, state_gap=1, state_delay=1)
    for i in range(12):
        s.sample(case, 2500 if i else 10)
        s.pose(case, 2500 if i else 400)

    # a flush of the record FIFO in the middle of a chunk record
    case = s.new_case("flush_mid_chunk", ready_low=20, flush_after=3000, flush_length=12, drops=True)
    s.snapshot(case, 10)
    for i in range(80):
        s.sample(case, s.gap(100))
        s.pose(case, s.gap(150))

    # a flush in the middle of a batch record
    case = s.new_case("flush_mid_batch", flush_after=50, flush_length=7, drops=True)
    s.batch(case, 10, 90)
    for i in range(20):
        s.observation(case, s.gap(30))
        s.sample(case, s.gap(30))

    # a batch too long for one record is dropped and counted, the messages around it are logged
    case = s.new_case("oversize_batch", drops=True)
    s.observation(case, 20)
    s.batch(case, 30, 253)
    s.observation(case, 40)
    s.batch(case, 30, 252)
    s.sample(case, 30)

    # the FIFO never ready while 66,000 samples are tapped: dropped saturates at 65,535
    case = s.new_case("dropped_saturates", ready_low=100, drops=True)
    s.sample(case, 10)
    s.sample(case, 0)
    case.repeats = 32_999

    # core reset in mid-traffic, a record in the first cycle after it
    case = s.new_case("reset_mid_traffic", reset_after=60, drops=True)
    for i in range(30):
        s.sample(case, 150 + s.gap(20))
        s.observation(case, 60 + s.gap(20))
        s.observation(case, 60 + s.gap(20))
        s.pose(case, 250 + s.gap(30))
    return s


# Files for the testbench

def write(scenario, out):
    out.mkdir(parents=True, exist_ok=True)
    taps = [[] for _ in range(4)]
    snapshots, state, covariance = [], [], []
    cases = []
    for case in scenario.cases:
        counts = []
        for stream in range(4):
            taps[stream].extend(case.taps[stream])
            counts.append(len(case.taps[stream]))
        for snap in case.snapshots:
            snapshots.append((snap["delay"], snap["frame"], snap["stamp"], snap["state_gap"], snap["cov_gap"],
                              snap["state_delay"]))
            state.extend(snap["state"])
            covariance.extend(snap["covariance"])
        st = case.settings
        cases.append(counts + [len(case.snapshots), st["ready_low"], st["full_every"], st["full_length"],
                               st["flush_after"], st["flush_length"], st["reset_after"], case.repeats])
    for stream in range(4):
        with open(out / ("tap%d.hex" % stream), "w") as f:
            f.write("".join("%04x%09x\n" % (d, w) for d, w in taps[stream]) or "0\n")
    with open(out / "snap.hex", "w") as f:
        f.write("".join("%04x%02x%012x%02x%02x%04x\n" % s for s in snapshots) or "0\n")
    with open(out / "state.hex", "w") as f:
        f.write("".join("%09x\n" % w for w in state) or "0\n")
    with open(out / "cov.hex", "w") as f:
        f.write("".join("%09x\n" % w for w in covariance) or "0\n")
    with open(out / "cases.hex", "w") as f:
        f.write("".join("".join("%08x" % v for v in c) + "\n" for c in cases))
    expected = [dict(name=c.name, records=[c.expected[0] * (c.repeats + 1)] + c.expected[1:], drops=c.drops,
                     settings=c.settings) for c in scenario.cases]
    with open(out / "expected.json", "w") as f:
        json.dump(expected, f)
    total = [sum(len(c.taps[s]) for c in scenario.cases) for s in range(4)]
    return "+cases=%d +taps0=%d +taps1=%d +taps2=%d +taps3=%d +snaps=%d" % (len(cases), *total, len(snapshots))


# Checker

def parse_records(words):
    """Split a word list into records; returns the records and the words that belong to none."""
    records, stray, current = [], [], None
    for w in words:
        if w >> 35 & 1:
            if current is not None:
                stray.append(current)
            current = [w]
        elif current is None:
            stray.append([w])
            continue
        else:
            current.append(w)
        if w >> 34 & 1:
            records.append(current)
            current = None
    if current is not None:
        stray.append(current)
    return records, stray


def stream_of(record_words):
    kind = record_words[0] >> 24 & 0xFF
    return {0x01: EVENT, 0x03: MESSAGE, 0x04: POSE, 0x02: FRAME, 0x05: SNAPSHOT, 0x06: SNAPSHOT}.get(kind)


def describe(words, limit=4):
    return " ".join("%09x" % w for w in words[:limit]) + (" ..." if len(words) > limit else "")


def first_difference(expected, got):
    for i, (e, g) in enumerate(zip(expected, got)):
        if e != g:
            return "word %d expected %09x got %09x" % (i, e, g)
    return "length expected %d got %d" % (len(expected), len(got))


def message_stamps(run, previous):
    """Stamps a message record may carry: the latest event stamp at some point while it was tapped."""
    events, high, kind_seen = [(-1, previous)] if previous is not None else [], None, False
    for tapped, word in run["taps"][EVENT]:
        if word >> 35 & 1:
            high, kind_seen = word >> 16 & 0xFFFF, True
        elif kind_seen:
            events.append((tapped, (high << 32) | (word & 0xFFFFFFFF)))
            kind_seen = False
    spans, begin = [], None
    for tapped, word in run["taps"][MESSAGE]:
        if word >> 35 & 1:
            begin = tapped
        if word >> 34 & 1 and begin is not None:
            spans.append((begin, tapped))
            begin = None
    # the last event record whose second word was tapped before the message's first word,
    # and zero after a core reset until the next event record
    allowed = []
    for begin, end in spans:
        marks = [(cycle, stamp) for cycle, stamp in events if cycle < begin]
        marks += [(r, 0) for r in run["resets"] if r < begin]
        marks.sort(key=lambda m: m[0])
        allowed.append({marks[-1][1] if marks else 0})
    run["last_stamp"] = events[-1][1] if events else previous
    return allowed


def restamp(words, stamp):
    words = list(words)
    words[0] = (words[0] & ~0xFFFF) | (stamp >> 32 & 0xFFFF)
    words[1] = (words[1] & ~0xFFFFFFFF) | (stamp & 0xFFFFFFFF)
    return words


def check_case(case, run, previous):
    """Returns a list of failure lines for one case."""
    problems = []
    expected = [[r for r in records if r is not None] for records in case["records"]]
    refused = sum(r is None for records in case["records"] for r in records)
    kept = [i for i, r in enumerate(case["records"][MESSAGE]) if r is not None]
    spans = message_stamps(run, previous)
    allowed = [spans[i] for i in kept if i < len(spans)]
    got_stamp = lambda r: ((r[0] & 0xFFFF) << 32) | (r[1] & 0xFFFFFFFF) if len(r) > 1 else -1

    def same(stream, position, r):
        want = expected[stream][position]
        if stream != MESSAGE:
            return want == r
        stamp = got_stamp(r)
        return position < len(allowed) and stamp in allowed[position] and restamp(want, stamp) == r

    def difference(stream, position, r):
        want = expected[stream][position]
        if stream == MESSAGE and position < len(allowed):
            stamp = got_stamp(r)
            if stamp not in allowed[position]:
                return "stamp %012x, allowed %s" % (stamp, " ".join("%012x" % a for a in sorted(allowed[position])))
            want = restamp(want, stamp)
        return first_difference(want, r)

    words = run["words"]
    resets = run["resets"]
    flushes = run["flushes"]

    # words taken before a flush or reset may be cut by the FIFO; after it only whole records
    cut = max([c for c in flushes + resets] or [-1])
    before = [w for c, w in words if c <= cut]
    after = [w for c, w in words if c > cut]
    records_before, stray_before = parse_records(before)
    records_after, stray_after = parse_records(after)
    if stray_after:
        problems.append("%d words outside a whole record after the flush or reset, first %s"
                        % (len(stray_after), describe(stray_after[0])))
    if len(stray_before) > (1 if cut >= 0 else 0) or (stray_before and before and
                                                       stray_before[-1][-1] != before[-1]):
        problems.append("%d words outside a whole record, first %s" % (len(stray_before),
                                                                       describe(stray_before[0])))

    # each stream's records in order, whole records a subsequence of the expected ones
    got = [[] for _ in range(5)]
    for r in records_before + records_after:
        stream = stream_of(r)
        if stream is None:
            problems.append("record of unknown type: %s" % describe(r))
            continue
        got[stream].append(r)
    missing = 0
    for stream in range(5):
        want = expected[stream]
        position = 0
        for n, r in enumerate(got[stream]):
            if not case["drops"] or cut < 0 and stream == SNAPSHOT:
                if position >= len(want):
                    problems.append("%s record %d not expected: %s" % (STREAM_NAMES[stream], n, describe(r)))
                elif not same(stream, position, r):
                    problems.append("%s record %d: %s" % (STREAM_NAMES[stream], position,
                                                          difference(stream, position, r)))
                else:
                    position += 1
                    continue
                break
            while position < len(want) and not same(stream, position, r):
                position += 1
            if position == len(want):
                problems.append("%s record not expected or out of order: %s" % (STREAM_NAMES[stream], describe(r)))
                break
            position += 1
        lost = len(want) - len(got[stream])
        if stream != SNAPSHOT or cut >= 0:
            missing += max(lost, 0)
        if lost and (not case["drops"] or stream == SNAPSHOT and cut < 0):
            problems.append("%s: %d of %d records missing" % (STREAM_NAMES[stream], lost, len(want)))

        # after a reset every record whose taps began once the reset was over is logged
        if resets and stream != SNAPSHOT:
            late = [i for i, c in enumerate(run["starts"][stream]) if c > resets[-1] + 3]
            tail = got[stream][len(got[stream]) - len(late):] if late else []
            if len(tail) != len(late) or not all(same(stream, i, r) for i, r in zip(late, tail)):
                problems.append("%s: not every record tapped after the reset was logged (%d tapped)"
                                % (STREAM_NAMES[stream], len(tail)))

    missing += refused

    # the dropped counter counts every tap record that is not logged
    if not flushes and not resets:
        start, end = run["dropped_range"]
        if end != min(start + missing, 0xFFFF):
            problems.append("dropped went from %d to %d, %d tap records are missing (saturating at 65,535)"
                            % (start, end, missing))
        if case["drops"] and missing == 0:
            problems.append("no record was dropped, the case did not fill the staging")
    elif flushes and missing != run["dropped"]:
        # the record in flight at the flush is dropped and counted like every other lost one
        problems.append("dropped counts %d, %d records are missing" % (run["dropped"], missing))
    for line in run["errors"]:
        problems.append(line)
    return problems


def read_run(path):
    runs, current = [], None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "case":
            current = dict(words=[], flushes=[], resets=[], errors=[], dropped=None, done=False,
                           starts=[[] for _ in range(4)], taps=[[] for _ in range(4)])
            runs.append(current)
        elif current is None:
            continue
        elif fields[0] == "w":
            current["words"].append((int(fields[1]), int(fields[2], 16)))
        elif fields[0] == "t":
            stream, tapped, word = int(fields[1]), int(fields[2]), int(fields[3], 16)
            current["taps"][stream].append((tapped, word))
            if word >> 35 & 1:
                current["starts"][stream].append(tapped)
        elif fields[0] == "flush":
            current["flushes"].append(int(fields[1]))
        elif fields[0] == "reset":
            current["resets"].append(int(fields[1]))
        elif fields[0] == "error":
            current["errors"].append(" ".join(fields[1:]))
        elif fields[0] == "dropped":
            current["dropped"] = int(fields[1], 16)
            current["dropped_range"] = (int(fields[2], 16), int(fields[3], 16))
            current["done"] = True
    return runs


def check(out):
    cases = json.load(open(out / "expected.json"))
    try:
        runs = read_run(out / "words.txt")
    except OSError as error:
        print("no simulation output: %s" % error)
        runs = []
    passed = failed = 0
    previous = None
    for index, case in enumerate(cases):
        if index >= len(runs) or not runs[index]["done"]:
            print("FAIL %s: did not finish" % case["name"])
            failed += 1
            continue
        problems = check_case(case, runs[index], previous)
        previous = runs[index]["last_stamp"]
        got = len(parse_records([w for _, w in runs[index]["words"]])[0])
        if problems:
            failed += 1
            print("FAIL %s (%d records, dropped %d to %d)" % ((case["name"], got) + runs[index]["dropped_range"]))
            for line in problems[:8]:
                print("  " + line)
        else:
            passed += 1
            print("PASS %s (%d records, dropped %d to %d)" % ((case["name"], got) + runs[index]["dropped_range"]))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("generate", "check"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    if args.mode == "generate":
        print(write(build(args.seed), out))
        return 0
    return check(out)


if __name__ == "__main__":
    sys.exit(main())
