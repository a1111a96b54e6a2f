"""Full-load frames of msckf_core: timed command scripts from a model trajectory, and the checker."""

import argparse
import json
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tb" / "core"))

import gen_vectors as core  # noqa: E402
from model import trajectory  # noqa: E402

CORE_HZ = 90_000_000
CYCLES_PER_TICK = CORE_HZ / trajectory.TICK_RATE
CYCLES_PER_MS = CORE_HZ // 1000
# the sample record is complete 726 control cycles after data-ready
BURST_CYCLES = 1_307
REPORT_WINDOW_TICKS = 100_000
DEADLINE_CYCLES = 2_997_000          # 33.3 ms
HOST_CYCLES = 900_000                # 10 ms, strobe to the last batch beat
POSE_BUDGET_CYCLES = 400
POSE_PATH_CYCLES = 18_000            # 200 us, the whole pose path
OBSERVATION_START = 540_000          # 6 ms after the strobe
OBSERVATION_SPACING = 20             # about one observation message at link rate
BATCH_SPACING = 4
FIRST_FULL = 15                      # first frame whose batch lists 96 tracks of 16
SLOTS = 256
SWAY_SEED = 1207
TRACKS = 96


def record_words(kind, fields):
    if kind == "sample":
        return core.sample_record(fields["number"], fields["stamp"], fields["gyro"], fields["accel"])
    if kind == "event":
        return core.frame_record(fields["frame"], fields["stamp"])
    return core.report_record(fields["frame"], fields["close"], 0xF, 0, fields["strobes"])


def counts(values, scale):
    return [int(v) for v in np.clip(np.round(np.asarray(values, dtype=np.float64) / scale), -32768, 32767)]


# Scenario

def build(frames, trajectory_name):
    """Event records and host items in their order, with target cycles relative to the epoch."""
    duration = (FIRST_FULL + frames + 2) / 30.0 + 0.08
    if trajectory_name == "sway":
        data = trajectory.generate("sway", seed=SWAY_SEED, duration=duration, full_load=True, motion=motion_sway)
    else:
        data = trajectory.generate(trajectory_name, duration=duration)
    model = core.CoreModel()
    last_frame = FIRST_FULL + frames - 1
    if len(data["frame_tick"]) <= last_frame + 1:
        raise SystemExit("trajectory too short for %d full-load frames" % frames)
    epoch_stamp = int(data["frame_tick"][FIRST_FULL - 1])
    end_stamp = int(data["frame_tick"][last_frame + 1]) + 2 * trajectory.SAMPLE_TICKS

    def target(stamp, offset=0):
        return -1 if stamp < epoch_stamp else int(round((stamp - epoch_stamp) * CYCLES_PER_TICK)) + offset

    # event records in stamp order: sample, report, frame event on equal stamps
    records = []
    for n, stamp in enumerate(int(s) for s in data["imu_tick"]):
        if stamp > end_stamp:
            break
        fields = dict(number=n, stamp=stamp, gyro=counts(data["imu_gyro"][n], model.gyro_scale),
                      accel=counts(data["imu_accel"][n], model.accel_scale))
        records.append((stamp, 0, "sample", fields))
    for k in range(last_frame + 2):
        stamp = int(data["frame_tick"][k])
        strobes = [int(s) for s in data["strobe_tick"][k]]
        records.append((stamp, 2, "event", dict(frame=k & 0xFF, index=k, stamp=stamp)))
        close = stamp + REPORT_WINDOW_TICKS
        if close < end_stamp:
            records.append((close, 1, "report", dict(frame=k & 0xFF, index=k, close=close, strobes=strobes)))
    records.sort(key=lambda r: (r[0], r[1]))

    # a frame event or report behind a sample's burst waits for that sample
    events = []
    previous = -1
    for stamp, _, kind, fields in records:
        due = target(stamp, BURST_CYCLES if kind == "sample" else 0)
        if due >= 0:
            due = max(due, previous + 1)
            previous = due
        events.append(dict(kind=kind, fields=fields, target=due, words=record_words(kind, fields)))
    event_index = {(e["kind"], e["fields"].get("index")): i for i, e in enumerate(events)}
    frame_target = {e["fields"]["index"]: e["target"] for e in events if e["kind"] == "event"}

    # host: the tracks listed at frame k take the slots from 96 k on, modulo 256, each with a
    # new generation, so that two frames in flight never share a slot and every slot is reused.
    # A track's older eight observations go out after the batch before its own, the newer eight
    # between its frame event and its batch.
    host = []
    generation = {}
    listed = {}
    bs, bt = data["batch_start"], data["batch_track"]
    for k in range(FIRST_FULL, last_frame + 1):
        tracks = [int(t) for t in bt[bs[k]:bs[k + 1]]]
        if len(tracks) != TRACKS or any(int(data["track_count"][t]) != 16 for t in tracks):
            raise SystemExit("frame %d of %s is not at full load" % (k, trajectory_name))
        listed[k] = []
        for i, t in enumerate(tracks):
            slot = (TRACKS * k + i) % SLOTS
            generation[slot] = (generation.get(slot, 0) + 1) & 0xF
            start = int(data["track_start"][t])
            observations = []
            for m in range(start, start + 16):
                frame = int(data["obs_frame"][m])
                x, y = (int(v) for v in np.clip(data["obs_xy"][m], -(1 << 23), (1 << 23) - 1))
                observations.append(dict(slot=slot, generation=generation[slot], frame=frame & 0xFF, index=frame,
                                         camera=int(data["obs_camera"][m]), x=x & 0xFFFFFF, y=y & 0xFFFFFF))
            listed[k].append((slot, generation[slot], observations))

    for k in range(FIRST_FULL - 1, last_frame + 1):
        base = frame_target[k]
        gate = event_index[("event", k)] + 1
        if k in listed:
            time = base + OBSERVATION_START
            for _, _, observations in listed[k]:
                for obs in observations[8:]:
                    host.append(dict(kind="obs", gate=gate, target=time, **obs))
                    time += OBSERVATION_SPACING
            time = base + HOST_CYCLES - BATCH_SPACING * (len(listed[k]) + 1)
            host.append(dict(kind="batch", gate=gate, target=time, frame=k & 0xFF, index=k,
                             entries=[(slot, g) for slot, g, _ in listed[k]]))
        time = base + HOST_CYCLES + 10_000
        for _, _, observations in listed.get(k + 1, []):
            for obs in observations[:8]:
                host.append(dict(kind="obs", gate=gate, target=time, **obs))
                time += OBSERVATION_SPACING
    return dict(trajectory=trajectory_name, frames=frames, first=FIRST_FULL, last=last_frame,
                events=events, host=host)


def write_scripts(scenario, out):
    lines = []
    for e in scenario["events"]:
        lines.append("e %d %d %s" % (e["target"], len(e["words"]), " ".join("%09x" % w for w in e["words"])))
    (out / "events.txt").write_text("\n".join(lines + ["end"]) + "\n")
    lines = []
    for h in scenario["host"]:
        if h["kind"] == "obs":
            payload = [(h["slot"] << 16) | (h["generation"] << 8) | h["frame"], (h["camera"] << 24) | h["x"],
                       h["y"] << 8]
            taps = core.message_words(1, payload)
            lines.append("o %d %d %x %x %x %x %x %x %s" % (h["gate"], h["target"], h["slot"], h["generation"],
                                                          h["frame"], h["camera"], h["x"], h["y"],
                                                          " ".join("%09x" % w for w in taps)))
        else:
            entries = h["entries"]
            payload = [(h["frame"] << 24) | (len(entries) << 16)] + [(s << 16) | (g << 8) for s, g in entries]
            taps = core.message_words(2, payload)
            beats = [(1, h["frame"], len(entries), 0, 0, 0)]
            beats += [(0, h["frame"], len(entries), s, g, int(i == len(entries) - 1))
                      for i, (s, g) in enumerate(entries)]
            lines.append("b %d %d %d %d %s" % (h["gate"], h["target"], len(beats), len(taps),
                                               " ".join("%09x" % w for w in taps)))
            for beat in beats:
                lines.append("  %x %x %x %x %x %x" % beat)
    (out / "host.txt").write_text("\n".join(lines + ["end"]) + "\n")
    (out / "scenario.json").write_text(json.dumps(scenario))


# Run log of the testbench

def read_log(path):
    log = dict(pose=[], frame=[], record=[], errors=[], event=[], obs=[], batch=[], applied=[], qr_start=[],
               qr_done=[], rows_done=[], epoch=None, counters=None, done=False, end=None)
    for line in open(path):
        f = line.split()
        if not f:
            continue
        try:
            read_line(log, f)
        except (IndexError, ValueError):
            log["errors"].append("unparsed output line: %s" % line.strip()[:60])
    return log


def read_line(log, f):
    key = f[0]
    if key in ("pose", "frame", "record"):
        log[key].append((int(f[1]), int(f[2], 16)))
    elif key == "ev":
        log["event"].append(dict(offered=int(f[2]), taken=int(f[3])))
    elif key == "ob":
        log["obs"].append(int(f[2]))
    elif key == "bt":
        log["batch"].append(dict(offered=int(f[2]), header=int(f[3]), taken=int(f[4])))
    elif key == "applied":
        log["applied"].append(dict(cycle=int(f[1]), frame=int(f[2]), corrected=int(f[3])))
    elif key == "qrstart":
        log["qr_start"].append(int(f[1]))
    elif key == "qrdone":
        log["qr_done"].append(dict(cycle=int(f[1]), rows=int(f[2]), busy=int(f[3])))
    elif key == "rowsdone":
        log["rows_done"].append(int(f[1]))
    elif key == "epoch":
        log["epoch"] = int(f[1])
    elif key == "counters":
        log["counters"] = int(f[1], 16)
    elif key == "error":
        log["errors"].append(" ".join(f[1:]))
    elif key == "end":
        log["done"] = True
        log["end"] = int(f[1])


# Model replay in the order the core took its inputs

def replay(scenario, log):
    """Runs the bit-exact model on the inputs in the order of their transfers at the ports.

    The core applies an update between two samples. The model completes it before the sample
    whose pose is the first to carry the injected flag, and among the records between that
    sample and the one before it, at the cycle of the applied probe. An update without a
    correction is completed at the probe's cycle."""
    events, host = scenario["events"], scenario["host"]
    items = []
    for i, e in enumerate(events[:len(log["event"])]):
        items.append((log["event"][i]["taken"], 0, i, "event", e))
    counters = dict(obs=0, batch=0)
    for h in host:
        kind = h["kind"]
        taken = log[kind]
        n = counters[kind]
        if n < len(taken):
            items.append((taken[n] if kind == "obs" else taken[n]["taken"], 1, n, kind, h))
        counters[kind] += 1

    poses = core.messages([w for _, w in log["pose"]])
    samples = [(i, log["event"][i]["taken"]) for i, e in enumerate(events[:len(log["event"])])
               if e["kind"] == "sample"]
    flagged = [i + 1 for i, p in enumerate(poses) if len(p) > 3 and (p[3] >> 16) & 0x4 and i + 1 < len(samples)]
    for probe in log["applied"]:
        key = float(probe["cycle"])
        if probe["corrected"] and flagged:
            n = flagged.pop(0)
            key = min(key, samples[n][1] - 0.5)
            key = max(key, samples[n - 1][1] + 0.5)
        items.append((key, -1, 0, "complete", probe))
    items.sort(key=lambda item: (item[0], item[1], item[2]))

    model = core.CoreModel()
    expected = dict(poses=[], frames=[], snapshots=[], complete=[])
    event_taken = {}
    for cycle, _, index, kind, item in items:
        if kind == "complete":
            if model.processing is None:
                expected["complete"].append("applied probe at cycle %d with no batch in the model" % item["cycle"])
                continue
            before = len(model.snapshots)
            model.complete()
            if len(model.snapshots) > before:
                expected["snapshots"].append(model.snapshots[-1])
        elif kind == "event":
            fields = item["fields"]
            if item["kind"] == "sample":
                words = model.sample(fields["number"], fields["stamp"], fields["gyro"], fields["accel"])
                if words is not None:
                    expected["poses"].append(words)
            elif item["kind"] == "event":
                event_taken[fields["index"]] = cycle
                model.frame_event(fields["frame"], fields["stamp"], core.PIXEL_WEIGHT, core.UPDATE_DMIN)
            else:
                expected["frames"].append(model.report(fields["frame"], 0xF, 0, fields["strobes"]))
        elif kind == "obs":
            model.observation(item["slot"], item["generation"], item["frame"], item["camera"], item["x"],
                              item["y"])
        else:
            header = log["batch"][index]["header"]
            late = header - event_taken.get(item["index"], header) >= 900_000
            model.batch(item["frame"], [tuple(e) for e in item["entries"]], late)
    expected["counters"] = dict(model.counts)
    return expected


def motion_sway(t):
    """Room scene of slow_pan, starting at rest in the core's reset orientation."""
    def rest(amplitude, rate):
        # amplitude (1 - cos(rate t)): zero value, rate and slope at t = 0
        value, d1, d2 = trajectory.sines(t, [(-amplitude, rate / (2 * np.pi), np.pi / 2)])
        return (value + amplitude, d1, d2)
    return dict(
        position=(rest(0.25, 2.0), rest(0.15, 1.7), trajectory.add(trajectory.constant(t, 1.65), rest(0.04, 3.1))),
        yaw=trajectory.add(rest(0.25, 1.3), rest(0.3, 0.4)),
        pitch=rest(0.05, 0.9),
        roll=rest(0.06, 2.3),
        room=((-4.0, 4.0), (-4.0, 4.0), (0.0, 3.0)),
        density=40.0,
    )


# Checker

def compare_snapshot(want, got):
    if got["frame"] != want["frame"]:
        return "frame %d, expected %d" % (got["frame"], want["frame"])
    if got["chunks"] != list(range(28)):
        return "chunk indices %s" % got["chunks"][:30]
    for name in ("state", "covariance"):
        w, g = want[name], got[name]
        for i, value in enumerate(w):
            # every word of a slot without a live clone must read zero
            if name == "state" and i >= 16 and (i - 16) // 7 not in want["live"]:
                value = 0
            if i >= len(g) or g[i] != value:
                return "%s value %d: expected %09x got %s" % (name, i, value, "%09x" % g[i] if i < len(g) else "none")
        if len(g) != len(w):
            return "%d %s values, expected %d" % (len(g), name, len(w))
    return None


def corrupt(log):
    """Flips one bit in a covariance word of the first snapshot and in one pose word after it, and
    moves the first applied update 1.5 M cycles later."""
    applied = log["applied"][0]["cycle"] if log["applied"] else 0
    if log["applied"]:
        log["applied"][0]["cycle"] += 1_500_000
    covariance = [i for i, (_, w) in enumerate(log["record"]) if w >> 35 & 1 and w >> 24 & 0xFF == 0x06]
    if covariance:
        i = covariance[0] + 5
        log["record"][i] = (log["record"][i][0], log["record"][i][1] ^ 0x10)
    later = [i for i, (c, w) in enumerate(log["pose"]) if c > applied and w >> 35 & 1]
    if later:
        i = later[2] + 4
        log["pose"][i] = (log["pose"][i][0], log["pose"][i][1] ^ 0x1)


def check(out, broken):
    results = []

    def verdict(ok, text, detail=()):
        results.append(ok)
        print("%s %s" % ("PASS" if ok else "FAIL", text))
        for line in detail:
            print("  " + line)

    scenario = json.load(open(out / "scenario.json"))
    try:
        log = read_log(out / "outputs.txt")
    except OSError as error:
        verdict(False, "simulation output: %s" % error)
        print("%d passed, %d failed" % (results.count(True), results.count(False)))
        return 1
    if broken:
        corrupt(log)
    verdict(log["done"] and not log["errors"], "run finished without testbench errors",
            log["errors"][:6] + ([] if log["done"] else ["no end line: the run stopped early"]))

    expected = replay(scenario, log)
    events = scenario["events"]
    offered = {}
    for i, e in enumerate(events[:len(log["event"])]):
        if e["kind"] == "event":
            offered[e["fields"]["index"]] = log["event"][i]["offered"]

    # poses, each against its sample record
    poses = core.messages([w for _, w in log["pose"]])
    pose_end = []
    for cycle, w in log["pose"]:
        if w >> 34 & 1:
            pose_end.append(cycle)
    sample_rows = [i for i, e in enumerate(events[:len(log["event"])]) if e["kind"] == "sample"]
    latency = []
    for n, end in enumerate(pose_end):
        if n + 1 < len(sample_rows):
            row = sample_rows[n + 1]
            record = log["event"][row]
            ready = None
            if events[row]["target"] >= 0 and log["epoch"] is not None:
                ready = end - (log["epoch"] + events[row]["target"] - BURST_CYCLES)
            latency.append((end - record["offered"], ready, record["offered"], events[row]["fields"]["number"]))
    count = max(len(poses), len(expected["poses"]))
    mismatched = [n for n in range(count) if n >= len(poses) or n >= len(expected["poses"])
                  or poses[n] != expected["poses"][n]]

    def first_mismatch(span):
        for n in span:
            if n in mismatched:
                if n >= len(poses) or n >= len(expected["poses"]):
                    return "pose %d: %d poses, expected %d" % (n, len(poses), len(expected["poses"]))
                want, got = expected["poses"][n], poses[n]
                i = next((i for i, w in enumerate(want) if i >= len(got) or got[i] != w), len(want))
                return "pose %d word %d: expected %s got %s" % (
                    n, i, "%09x" % want[i] if i < len(want) else "none", "%09x" % got[i] if i < len(got) else "none")
        return None

    def pose_range(first_cycle, last_cycle):
        return [n for n, item in enumerate(latency) if first_cycle <= item[2] < last_cycle]

    # frames
    first, last = scenario["first"], scenario["last"]
    snaps = core.snapshot_values(core.messages([w for _, w in log["record"]]))
    table = []
    warm = pose_range(0, offered.get(first, 1 << 62))
    problem = first_mismatch(warm)
    verdict(problem is None and len(warm) > 0,
            "start-up: %d poses before frame %d equal the model" % (len(warm), first), [problem] if problem else [])
    for j, k in enumerate(range(first, last + 1)):
        problems = []
        event = offered.get(k)
        following = offered.get(k + 1, log["end"] or 0)
        applied = [a for a in log["applied"] if event is not None and a["cycle"] > event and a["frame"] == k & 0xFF]
        batch = log["batch"][j] if j < len(log["batch"]) else None
        qr_start = [c for c in log["qr_start"] if event is not None and c > event]
        qr_done = [d for d in log["qr_done"] if event is not None and d["cycle"] > event]
        row = dict(frame=k)
        if event is None or not applied or batch is None:
            problems.append("no frame event, batch or applied update seen")
        else:
            a = applied[0]
            row.update(total=a["cycle"] - event, from_batch=a["cycle"] - batch["taken"],
                       batch=batch["taken"] - event, corrected=a["corrected"])
            if row["total"] > DEADLINE_CYCLES:
                problems.append("update applied %d cycles (%.2f ms) after the frame event, limit %d (33.3 ms)"
                                % (row["total"], row["total"] / CYCLES_PER_MS, DEADLINE_CYCLES))
            if not a["corrected"]:
                problems.append("the update sent no correction")
            if qr_start and qr_done:
                row.update(qr_span=qr_done[0]["cycle"] - qr_start[0], qr_busy=qr_done[0]["busy"],
                           qr_rows=qr_done[0]["rows"])
        if j < len(expected["snapshots"]) and j < len(snaps):
            problem = compare_snapshot(expected["snapshots"][j], snaps[j])
            if problem:
                problems.append("snapshot: " + problem)
            row["rows"] = expected["snapshots"][j]["rows"]
            row["used"] = expected["snapshots"][j]["status"].count(0)
        else:
            problems.append("snapshot missing (%d in the log, %d from the model)"
                            % (len(snaps), len(expected["snapshots"])))
        span = pose_range(event or 0, following)
        problem = first_mismatch(span)
        if problem:
            problems.append(problem)
        worst = max(span, key=lambda n: latency[n][0]) if span else None
        if worst is not None:
            row.update(poses=len(span), latency=latency[worst][0], sample=latency[worst][3],
                       over=sum(1 for n in span if latency[n][0] > POSE_BUDGET_CYCLES),
                       path=max(latency[n][1] for n in span if latency[n][1] is not None))
        table.append(row)
        text = "frame %d: " % k
        if "total" in row:
            text += ("frame event to applied update %d cycles (%.2f ms), batch to applied %d cycles (%.2f ms)"
                     % (row["total"], row["total"] / CYCLES_PER_MS, row["from_batch"],
                        row["from_batch"] / CYCLES_PER_MS))
        if "qr_span" in row:
            text += ", QR %d rows in %d cycles (%.2f ms), %d busy" % (row["qr_rows"], row["qr_span"],
                                                                     row["qr_span"] / CYCLES_PER_MS, row["qr_busy"])
        if "rows" in row:
            text += ", %d of 96 tracks used, %d rows, snapshot checked" % (row["used"], row["rows"])
        if "poses" in row:
            text += ", %d poses checked, worst latency %d cycles (sample %d)" % (row["poses"], row["latency"],
                                                                               row["sample"])
        verdict(not problems, text, problems)

    outside = [n for n in mismatched if n >= len(latency)]
    if outside:
        verdict(False, "poses without a sample record", [first_mismatch(outside) or ""])

    # announcements, log copies, counters
    frames = core.messages([w for _, w in log["frame"]])
    problem = core.compare_messages("frame announcement", expected["frames"], frames)
    verdict(problem is None, "%d frame announcements equal the model" % len(expected["frames"]),
            [problem] if problem else [])
    records = core.messages([w for _, w in log["record"]])
    problems = []
    for name, kind, sent in (("pose", 0x04, poses), ("announcement", 0x02, frames)):
        logged = [r[2:] for r in records if r[0] >> 24 & 0xFF == kind]
        if logged != [m[1:] for m in sent]:
            problems.append("log %s records differ from the messages sent (%d logged, %d sent)"
                            % (name, len(logged), len(sent)))
    verdict(not problems, "log pose and announcement records carry the messages sent", problems)
    problems = list(expected["complete"])
    if log["counters"] is None:
        problems.append("no counter values")
    else:
        names = ("obs_not_live", "missed", "late", "tracks_rejected", "updates_rejected", "entries_dropped")
        for i, name in enumerate(names):
            value = core.gray_decode(log["counters"] >> (16 * i) & 0xFFFF)
            if value != expected["counters"][name]:
                problems.append("counter %s: expected %d got %d" % (name, expected["counters"][name], value))
    verdict(not problems, "counters equal the model (%s)" % ", ".join(
        "%s %d" % item for item in expected["counters"].items()), problems)

    # pose latency
    timed = [item for item in latency if item[1] is not None]
    over = sorted((item for item in timed if item[0] > POSE_BUDGET_CYCLES), key=lambda item: -item[0])
    worst = max(timed, key=lambda item: item[0]) if timed else (0, 0, 0, 0)
    verdict(bool(timed) and not over,
            "pose latency, first record word offered to last pose word written: worst %d cycles of %d budget "
            "over %d real-time samples" % (worst[0], POSE_BUDGET_CYCLES, len(timed)),
            ["%d samples over the budget: %s" % (len(over), ", ".join("sample %d %d cycles" % (i[3], i[0])
                                                                      for i in over[:8]))] if over else [])
    worst_path = max((item[1] for item in timed), default=0)
    verdict(bool(timed) and worst_path <= POSE_PATH_CYCLES,
            "pose path, data-ready to last pose word written: worst %d cycles (%.1f us) of 200 us"
            % (worst_path, worst_path / 90.0))
    (out / "frames.json").write_text(json.dumps(table))
    print("%d passed, %d failed" % (results.count(True), results.count(False)))
    return 1 if False in results else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("generate", "check"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--frames", type=int, default=6, help="full-load frames")
    parser.add_argument("--trajectory", default="sway")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="flip a bit in a snapshot word and a pose word and delay the first update before checking")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    if args.mode == "generate":
        out.mkdir(parents=True, exist_ok=True)
        scenario = build(args.frames, args.trajectory)
        write_scripts(scenario, out)
        print("%d event records, %d host items, frames %d to %d at full load"
              % (len(scenario["events"]), len(scenario["host"]), scenario["first"], scenario["last"]))
        return 0
    return check(out, args.broken)


if __name__ == "__main__":
    sys.exit(main())
