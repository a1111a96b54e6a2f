#!/usr/bin/env python3
"""Write the track_engine testbench batches, tracks and their expected status and row records."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import builder, fastfp, fp36, imu, reference, trajectory, triangulation  # noqa: E402
from model.geometry import quat_to_rotation  # noqa: E402

SLOTS = 16
CLONE_WORDS = 7
ROW_WORDS = 101
SCALE = trajectory.COORDINATE_SCALE
SIGMA = trajectory.PIXEL_SIGMA
DEFAULT_WEIGHT = fp36.word(1.0 / SIGMA ** 2)
OTHER_WEIGHT = fp36.word(1.0 / 0.0015 ** 2)
USED, FEW, SINGULAR, DEPTH, REPROJECTION = (reference.REJECT_NONE, reference.REJECT_FEW, reference.REJECT_SINGULAR,
                                           reference.REJECT_DEPTH, reference.REJECT_REPROJECTION)
RIG_ROTATION, RIG_POSITION = trajectory.camera_rig()

# walk clones, frame k at 2 s + k / 30 s
WALK_TIMES = np.arange(0.0, 3.5, 0.001)
WALK = trajectory.truth_at_samples(trajectory.motion_walk, WALK_TIMES)


def clone_table(first_frame):
    """Clone q and p of frames first_frame .. first_frame + 15, frame f in slot f mod 16."""
    q = np.zeros((SLOTS, 4))
    p = np.zeros((SLOTS, 3))
    for frame in range(first_frame, first_frame + SLOTS):
        index = int(round((2.0 + frame / 30.0) * 1000.0))
        q[frame % SLOTS] = WALK["quat"][index]
        p[frame % SLOTS] = WALK["position"][index]
    q_words, _ = fp36.from_float(q)
    p_words, _ = fp36.from_float(p)
    return q_words.astype(np.int64), p_words.astype(np.int64)


def camera_pose(table, slot, camera):
    """float64 pose of a camera at a clone, from the table's words."""
    q = fp36.to_float(table[0][slot])
    p = fp36.to_float(table[1][slot])
    r_wb = quat_to_rotation(q)
    return r_wb @ RIG_ROTATION[camera], p + r_wb @ RIG_POSITION[camera]


class Observation:
    def __init__(self, slot, camera, x, y, live=True):
        self.slot, self.camera, self.x, self.y, self.live = int(slot), int(camera), int(x), int(y), bool(live)


def fixed(value):
    code = int(np.round(value * SCALE))
    if not -(1 << 23) <= code < (1 << 23):
        raise ValueError("coordinate outside the track record range")
    return code


def observe(rng, table, landmark, slots, cameras, noise=SIGMA):
    out = []
    for slot, camera in zip(slots, cameras):
        r_wc, p_wc = camera_pose(table, slot, camera)
        local = r_wc.T @ (landmark - p_wc)
        seen = local[:2] / local[2] + rng.normal(0.0, noise, 2)
        out.append(Observation(slot, camera, fixed(seen[0]), fixed(seen[1])))
    return out


def visible(table, landmark, slot, camera):
    r_wc, p_wc = camera_pose(table, slot, camera)
    local = r_wc.T @ (landmark - p_wc)
    if local[2] < 0.4:
        return False
    return abs(local[0] / local[2]) < trajectory.IMAGE_HALF_WIDTH and abs(local[1] / local[2]) < \
        trajectory.IMAGE_HALF_HEIGHT


def landmark_ahead(rng, table, slot, camera, depth, spread=0.25):
    r_wc, p_wc = camera_pose(table, slot, camera)
    bearing = np.array([rng.uniform(-spread, spread), rng.uniform(-spread, spread), 1.0])
    return p_wc + r_wc @ bearing * depth


def plain_track(rng, table, count, camera=None, slots=None, depth=None, mixed=False, noise=SIGMA):
    """A feature seen count times along the walk, by one camera or (mixed) by whichever sees it."""
    camera = int(rng.integers(4)) if camera is None else camera
    if slots is None:
        slots = rng.permutation(SLOTS)[:count]
    slots = [int(s) for s in slots]
    for _ in range(200):
        landmark = landmark_ahead(rng, table, slots[0], camera, rng.uniform(2.0, 8.0) if depth is None else depth)
        cameras = [camera]
        for s in slots[1:]:
            options = [c for c in range(4) if visible(table, landmark, s, c)]
            if mixed:
                options = [c for c in options if c != cameras[-1]] or options
                cameras.append(int(rng.choice(options)) if options else -1)
            else:
                cameras.append(camera if camera in options else -1)
        if -1 not in cameras:
            return observe(rng, table, landmark, slots, cameras, noise)
    raise RuntimeError("no visible feature for a track")


# Model run

def run_batch(table, weight_word, anchor, tracks):
    """Status, row words and saturation of each track; pose table saturation."""
    a = fastfp.Floats()
    k_imu = imu.Constants(a, np.zeros(15))
    q = a.carrier(table[0])
    p = a.carrier(table[1])
    _, r_wc, p_wc = builder.camera_poses(a, k_imu, q, p, a.const(RIG_ROTATION), a.const(RIG_POSITION))
    table_sat = a.sat
    results = []
    for observations in tracks:
        a.sat = False
        weight = a.carrier(np.int64(weight_word))
        k = triangulation.Constants(a, weight)
        slot = np.zeros((1, SLOTS), dtype=np.int64)
        camera = np.zeros((1, SLOTS), dtype=np.int64)
        valid = np.zeros((1, SLOTS), dtype=bool)
        xy = np.zeros((1, SLOTS, 2))
        for n, o in enumerate(observations):
            slot[0, n], camera[0, n], valid[0, n] = o.slot, o.camera, o.live
            xy[0, n] = (o.x / SCALE, o.y / SCALE)

        # observations that are not valid repeat observation 0, as the engine model does
        slot = np.where(valid, slot, slot[:, :1])
        camera = np.where(valid, camera, camera[:, :1])
        coordinates = a.const(np.where(valid[..., None], xy, xy[:, :1]))
        feature, status = triangulation.triangulate(a, k, r_wc[slot, camera], p_wc[slot, camera], coordinates,
                                                    valid)
        triangulation_sat = a.sat
        weights, rows = builder.build_rows(a, feature, slot, valid, coordinates, r_wc[slot, camera],
                                           p_wc[slot, camera], p[slot], anchor, weight, True)
        words = []
        if status[0] == USED:
            weight_words = fastfp.to_words(weights[0])
            row_words = fastfp.to_words(rows[0])
            # The model gives an observation that is not live two rows of weight
            # zero, and the engine model drops zero-weight rows before the
            # projection, so the unit sends no row for it.
            for n, o in enumerate(observations):
                for r in (2 * n, 2 * n + 1):
                    if weight_words[r] != (weight_word if o.live else 0):
                        raise RuntimeError("row weight differs from PIXEL_WEIGHT")
                    if not o.live and np.any(row_words[r]):
                        raise RuntimeError("a row of an observation that is not live is not zero")
                    if o.live:
                        words.append([int(weight_words[r])] + [int(w) for w in row_words[r]])
        results.append(dict(status=int(status[0]), rows=words, sat=triangulation_sat,
                            build_sat=a.sat and not triangulation_sat, feature=fastfp.to_words(feature[0])))
    return table_sat, results


def check_words(table, weight_word, anchor, tracks, results):
    """The same batch on fp36 words straight from model.fp36 must give the same words."""
    a = fastfp.Words()
    k_imu = imu.Constants(a, np.zeros(15))
    _, r_wc, p_wc = builder.camera_poses(a, k_imu, table[0], table[1], a.const(RIG_ROTATION), a.const(RIG_POSITION))
    for observations, result in zip(tracks, results):
        weight = np.int64(weight_word)
        k = triangulation.Constants(a, weight)
        slot = np.array([[o.slot for o in observations] + [observations[0].slot] * (SLOTS - len(observations))])
        camera = np.array([[o.camera for o in observations] + [observations[0].camera] * (SLOTS - len(observations))])
        valid = np.array([[o.live for o in observations] + [False] * (SLOTS - len(observations))])
        xy = np.array([[(o.x / SCALE, o.y / SCALE) for o in observations]
                       + [(observations[0].x / SCALE, observations[0].y / SCALE)] * (SLOTS - len(observations))])
        slot = np.where(valid, slot, slot[:, :1])
        camera = np.where(valid, camera, camera[:, :1])
        coordinates = a.const(np.where(valid[..., None], xy, xy[:, :1]))
        feature, status = triangulation.triangulate(a, k, r_wc[slot, camera], p_wc[slot, camera], coordinates,
                                                    valid)
        if int(status[0]) != result["status"] or not np.array_equal(feature[0], result["feature"]):
            raise RuntimeError("word and carrier arithmetic disagree on a track")
        if result["status"] == USED:
            weights, rows = builder.build_rows(a, feature, slot, valid, coordinates, r_wc[slot, camera],
                                               p_wc[slot, camera], table[1][slot], anchor, weight, True)
            expect = [r for n, o in enumerate(observations) if o.live for r in (2 * n, 2 * n + 1)]
            got = [[int(weights[0, r])] + [int(w) for w in rows[0, r]] for r in expect]
            if got != result["rows"]:
                raise RuntimeError("word and carrier arithmetic disagree on a row")


# Track variants that the model must reject with a given code

def search(table, weight_word, anchor, make, code, tries=400):
    for _ in range(tries):
        try:
            track = make()
        except (ValueError, RuntimeError):
            continue
        _, results = run_batch(table, weight_word, anchor, [track])
        if results[0]["status"] == code:
            return track
    raise RuntimeError(f"no track found with status {code}")


def far_track(rng, table):
    # a feature about 3 km out: the inverse depth is not resolved by the walk's baseline
    return plain_track(rng, table, 6, depth=3000.0, noise=0.0)


def behind_one_camera(rng, table):
    # in front of the first camera, behind a camera of another observation, which still reports
    # the point's projection through the negative depth
    camera = int(rng.integers(4))
    slots = [int(s) for s in rng.permutation(SLOTS)[:5]]
    landmark = landmark_ahead(rng, table, slots[0], camera, rng.uniform(0.6, 1.5), spread=0.1)
    out = observe(rng, table, landmark, slots[:4], [camera] * 4, noise=0.0005)
    for c in [c for c in range(4) if c != camera]:
        r_wc, p_wc = camera_pose(table, slots[4], c)
        local = r_wc.T @ (landmark - p_wc)
        if local[2] < -0.2:
            seen = local[:2] / local[2]
            return out + [Observation(slots[4], c, fixed(seen[0]), fixed(seen[1]))]
    raise ValueError("no camera sees the point from behind")


def behind_every_camera(rng, table):
    # a point behind the cameras, projected through the negative depth
    camera = int(rng.integers(4))
    slots = [int(s) for s in rng.permutation(SLOTS)[:6]]
    r_wc, p_wc = camera_pose(table, slots[0], camera)
    landmark = p_wc - r_wc @ np.array([rng.uniform(-0.2, 0.2), rng.uniform(-0.2, 0.2), 1.0]) * rng.uniform(2.0, 5.0)
    out = []
    for s in slots:
        r_wc, p_wc = camera_pose(table, s, camera)
        local = r_wc.T @ (landmark - p_wc)
        seen = local[:2] / local[2] + rng.normal(0.0, SIGMA, 2)
        out.append(Observation(s, camera, fixed(seen[0]), fixed(seen[1])))
    return out


def outlier_track(rng, table, count, pixels):
    track = plain_track(rng, table, count)
    n = int(rng.integers(1, count))
    angle = rng.uniform(0.0, 2.0 * np.pi)
    track[n].x += int(round(pixels * SIGMA * np.cos(angle) * SCALE))
    track[n].y += int(round(pixels * SIGMA * np.sin(angle) * SCALE))
    return track


def with_dead(track, positions, rng):
    # a dead observation carries a slot, camera and coordinates that must not be used
    for n in positions:
        track[n].live = False
        track[n].slot = int(rng.integers(SLOTS))
        track[n].camera = int(rng.integers(4))
        track[n].x = int(rng.integers(-(1 << 23), 1 << 23))
        track[n].y = int(rng.integers(-(1 << 23), 1 << 23))
    return track


def spread_margin_track(rng, table, weight_word):
    """A used track that a spread constant of 0.3² instead of the model's would call singular."""
    for _ in range(600):
        try:
            track = plain_track(rng, table, int(rng.integers(3, 7)), depth=float(rng.uniform(20.0, 400.0)),
                                noise=SIGMA * 0.2)
        except (ValueError, RuntimeError):
            continue
        _, results = run_batch(table, weight_word, 0, [track])
        if results[0]["status"] != USED:
            continue
        saved = triangulation.DEPTH_SPREAD
        try:
            triangulation.DEPTH_SPREAD = 0.3
            _, narrow = run_batch(table, weight_word, 0, [track])
        finally:
            triangulation.DEPTH_SPREAD = saved
        if narrow[0]["status"] == SINGULAR:
            return track
    raise RuntimeError("no track on the spread margin")


# Cases

PLAIN, EARLY_TABLE, RESET_IN_OBSERVATIONS, RESET_IN_ROWS = 0, 1, 2, 3


class Batch:
    def __init__(self, table, weight, anchor, tracks, codes):
        self.table = clone_table(table) if isinstance(table, int) else table
        self.weight, self.anchor, self.tracks = weight, anchor, tracks
        self.codes = codes


def build(rng):
    """Cases as (name, mode, valid %, ready %, batches, cut); a batch names the status its tracks must get.

    A reset cuts the first batch of a reset case after cut observations or cut row words.
    """
    a_table = clone_table(0)
    b_table = clone_table(8)
    w = DEFAULT_WEIGHT
    heavy = OTHER_WEIGHT

    def used(count, table=a_table, weight=w, **options):
        return search(table, weight, 0, lambda: plain_track(rng, table, count, **options), USED)

    def batch(first, tracks, codes, weight=w, anchor=0):
        return Batch(first, weight, anchor, tracks, codes)

    cases = []
    cases.append(("lengths_16_9_4_2", PLAIN, 70, 60,
                  [batch(0, [used(n) for n in (16, 9, 4, 2)], [USED] * 4)]))
    cases.append(("single_observation", PLAIN, 60, 50,
                  [batch(0, [plain_track(rng, a_table, 1), used(4), plain_track(rng, a_table, 1)],
                         [FEW, USED, FEW])]))
    cases.append(("not_live_observations", PLAIN, 75, 60,
                  [batch(0, [with_dead(used(9), [3, 7], rng), with_dead(used(2), [1], rng),
                             with_dead(used(16), [15], rng), with_dead(used(4), [1, 2, 3], rng)],
                         [USED, FEW, USED, FEW])]))
    singular = search(a_table, w, 0, lambda: far_track(rng, a_table), SINGULAR)
    depth = search(a_table, w, 0, lambda: behind_one_camera(rng, a_table), DEPTH)
    outlier = search(a_table, w, 0, lambda: outlier_track(rng, a_table, 8, 40.0), REPROJECTION)
    cases.append(("rejections", PLAIN, 70, 60,
                  [batch(0, [used(5), singular, used(3), depth, outlier, plain_track(rng, a_table, 1), used(16)],
                         [USED, SINGULAR, USED, DEPTH, REPROJECTION, FEW, USED])]))
    behind = search(a_table, w, 0, lambda: behind_every_camera(rng, a_table), DEPTH)
    cases.append(("behind_camera", PLAIN, 80, 70, [batch(0, [behind, used(6)], [DEPTH, USED])]))
    cases.append(("anchor_observed", PLAIN, 70, 60,
                  [batch(0, [used(6, slots=[5, 1, 9, 12, 14, 3]), used(7, slots=[2, 4, 6, 5, 8, 10, 11]),
                             used(3, slots=[0, 8, 15]), used(16)], [USED] * 4, anchor=5)]))
    marginal = search(a_table, heavy, 3, lambda: outlier_track(rng, a_table, 6, 5.0), REPROJECTION)
    if run_batch(a_table, w, 3, [marginal])[1][0]["status"] != USED:
        raise RuntimeError("the outlier of the pixel_weight case is rejected at the default weight too")
    cases.append(("pixel_weight", PLAIN, 70, 60,
                  [batch(0, [used(9, weight=heavy), marginal, used(4, weight=heavy)], [USED, REPROJECTION, USED],
                         weight=heavy, anchor=3)]))
    cases.append(("back_to_back", PLAIN, 100, 100, [batch(0, [used(n) for n in (16, 16, 2, 9)], [USED] * 4)]))
    cases.append(("slow_rows", PLAIN, 100, 15, [batch(0, [used(n) for n in (16, 4)], [USED] * 2)]))
    cases.append(("slow_observations", PLAIN, 10, 100, [batch(0, [used(n) for n in (9, 2)], [USED] * 2)]))
    cases.append(("mixed_cameras", PLAIN, 70, 60,
                  [batch(0, [used(n, mixed=True) for n in (8, 12, 3)], [USED] * 3)]))
    cases.append(("new_batch", PLAIN, 70, 60,
                  [batch(0, [used(n) for n in (9, 4)], [USED] * 2),
                   batch(8, [used(n, table=b_table, weight=heavy) for n in (16, 2)], [USED] * 2, weight=heavy,
                         anchor=8),
                   batch(0, [used(5)], [USED])]))
    cases.append(("table_offered_early", EARLY_TABLE, 90, 40,
                  [batch(0, [used(n) for n in (4, 16)], [USED] * 2),
                   batch(8, [used(n, table=b_table) for n in (6, 3)], [USED] * 2)]))
    cases.append(("depth_spread_margin", PLAIN, 80, 70,
                  [batch(0, [spread_margin_track(rng, a_table, w), used(3)], [USED] * 2)]))
    # a clone that no track reads overflows in the pose table, which is formed for every slot
    wild_table = (a_table[0].copy(), a_table[1].copy())
    wild_table[0][15] = fp36.from_float(np.array([0.0, 2.0 ** 70, 0.0, 0.0]))[0]
    cases.append(("saturation_unused_slot", PLAIN, 80, 70,
                  [batch(wild_table, [used(5, slots=rng.permutation(15)[:5]), used(3, slots=[1, 7, 13])],
                         [USED] * 2)]))
    cases.append(("reset_in_observations", RESET_IN_OBSERVATIONS, 80, 70,
                  [batch(0, [used(16)], [USED]), batch(0, [used(9), used(2)], [USED] * 2)], 7))
    cases.append(("reset_in_rows", RESET_IN_ROWS, 90, 60,
                  [batch(0, [used(16)], [USED]), batch(8, [used(4, table=b_table), used(16, table=b_table)],
                                                        [USED] * 2, anchor=8)], 10 * ROW_WORDS + 37))
    return [case if len(case) == 6 else case + (0,) for case in cases]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--words", action="store_true", help="recompute every batch on model.fp36 words as well")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    case_lines, batch_lines, clone_lines, track_lines, obs_lines, row_lines = [], [], [], [], [], []
    for name, mode, valid, ready, batches, cut in build(rng):
        sat = False
        unchecked = False
        for b in batches:
            table_sat, results = run_batch(b.table, b.weight, b.anchor, b.tracks)
            if args.words:
                check_words(b.table, b.weight, b.anchor, b.tracks, results)
            sat |= table_sat
            for number, (track, result) in enumerate(zip(b.tracks, results)):
                if b.codes is not None and result["status"] != b.codes[number]:
                    sys.exit(f"track {number} of case {name} has status {result['status']}, "
                             f"wanted {b.codes[number]}")
                if result["status"] == USED:
                    sat |= result["sat"] or result["build_sat"]
                    live = [o for o in track if o.live]
                    for n, o in enumerate(live):
                        position = slice(4 + 6 * o.slot, 7 + 6 * o.slot)
                        for words in result["rows"][2 * n:2 * n + 2]:
                            if (o.slot == b.anchor) != (not any(words[position])):
                                sys.exit(f"position columns of slot {o.slot} in case {name} do not follow the anchor")
                elif result["sat"] or result["build_sat"]:
                    # the engine may stop a rejected track at any point after its status is known
                    unchecked = True
                for n, o in enumerate(track):
                    last = n == len(track) - 1
                    beat = (int(o.live) << 55) | (int(last) << 54) | (o.slot << 50) | (o.camera << 48) | \
                        ((o.y & 0xFFFFFF) << 24) | (o.x & 0xFFFFFF)
                    obs_lines.append(f"{beat:014x}")
                for r, words in enumerate(result["rows"]):
                    for i, word in enumerate(words):
                        row_last = i == ROW_WORDS - 1
                        track_last = row_last and r == len(result["rows"]) - 1
                        row_lines.append(f"{(int(track_last) << 37) | (int(row_last) << 36) | word:010x}")
                track_lines.append(f"{len(track):02x}{result['status']:02x}{len(result['rows']):02x}")
            for s in range(SLOTS):
                for word in list(b.table[0][s]) + list(b.table[1][s]):
                    clone_lines.append(f"{int(word):09x}")
            batch_lines.append(f"{b.anchor:x}{len(b.tracks):02x}{b.weight:09x}")
        case_lines.append(f"{name} {mode} {valid} {ready} {len(batch_lines) - len(batches)} {len(batches)} "
                          f"{2 if unchecked else int(sat)} {cut}")

    files = dict(cases="txt", batches="hex", clones="hex", tracks="hex", obs="hex", rows="hex")
    for key, lines in (("cases", case_lines), ("batches", batch_lines), ("clones", clone_lines),
                       ("tracks", track_lines), ("obs", obs_lines), ("rows", row_lines)):
        with open(os.path.join(args.out, f"{key}.{files[key]}"), "w") as f:
            f.write("\n".join(lines) + "\n")
    print(f"+cases={len(case_lines)} +batches={len(batch_lines)} +tracks={len(track_lines)} "
          f"+observations={len(obs_lines)} +row_words={len(row_lines)}")


if __name__ == "__main__":
    main()
