#!/usr/bin/env python3
"""Microcode generator of imu_prop: writes rtl/imu/imu_microcode.vh.

Each program is traced in the operation order of the IMU unit section and of
model.imu, scheduled statically for one fp36 multiplier and one fp36 adder
behind a register file with two read ports and one write port, and packed
into the 36-bit instruction words of the sequencer. Usage:
python3 rtl/imu/imu_microcode.py [--report] [scale and noise options]
"""

import argparse
import math
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
OUTPUT = os.path.join(ROOT, "rtl", "imu", "imu_microcode.vh")
LATENCY_HEADER = os.path.join(ROOT, "rtl", "arith", "fp36_latency.vh")


def latencies():
    text = open(LATENCY_HEADER).read()
    found = dict(re.findall(r"`define\s+FP36_(\w+)_LAT\s+(\d+)", text))
    return int(found["MUL"]), int(found["ADD"])


MUL_LAT, ADD_LAT = latencies()
READ_LAT = 2                      # register file address to operand
WRITE_MUL = READ_LAT + MUL_LAT    # issue to write cycle
WRITE_ADD = READ_LAT + ADD_LAT

OP_WAIT, OP_MUL, OP_ADD, OP_EMIT = 0, 1, 2, 3
ROM_DEPTH = 512

# Register file map

SLOT_WORDS = 8
STATE_SLOT = 16
PENDING_SLOT = 17
STATE_Q = STATE_SLOT * SLOT_WORDS
STATE_P = STATE_Q + 4
PENDING_Q = PENDING_SLOT * SLOT_WORDS
PENDING_P = PENDING_Q + 4
PHI_BASE = 512 - 225

_next = [18 * SLOT_WORDS]


def region(size):
    base = _next[0]
    _next[0] += size
    return list(range(base, base + size))


VEL = region(3)
BG = region(3)
BA = region(3)
R_OLD = region(9)
CG0 = region(3)
CA0 = region(3)
CG1 = region(3)
CA1 = region(3)
NMEAN = region(1)[0]
NFOLD = region(1)[0]
NXT_Q = region(4)
NXT_V = region(3)
NXT_P = region(3)
NXT_R = region(9)
FORCE = region(3)
QD = region(15)
CDX = region(6)
VIN = region(15)
VOUT = region(15)
FIXED_END = _next[0]
TEMPS = list(range(FIXED_END, PHI_BASE))

# Constant table on the b operand

CONSTANT_NAMES = ["ZERO", "HALF", "ONE", "TWO", "THREE", "SIXTH", "TICK", "G2",
                  "GYRO_SCALE", "ACCEL_SCALE", "N_GYRO", "N_GYRO_WALK", "N_ACCEL", "N_ACCEL_WALK"]
CONST = {name: index for index, name in enumerate(CONSTANT_NAMES)}


def fp36_word(x):
    """fp36 word of a float, rounded once to nearest even (as model.fp36.from_float)."""
    if x == 0.0:
        return 0
    sign = 1 if x < 0 else 0
    mant, exp = math.frexp(abs(x))
    mag = int(mant * (1 << 53))
    scale = exp - 53
    shift = mag.bit_length() - 28
    keep = mag >> shift
    rest = mag & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and keep & 1):
        keep += 1
    scale += shift
    if keep >> 28:
        keep >>= 1
        scale += 1
    e = scale + 27 + 127
    if e >= 255:
        return (sign << 35) | (254 << 27) | ((1 << 27) - 1)
    if e <= 0:
        return 0
    return (sign << 35) | (e << 27) | (keep & ((1 << 27) - 1))


def constant_values(gyro_scale, accel_scale, noise):
    values = {"ZERO": 0.0, "HALF": 0.5, "ONE": 1.0, "TWO": 2.0, "THREE": 3.0, "SIXTH": 1.0 / 6.0,
              "TICK": 1.0 / 50e6, "G2": -9.81, "GYRO_SCALE": gyro_scale, "ACCEL_SCALE": accel_scale,
              "N_GYRO": noise[0], "N_GYRO_WALK": noise[1], "N_ACCEL": noise[2], "N_ACCEL_WALK": noise[3]}
    return [fp36_word(values[name]) for name in CONSTANT_NAMES]


# Program tracing

class Reg:
    """A register-file word read as an input of a program (relative to the slot base if rel)."""

    def __init__(self, address, rel=False):
        self.address, self.rel = address, rel


class Const:
    def __init__(self, name):
        self.index = CONST[name]


class Op:
    def __init__(self, kind, a, b, na=False, nb=False, out=None, out_rel=False, slot=None):
        self.kind, self.a, self.b, self.na, self.nb = kind, a, b, na, nb
        self.out, self.out_rel, self.slot = out, out_rel, slot
        self.readers = []
        self.issue = None
        self.reg = None


class Program:
    def __init__(self, name, live=()):
        self.name = name
        self.ops = []
        self.live = set(live)
        self.memo = {}

    def _op(self, kind, a, b, na=False, nb=False, out=None, out_rel=False):
        if isinstance(a, Const):
            raise ValueError("a constant goes on operand b")
        if isinstance(b, Reg) and b.rel:
            a, b, na, nb = b, a, nb, na
        key = (kind, id(a), id(b) if not isinstance(b, Const) else ("c", b.index), na, nb)
        if out is None and key in self.memo:
            return self.memo[key]
        op = Op(kind, a, b, na, nb, out, out_rel)
        self.ops.append(op)
        if out is None:
            self.memo[key] = op
        return op

    def mul(self, a, b, na=False, nb=False, out=None, out_rel=False):
        if isinstance(a, Const):
            a, b, na, nb = b, a, nb, na
        return self._op(OP_MUL, a, b, na, nb, out, out_rel)

    def add(self, a, b, na=False, nb=False, out=None, out_rel=False):
        if isinstance(a, Const):
            a, b, na, nb = b, a, nb, na
        return self._op(OP_ADD, a, b, na, nb, out, out_rel)

    def sub(self, a, b, out=None, out_rel=False):
        return self.add(a, b, nb=True, out=out, out_rel=out_rel)

    def copy(self, a, out, out_rel=False):
        return self.add(a, Const("ZERO"), out=out, out_rel=out_rel)

    def emit(self, a, slot):
        op = Op(OP_EMIT, a, None, slot=slot)
        self.ops.append(op)
        return op


def chain(p, terms, out=None, out_rel=False):
    """add(add(t0, t1), t2) ..., the last add written to out."""
    acc = terms[0]
    for index, term in enumerate(terms[1:]):
        last = index == len(terms) - 2
        acc = p.add(acc, term, out=out if last else None, out_rel=out_rel if last else False)
    return acc


def signed_add(p, acc, term, sign, out=None, out_rel=False):
    return p.add(acc, term, nb=sign < 0, out=out, out_rel=out_rel)


# Quaternion tables of model.imu
PERMUTE = [[0, 1, 2, 3], [1, 0, 3, 2], [2, 3, 0, 1], [3, 2, 1, 0]]
RIGHT_SIGNS = [[1, -1, -1, -1], [1, 1, 1, -1], [1, -1, 1, 1], [1, 1, -1, 1]]
LEFT_SIGNS = RIGHT_SIGNS
SQUARE_FIRST = [(2, 2), (1, 2), (1, 3), (1, 2), (1, 1), (2, 3), (1, 3), (2, 3), (1, 1)]
SQUARE_SECOND = [(3, 3), (0, 3), (0, 2), (0, 3), (3, 3), (0, 1), (0, 2), (0, 1), (2, 2)]
SQUARE_SIGNS = [1, -1, 1, 1, 1, -1, -1, 1, 1]
DIAGONAL = [True, False, False, False, True, False, False, False, True]


def rotation(p, q, out):
    """R(q) row-major into the nine registers of out."""
    first = [p.mul(q[i], q[j]) for i, j in SQUARE_FIRST]
    second = [p.mul(q[i], q[j]) for i, j in SQUARE_SECOND]
    for e in range(9):
        total = p.add(first[e], second[e], nb=SQUARE_SIGNS[e] < 0)
        if DIAGONAL[e]:
            twice = p.mul(total, Const("TWO"))
            p.add(twice, Const("ONE"), na=True, out=out[e])
        else:
            p.mul(total, Const("TWO"), out=out[e])


def normalize(p, q, out, out_rel=False):
    squares = [p.mul(q[i], q[i]) for i in range(4)]
    n = chain(p, squares)
    f = p.mul(p.add(n, Const("THREE"), na=True), Const("HALF"))
    return [p.mul(q[i], f, out=out[i], out_rel=out_rel) for i in range(4)]


def multiply_right(p, q, b):
    result = []
    for c in range(4):
        acc = p.mul(q[0], b[PERMUTE[c][0]])
        for t in range(1, 4):
            acc = signed_add(p, acc, p.mul(q[t], b[PERMUTE[c][t]]), RIGHT_SIGNS[c][t])
        result.append(acc)
    return result


def multiply_small_left(p, u, q):
    result = []
    for c in range(4):
        acc = q[PERMUTE[c][0]]
        for t in range(1, 4):
            acc = signed_add(p, acc, p.mul(u[t - 1], q[PERMUTE[c][t]]), LEFT_SIGNS[c][t])
        result.append(acc)
    return result


def rotate(p, r, vector, out):
    """r @ vector, each row a chain over the columns."""
    result = []
    for i in range(3):
        terms = [p.mul(r[3 * i + j], vector[j]) for j in range(3)]
        result.append(chain(p, terms, out=None if out is None else out[i]))
    return result


def regs(addresses, rel=False):
    return [Reg(a, rel) for a in addresses]


# Programs

ALWAYS_LIVE = set(range(18 * SLOT_WORDS)) | set(VEL + BG + BA + R_OLD + CG0 + CA0)


def program_mean():
    """Mean integration of one step, into the NXT registers and FORCE, and the pose words."""
    p = Program("MEAN", live=CG1 + CA1 + [NMEAN, NFOLD] + NXT_Q + NXT_V + NXT_P + NXT_R + FORCE + CDX + VIN + VOUT + QD)
    q = regs(range(STATE_Q, STATE_Q + 4))
    pos, vel = regs(range(STATE_P, STATE_P + 3)), regs(VEL)
    bg, ba, r0 = regs(BG), regs(BA), regs(R_OLD)
    gyro0 = [p.mul(r, Const("GYRO_SCALE")) for r in regs(CG0)]
    accel0 = [p.mul(r, Const("ACCEL_SCALE")) for r in regs(CA0)]
    gyro1 = [p.mul(r, Const("GYRO_SCALE")) for r in regs(CG1)]
    accel1 = [p.mul(r, Const("ACCEL_SCALE")) for r in regs(CA1)]
    dt = p.mul(Reg(NMEAN), Const("TICK"))

    half_dt = p.mul(dt, Const("HALF"))
    phi = []
    for i in range(3):
        rate = p.sub(p.mul(p.add(gyro0[i], gyro1[i]), Const("HALF")), bg[i])
        phi.append(p.mul(rate, half_dt))
    squares = [p.mul(phi[i], phi[i]) for i in range(3)]
    s = chain(p, squares)
    w = p.add(p.mul(s, Const("HALF")), Const("ONE"), na=True)
    factor = p.add(p.mul(s, Const("SIXTH")), Const("ONE"), na=True)
    u = [p.mul(phi[i], factor) for i in range(3)]
    step = [w] + u

    q1 = normalize(p, multiply_right(p, q, step), NXT_Q)
    rotation(p, q1, NXT_R)

    f0 = rotate(p, r0, [p.sub(accel0[j], ba[j]) for j in range(3)], None)
    r1_ops = {op.out: op for op in p.ops if op.out in NXT_R}
    r1 = [r1_ops[a] for a in NXT_R]
    f1 = rotate(p, r1, [p.sub(accel1[j], ba[j]) for j in range(3)], None)
    force = [p.mul(p.add(f0[i], f1[i]), Const("HALF"), out=FORCE[i]) for i in range(3)]

    acceleration = [force[0], force[1], p.add(force[2], Const("G2"))]
    half_dt2 = p.mul(p.mul(dt, dt), Const("HALF"))
    p1 = [p.add(p.add(pos[i], p.mul(vel[i], dt)), p.mul(acceleration[i], half_dt2), out=NXT_P[i])
          for i in range(3)]
    v1 = [p.add(vel[i], p.mul(acceleration[i], dt), out=NXT_V[i]) for i in range(3)]

    for i in range(3):
        p.emit(p1[i], i)
    for i in range(4):
        p.emit(q1[i], 3 + i)
    for i in range(3):
        p.emit(v1[i], 7 + i)
    return p


def program_phi():
    """Φ and Q_d of a step over NFOLD, from R_OLD and FORCE."""
    p = Program("PHI", live=NXT_Q + NXT_V + NXT_P + NXT_R + FORCE + QD + CG1 + CA1 + [NFOLD] + CDX + VIN + VOUT)
    r, f = regs(R_OLD), regs(FORCE)
    dt = p.mul(Reg(NFOLD), Const("TICK"))
    dt2 = p.mul(dt, dt)
    c2 = p.mul(dt2, Const("HALF"))
    c3 = p.mul(p.mul(dt2, dt), Const("SIXTH"))

    # skew entries as (force index, negated)
    skew = [[None, (2, True), (1, False)], [(2, False), None, (0, True)], [(1, True), (0, False), None]]
    m = []
    for i in range(3):
        for j in range(3):
            terms = [p.mul(f[skew[i][k][0]], r[3 * k + j], na=skew[i][k][1])
                     for k in range(3) if skew[i][k] is not None]
            m.append(chain(p, terms))

    def phi_at(row, col):
        return PHI_BASE + 15 * row + col

    for i in range(3):
        for j in range(3):
            p.mul(r[3 * i + j], dt, nb=True, out=phi_at(i, 3 + j))
    for i in range(3):
        for j in range(3):
            if skew[i][j] is not None:
                index, negated = skew[i][j]
                p.mul(f[index], dt, na=negated, nb=True, out=phi_at(6 + i, j))
    for i in range(3):
        for j in range(3):
            p.mul(m[3 * i + j], c2, out=phi_at(6 + i, 3 + j))
    for i in range(3):
        for j in range(3):
            p.mul(r[3 * i + j], dt, nb=True, out=phi_at(6 + i, 9 + j))
    for i in range(3):
        for j in range(3):
            if skew[i][j] is not None:
                index, negated = skew[i][j]
                p.mul(f[index], c2, na=negated, nb=True, out=phi_at(12 + i, j))
    for i in range(3):
        for j in range(3):
            p.mul(m[3 * i + j], c3, out=phi_at(12 + i, 3 + j))
    for i in range(3):
        p.copy(dt, out=phi_at(12 + i, 6 + i))
    for i in range(3):
        for j in range(3):
            p.mul(r[3 * i + j], c2, nb=True, out=phi_at(12 + i, 9 + j))
    noise = ["N_GYRO", "N_GYRO_WALK", "N_ACCEL", "N_ACCEL_WALK", "ZERO"]
    for i in range(15):
        p.mul(dt, Const(noise[i // 3]), out=QD[i])
    return p


def program_commit():
    p = Program("COMMIT")
    for src, dst in ((NXT_Q, range(STATE_Q, STATE_Q + 4)), (NXT_P, range(STATE_P, STATE_P + 3)),
                     (NXT_V, VEL), (NXT_R, R_OLD), (CG1, CG0), (CA1, CA0)):
        for s, d in zip(src, dst):
            p.copy(Reg(s), out=d)
    return p


def program_prepare():
    """Frame event: both ends of the clone step take the last sample."""
    p = Program("PREPARE")
    for s, d in zip(CG0 + CA0, CG1 + CA1):
        p.copy(Reg(s), out=d)
    return p


def program_pending():
    p = Program("PENDING", live=NXT_Q + NXT_P + FORCE + CG1 + CA1 + [NFOLD])
    for s, d in zip(NXT_Q + NXT_P, list(range(PENDING_Q, PENDING_Q + 4)) + list(range(PENDING_P, PENDING_P + 3))):
        p.copy(Reg(s), out=d)
    return p


def program_inject_pose():
    """[1, δθ/2] ⊗ q, one Newton step, and p + δp, in place at the slot base."""
    p = Program("INJECT_POSE", live=CDX + VIN + VOUT)
    q = regs(range(0, 4), rel=True)
    pos = regs(range(4, 7), rel=True)
    dx = regs(CDX)
    u = [p.mul(dx[i], Const("HALF")) for i in range(3)]
    normalize(p, multiply_small_left(p, u, q), list(range(0, 4)), out_rel=True)
    for i in range(3):
        p.add(pos[i], dx[3 + i], out=4 + i, out_rel=True)
    return p


def program_imu_rows():
    """The IMU correction's δθ and δp rows, for the orientation and position injection."""
    p = Program("IMU_ROWS", live=VIN + VOUT)
    for s, d in zip(VOUT[0:3] + VOUT[12:15], CDX):
        p.copy(Reg(s), out=d)
    return p


def program_held_rows():
    """Rows of Φ_held δx for the pending clone, and Φ_held δx back into VIN for the Φ_run pass."""
    p = Program("HELD_ROWS", live=VIN + VOUT)
    for s, d in zip(VOUT[0:3] + VOUT[12:15] + VOUT, CDX + VIN):
        p.copy(Reg(s), out=d)
    return p


def program_imu_rest():
    """Velocity and bias corrections, then R(q) of the corrected quaternion."""
    p = Program("IMU_REST", live=VIN + VOUT)
    for target, rows in ((VEL, range(6, 9)), (BG, range(3, 6)), (BA, range(9, 12))):
        for t, row in zip(target, rows):
            p.add(Reg(t), Reg(VOUT[row]), out=t)
    rotation(p, regs(range(STATE_Q, STATE_Q + 4)), R_OLD)
    return p


def program_rotation():
    p = Program("ROTATION")
    rotation(p, regs(range(STATE_Q, STATE_Q + 4)), R_OLD)
    return p


PROGRAMS = [program_mean, program_phi, program_commit, program_prepare, program_pending,
            program_inject_pose, program_imu_rows, program_held_rows, program_imu_rest, program_rotation]


# Scheduling

def operands(op):
    return [x for x in (op.a, op.b) if isinstance(x, (Op, Reg))]


def schedule(program, pose_first=False):
    ops = program.ops
    for op in ops:
        op.readers = []
    for op in ops:
        for x in operands(op):
            if isinstance(x, Op):
                x.readers.append(op)

    def write_delay(op):
        return WRITE_MUL if op.kind == OP_MUL else WRITE_ADD

    # priorities: longest latency path to any sink, pose path first
    height = {}
    for op in reversed(ops):
        if op.kind == OP_EMIT:
            height[id(op)] = 1
        else:
            below = [height[id(r)] for r in op.readers]
            height[id(op)] = write_delay(op) + 1 + (max(below) if below else 0)
    feeds_pose = set()
    for op in reversed(ops):
        if op.kind == OP_EMIT or any(id(r) in feeds_pose for r in op.readers):
            feeds_pose.add(id(op))

    def priority(op):
        return (1 if (pose_first and id(op) in feeds_pose) else 0, height[id(op)])

    # in-place writes wait for every read of the old value
    old_readers = {}
    for op in ops:
        for x in operands(op):
            if isinstance(x, Reg):
                old_readers.setdefault((x.address, x.rel), []).append(op)

    def ready_time(op):
        t = 0
        for x in operands(op):
            if isinstance(x, Op):
                if x.issue is None:
                    return None
                t = max(t, x.issue + write_delay(x) + 1)
        if op.out is not None:
            for reader in old_readers.get((op.out, op.out_rel), []):
                if reader is op:
                    continue
                if reader.issue is None:
                    return None
                t = max(t, reader.issue - write_delay(op) + 1)
        return t

    writes = set()
    done = 0
    cycle = 0
    order = []
    pending = list(ops)
    while pending:
        best = None
        for op in pending:
            t = ready_time(op)
            if t is None or t > cycle:
                continue
            if op.kind != OP_EMIT and cycle + write_delay(op) in writes:
                continue
            if best is None or priority(op) > priority(best):
                best = op
        if best is not None:
            best.issue = cycle
            if best.kind != OP_EMIT:
                writes.add(cycle + write_delay(best))
            order.append(best)
            pending.remove(best)
            done += 1
        cycle += 1
        if cycle > 100000:
            raise RuntimeError("%s: schedule does not converge" % program.name)
    end = max([op.issue + (write_delay(op) if op.kind != OP_EMIT else READ_LAT) for op in ops]) + 1
    return order, end


def allocate(program, order):
    """Temporaries into the free registers: a register is reused once its last reader has issued."""
    pool = [a for a in TEMPS + CDX + VIN + VOUT + QD + NXT_Q + NXT_V + NXT_P + NXT_R + FORCE + CG1 + CA1
            + [NMEAN, NFOLD] if a not in program.live]
    touched = set()
    for op in program.ops:
        for x in operands(op):
            if isinstance(x, Reg) and not x.rel:
                touched.add(x.address)
        if op.out is not None and not op.out_rel:
            touched.add(op.out)
    pool = sorted(set(pool) - ALWAYS_LIVE - touched)
    free_at = {a: -1 for a in pool}
    for op in order:
        if op.kind == OP_EMIT or op.out is not None:
            continue
        start = op.issue + (WRITE_MUL if op.kind == OP_MUL else WRITE_ADD)
        last = max([r.issue for r in op.readers]) if op.readers else start
        for a in pool:
            if free_at[a] < start:
                op.reg = a
                free_at[a] = last
                break
        else:
            raise RuntimeError("%s: out of temporary registers" % program.name)
    return len([a for a in pool if free_at[a] >= 0])


def encode(op, wait):
    def address(x):
        if isinstance(x, Reg):
            return x.address, x.rel
        if isinstance(x, Op):
            if x.out is not None:
                return x.out, x.out_rel
            return x.reg, False
        return 0, False

    a, rel_a = address(op.a)
    if op.kind == OP_EMIT:
        b, const_b, d, rel_d = 0, False, op.slot, False
    elif isinstance(op.b, Const):
        b, const_b = op.b.index, True
        d, rel_d = (op.out, op.out_rel) if op.out is not None else (op.reg, False)
    else:
        b, rel_b = address(op.b)
        if rel_b:
            raise ValueError("operand b is never relative")
        const_b = False
        d, rel_d = (op.out, op.out_rel) if op.out is not None else (op.reg, False)
    return ((op.kind << 34) | (int(op.na) << 33) | (int(op.nb) << 32) | (int(rel_a) << 31)
            | (int(rel_d) << 30) | (int(const_b) << 29) | (wait << 27) | (a << 18) | (b << 9) | d)


def wait_word(count, end=False):
    return (OP_WAIT << 34) | (count << 18) | (int(end) << 8)


def assemble(order, end):
    words = []
    for index, op in enumerate(order):
        following = order[index + 1].issue if index + 1 < len(order) else end
        gap = following - op.issue
        if gap - 1 <= 3:
            words.append(encode(op, gap - 1))
        else:
            words.append(encode(op, 0))
            words.append(wait_word(gap - 2))
    words.append(wait_word(0, end=True))
    return words


def build():
    rom = []
    entries = {}
    report = {}
    for make in PROGRAMS:
        program = make()
        order, end = schedule(program, pose_first=program.name == "MEAN")
        used = allocate(program, order)
        words = assemble(order, end)
        entries[program.name] = len(rom)
        pose = max([op.issue for op in order if op.kind == OP_EMIT], default=None)
        report[program.name] = dict(ops=len(order), words=len(words), cycles=end, temps=used,
                                    pose=None if pose is None else pose + READ_LAT + 1)
        rom.extend(words)
        program.order = order
    if len(rom) > ROM_DEPTH:
        raise RuntimeError("microcode needs %d words, the ROM holds %d" % (len(rom), ROM_DEPTH))
    return rom, entries, report


def write_header(rom, entries, constants):
    lines = ["// Generated by rtl/imu/imu_microcode.py from the operation order of the IMU",
             "// unit section. Do not edit; run the generator again.", ""]
    for name, address in entries.items():
        lines.append("localparam [8:0] ENTRY_%s = 9'd%d;" % (name, address))
    lines.append("")
    for name in ("STATE_Q", "STATE_P", "PENDING_Q", "PHI_BASE"):
        lines.append("localparam [8:0] REG_%s = 9'd%d;" % (name, globals()[name]))
    for name in ("VEL", "BG", "BA", "CG0", "CG1", "QD", "CDX", "VIN", "VOUT"):
        lines.append("localparam [8:0] REG_%s = 9'd%d;" % (name, globals()[name][0]))
    lines.append("localparam [8:0] REG_NMEAN = 9'd%d;" % NMEAN)
    lines.append("localparam [8:0] REG_NFOLD = 9'd%d;" % NFOLD)
    lines.append("")
    lines.append("function [35:0] constant_word;")
    lines.append("    input [3:0] index;")
    lines.append("    case (index)")
    for index, word in enumerate(constants):
        lines.append("        4'd%d: constant_word = 36'h%09x; // %s" % (index, word, CONSTANT_NAMES[index]))
    lines.append("        default: constant_word = 36'h0;")
    lines.append("    endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("initial begin")
    for address in range(ROM_DEPTH):
        word = rom[address] if address < len(rom) else wait_word(0, end=True)
        lines.append("    microcode[%d] = 36'h%09x;" % (address, word))
    lines.append("end")
    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# IMU full scale ±2000 °/s (16.4 counts per °/s) and ±16 g (2048 counts per g)
DEFAULTS = dict(gyro_scale=math.pi / 180.0 / 16.4, accel_scale=9.80665 / 2048.0,
                noise=(1.7e-4 ** 2, 2.0e-5 ** 2, 2.0e-3 ** 2, 3.0e-4 ** 2))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gyro-scale", type=float, default=DEFAULTS["gyro_scale"], help="rad/s per count")
    parser.add_argument("--accel-scale", type=float, default=DEFAULTS["accel_scale"], help="m/s² per count")
    parser.add_argument("--noise", type=float, nargs=4, default=DEFAULTS["noise"],
                        help="gyro noise², gyro bias walk², accelerometer noise², accelerometer bias walk²")
    parser.add_argument("--report", action="store_true", help="print the program sizes")
    args = parser.parse_args(argv)
    rom, entries, report = build()
    write_header(rom, entries, constant_values(args.gyro_scale, args.accel_scale, args.noise))
    if args.report:
        for name, row in report.items():
            print("%-12s %s" % (name, row))
        print("ROM words", len(rom), "temporaries", len(TEMPS), "fixed end", FIXED_END)
    return 0


if __name__ == "__main__":
    sys.exit(main())
