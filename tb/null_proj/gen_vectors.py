#!/usr/bin/env python3
"""Write the null_proj testbench tracks and their expected rows and status."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)

from model import fp36  # noqa: E402
import projection  # noqa: E402

SLOTS = 16
SIGMA = 0.002
WEIGHT = 1.0 / SIGMA ** 2
IN_WORDS = 101
OUT_WORDS = 98

# case modes
PLAIN, RESET, LONG_STALLS = 0, 1, 2


def rotation(rng, spread):
    axis = rng.standard_normal(3)
    axis /= np.linalg.norm(axis)
    angle = rng.normal(0.0, spread)
    k = skew(axis)
    return np.eye(3) + np.sin(angle) * k + (1.0 - np.cos(angle)) * (k @ k)


def skew(v):
    return np.array([[0.0, -v[2], v[1]], [v[2], 0.0, -v[0]], [-v[1], v[0], 0.0]])


def track_rows(rng, observations, anchor=None):
    """Builder rows of one track as floats: δ, f0..f2, 96 clone columns, residual.

    Slot s owns clone columns 6s..6s+5, position first, and the anchor's
    position columns are zero.
    """
    slots = rng.choice(SLOTS, size=observations, replace=False)
    anchor = int(rng.choice(slots)) if anchor is None else anchor
    feature = np.array([rng.uniform(-2.0, 2.0), rng.uniform(-2.0, 2.0), rng.uniform(3.0, 12.0)])
    rows = []
    for s in slots:
        turn = rotation(rng, 0.15)
        centre = rng.normal(0.0, 0.4, 3)
        local = turn.T @ (feature - centre)
        z = max(local[2], 0.5)
        project = np.array([[1.0 / z, 0.0, -local[0] / z ** 2], [0.0, 1.0 / z, -local[1] / z ** 2]])
        h_feature = project @ turn.T
        h_angle = h_feature @ skew(feature - centre)
        h_position = -h_feature if s != anchor else np.zeros((2, 3))
        residual = rng.normal(0.0, SIGMA, 2)
        for axis in range(2):
            x = np.zeros(projection.ROW_COLUMNS)
            x[0:3] = h_feature[axis]
            base = 3 + 6 * int(s)
            x[base:base + 3] = h_position[axis]
            x[base + 3:base + 6] = h_angle[axis]
            x[-1] = residual[axis]
            rows.append([WEIGHT, x])
    return rows


def to_words(rows):
    out = []
    for delta, x in rows:
        words, sat = fp36.from_float(np.asarray(x, dtype=np.float64))
        if sat.any():
            sys.exit("a builder row does not fit fp36")
        out.append((fp36.word(delta), [int(w) for w in words]))
    return out


# Track variants

def rank_deficient(rng, observations, rank):
    rows = track_rows(rng, observations)
    for _, x in rows:
        x[rank:3] = 0.0
    return rows


def small_pivot(rng, observations):
    # a nearly blind first row, so the second row finds c̄ far below one half
    rows = track_rows(rng, observations)
    rows[0][1][0:3] *= 1.0e-3
    rows[0][1][0] = 1.0e-4
    return rows


def saturating(rng, observations):
    # δ x_k overflows in the vectoring of a row that is not absorbed
    rows = track_rows(rng, observations)
    rows[3][1][0] = 2.0 ** 115
    return rows


def saturating_rotation(rng, observations):
    # s̄ x_j overflows in the rotation of the row that pivot 0 absorbs
    rows = track_rows(rng, observations)
    rows[0][1][0] = 2.0 ** -10
    rows[0][1][3 + int(np.flatnonzero(rows[0][1][3:-1])[0])] = 2.0 ** 120
    return rows


def feature_zeros(rng, observations):
    rows = track_rows(rng, observations)
    rows[0][1][0] = 0.0
    rows[1][1][1] = 0.0
    rows[2][1][0] = 0.0
    rows[2][1][2] = 0.0
    rows[4][1][0:3] = 0.0
    rows[6][0] = 0.0
    for _, x in rows[7:]:
        if rng.random() < 0.4:
            x[int(rng.integers(0, 3))] = 0.0
    return rows


def build(rng):
    """Cases as (name, mode, valid %, ready %, tracks of float rows, input words before a reset)."""
    cases = []
    lengths = list(range(2, 17))
    rng.shuffle(lengths)
    cases.append(("lengths_2_to_16", PLAIN, 70, 60, [track_rows(rng, n) for n in lengths], 0))
    cases.append(("back_to_back", PLAIN, 100, 100, [track_rows(rng, n) for n in (16, 2, 7, 3)], 0))
    cases.append(("back_to_back_slow_output", PLAIN, 100, 25, [track_rows(rng, n) for n in (5, 16, 2)], 0))
    cases.append(("long_stalls", LONG_STALLS, 90, 90, [track_rows(rng, n) for n in (16, 9)], 0))
    cases.append(("slow_input", PLAIN, 20, 100, [track_rows(rng, n) for n in (4, 6)], 0))
    cases.append(("rank_below_3", PLAIN, 75, 75,
                  [rank_deficient(rng, 6, 2), track_rows(rng, 3), rank_deficient(rng, 4, 1),
                   rank_deficient(rng, 2, 0), track_rows(rng, 5)], 0))
    cases.append(("small_pivot", PLAIN, 80, 70, [small_pivot(rng, 5), small_pivot(rng, 2)], 0))
    cases.append(("saturating", PLAIN, 80, 70,
                  [track_rows(rng, 3), saturating(rng, 4), track_rows(rng, 3), saturating_rotation(rng, 3),
                   track_rows(rng, 2)], 0))
    cases.append(("feature_zeros", PLAIN, 70, 60, [feature_zeros(rng, 8), feature_zeros(rng, 4)], 0))
    cases.append(("short_tracks", PLAIN, 60, 50,
                  [track_rows(rng, 2)[:1], track_rows(rng, 2)[:3], track_rows(rng, 2), track_rows(rng, 16),
                   track_rows(rng, 2)[:1]], 0))

    # reset inside a row of both streams, then right after a track's final input word
    cases.append(("reset_mid_track", RESET, 85, 80,
                  [track_rows(rng, 12), track_rows(rng, 4), track_rows(rng, 2)], 7 * IN_WORDS + 40))
    cases.append(("reset_after_input", RESET, 100, 70,
                  [track_rows(rng, 6), track_rows(rng, 9)], 12 * IN_WORDS))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=2718)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    in_lines, out_lines, track_lines, case_lines = [], [], [], []
    track_index = 0
    for name, mode, valid, ready, tracks, reset_words in build(rng):
        case_lines.append(f"{name} {mode} {valid} {ready} {track_index} {len(tracks)} {reset_words}")
        for number, rows in enumerate(tracks):
            words = to_words(rows)
            result = projection.project(words)

            # each case must reach the condition it is named for
            if name == "rank_below_3" and number in (0, 2, 3):
                reached = result.rejected
            elif name == "small_pivot":
                reached = result.late_second_form > 0
            elif name == "saturating" and number in (1, 3):
                reached = result.sat
            elif name == "short_tracks" and number in (0, 1, 4):
                reached = not result.out
            else:
                reached = not result.rejected and not result.sat and result.out
            if not reached:
                sys.exit(f"track {number} of case {name} misses its condition")

            for r, (delta, x) in enumerate(words):
                for w, value in enumerate([delta] + x):
                    row_last = w == IN_WORDS - 1
                    track_last = row_last and r == len(words) - 1
                    in_lines.append(f"{(int(track_last) << 37) | (int(row_last) << 36) | value:010x}")
            for n, (index, delta, x) in enumerate(result.out):
                for w, value in enumerate([delta] + x):
                    row_last = w == OUT_WORDS - 1
                    track_last = row_last and n == len(result.out) - 1
                    out_lines.append(f"{(int(track_last) << 37) | (int(row_last) << 36) | value:010x}")
            status = (len(result.out) << 2) | (int(result.rejected) << 1) | int(result.sat)
            track_lines.append(f"{len(words):02x}{len(result.out):02x}{status:02x}")
            track_index += 1

    with open(os.path.join(args.out, "in.hex"), "w") as f:
        f.write("\n".join(in_lines) + "\n")
    with open(os.path.join(args.out, "out.hex"), "w") as f:
        f.write("\n".join(out_lines) + "\n")
    with open(os.path.join(args.out, "tracks.hex"), "w") as f:
        f.write("\n".join(track_lines) + "\n")
    with open(os.path.join(args.out, "cases.txt"), "w") as f:
        f.write("\n".join(case_lines) + "\n")
    print(f"+cases={len(case_lines)} +tracks={track_index} +in_words={len(in_lines)} +out_words={len(out_lines)}")


if __name__ == "__main__":
    main()
