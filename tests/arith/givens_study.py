"""Second-form rate of the Givens fold on full-size synthetic frames."""

import sys
import time

import numpy as np

from model import givens
from tests.arith import frames


def main(argv):
    seeds = [int(a) for a in argv[1:]] or [1, 2]
    for seed in seeds:
        rng = np.random.default_rng(seed)
        start = time.time()
        rows, sat = frames.projected_rows(rng, 96, observations=16)
        factor, counts, sat_fold = givens.fold_frame(rows)
        others = counts.vectorings - 96
        rate = (counts.second_form - 96) / max(others, 1)
        print(f"seed {seed}: {counts.rows} rows, {counts.vectorings} vectorings, {counts.pairs} pairs, "
              f"second form {counts.second_form} ({rate:.2%} beyond each pivot's first row), "
              f"saturation {sat or sat_fold}, {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
