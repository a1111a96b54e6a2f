"""Review and protocol cases of msckf_core: command script and expected outputs from the bit-exact model, and the checker."""

import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb" / "core"))

import gen_vectors as core  # noqa: E402

STALLED = core.STALLED
LIMIT = 96
# 0.5 ms of the 90 MHz core clock
HALF_MS = 45_000


class CaseModel(core.CoreModel):
    """The core model with the cut of a batch beyond 96 entries, which clears the slots of the cut tracks."""

    def batch(self, frame, entries, late=False):
        accepted = super().batch(frame, entries[:LIMIT], late)
        for slot, _ in entries[LIMIT:]:
            if slot in self.slots:
                self.slots[slot]["observations"] = []
        return accepted


class CaseScript(core.Script):
    def __init__(self, seed):
        super().__init__(seed)
        self.model = CaseModel()

    def case(self, name, stall):
        super().case(name, stall)
        self.current()["conditions"] = []

    def track(self, slot, landmark, frame, new=False):
        self.observe(slot, landmark, frame, landmark // 8, new)

    def lose(self, slot):
        """A new track whose only observation is lost on the link: the host's generation moves on."""
        self.generation[slot] = (self.generation.get(slot, 0) + 1) & 0x1F

    def raw_observation(self, slot, generation, frame, camera, x, y):
        self.model.observation(slot, generation, frame, camera, x, y)
        payload = [(slot << 16) | (generation << 8) | frame, (camera << 24) | x, y << 8]
        for w in core.message_words(1, payload):
            self.emit("tap", w)
        self.emit("obs", int(self.random.integers(0, 20)), slot, generation, frame, camera, x, y)

    # Messages in consecutive cycles: the log taps go first, because each tap takes a cycle of its own

    def burst(self, messages):
        """messages holds ("obs", slot, landmark, frame, new) and ("batch", frame, slots)."""
        taps, transfers = [], []
        for message in messages:
            if message[0] == "obs":
                _, slot, landmark, frame, new = message
                if new or slot not in self.generation:
                    self.generation[slot] = (self.generation.get(slot, 0) + 1) & 0x1F
                generation, camera = self.generation[slot], landmark // 8
                u, v = self.project(landmark, camera, frame)
                x, y = core.fixed(u), core.fixed(v)
                self.model.observation(slot, generation, frame, camera, x, y)
                taps += core.message_words(1, [(slot << 16) | (generation << 8) | frame, (camera << 24) | x,
                                               y << 8])
                transfers.append(("obs", 0, slot, generation, frame, camera, x, y))
            else:
                _, frame, slots = message
                entries = [(slot, self.generation.get(slot, 0)) for slot in slots]
                self.model.batch(frame, entries)
                taps += core.message_words(2, [(frame << 24) | (len(entries) << 16)]
                                           + [(slot << 16) | (g << 8) for slot, g in entries])
                transfers.append(("bat", 0, 1, frame, len(entries), 0, 0, int(not entries), 0))
                transfers += [("bat", 0, 0, frame, len(entries), slot, g, int(i == len(entries) - 1), 0)
                              for i, (slot, g) in enumerate(entries)]
        for w in taps:
            self.emit("tap", w)
        self.emit("mark", 19)
        for n, transfer in enumerate(transfers):
            self.emit(*transfer)
            self.emit("mark", 20 + n)
        self.current()["conditions"].append(dict(kind="timeline", count=len(transfers),
                                                 names=[t[0] for t in transfers]))

    def samples(self, count):
        for _ in range(count):
            self.sample()

    # Stimulus conditions: marks 10 and up, checked against the run

    def mark(self, number):
        self.emit("mark", number)
        return number

    def before_snapshot(self, mark, after, text):
        """Mark `mark` must come before the first state snapshot record that follows mark `after`."""
        self.current()["conditions"].append(dict(kind="before_snapshot", mark=mark, after=after, text=text))

    def span(self, first, second, low, high, text):
        self.current()["conditions"].append(dict(kind="span", first=first, second=second, low=low, high=high,
                                                 text=text))

    def complete_with_sample(self, mark, *trigger):
        """The update in progress, with a sample offered once the testbench command `trigger` returns and
        mark `mark` set: the model folds the sample after the injection, so the state record must hold the
        injected state."""
        before = len(self.model.snapshots)
        self.model.complete()
        assert len(self.model.snapshots) > before and self.model.injected, "no correction in the scenario"
        self.current()["snapshots"].append(self.model.snapshots[-1])
        self.emit(*trigger)
        offered = self.mark(mark)
        self.sample()
        self.emit("waitsnap", sum(len(c["snapshots"]) for c in self.cases))
        return offered

    def tracked_frames(self, tracks, count, new=True):
        """count frames of three samples each, every track observed in each; returns the last frame."""
        for f in range(count):
            self.samples(3)
            frame = self.frame_event()
            for slot, landmark in tracks:
                self.track(slot, landmark, frame, new=new and f == 0)
        self.samples(2)
        return frame

    def sync_reset(self, placement, cycles=64):
        """A core reset whose first edge closes the placement-th last cycle of the next sync output stream."""
        self.emit("syncreset", placement, cycles)
        self.model.reset()

    def write(self, out):
        super().write(out)
        expected = json.loads((out / "expected.json").read_text())
        for entry, case in zip(expected, self.cases):
            entry["conditions"] = case["conditions"]
        (out / "expected.json").write_text(json.dumps(expected))


def build(seed):
    s = CaseScript(seed)

    # batch k at the end of its frame, batch k + 1 0.5 ms later, batch k's slots reused at once
    s.case("batches_0p5ms_apart", STALLED)
    s.samples(8)
    first = list(zip(range(20, 26), [0, 8, 1, 9, 2, 10]))
    second = list(zip(range(30, 34), [3, 11, 4, 12]))
    reused = list(zip(range(20, 26), [5, 13, 6, 14, 7, 15]))
    for f in range(6):
        frame = s.frame_event()
        for slot, landmark in first:
            s.track(slot, landmark, frame, new=f == 0)
        if f >= 2:
            for slot, landmark in second:
                s.track(slot, landmark, frame, new=f == 2)
        s.samples(3)
    s.emit("wait", 910_000)
    s.batch(frame, [slot for slot, _ in first], late=True)
    sent = s.mark(10)
    following = s.frame_event(after=5_000)
    for slot, landmark in reused:
        s.track(slot, landmark, following, new=True)
    for slot, landmark in second:
        s.track(slot, landmark, following)
    # the frame event, its report and the observations above take about 900 cycles
    s.emit("wait", HALF_MS - 900)
    offered = s.mark(11)
    s.batch(following, [slot for slot, _ in second])
    taken = s.mark(12)
    s.span(sent, offered, HALF_MS - 1_000, HALF_MS + 1_000, "batch k + 1 offered 0.5 ms after batch k")
    s.before_snapshot(taken, sent, "batch k + 1 taken before the update of batch k ends")
    s.complete()
    s.complete()
    for f in range(3):
        s.samples(3)
        frame = s.frame_event()
        for slot, landmark in reused:
            s.track(slot, landmark, frame)
    s.samples(2)
    s.batch(frame, [slot for slot, _ in reused])
    s.complete()
    s.samples(2)
    s.quiet()

    # slot 17: a new generation in each of 16 frames, every observation lost but the last, the update of
    # k + 15 still running when frame k + 16 starts; slot 120 reaches 16 observations and gets a 17th;
    # slot 5 observed in frames k and k + 1 and listed only after frame k has left the window
    s.case("generation_wrap", STALLED)
    wrap, full, stale = 17, 120, 5
    others = list(zip(range(130, 134), [1, 9, 2, 10]))
    later = list(zip(range(134, 136), [3, 11]))
    for f in range(16):
        s.samples(2)
        frame = s.frame_event()
        if f == 0:
            s.track(wrap, 0, frame, new=True)
        else:
            s.lose(wrap)
        s.track(full, 8, frame, new=f == 0)
        if f < 2:
            s.track(stale, 9, frame, new=f == 0)
        if f >= 10:
            for slot, landmark in others:
                s.track(slot, landmark, frame, new=f == 10)
    s.batch(frame, [slot for slot, _ in others])
    sent = s.mark(10)
    s.sample()
    frame = s.frame_event(after=5_000)
    s.track(wrap, 4, frame, new=True)
    s.track(full, 8, frame)
    for slot, landmark in later:
        s.track(slot, landmark, frame, new=True)
    s.batch(frame, [full])
    taken = s.mark(11)
    s.before_snapshot(taken, sent, "observations and batch of k + 16 taken before the update of k + 15 ends")
    s.complete()
    s.complete()
    for f in range(3):
        s.samples(2)
        frame = s.frame_event()
        s.track(wrap, 4, frame)
        for slot, landmark in later:
            s.track(slot, landmark, frame)
    s.samples(2)
    s.batch(frame, [wrap] + [slot for slot, _ in later] + [stale])
    s.complete()
    s.samples(2)
    s.quiet()

    # the update of frame k ends after frame event k + 1, and observations of k + 1 come before it
    s.case("late_batch_next_frame_observations", STALLED)
    updated = list(zip(range(40, 44), [4, 12, 5, 13]))
    continued = list(zip(range(44, 48), [6, 14, 7, 15]))
    started = list(zip(range(48, 50), [0, 8]))
    for f in range(5):
        s.samples(3)
        frame = s.frame_event()
        for slot, landmark in updated:
            s.track(slot, landmark, frame, new=f == 0)
        if f >= 2:
            for slot, landmark in continued:
                s.track(slot, landmark, frame, new=f == 2)
    s.samples(2)
    s.batch(frame, [slot for slot, _ in updated])
    sent = s.mark(10)
    s.sample()
    frame = s.frame_event(after=5_000)
    for slot, landmark in continued:
        s.track(slot, landmark, frame)
    for slot, landmark in started:
        s.track(slot, landmark, frame, new=True)
    taken = s.mark(11)
    s.before_snapshot(taken, sent, "observations of frame k + 1 taken before the update of frame k ends")
    s.complete()
    for f in range(2):
        s.samples(3)
        frame = s.frame_event()
        for slot, landmark in continued + started:
            s.track(slot, landmark, frame)
    s.samples(2)
    s.batch(frame, [slot for slot, _ in continued + started])
    s.complete()
    s.samples(2)
    s.quiet()

    # a batch of a closed frame while both buffers are busy, and new tracks in its slots behind it
    s.case("both_buffers_busy", STALLED)
    busy = list(zip(range(50, 58), [0, 8, 1, 9, 2, 10, 3, 11]))
    queued = list(zip(range(60, 64), [4, 12, 0, 13]))
    old = list(zip(range(70, 74), [6, 14, 7, 15]))
    renewed = list(zip(range(70, 74), [4, 12, 0, 13]))
    frames = []
    for f in range(5):
        s.samples(3)
        frames.append(s.frame_event())
        for slot, landmark in busy:
            s.track(slot, landmark, frames[-1], new=f == 0)
        if f >= 2:
            for slot, landmark in queued:
                s.track(slot, landmark, frames[-1], new=f == 2)
        if f < 2:
            for slot, landmark in old:
                s.track(slot, landmark, frames[-1], new=f == 0)
    s.samples(2)
    s.batch(frames[-1], [slot for slot, _ in busy])
    sent = s.mark(10)
    following = s.frame_event(after=5_000)
    for slot, landmark in queued:
        s.track(slot, landmark, following)
    s.batch(following, [slot for slot, _ in queued])
    offered = s.mark(11)
    s.batch(frames[1], [slot for slot, _ in old])
    taken = s.mark(12)
    for slot, landmark in renewed:
        s.track(slot, landmark, following, new=True)
    s.before_snapshot(taken, sent, "third batch taken before the update of the first ends")
    s.span(offered, taken, 1_000, 10 ** 9, "third batch held while both buffers are busy")
    s.complete()
    s.complete()
    for f in range(3):
        s.samples(3)
        frame = s.frame_event()
        for slot, landmark in renewed:
            s.track(slot, landmark, frame)
    s.samples(2)
    s.batch(frame, [slot for slot, _ in renewed])
    s.complete()
    s.samples(2)
    s.quiet()

    # the track store's collisions: back-to-back appends, a copy right after an append, appends of a new
    # track in a listed slot right after the batch, and appends of other slots in every cycle of the copy
    s.case("store_pipeline", STALLED)
    back, copied, during = (11, 12), (3, 8), (9, 13)
    renewed = (9, 9)
    others = list(zip(range(12, 16), [2, 10, 3, 11]))
    fresh = list(zip(list(range(34, 40)) + list(range(26, 30)), [4, 12, 5, 13, 6, 14, 7, 15, 0, 8]))
    frames = []
    for f in range(5):
        s.samples(3)
        frames.append(s.frame_event())
        if f < 3:
            s.track(*back, frames[-1], new=f == 0)
        if f < 4:
            s.track(*copied, frames[-1], new=f == 0)
            s.track(*during, frames[-1], new=f == 0)
        if 1 <= f < 4:
            for slot, landmark in others:
                s.track(slot, landmark, frames[-1], new=f == 1)
    s.samples(2)
    s.burst([("obs", back[0], back[1], frames[3], False), ("obs", back[0], back[1], frames[4], False),
             ("obs", copied[0], copied[1], frames[4], False),
             ("batch", frames[4], [during[0], back[0], copied[0]]),
             ("obs", renewed[0], renewed[1], frames[4], True), ("obs", renewed[0], renewed[1], frames[4], False)]
            + [("obs", slot, landmark, frames[4], False) for slot, landmark in others]
            + [("obs", slot, landmark, frames[4], True) for slot, landmark in fresh])
    s.complete()
    for f in range(3):
        s.samples(3)
        frame = s.frame_event()
        for slot, landmark in [renewed] + others + fresh:
            s.track(slot, landmark, frame)
    s.samples(2)
    s.batch(frame, [slot for slot, _ in [renewed] + others + fresh])
    s.complete()
    s.samples(2)
    s.quiet()

    # a batch of 100 entries (4 tracks, a stale generation and 91 empty slots, then 4 cut tracks),
    # observations of frames that are not live, and the cut slots listed again later
    s.case("cut_batch_and_drops", STALLED)
    kept = list(zip(range(80, 84), [0, 8, 1, 9]))
    cut = list(zip(range(90, 94), [2, 10, 3, 11]))
    stale, stale_landmark = 95, 12
    frames = []
    for f in range(5):
        s.samples(3)
        frames.append(s.frame_event())
        for slot, landmark in kept + cut + [(stale, stale_landmark)]:
            s.track(slot, landmark, frames[-1], new=f == 0)
        if f == 2:
            # frame ids far behind the window and one ahead of the newest frame
            s.raw_observation(100, 1, (frames[-1] - 40) & 0xFF, 0, 0x01000, 0x02000)
            s.raw_observation(101, 1, (frames[-1] + 1) & 0xFF, 1, 0x03000, 0x04000)
    s.samples(2)
    entries = [slot for slot, _ in kept] + [(stale, (s.generation[stale] + 1) & 0x1F)]
    entries += [(slot, 1) for slot in range(160, 251)]
    entries += [slot for slot, _ in cut]
    assert len(entries) == 100
    s.batch(frames[-1], entries)
    s.complete()
    for f in range(2):
        s.samples(3)
        frame = s.frame_event()
        s.track(stale, stale_landmark, frame)
    s.samples(2)
    s.batch(frame, [stale] + [slot for slot, _ in cut])
    s.complete()
    s.samples(2)
    s.quiet()

    # a sample waiting at the head of the event stream while the injection ends, then one offered six cycles
    # after the snapshot starts: both are folded after the injection, and the state record holds the
    # injected state
    s.case("sample_at_injection_end", STALLED)
    tracks = list(zip(range(140, 144), [4, 12, 5, 13]))
    frame = s.tracked_frames(tracks, 5)
    s.batch(frame, [slot for slot, _ in tracks])
    sent = s.mark(10)
    offered = s.complete_with_sample(11, "waitcorrection")
    s.before_snapshot(offered, sent, "first sample offered before the state record")
    frame = s.tracked_frames(tracks, 4)
    s.batch(frame, [slot for slot, _ in tracks])
    sent = s.mark(12)
    offered = s.complete_with_sample(13, "waitsnapstart", 6)
    s.before_snapshot(offered, sent, "second sample offered before the state record")
    s.samples(2)
    s.quiet()

    # the header of frame k's batch taken and its entries held back over frame events k + 1 and k + 2, so
    # frame k is closed as missed while k + 2 waits at the head of the stream and frame k + 1 at k + 2's event.
    # Frame event k + 2 comes long after k + 1's clone is ready, so it is held only while frame k stays open.
    s.case("batch_held_over_two_frames", STALLED)
    tracks = list(zip(range(150, 154), [6, 14, 7, 15]))
    frame = s.tracked_frames(tracks, 1)
    entries = [(slot, s.generation[slot]) for slot, _ in tracks]
    words = core.message_words(2, [(frame << 24) | (len(entries) << 16)]
                               + [(slot << 16) | (g << 8) for slot, g in entries])
    s.emit("tap", words[0])
    s.emit("bat", 0, 1, frame, len(entries), 0, 0, 0, 0)
    s.frame_event()
    s.emit("wait", 40_000)
    offered = s.mark(10)
    s.frame_event(after=40_000)
    taken = s.mark(11)
    s.span(offered, taken, 5_000, 10 ** 9, "frame event k + 2 held at the head of the stream")
    s.model.batch(frame, entries)
    for w in words[1:]:
        s.emit("tap", w)
    for i, (slot, g) in enumerate(entries):
        s.emit("bat", 0, 0, frame, len(entries), slot, g, int(i == len(entries) - 1), 0)
    s.samples(2)
    s.quiet()
    return s


def build_sync_resets(seed):
    """Core resets in the last cycles and in the middle of a sync output stream, each followed by a fresh
    start and an update."""
    s = CaseScript(seed)
    s.case("sync_output_length", STALLED)
    s.samples(2)
    s.frame_event()
    s.samples(2)
    s.quiet()
    tracks = list(zip(range(20, 24), [0, 8, 1, 9]))
    for name, placement in (("last", 1), ("second_last", 2), ("third_last", 3), ("middle", 3000)):
        # each case starts from the reset state, so that a failure stays in its own case
        s.case("reset_in_sync_output_" + name, STALLED)
        s.reset(64)
        s.samples(2)
        s.frame_event()
        s.sync_reset(placement)
        frame = s.tracked_frames(tracks, 5)
        s.batch(frame, [slot for slot, _ in tracks])
        s.complete()
        s.samples(2)
        s.quiet()
    return s


def build_start(seed):
    """Two updates from the reset state, run from random flop values."""
    s = CaseScript(seed)
    s.case("random_start", STALLED)
    tracks = list(zip(range(30, 34), [2, 10, 3, 11]))
    # the motion needs six samples before five frames give the tracks a baseline
    s.samples(6)
    frame = s.tracked_frames(tracks, 5)
    s.batch(frame, [slot for slot, _ in tracks])
    s.complete()
    frame = s.tracked_frames(tracks, 4)
    s.batch(frame, [slot for slot, _ in tracks])
    s.complete()
    s.samples(2)
    s.quiet()
    return s


SCRIPTS = dict(review=build, sync_resets=build_sync_resets, start=build_start)


# Checker

def first_snapshot_after(run, cycle):
    for when, word in run["record"]:
        if when > cycle and word >> 35 & 1 and word >> 24 & 0xFF == 0x05:
            return when
    return None


def check_conditions(case, run):
    problems, notes = [], []
    for c in case["conditions"]:
        marks = run["marks"]
        if c["kind"] == "timeline":
            taken = [marks.get(20 + n) for n in range(c["count"])]
            if None in taken or 19 not in marks:
                problems.append("burst timeline: mark missing")
                continue
            notes.append("burst taken at cycles %s" % " ".join(
                "%s+%d" % (name, cycle - marks[19]) for name, cycle in zip(c["names"], taken)))
        elif c["kind"] == "span":
            if c["first"] not in marks or c["second"] not in marks:
                problems.append("%s: mark missing" % c["text"])
                continue
            cycles = marks[c["second"]] - marks[c["first"]]
            notes.append("%s after %d cycles" % (c["text"], cycles))
            if not c["low"] <= cycles <= c["high"]:
                problems.append("%s: %d cycles, stimulus needs %d to %d" % (c["text"], cycles, c["low"], c["high"]))
        else:
            if c["mark"] not in marks or c["after"] not in marks:
                problems.append("%s: mark missing" % c["text"])
                continue
            snapshot = first_snapshot_after(run, marks[c["after"]])
            if snapshot is None or marks[c["mark"]] >= snapshot:
                problems.append("%s: not so (taken at cycle %d, snapshot at %s)"
                                % (c["text"], marks[c["mark"]], snapshot))
            else:
                notes.append("%s by %d cycles" % (c["text"], snapshot - marks[c["mark"]]))
    return problems, notes


def check(out):
    cases = json.load(open(out / "expected.json"))
    try:
        runs = core.read_run(out / "outputs.txt")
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
        problems = core.check_case(case, run)
        more, notes = check_conditions(case, run)
        problems += more
        detail = "%d poses, %d announcements, %d snapshots" % (len(case["poses"]), len(case["frames"]),
                                                             len(case["snapshots"]))
        for snap in case["snapshots"]:
            detail += "; frame %d: track status %s, %d rows" % (snap["frame"], snap["status"], snap["rows"])
        detail += "; counters %s" % " ".join("%s=%d" % item for item in case["counters"].items())
        if problems:
            failed += 1
            print("FAIL %s (%s)" % (case["name"], detail))
            for line in problems[:6]:
                print("  " + line)
        else:
            passed += 1
            print("PASS %s (%s)" % (case["name"], detail))
        for line in notes:
            print("  " + line)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not cases else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("generate", "check"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--script", choices=sorted(SCRIPTS), default="review")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    if args.mode == "generate":
        out.mkdir(parents=True, exist_ok=True)
        script = SCRIPTS[args.script](args.seed)
        script.write(out)
        print("+cases=%d" % len(script.cases))
        return 0
    return check(out)


if __name__ == "__main__":
    sys.exit(main())
