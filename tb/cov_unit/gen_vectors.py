#!/usr/bin/env python3
"""Write the cov_unit command sequence, its inputs and the expected banks."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import covupdate as cov  # noqa: E402
from model import fp36  # noqa: E402
from tests.arith import cov_scenario as scenario  # noqa: E402

OP_INIT, OP_SYNC, OP_UPDATE, OP_MARGINALIZE = 0, 1, 2, 3

# command word fields
SNAP_DURING = 1 << 12
REJECTED = 1 << 13
HAS_DX = 1 << 14
SAT = 1 << 15


class Writer:
    def __init__(self):
        self.commands = []
        self.init_words = []
        self.held_words = []
        self.factor_words = []
        self.dx_words = []
        self.snap_words = []

    def command(self, op, slot=0, anchor=0, first=False, flags=0):
        self.commands.append(op | (slot << 3) | (anchor << 7) | (int(first) << 11) | flags)


def build(seed, writer):
    rng = np.random.default_rng(seed)
    state = cov.Covariance()

    def init(variances):
        cov.init(state, variances)
        writer.init_words.extend(int(v) for v in variances)
        finish(OP_INIT)

    def sync(slot, first):
        held = scenario.held_pair(rng)
        writer.held_words.extend(int(v) for v in held)
        cov.sync_augment(state, held, slot, first)
        finish(OP_SYNC, slot, 0, first)

    def update(d, rbar, snap_during=False):
        before = state.packed.copy()
        rbar = np.asarray(rbar, dtype=np.int64)
        for k in range(cov.PIVOTS):
            for j in range(97):
                writer.factor_words.append(int(d[k]) if j == k else int(rbar[k, j]) if j > k else 0)
        dx, rejected = cov.update(state, d, rbar)
        flags = REJECTED if rejected else 0
        if dx is not None:
            writer.dx_words.extend(int(v) for v in dx)
            flags |= HAS_DX
        if snap_during:
            writer.snap_words.extend(int(v) for v in before)
            flags |= SNAP_DURING
        finish(OP_UPDATE, flags=flags)

    def marginalize(slot, anchor):
        cov.marginalize(state, slot, anchor)
        finish(OP_MARGINALIZE, slot, anchor)

    def finish(op, slot=0, anchor=0, first=False, flags=0):
        writer.snap_words.extend(int(v) for v in state.packed)
        writer.command(op, slot, anchor, first, flags | (SAT if state.sat else 0))

    init(scenario.init_words())
    sync(5, True)
    sync(9, False)
    sync(2, False)
    d, rbar = scenario.update_factor(rng, state.live, state.anchor, rows=30, uninformed=(12, 57))
    update(d, rbar, snap_during=True)
    marginalize(5, 9)
    sync(5, False)
    d, rbar = scenario.update_factor(rng, state.live, state.anchor, rows=24)
    update(d, rbar)
    marginalize(9, 2)

    # a negative variance gives a negative pivot of S
    variances = scenario.init_words()
    variances[0] = fp36.word(-100.0)
    init(variances)
    sync(0, True)
    d, rbar = scenario.negative_factor()
    # factor column 3 stands for the first orientation term of slot 0
    d, rbar = np.roll(d, 3), np.roll(rbar, 3, axis=0)
    update(d, rbar)
    marginalize(0, 0)

    # saturation in the sync, cleared by the next init
    variances = scenario.init_words()
    variances[[0, 1, 2, 6, 7, 8]] = fp36.MAX
    init(variances)
    sync(1, True)
    init(scenario.init_words())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=6216)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    writer = Writer()
    build(args.seed, writer)

    def dump(name, words, digits=9):
        with open(os.path.join(args.out, name), "w") as f:
            f.write("".join(f"{w:0{digits}x}\n" for w in words) or "0\n")

    dump("commands.hex", writer.commands, 4)
    dump("init.hex", writer.init_words)
    dump("held.hex", writer.held_words)
    dump("factor.hex", writer.factor_words)
    dump("dx.hex", writer.dx_words)
    dump("snap.hex", writer.snap_words)
    print(f"+commands={len(writer.commands)} +init_words={len(writer.init_words)} "
          f"+held_words={len(writer.held_words)} +factor_words={len(writer.factor_words)} "
          f"+dx_words={len(writer.dx_words)} +snap_words={len(writer.snap_words)}")


if __name__ == "__main__":
    main()
