#!/usr/bin/env python3
"""Write the fp36 primitive vectors (inputs, expected result and flag)."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import fp36  # noqa: E402
from tests.arith import fp36_operands as operands  # noqa: E402

COUNTS = {"add": 120000, "mul": 80000, "rmul": 80000, "recip": 60000, "coef": 60000}


def write(path, columns):
    lines = ["".join(f"{int(v):09x}" for v in row[:-1]) + f"{int(row[-1]):x}" for row in zip(*columns)]
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")
    return len(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=36036)
    parser.add_argument("--scale", type=float, default=1.0)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    counts = {op: max(1000, int(n * args.scale)) for op, n in COUNTS.items()}

    a, b = operands.add_operands(rng, counts["add"])
    y, sat = fp36.add(a, b)
    n_add = write(os.path.join(args.out, "add.hex"), (a, b, y, sat))

    a, b = operands.mul_operands(rng, counts["mul"])
    y, sat = fp36.mul(a, b)
    n_mul = write(os.path.join(args.out, "mul.hex"), (a, b, y, sat))

    c, a = operands.rmul_operands(rng, counts["rmul"])
    y, sat = fp36.rmul(c, a)
    n_rmul = write(os.path.join(args.out, "rmul.hex"), (c, a, y, sat))

    a = operands.recip_operands(rng, counts["recip"])
    y, sat = fp36.recip(a)
    n_recip = write(os.path.join(args.out, "recip.hex"), (a, y, sat))

    a = operands.coef_operands(rng, counts["coef"])
    y, sat = fp36.coef(a)
    n_coef = write(os.path.join(args.out, "coef.hex"), (a, y, sat))

    print(f"+n_add={n_add} +n_mul={n_mul} +n_rmul={n_rmul} +n_recip={n_recip} +n_coef={n_coef}")


if __name__ == "__main__":
    main()
