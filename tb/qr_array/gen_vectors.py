#!/usr/bin/env python3
"""Write the qr_array testbench frames and their expected factors."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import fp36, givens  # noqa: E402
from tests.arith import frames  # noqa: E402

WIDTH = givens.FACTOR_COLUMNS


def small_pivot_frame(rng):
    first = np.zeros(WIDTH)
    first[0], first[1], first[96] = 1e-5, 1.0, 0.25
    second = np.zeros(WIDTH)
    second[0], second[1], second[96] = 3.0, 1.5, -0.5
    rows = [(1.0, first), (1.0, second)] + frames.dense_rows(rng, 3, weight=1.0, density=0.5)
    return givens.to_words(rows)


def short_frame(rng, count):
    rows = frames.dense_rows(rng, count, weight=float(rng.choice([1.0, 2.5e5])), density=float(rng.uniform(0.2, 1.0)))
    rows = givens.to_words(rows)
    # a row with no weight, an empty row and a row that skips its first pivots
    rows.insert(1, (0, rows[0][1].copy()))
    rows.insert(2, (fp36.word(4.0), np.zeros(WIDTH, dtype=np.int64)))
    skip = rows[-1][1].copy()
    skip[:5] = 0
    rows.append((fp36.word(9.0), skip))
    return rows


def saturation_frame(rng):
    rows = frames.dense_rows(rng, 2, weight=1.0)
    big = np.full(WIDTH, 2.0 ** 20) * rng.choice([-1.0, 1.0], WIDTH)
    rows.insert(1, (2.0 ** 100, big))
    return givens.to_words(rows)


def build(seed, long_rows):
    rng = np.random.default_rng(seed)
    plan = [small_pivot_frame(rng)]
    plan += [short_frame(rng, n) for n in (3, 6, 9)]
    if long_rows:
        rows, _ = frames.projected_rows(rng, long_rows // 11 + 1, observations=7)
        plan.append(rows[:long_rows])
    plan.append(saturation_frame(rng))
    plan.append([])
    plan.append(short_frame(rng, 4))
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=9697)
    parser.add_argument("--long-rows", type=int, default=60)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    words, meta, factor_words = [], [], []
    for rows in build(args.seed, args.long_rows):
        factor, counts, sat = givens.fold_frame(rows)
        for delta, x in rows:
            words.append(int(delta))
            words.extend(int(v) for v in x)
        meta.append((len(rows) << 25) | (int(sat) << 24) | (counts.second_form & 0xFFFFFF))
        for k in range(givens.CLONE_COLUMNS):
            factor_words.extend(factor.element(k, j) for j in range(WIDTH))

    with open(os.path.join(args.out, "rows.hex"), "w") as f:
        f.write("".join(f"{w:09x}\n" for w in words) or "000000000\n")
    with open(os.path.join(args.out, "frames.hex"), "w") as f:
        f.write("".join(f"{m:012x}\n" for m in meta))
    with open(os.path.join(args.out, "factor.hex"), "w") as f:
        f.write("".join(f"{w:09x}\n" for w in factor_words))
    print(f"+frames={len(meta)} +words={len(words)}")


if __name__ == "__main__":
    main()
