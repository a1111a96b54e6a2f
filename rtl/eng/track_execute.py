"""Word-level executor of the track_engine microcode, and its check against model words.

Reads, results and writes happen in the cycles the scheduler assumes for the
RTL pipeline, so the executor checks the programs, their encoding, address
modes, predication, loops and the static schedule. It does not model the
RTL itself.
"""

import heapq
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model import fastfp, fp36  # noqa: E402

import track_microcode as mc  # noqa: E402


def fixed_word(value):
    """fp36 word of a signed 24-bit fixed-point coordinate with 21 fraction bits (exact)."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    top = magnitude.bit_length() - 1
    fraction = (magnitude << (27 - top)) & ((1 << 27) - 1)
    return (sign << 35) | ((127 + top - 21) << 27) | fraction


def negate(word, flip):
    if flip and ((word >> 27) & 0xFF) != 0:
        return word ^ (1 << 35)
    return word


class Engine:
    def __init__(self, words, entries):
        self.words, self.entries = words, entries
        self.rf = [0] * 1024
        for index, (_, value) in enumerate(mc.CONSTANTS):
            self.rf[mc.GLOBAL_BASE + index] = mc.fp36_word(value)
        self.pose = [0] * 1024
        self.flags = [False] * 16
        self.sat = False
        self.table = False
        self.count = 16
        self.live = [True] * 16
        self.slot = [0] * 16
        self.camera = [0] * 16
        self.status = None
        self.cycles = 0
        self.events = []
        self.sequence = 0

    # addressing

    def address(self, field, n):
        mode, value = field >> 11, field & 0x7FF
        if mode == mc.ABS:
            return value
        if mode == mc.OBS:
            return n * mc.OBS_WORDS + (value & 31)
        if mode == mc.TEMP:
            return mc.TEMP_BASE + (n & 3) * mc.TEMP_WORDS + (value & 63)
        slot = n if self.table else self.slot[n]
        if value & mc.CLONE_FLAG:
            return mc.CLONE_BASE + 8 * slot + (value & 7)
        base = 48 * n if self.table else 12 * (4 * self.slot[n] + self.camera[n])
        return mc.POSE_BASE + base + (value & 63)

    def read(self, address):
        return self.rf[address] if address < 1024 else self.pose[address - 1024]

    def write(self, address, word):
        if address < 1024:
            self.rf[address] = word
        else:
            self.pose[address - 1024] = word

    def keep(self, result):
        y, sat = result
        self.sat = self.sat or bool(sat)
        return int(y)

    # loads

    def load_table(self, clone_words, weight):
        for s in range(16):
            for w in range(7):
                self.pose[mc.CLONE_BASE - mc.POSE_BASE + 8 * s + w] = int(clone_words[s][w])
        self.rf[mc.WEIGHT] = int(weight)
        self.table = True
        self.count = 16
        self.run(self.entries["POSE"])
        self.table = False

    def load_track(self, observations):
        """observations: (slot, camera, live, x, y) with x, y fixed point; not-live ones take observation 0's."""
        self.count = len(observations)
        first = observations[0]
        for n, (slot, camera, live, x, y) in enumerate(observations):
            if not live:
                slot, camera, x, y = first[0], first[1], first[3], first[4]
            self.slot[n], self.camera[n], self.live[n] = slot, camera, bool(live)
            self.rf[n * mc.OBS_WORDS + mc.U] = fixed_word(x)
            self.rf[n * mc.OBS_WORDS + mc.V] = fixed_word(y)
        for n in range(self.count, 16):
            self.live[n] = False
        self.few = sum(self.live[:self.count]) < 2
        self.status = None
        self.run(self.entries["TRACK"])

    # execution

    def settle(self, before):
        """Apply every read, evaluation and write due before cycle `before`."""
        while self.events and self.events[0][0] < before:
            self.now, _, _, action = heapq.heappop(self.events)
            action()

    def later(self, cycle, phase, action):
        self.sequence += 1
        heapq.heappush(self.events, (cycle, phase, self.sequence, action))

    def issue(self, t, name, n, na, nb, flag, a, b, c, d):
        state = {}

        def read_ab():
            state["x"] = negate(self.read(self.address(a, n)), na)
            state["y"] = negate(self.read(self.address(b, n)), nb)

        def read_c():
            state["c"] = self.read(self.address(c, n))

        def result():
            x, y = state["x"], state["y"]
            if name == "mul":
                return self.keep(fp36.mul(np.int64(x), np.int64(y)))
            if name == "add":
                return self.keep(fp36.add(np.int64(x), np.int64(y)))
            if name == "fma":
                product = self.keep(fp36.mul(np.int64(x), np.int64(y)))
                return self.keep(fp36.add(np.int64(state["c"]), np.int64(product)))
            if name == "recip":
                return self.keep(fp36.recip(np.int64(x)))
            return state["select"]

        def write():
            self.write(self.address(d, n), result())

        def select():
            state["select"] = state["x"] if self.flags[flag] else state["y"]

        def compare():
            vx, vy = fp36.value(state["x"]), fp36.value(state["y"])
            relation, invert, mode = (d >> 3) & 1, (d >> 2) & 1, d & 3
            r = (vx > vy) if relation == mc.GT else (vx != vy)
            r = r != bool(invert)
            if mode == mc.SET:
                self.flags[flag] = r
            elif mode == mc.AND:
                self.flags[flag] = self.flags[flag] and r
            else:
                self.flags[flag] = self.flags[flag] or r

        self.later(t + mc.READ_EDGE, 0, read_ab)
        if name == "fma":
            self.later(t + mc.C_EDGE, 0, read_c)
        if name == "cmp":
            self.later(t + mc.FLAG_SET, 1, compare)
            return
        if name == "sel":
            self.later(t + mc.OPERAND, 0, select)
        self.later(t + mc.WRITE[name], 1, write)

    def run(self, pc):
        k = trip = stages = 0
        again = 0
        t = self.cycles
        while True:
            self.settle(t)
            word = self.words[pc]
            opcode = word >> 69
            na, nb = (word >> 66) & 1, (word >> 65) & 1
            kind, obs = (word >> 63) & 3, (word >> 59) & 15
            flag = (word >> 56) & 7
            a, b, c, d = (word >> 43) & 0x1FFF, (word >> 30) & 0x1FFF, (word >> 17) & 0x1FFF, (word >> 4) & 0x1FFF
            issued = t
            t += 1
            pc += 1
            if opcode == 0:
                value = a & 0x7FF
                if flag == mc.CTRL["end"]:
                    self.settle(t + 100)
                    self.cycles = t
                    return
                if flag == mc.CTRL["wait"]:
                    t += value
                elif flag == mc.CTRL["loop"]:
                    k, stages = 0, value
                    trip = self.count + stages - 1
                elif flag == mc.CTRL["next"]:
                    k += 1
                    if k < trip:
                        pc = value
                elif flag == mc.CTRL["again"]:
                    if again < 4:
                        again += 1
                        pc = value
                    else:
                        again = 0
                elif flag == mc.CTRL["status"]:
                    code = 0
                    if self.few:
                        code = 1
                    elif self.flags[mc.FLAG["sing"]]:
                        code = 2
                    elif self.flags[mc.FLAG["behind"]]:
                        code = 3
                    elif self.flags[mc.FLAG["large"]]:
                        code = 4
                    self.status = code
                    self.status_cycle = issued
                    if code:
                        self.settle(t + 100)
                        self.cycles = t
                        return
                continue

            n = obs if kind == 1 else (k - obs if kind >= 2 else 0)
            if kind and not (0 <= n < self.count):
                continue
            if kind == 3 and not self.live[n]:
                continue
            name = [key for key, code in mc.OPCODES.items() if code == opcode][0]
            self.issue(issued, name, n, na, nb, flag, a, b, c, d)

    def rows(self, anchor_slot, weight):
        """The row records the emitter sends, from the row words of every live observation."""
        out = []
        for n in range(self.count):
            if not self.live[n]:
                continue
            base = n * mc.OBS_WORDS
            for axis in range(2):
                hf = self.rf[base + (mc.HF_U if axis == 0 else mc.HF_V):][:3]
                th = self.rf[base + (mc.TH_U if axis == 0 else mc.TH_V):][:3]
                record = [int(weight)] + list(hf) + [0] * 96 + [self.rf[base + mc.R_U + axis]]
                s = self.slot[n]
                for j in range(3):
                    if s != anchor_slot:
                        record[4 + 6 * s + j] = negate(hf[j], True)
                    record[7 + 6 * s + j] = th[j]
                out.append(record)
        return out


def scene_tracks(seed, tracks=5):
    """Tracks of the model's own triangulation and builder check, with the model's words."""
    from tests.engine import test_tracks
    scene = test_tracks._scene(np.random.default_rng(seed), tracks=tracks)
    clone_q, clone_p, rig_rotation, rig_position, slot, camera, valid, xy = scene
    anchor = 4
    words = fastfp.Words()
    result = test_tracks._pipeline(words, scene, anchor_slot=anchor)
    weight = int(words.const(test_tracks.PIXEL_WEIGHT))
    clone = np.concatenate([words.const(clone_q), words.const(clone_p)], axis=1)
    cases = []
    for t in range(slot.shape[0]):
        count = int(valid[t].sum())
        observations = []
        for n in range(count):
            fixed = np.round(xy[t, n] * 2.0 ** 21).astype(np.int64)
            observations.append((int(slot[t, n]), int(camera[t, n]), True, int(fixed[0]), int(fixed[1])))
        rows = []
        for n in range(count):
            for axis in range(2):
                rows.append([int(result["weights"][t, 2 * n + axis])]
                            + [int(w) for w in result["rows"][t, 2 * n + axis]])
        cases.append(dict(observations=observations, status=int(result["status"][t]),
                          feature=[int(w) for w in result["feature"][t]], rows=rows))
    return clone, weight, anchor, cases, words.sat


def main(words, entries, seed):
    clone, weight, anchor, cases, sat = scene_tracks(seed)
    engine = Engine(words, entries)
    engine.load_table(clone, weight)
    passed = failed = 0
    for index, case in enumerate(cases):
        engine.load_track(case["observations"])
        checks = [("status", engine.status == case["status"])]
        if case["status"] == 0:
            feature = [engine.rf[a] for a in mc.FEATURE]
            checks.append(("feature", feature == case["feature"]))
            checks.append(("rows", engine.rows(anchor, weight) == case["rows"]))
        for name, ok in checks:
            passed += ok
            failed += not ok
            if not ok:
                print("track %d (%d observations): %s differs" % (index, len(case["observations"]), name))
        print("track %d: %d observations, status %d (model %d)" % (index, len(case["observations"]),
                                                                   engine.status, case["status"]))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0
