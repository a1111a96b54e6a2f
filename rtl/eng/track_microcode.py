#!/usr/bin/env python3
"""Microcode generator of track_engine: writes rtl/eng/track_microcode.vh.

The programs follow model.builder and model.triangulation operation for
operation. Loops over observations are modulo scheduled for the pipeline depths
of rtl/arith/fp36_latency.vh, straight-line code is list scheduled, and the
result is checked by running it on a cycle model of the datapath against the
model's own words. Usage: python3 rtl/eng/track_microcode.py [--report] [--check N]
"""

import argparse
import os
import random
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model import fp36, reference, trajectory  # noqa: E402

OUTPUT = os.path.join(ROOT, "rtl", "eng", "track_microcode.vh")
CONSTANT_OUTPUT = os.path.join(ROOT, "rtl", "eng", "track_constants.vh")
LATENCY_HEADER = os.path.join(ROOT, "rtl", "arith", "fp36_latency.vh")


def latencies():
    text = open(LATENCY_HEADER).read()
    found = dict(re.findall(r"`define\s+FP36_(\w+)_LAT\s+(\d+)", text))
    return int(found["MUL"]), int(found["ADD"]), int(found["RECIP"])


MUL_LAT, ADD_LAT, RECIP_LAT = latencies()

# Issue in cycle t: fields registered at the end of t, addresses at the end of
# t + 1, the block RAM reads at the end of t + 2 and the operands reach the
# units in cycle t + 4. Operand c of a multiply-add is read so that it meets
# the product at the adder.
OPERAND = 4
READ_EDGE = OPERAND - 2
MUL_OUT = OPERAND + MUL_LAT
C_EDGE = MUL_OUT - 2
WRITE = {"mul": MUL_OUT, "add": OPERAND + ADD_LAT, "fma": MUL_OUT + ADD_LAT,
         "recip": OPERAND + RECIP_LAT, "sel": OPERAND + 1}
ADDER_IN = {"add": OPERAND, "fma": MUL_OUT}
FLAG_SET = OPERAND + 1       # the compare result is registered before the flag update

OPCODES = {"ctrl": 0, "mul": 1, "add": 2, "fma": 3, "recip": 4, "cmp": 5, "sel": 6}
CTRL = {"end": 0, "wait": 1, "loop": 2, "next": 3, "again": 4, "status": 5, "rows": 6}
ROM_DEPTH = 1024
WORD_BITS = 72

# Address modes of an operand field
ABS, OBS, TEMP, POSE = 0, 1, 2, 3

# Register file (1024 words) and pose memory (addresses 1024 and up)
OBS_WORDS = 32
U, V = 0, 1
A_OFFSET = 2                 # A(i, m) at 2 + 3i + m
B_OFFSET = 11
HF_U, HF_V, TH_U, TH_V, R_U, R_V = 16, 19, 22, 25, 28, 29
TEMP_BASE = 512
TEMP_WORDS = 64
GLOBAL_BASE = 768
POSE_BASE = 1024
CLONE_BASE = 1792
CLONE_FLAG = 64              # POSE-mode offset bit that selects the clone row

# Flags
# Eight flags; the later names share a flag whose earlier user is finished
FLAGS = ["use", "ok0", "ok1", "ok2", "sing", "behind", "nz", "worst"]
FLAG = {name: index for index, name in enumerate(FLAGS)}
FLAG.update(scale=FLAG["use"], large=FLAG["nz"], rho=FLAG["worst"])
GT, NE = 0, 1
SET, AND, OR = 0, 1, 2


def fp36_word(x):
    return int(fp36.from_float(x)[0])


def constant_table():
    rotations, positions = trajectory.camera_rig()
    table = [("ZERO", 0.0), ("ONE", 1.0), ("TWO", 2.0),
             ("INITIAL", reference.INITIAL_INVERSE_DEPTH), ("SINGULAR", reference.SINGULAR_PIVOT),
             ("SPREAD", reference.DEPTH_SPREAD ** 2), ("REPROJECTION", reference.REPROJECTION_LIMIT ** 2)]
    for c in range(4):
        table += [("RBC%d_%d%d" % (c, m, j), rotations[c][m][j]) for m in range(3) for j in range(3)]
        table += [("PBC%d_%d" % (c, m), positions[c][m]) for m in range(3)]
    return table


CONSTANTS = constant_table()
CONST = {name: GLOBAL_BASE + index for index, (name, _) in enumerate(CONSTANTS)}

_next_global = [GLOBAL_BASE + len(CONSTANTS)]


def global_region(size):
    base = _next_global[0]
    _next_global[0] += size
    return list(range(base, base + size))


WEIGHT = global_region(1)[0]
ALPHA, BETA, RHO = global_region(3)
R0 = global_region(9)
C0 = global_region(3)
SUMS = global_region(9)
WORST = global_region(1)[0]
DEPTH_PIVOT = global_region(1)[0]
FEATURE = global_region(3)
GLOBAL_TEMPS = list(range(_next_global[0], 1024))


# Operands and operations

class Ref:
    """A stored word: mode and field as the instruction carries them."""

    def __init__(self, mode, field):
        self.mode, self.field = mode, field

    def key(self):
        return (self.mode, self.field)


def G(address):
    return Ref(ABS, address)


def K(name):
    return Ref(ABS, CONST[name])


def O(offset):
    return Ref(OBS, offset)


def P(offset):
    return Ref(POSE, offset)


def C(offset):
    return Ref(POSE, CLONE_FLAG | offset)


class Op:
    def __init__(self, kind, a=None, b=None, c=None, na=False, nb=False, out=None, flag=None, relation=None,
                 live=False):
        self.kind, self.a, self.b, self.c, self.na, self.nb = kind, a, b, c, na, nb
        self.out, self.flag, self.relation, self.live = out, flag, relation, live
        self.time = None
        self.reg = None
        self.readers = []

    def writes(self):
        return self.kind in ("mul", "add", "fma", "recip", "sel")

    def sources(self):
        return [x for x in (self.a, self.b, self.c) if x is not None]


class Block:
    """Operations of a straight-line segment or of one observation of a loop."""

    def __init__(self, name, loop=False, obs=None):
        self.name, self.loop, self.obs = name, loop, obs
        self.ops = []
        self.chains = {}

    def _op(self, *args, **kwargs):
        op = Op(*args, **kwargs)
        self.ops.append(op)
        return op

    def mul(self, a, b, na=False, nb=False, out=None):
        return self._op("mul", a, b, na=na, nb=nb, out=out)

    def add(self, a, b, na=False, nb=False, out=None):
        return self._op("add", a, b, na=na, nb=nb, out=out)

    def sub(self, a, b, out=None):
        return self._op("add", a, b, nb=True, out=out)

    def fma(self, c, a, b, negate=False, out=None, live=False):
        """c + (±a · b), the product rounded first."""
        op = self._op("fma", a, b, c=c, na=negate, out=out, live=live)
        if live:
            self.chains.setdefault(out.key(), []).append(op)
        return op

    def recip(self, a, out=None):
        return self._op("recip", a, out=out)

    def copy(self, a, out=None):
        return self._op("add", K("ZERO"), a, out=out)

    def cmp(self, flag, a, b, relation=GT, invert=False, mode=SET, na=False, live=False):
        return self._op("cmp", a, b, na=na, flag=FLAG[flag], relation=(relation, invert, mode), live=live)

    def sel(self, flag, a, b, na=False, out=None, live=False):
        return self._op("sel", a, b, na=na, flag=FLAG[flag], out=out, live=live)


# Programs, in the order of model.builder and model.triangulation

ROTATION_FIRST = [(2, 2), (1, 2), (1, 3), (1, 2), (1, 1), (2, 3), (1, 3), (2, 3), (1, 1)]
ROTATION_SECOND = [(3, 3), (0, 3), (0, 2), (0, 3), (3, 3), (0, 1), (0, 2), (0, 1), (2, 2)]
ROTATION_SIGNS = [1, -1, 1, 1, 1, -1, -1, 1, 1]


def pose_slot():
    """One clone slot: R_wb = R(q), then R_wc and p_wc of the four cameras."""
    p = Block("pose", loop=True)
    q = [p.copy(C(w)) for w in range(4)]
    r_wb = []
    for e in range(9):
        first = p.mul(q[ROTATION_FIRST[e][0]], q[ROTATION_FIRST[e][1]])
        total = p.fma(first, q[ROTATION_SECOND[e][0]], q[ROTATION_SECOND[e][1]], negate=ROTATION_SIGNS[e] < 0)
        twice = p.mul(total, K("TWO"))
        r_wb.append(p.sub(K("ONE"), twice) if e in (0, 4, 8) else twice)
    for camera in range(4):
        for i in range(3):
            for j in range(3):
                acc = p.mul(r_wb[3 * i], K("RBC%d_0%d" % (camera, j)))
                acc = p.fma(acc, r_wb[3 * i + 1], K("RBC%d_1%d" % (camera, j)))
                p.fma(acc, r_wb[3 * i + 2], K("RBC%d_2%d" % (camera, j)), out=P(12 * camera + 3 * i + j))
        for i in range(3):
            lever = p.mul(r_wb[3 * i], K("PBC%d_0" % camera))
            lever = p.fma(lever, r_wb[3 * i + 1], K("PBC%d_1" % camera))
            lever = p.fma(lever, r_wb[3 * i + 2], K("PBC%d_2" % camera))
            p.add(lever, C(4 + i), out=P(12 * camera + 9 + i))
    return p


def track_start():
    """Anchor pose, start point and cleared flags."""
    p = Block("start", obs=0)
    for e in range(9):
        p.copy(P(e), out=G(R0[e]))
    for i in range(3):
        p.copy(P(9 + i), out=G(C0[i]))
    p.copy(O(U), out=G(ALPHA))
    p.copy(O(V), out=G(BETA))
    for s in SUMS[:2]:
        p.copy(K("ZERO"), out=G(s))
    return p


def anchor_and_start():
    """A_n = R_nᵀ R_0, b_n = R_nᵀ (c_0 − c_n), and the linear-start terms."""
    p = Block("anchor", loop=True)
    a = []
    for i in range(3):
        for m in range(3):
            acc = p.mul(G(R0[m]), P(i))
            acc = p.fma(acc, G(R0[3 + m]), P(3 + i))
            a.append(p.fma(acc, G(R0[6 + m]), P(6 + i), out=O(A_OFFSET + 3 * i + m)))
    offset = [p.sub(G(C0[j]), P(9 + j)) for j in range(3)]
    b = []
    for i in range(3):
        acc = p.mul(offset[0], P(i))
        acc = p.fma(acc, offset[1], P(3 + i))
        b.append(p.fma(acc, offset[2], P(6 + i), out=O(B_OFFSET + i)))
    rotated = []
    for i in range(3):
        acc = p.mul(a[3 * i], G(ALPHA))
        acc = p.fma(acc, a[3 * i + 1], G(BETA))
        rotated.append(p.add(acc, a[3 * i + 2]))
    c = [p.fma(rotated[0], O(U), rotated[2], negate=True), p.fma(rotated[1], O(V), rotated[2], negate=True)]
    d = [p.fma(b[0], O(U), b[2], negate=True), p.fma(b[1], O(V), b[2], negate=True)]
    for axis in range(2):
        p.fma(G(SUMS[0]), c[axis], d[axis], out=G(SUMS[0]), live=True)
    for axis in range(2):
        p.fma(G(SUMS[1]), d[axis], d[axis], out=G(SUMS[1]), live=True)
    return p


def linear_solve():
    p = Block("linear")
    p.cmp("use", G(SUMS[1]), K("ZERO"))
    inverse = p.recip(p.sel("use", G(SUMS[1]), K("ONE")))
    m = p.mul(G(SUMS[0]), inverse)
    p.cmp("use", m, K("ZERO"), mode=AND, na=True)
    p.sel("use", m, K("INITIAL"), na=True, out=G(RHO))
    p.cmp("sing", K("ZERO"), K("ZERO"), relation=NE)
    for s in SUMS:
        p.copy(K("ZERO"), out=G(s))
    return p


def bearing(p, alpha, beta, rho):
    h = []
    for i in range(3):
        acc = p.mul(O(A_OFFSET + 3 * i), alpha)
        acc = p.fma(acc, O(A_OFFSET + 3 * i + 1), beta)
        acc = p.add(acc, O(A_OFFSET + 3 * i + 2))
        h.append(p.fma(acc, O(B_OFFSET + i), rho))
    return h


PAIRS = [(0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)]


def iteration_terms():
    """Residuals, Jacobian rows and the normal-equation sums of one observation."""
    p = Block("iteration", loop=True)
    h = bearing(p, G(ALPHA), G(BETA), G(RHO))
    g = p.recip(h[2])
    z = [p.mul(h[0], g), p.mul(h[1], g)]
    error = [p.sub(O(U), z[0]), p.sub(O(V), z[1])]
    columns = [[O(A_OFFSET + 3 * i) for i in range(3)], [O(A_OFFSET + 3 * i + 1) for i in range(3)],
               [O(B_OFFSET + i) for i in range(3)]]
    jacobian = []
    for col in columns:
        rows = []
        for axis in range(2):
            rows.append(p.mul(p.fma(col[axis], z[axis], col[2], negate=True), g))
        jacobian.append(rows)
    for index, (m, l) in enumerate(PAIRS):
        for axis in range(2):
            p.fma(G(SUMS[index]), jacobian[m][axis], jacobian[l][axis], out=G(SUMS[index]), live=True)
    for m in range(3):
        for axis in range(2):
            p.fma(G(SUMS[6 + m]), jacobian[m][axis], error[axis], out=G(SUMS[6 + m]), live=True)
    return p


def solve():
    """LDLᵀ solve of the normal matrix, pivot tests and the step."""
    p = Block("solve")
    n00, n01, n02, n11, n12, n22 = [G(s) for s in SUMS[:6]]
    r0, r1, r2 = [G(s) for s in SUMS[6:]]

    def inverse(d, flag):
        p.cmp(flag, d, K("ZERO"))
        return p.recip(p.sel(flag, d, K("ONE")))

    g0 = inverse(n00, "ok0")
    l10 = p.mul(n01, g0)
    l20 = p.mul(n02, g0)
    d1 = p.fma(n11, l10, n01, negate=True)
    g1 = inverse(d1, "ok1")
    t21 = p.fma(n12, l20, n01, negate=True)
    l21 = p.mul(t21, g1)
    d2 = p.fma(p.fma(n22, l20, n02, negate=True), l21, t21, negate=True, out=G(DEPTH_PIVOT))
    g2 = inverse(d2, "ok2")

    y1 = p.fma(r1, l10, r0, negate=True)
    y2 = p.fma(p.fma(r2, l20, r0, negate=True), l21, y1, negate=True)
    x2 = p.mul(y2, g2)
    x1 = p.fma(p.mul(y1, g1), l21, x2, negate=True)
    x0 = p.fma(p.fma(p.mul(r0, g0), l10, x1, negate=True), l20, x2, negate=True)

    p.cmp("scale", n11, n00, invert=True)
    scale = p.sel("scale", n00, n11)
    p.cmp("scale", n22, scale, invert=True)
    scale = p.sel("scale", scale, n22)
    floor = p.mul(scale, K("SINGULAR"))
    for d in (n00, d1, d2):
        p.cmp("sing", d, K("ZERO"), invert=True, mode=OR)
    for d in (n00, d1, d2):
        p.cmp("sing", d, floor, invert=True, mode=OR)

    for x, target in ((x0, ALPHA), (x1, BETA), (x2, RHO)):
        step = p.sel("sing", K("ZERO"), x)
        p.add(G(target), step, out=G(target))
    for s in SUMS:
        p.copy(K("ZERO"), out=G(s))
    return p


def spread_test():
    p = Block("spread")
    s = p.mul(p.mul(p.mul(p.mul(G(DEPTH_PIVOT), G(RHO)), G(RHO)), K("SPREAD")), G(WEIGHT))
    p.cmp("sing", s, K("ONE"), invert=True, mode=OR)
    p.cmp("behind", K("ZERO"), K("ZERO"), relation=NE)
    p.copy(K("ZERO"), out=G(WORST))
    return p


def result_terms():
    """Depth and reprojection of one observation at the result."""
    p = Block("result", loop=True)
    h = bearing(p, G(ALPHA), G(BETA), G(RHO))
    p.cmp("behind", h[2], K("ZERO"), invert=True, mode=OR, live=True)
    p.cmp("nz", h[2], K("ZERO"), relation=NE)
    g = p.recip(p.sel("nz", h[2], K("ONE")))
    error = [p.sub(O(U), p.mul(h[0], g)), p.sub(O(V), p.mul(h[1], g))]
    squared = p.fma(p.mul(error[0], error[0]), error[1], error[1])
    p.cmp("worst", squared, G(WORST), live=True)
    p.sel("worst", squared, G(WORST), out=G(WORST), live=True)
    return p


def feature():
    p = Block("feature")
    p.cmp("behind", G(RHO), K("ZERO"), invert=True, mode=OR)
    p.cmp("large", p.mul(G(WORST), G(WEIGHT)), K("REPROJECTION"))
    p.cmp("rho", G(RHO), K("ZERO"))
    inverse = p.recip(p.sel("rho", G(RHO), K("ONE")))
    for i in range(3):
        ray = p.mul(G(R0[3 * i]), G(ALPHA))
        ray = p.fma(ray, G(R0[3 * i + 1]), G(BETA))
        ray = p.add(ray, G(R0[3 * i + 2]))
        p.fma(G(C0[i]), ray, inverse, out=G(FEATURE[i]))
    return p


def row_values():
    """Residuals, H_f and H_θ of one observation into its row words."""
    p = Block("rows", loop=True)
    relative = [p.sub(G(FEATURE[j]), P(9 + j)) for j in range(3)]
    camera = []
    for i in range(3):
        acc = p.mul(relative[0], P(i))
        acc = p.fma(acc, relative[1], P(3 + i))
        camera.append(p.fma(acc, relative[2], P(6 + i)))
    g = p.recip(camera[2])
    z = [p.mul(camera[0], g), p.mul(camera[1], g)]
    p.sub(O(U), z[0], out=O(R_U))
    p.sub(O(V), z[1], out=O(R_V))
    corner = [p.mul(z[0], g), p.mul(z[1], g)]
    hf = []
    for axis, base in ((0, HF_U), (1, HF_V)):
        row = []
        for j in range(3):
            first = p.mul(g, P(3 * j + axis))
            row.append(p.fma(first, corner[axis], P(3 * j + 2), negate=True, out=O(base + j)))
        hf.append(row)
    lever = [p.sub(G(FEATURE[j]), C(4 + j)) for j in range(3)]
    for axis, base in ((0, TH_U), (1, TH_V)):
        h0, h1, h2 = hf[axis]
        p.fma(p.mul(h1, lever[2]), h2, lever[1], negate=True, out=O(base))
        p.fma(p.mul(h2, lever[0]), h0, lever[2], negate=True, out=O(base + 1))
        p.fma(p.mul(h0, lever[1]), h1, lever[0], negate=True, out=O(base + 2))
    return p


# Scheduling

def link(ops):
    for op in ops:
        op.readers = []
    for op in ops:
        for x in op.sources():
            if isinstance(x, Op):
                x.readers.append(op)


def read_edge(op, x):
    return READ_EDGE if x is not op.c else C_EDGE


def earliest(op):
    """Earliest issue from the values it reads (a write in cycle w is seen by a read edge after w)."""
    t = 0
    for x in op.sources():
        if isinstance(x, Op):
            t = max(t, x.time + WRITE[x.kind] + 1 - read_edge(op, x))
    if op.kind == "sel":
        for producer in op.flag_after:
            t = max(t, producer.time + FLAG_SET + 1 - OPERAND)
    return t


def flag_links(ops):
    """A select follows the last compare of its flag, a compare follows the earlier users of its flag."""
    users = {}
    for op in ops:
        op.flag_after = []
        if op.kind == "sel":
            op.flag_after = [u for u in users.get(op.flag, []) if u.kind == "cmp"][-1:]
            users.setdefault(op.flag, []).append(op)
        if op.kind == "cmp":
            op.flag_after = list(users.get(op.flag, []))
            users.setdefault(op.flag, []).append(op)


def schedule_block(block, period=None, shuffle=None):
    """Place every operation; with a period, resources repeat modulo the period."""
    ops = block.ops
    link(ops)
    flag_links(ops)
    chain_of = {}
    for chain in block.chains.values():
        for index, op in enumerate(chain):
            chain_of[id(op)] = (chain, index)
    height = {}
    for op in reversed(ops):
        below = [height[id(r)] for r in op.readers]
        height[id(op)] = WRITE.get(op.kind, OPERAND) + (max(below) if below else 0)

    issue, adder, write = set(), set(), set()

    def slot(t):
        return t % period if period else t

    def free(op, t):
        if period and slot(t) == period - 1:
            return False
        if slot(t) in issue:
            return False
        if op.kind in ADDER_IN and slot(t + ADDER_IN[op.kind]) in adder:
            return False
        if op.writes() and slot(t + WRITE[op.kind]) in write:
            return False
        return True

    def take(op, t):
        op.time = t
        issue.add(slot(t))
        if op.kind in ADDER_IN:
            adder.add(slot(t + ADDER_IN[op.kind]))
        if op.writes():
            write.add(slot(t + WRITE[op.kind]))

    # program order on registers named in a straight-line block
    before = {}
    if not period:
        for index, op in enumerate(ops):
            keys = [x.key() for x in op.sources() if isinstance(x, Ref) and x.mode == ABS]
            earlier = []
            for other in ops[:index]:
                if other.out is not None and other.out.mode == ABS and other.out.key() in keys:
                    earlier.append(("raw", other))
                if op.out is not None and op.out.mode == ABS and any(
                        isinstance(x, Ref) and x.key() == op.out.key() for x in other.sources()):
                    earlier.append(("war", other))
            before[id(op)] = earlier

    placed = set()
    jitter = [shuffle.random() * 40 if shuffle else 0 for _ in ops]
    order = sorted(range(len(ops)), key=lambda i: -height[id(ops[i])] - jitter[i])
    pending = list(order)
    while pending:
        chosen = None
        for index in pending:
            op = ops[index]
            deps = [x for x in op.sources() if isinstance(x, Op)] + op.flag_after
            deps += [other for _, other in before.get(id(op), [])]
            if id(op) in chain_of:
                chain, position = chain_of[id(op)]
                if position > 0:
                    deps.append(chain[position - 1])
            if all(id(d) in placed for d in deps):
                chosen = index
                break
        op = ops[chosen]
        t = earliest(op)
        if id(op) in chain_of:
            chain, position = chain_of[id(op)]
            if position > 0:
                previous = chain[position - 1]
                t = max(t, previous.time + WRITE["fma"] + 1 - C_EDGE)
        if op.kind == "cmp":
            for previous in op.flag_after:
                t = max(t, previous.time + 1)
        for kind, other in before.get(id(op), []):
            if kind == "raw":
                for x in op.sources():
                    if isinstance(x, Ref) and x.key() == other.out.key():
                        t = max(t, other.time + WRITE[other.kind] + 1 - read_edge(op, x))
            else:
                for x in other.sources():
                    if isinstance(x, Ref) and x.key() == op.out.key():
                        t = max(t, other.time + read_edge(other, x) - WRITE[op.kind])
        limit = t + (period or 10 ** 6)
        while not free(op, t):
            t += 1
            if t > limit:
                return False
        take(op, t)
        placed.add(id(op))
        pending.remove(chosen)

    if period:
        for chain in block.chains.values():
            first, last = chain[0], chain[-1]
            if first.time + period < last.time + WRITE["fma"] + 1 - C_EDGE:
                return False
        for op in ops:
            if op.kind == "sel" and op.flag_after:
                # the next observation's compare must not overwrite the flag before this select reads it
                if op.time > op.flag_after[-1].time + period:
                    return False
            if op.kind == "sel" and op.out is not None and op.out.mode == ABS:
                readers = [o for o in ops if any(isinstance(x, Ref) and x.key() == op.out.key()
                                                 for x in o.sources())]
                for reader in readers:
                    if reader.time + period + READ_EDGE < op.time + WRITE["sel"] + 1:
                        return False
    return True


def allocate(block, period=None):
    """Registers for intermediate results: the rotating temporaries of a loop or the global pool."""
    pool = list(range(TEMP_WORDS)) if period else list(GLOBAL_TEMPS)
    free_at = {r: -10 ** 9 for r in pool}
    for op in sorted(block.ops, key=lambda o: o.time):
        if not op.writes() or op.out is not None:
            continue
        start = op.time + WRITE[op.kind]
        last = max([r.time + read_edge(r, op) for r in op.readers], default=start)
        for r in pool:
            if free_at[r] <= start:
                op.reg = Ref(TEMP, r) if period else Ref(ABS, r)
                free_at[r] = last
                break
        else:
            raise RuntimeError("%s: out of temporaries" % block.name)
    if period:
        first = min(op.time for op in block.ops)
        last = max(max([r.time + read_edge(r, op) for r in op.readers], default=op.time + WRITE.get(op.kind, 0))
                   for op in block.ops)
        if last - first >= 4 * period:
            raise RuntimeError("%s: temporaries live past four observations" % block.name)
    return len([r for r in pool if free_at[r] > -10 ** 9])


def modulo(block):
    issues = len(block.ops)
    adds = len([op for op in block.ops if op.kind in ADDER_IN])
    writes = len([op for op in block.ops if op.writes()])
    period = max(issues, adds, writes) + 1
    while True:
        shuffle = random.Random(period)
        for attempt in range(300):
            for op in block.ops:
                op.time = None
            if schedule_block(block, period, shuffle if attempt else None):
                try:
                    allocate(block, period)
                    return period
                except RuntimeError:
                    pass
        period += 1
        if period > 4 * issues + 64:
            raise RuntimeError("%s: no modulo schedule" % block.name)


# Encoding

def field(ref):
    return (ref.mode << 11) | ref.field


def operand(x):
    if x is None:
        return 0
    if isinstance(x, Ref):
        return field(x)
    return field(x.out if x.out is not None else x.reg)


def encode(op, obs_kind=0, obs=0):
    for x in (op.a, op.c):
        ref = x if isinstance(x, Ref) else (None if x is None else (x.out or x.reg))
        if ref is not None and (ref.mode == POSE or (ref.mode == ABS and ref.field >= POSE_BASE)):
            raise ValueError("operands a and c read the register file only")
    d = 0
    spare = 0
    if op.writes():
        d = operand(op)
    if op.kind == "cmp":
        relation, invert, mode = op.relation
        d = (relation << 3) | (int(invert) << 2) | mode
    flag = op.flag or 0
    word = (OPCODES[op.kind] << 69) | (int(op.na) << 66) | (int(op.nb) << 65)
    word |= (obs_kind << 63) | (obs << 59) | (flag << 56)
    word |= (operand(op.a) << 43) | (operand(op.b) << 30) | (operand(op.c) << 17) | (d << 4) | spare
    return word


# The sequencer reads a control word from bits that are zero in every
# operation word, so that it need not decode op and sub on the ROM output
# path: bits 2:0 mark NEXT, AGAIN and ROWS, bit 3 a WAIT of one cycle or more,
# and bits 68:67 END, LOOP and STATUS. Operations therefore carry no wait of
# their own, and every idle cycle comes from a WAIT word.
FETCH_BITS = {"next": 1, "again": 2, "rows": 4}
HOLD_BIT = 8
HOLD_LIMIT = 1024
MARKS = {"end": 1, "loop": 2, "status": 3}


def ctrl(kind, value=0):
    if kind == "wait" and value >= HOLD_LIMIT:
        raise RuntimeError("a WAIT of %d cycles, the hold counter takes %d at most" % (value, HOLD_LIMIT - 1))
    word = (OPCODES["ctrl"] << 69) | (MARKS.get(kind, 0) << 67) | (CTRL[kind] << 56) | (value << 43)
    return word | FETCH_BITS.get(kind, 0) | (HOLD_BIT if kind == "wait" and value else 0)


def check_sequencer_bits(words):
    """Raise unless every word's sequencer bits agree with its op, sub and value fields."""
    kinds = {code: name for name, code in CTRL.items()}
    for address, word in enumerate(words):
        bits = (word & 15) | (((word >> 67) & 3) << 4)
        expected = 0
        if word >> 69 == OPCODES["ctrl"]:
            kind = kinds[(word >> 56) & 7]
            value = (word >> 43) & 0x7FF
            expected = (FETCH_BITS.get(kind, 0) | (HOLD_BIT if kind == "wait" and value else 0)
                        | (MARKS.get(kind, 0) << 4))
        if bits != expected:
            raise RuntimeError("word %d: sequencer bits %#x, expected %#x" % (address, bits, expected))


def emit_ops(words, placed, length, obs_kind_of):
    """Words for (time, op) pairs over `length` cycles, the idle cycles as wait words."""
    placed = sorted(placed, key=lambda pair: pair[0])
    cursor = 0
    if placed and placed[0][0] > 0:
        words.append(ctrl("wait", placed[0][0] - 1))
    elif not placed and length > 0:
        words.append(ctrl("wait", length - 1))
        return
    for index, (t, op) in enumerate(placed):
        following = placed[index + 1][0] if index + 1 < len(placed) else length
        gap = following - t
        kind, obs = obs_kind_of(op, t)
        words.append(encode(op, kind, obs))
        if gap > 1:
            words.append(ctrl("wait", gap - 2))
        cursor = following
    return cursor


def drain(ops, period=None):
    ends = [(op.time % period if period else op.time) + WRITE.get(op.kind, FLAG_SET) for op in ops]
    return max(ends) + 3 - (period or 0)


class Assembler:
    def __init__(self):
        self.words = []
        self.labels = {}
        self.report = {}

    def here(self):
        return len(self.words)

    def straight(self, block):
        schedule_block(block)
        allocate(block)
        length = max(op.time for op in block.ops) + 1
        obs = block.obs

        def obs_kind_of(op, t):
            return (1, obs) if obs is not None else (0, 0)

        emit_ops(self.words, [(op.time, op) for op in block.ops], length, obs_kind_of)
        tail = drain(block.ops) - length
        if tail > 0:
            self.words.append(ctrl("wait", tail - 1))
        cycles = length + max(tail, 0)
        self.report[block.name] = dict(ops=len(block.ops), cycles=cycles)
        return cycles

    def loop(self, block):
        period = modulo(block)
        stages = max(op.time for op in block.ops) // period + 1
        self.words.append(ctrl("loop", stages))
        start = self.here()

        def obs_kind_of(op, t):
            return (3 if op.live else 2), op.time // period

        emit_ops(self.words, [(op.time % period, op) for op in block.ops], period - 1,
                 obs_kind_of)
        if self.here() == start:
            raise RuntimeError("%s: the sequencer needs a word between LOOP and NEXT" % block.name)
        self.words.append(ctrl("next", start))
        tail = drain(block.ops, period)
        if tail > 0:
            self.words.append(ctrl("wait", tail - 1))
        self.report[block.name] = dict(ops=len(block.ops), period=period, stages=stages, tail=max(tail, 0))
        return period, stages, max(tail, 0)

    def ctrl(self, kind, value=0):
        self.words.append(ctrl(kind, value))


LABELS = {}


def build():
    asm = Assembler()
    entries = {}
    entries["POSE"] = asm.here()
    asm.loop(pose_slot())
    asm.ctrl("end")

    entries["TRACK"] = asm.here()
    asm.straight(track_start())
    asm.loop(anchor_and_start())
    asm.straight(linear_solve())
    again = asm.here()
    LABELS["iteration"] = again
    asm.loop(iteration_terms())
    asm.straight(solve())
    LABELS["again"] = asm.here()
    asm.ctrl("again", again)
    asm.straight(spread_test())
    asm.loop(result_terms())
    asm.straight(feature())
    asm.ctrl("status")
    asm.ctrl("rows")
    asm.loop(row_values())
    asm.ctrl("end")
    if len(asm.words) > ROM_DEPTH:
        raise RuntimeError("microcode needs %d words, the ROM holds %d" % (len(asm.words), ROM_DEPTH))
    check_sequencer_bits(asm.words)
    return asm.words, entries, asm.report


def cycle_estimate(report, count):
    """Cycles of a track of `count` observations from program start to the last row word (row_ready high)."""
    def loop(name, n):
        r = report[name]
        return 1 + (n + r["stages"] - 1) * r["period"] + r["tail"]

    iteration = loop("iteration", count) + report["solve"]["cycles"] + 1
    triangulation = (report["start"]["cycles"] + loop("anchor", count) + report["linear"]["cycles"]
                     + 5 * iteration + report["spread"]["cycles"] + loop("result", count)
                     + report["feature"]["cycles"] + 1)
    rows = report["rows"]
    first_rows = 1 + (rows["stages"] + 1) * rows["period"]
    return triangulation, triangulation + 1 + first_rows + 2 * count * 101


def write_header(words, entries):
    banner = ["// Generated by rtl/eng/track_microcode.py from the operation order of",
              "// model.triangulation and model.builder. Do not edit; run the generator again.", ""]
    lines = list(banner)
    for name, address in entries.items():
        lines.append("localparam [9:0] ENTRY_%s = 10'd%d;" % (name, address))
    lines.append("localparam [10:0] REG_WEIGHT = 11'd%d;" % WEIGHT)
    for name in ("sing", "behind", "large"):
        lines.append("localparam [2:0] FLAG_%s = 3'd%d;" % (name.upper(), FLAG[name]))
    lines.append("")
    lines.append("initial begin")
    for address in range(ROM_DEPTH):
        word = words[address] if address < len(words) else ctrl("end")
        lines.append("    microcode[%d] = 72'h%018x;" % (address, word))
    lines.append("end")
    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = list(banner)
    lines.append("initial begin")
    for index, (name, value) in enumerate(CONSTANTS):
        lines.append("    memory[%d] = 36'h%09x; // %s" % (GLOBAL_BASE + index, fp36_word(value), name))
    lines.append("end")
    with open(CONSTANT_OUTPUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", action="store_true", help="print the program sizes and cycle counts")
    parser.add_argument("--check", type=int, default=0, metavar="SEED",
                        help="run the microcode on the cycle model against model words (scene seed)")
    args = parser.parse_args(argv)
    words, entries, report = build()
    write_header(words, entries)
    if args.report:
        for name, row in report.items():
            print("%-10s %s" % (name, row))
        print("ROM words", len(words), "global temporaries", len(GLOBAL_TEMPS))
        for count in (16, 9, 4, 2):
            print("observations %2d: triangulation %d, last row word %d" % ((count,) + cycle_estimate(report, count)))
    if args.check:
        import track_execute
        return track_execute.main(words, entries, args.check)
    return 0


if __name__ == "__main__":
    sys.exit(main())
