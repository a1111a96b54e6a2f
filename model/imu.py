"""IMU propagation unit: mean integration, Φ and Q_d, the running pair and injection, bit-exact."""

import numpy as np

IMU_SIZE = 15
TICK_SECONDS = 1.0 / 50e6

# IMU full scale ±2000 °/s (16.4 counts per °/s) and ±16 g (2048 counts per g)
GYRO_SCALE = np.pi / 180.0 / 16.4      # rad/s per count
ACCEL_SCALE = 9.80665 / 2048.0         # m/s² per count
COUNT_MIN, COUNT_MAX = -32768, 32767

# q ⊗ b: term t of every component multiplies q[t] by b[PERMUTE[c][t]]
PERMUTE = np.array([[0, 1, 2, 3], [1, 0, 3, 2], [2, 3, 0, 1], [3, 2, 1, 0]])
RIGHT_SIGNS = np.array([[1, -1, -1, -1], [1, 1, 1, -1], [1, -1, 1, 1], [1, 1, -1, 1]])

# [1, u] ⊗ q: term t of every component multiplies a[t] by q[PERMUTE[c][t]]
LEFT_SIGNS = np.array([[1, -1, -1, -1], [1, 1, 1, -1], [1, -1, 1, 1], [1, 1, -1, 1]])

# rotation matrix entries, row-major: first product ± second product
SQUARE_FIRST = np.array([(2, 2), (1, 2), (1, 3), (1, 2), (1, 1), (2, 3), (1, 3), (2, 3), (1, 1)])
SQUARE_SECOND = np.array([(3, 3), (0, 3), (0, 2), (0, 3), (3, 3), (0, 1), (0, 2), (0, 1), (2, 2)])
SQUARE_SIGNS = np.array([1, -1, 1, 1, 1, -1, -1, 1, 1])
DIAGONAL = np.array([True, False, False, False, True, False, False, False, True])


class MeanState:
    """Quaternion [w, x, y, z], velocity, position and biases, with the rotation of q once formed."""

    __slots__ = ("q", "v", "p", "bg", "ba", "rotation")

    def __init__(self, q, v, p, bg, ba, rotation=None):
        self.q, self.v, self.p, self.bg, self.ba = q, v, p, bg, ba
        self.rotation = rotation

    def copy(self):
        return MeanState(self.q.copy(), self.v.copy(), self.p.copy(), self.bg.copy(), self.ba.copy(),
                         None if self.rotation is None else self.rotation.copy())


class Constants:
    """The unit's constant words, each rounded once from its float64 value."""

    def __init__(self, arith, noise, gyro_scale=GYRO_SCALE, accel_scale=ACCEL_SCALE):
        c = arith.const
        self.zero = c(0.0)
        self.half = c(0.5)
        self.one = c(1.0)
        self.two = c(2.0)
        self.three = c(3.0)
        self.sixth = c(1.0 / 6.0)
        self.tick = c(TICK_SECONDS)
        self.gravity = c(np.array([0.0, 0.0, -9.81]))
        self.noise = c(np.asarray(noise, dtype=np.float64))
        self.gyro_scale = c(gyro_scale)
        self.accel_scale = c(accel_scale)


def interval(arith, k, ticks):
    """Interval in seconds from a count of 20 ns ticks."""
    return arith.mul(arith.const(float(ticks)), k.tick)


# IMU counts

def counts(values, scale):
    """Nearest 16-bit signed count of each value, clipped at full scale as the IMU does."""
    rounded = np.round(np.asarray(values, dtype=np.float64) / scale)
    return np.clip(rounded, COUNT_MIN, COUNT_MAX).astype(np.int64)


def sample_words(arith, k, gyro_counts, accel_counts):
    """Gyro and accelerometer words of one sample: each count, converted exactly, times its scale word."""
    c = arith.const
    return (arith.mul(c(np.asarray(gyro_counts, dtype=np.float64)), k.gyro_scale),
            arith.mul(c(np.asarray(accel_counts, dtype=np.float64)), k.accel_scale))


def measured_words(arith, k, gyro, accel):
    """Words of a sample given in rad/s and m/s², through the counts of the IMU's full scale."""
    return sample_words(arith, k, counts(gyro, GYRO_SCALE), counts(accel, ACCEL_SCALE))


def chain(arith, terms):
    acc = None
    for term in terms:
        acc = term if acc is None else arith.add(acc, term)
    return acc


# Quaternions and rotations

def rotation(arith, k, q):
    """Rotation matrix of q (..., 4), as (..., 3, 3)."""
    a = arith
    first = a.mul(q[..., SQUARE_FIRST[:, 0]], q[..., SQUARE_FIRST[:, 1]])
    second = a.mul(q[..., SQUARE_SECOND[:, 0]], q[..., SQUARE_SECOND[:, 1]])
    twice = a.mul(a.add(first, a.signed(second, SQUARE_SIGNS)), k.two)
    out = np.where(DIAGONAL, a.sub(k.one, twice), twice)
    return out.reshape(out.shape[:-1] + (3, 3))


def normalize(arith, k, q):
    """One Newton step towards unit length, q (3 − |q|²) / 2."""
    a = arith
    squares = a.mul(q, q)
    n = chain(a, [squares[i] for i in range(4)])
    return a.mul(q, a.mul(a.sub(k.three, n), k.half))


def multiply_right(arith, q, b):
    """q ⊗ b, each component summed over the q terms in order."""
    a = arith
    acc = a.mul(q[0], b[PERMUTE[:, 0]])
    for t in range(1, 4):
        acc = a.add(acc, a.signed(a.mul(q[t], b[PERMUTE[:, t]]), RIGHT_SIGNS[:, t]))
    return acc


def multiply_small_left(arith, u, q):
    """[1, u] ⊗ q: the q term first, then the three u products in order."""
    a = arith
    acc = q[PERMUTE[:, 0]]
    for t in range(1, 4):
        acc = a.add(acc, a.signed(a.mul(u[t - 1], q[PERMUTE[:, t]]), LEFT_SIGNS[:, t]))
    return acc


def rotate(arith, r, vector):
    """r @ vector, each element summed over columns ascending."""
    return chain(arith, [arith.mul(r[:, j], vector[j]) for j in range(3)])


# Mean integration

def propagate_mean(arith, k, state, gyro0, accel0, gyro1, accel1, dt):
    """Step over dt from the samples at both ends; returns the new state and (R0, force)."""
    a = arith
    r0 = state.rotation if state.rotation is not None else rotation(a, k, state.q)

    # small rotation [w, φ (1 − s/6)] of the half angle φ
    half_dt = a.mul(dt, k.half)
    rate = a.sub(a.mul(a.add(gyro0, gyro1), k.half), state.bg)
    phi = a.mul(rate, half_dt)
    squares = a.mul(phi, phi)
    s = chain(a, [squares[i] for i in range(3)])
    w = a.sub(k.one, a.mul(s, k.half))
    u = a.mul(phi, a.sub(k.one, a.mul(s, k.sixth)))
    step = np.concatenate([np.reshape(w, 1), u])

    # quaternion and its rotation
    q1 = normalize(a, k, multiply_right(a, state.q, step))
    r1 = rotation(a, k, q1)

    # world specific force, averaged over the step
    f0 = rotate(a, r0, a.sub(accel0, state.ba))
    f1 = rotate(a, r1, a.sub(accel1, state.ba))
    force = a.mul(a.add(f0, f1), k.half)

    # velocity and position
    acceleration = a.add(force, k.gravity)
    half_dt2 = a.mul(a.mul(dt, dt), k.half)
    p1 = a.add(a.add(state.p, a.mul(state.v, dt)), a.mul(acceleration, half_dt2))
    v1 = a.add(state.v, a.mul(acceleration, dt))
    return MeanState(q1, v1, p1, state.bg.copy(), state.ba.copy(), r1), (r0, force)


# Transition and noise of one step

def transition(arith, k, aux, dt):
    """Φ (15 x 15) and the diagonal of Q_d (15) of one step."""
    a = arith
    r, force = aux
    c2 = a.mul(a.mul(dt, dt), k.half)
    c3 = a.mul(a.mul(a.mul(dt, dt), dt), k.sixth)
    skew = a.zeros((3, 3))
    skew[0, 1], skew[0, 2] = a.neg(force[2]), force[1]
    skew[1, 0], skew[1, 2] = force[2], a.neg(force[0])
    skew[2, 0], skew[2, 1] = a.neg(force[1]), force[0]

    # [f]x R, summed over k ascending with its zero products
    m = chain(a, [a.mul(skew[:, i][:, None], r[i, :][None, :]) for i in range(3)])

    phi = a.zeros((IMU_SIZE, IMU_SIZE))
    phi[np.arange(IMU_SIZE), np.arange(IMU_SIZE)] = k.one
    minus_r_dt = a.mul(r, a.neg(dt))
    phi[0:3, 3:6] = minus_r_dt
    phi[6:9, 0:3] = a.mul(skew, a.neg(dt))
    phi[6:9, 3:6] = a.mul(m, c2)
    phi[6:9, 9:12] = minus_r_dt
    phi[12:15, 0:3] = a.mul(skew, a.neg(c2))
    phi[12:15, 3:6] = a.mul(m, c3)
    phi[12:15, 6:9][np.arange(3), np.arange(3)] = dt
    phi[12:15, 9:12] = a.mul(r, a.neg(c2))
    return phi, a.mul(k.noise, dt)


def product(arith, left, right):
    """left @ right, each element summed over the inner index ascending from the first product."""
    terms = arith.mul(left.T[:, :, None], right[:, None, :])
    return chain(arith, [terms[j] for j in range(left.shape[1])])


def fold_pair(arith, pair, phi, q_diagonal):
    """Φ_run ← Φ Φ_run and Q_run ← (Φ Q_run) Φᵀ + Q_d, with Q's upper triangle mirrored."""
    phi_run, q_run = pair
    both = product(arith, phi, np.concatenate([phi_run, q_run], axis=1))
    new_phi = both[:, :IMU_SIZE]
    q = product(arith, both[:, IMU_SIZE:], phi.T)
    diagonal = np.arange(IMU_SIZE)
    q[diagonal, diagonal] = arith.add(q[diagonal, diagonal], q_diagonal)
    upper = np.triu(np.ones((IMU_SIZE, IMU_SIZE), dtype=bool))
    return new_phi, np.where(upper, q, q.T)


def apply(arith, phi, vector):
    """Φ δ, each element summed over the columns ascending from the first product."""
    terms = arith.mul(phi.T, np.asarray(vector)[:, None])
    return chain(arith, [terms[j] for j in range(phi.shape[1])])


# Injection

def inject_orientation(arith, k, q, dtheta):
    """[1, δθ/2] ⊗ q, then one Newton normalisation."""
    u = arith.mul(dtheta, k.half)
    return normalize(arith, k, multiply_small_left(arith, u, q))


def inject(arith, k, state, correction):
    """IMU correction in state order: δθ, δb_g, δv, δb_a, δp."""
    a = arith
    q = inject_orientation(a, k, state.q, correction[0:3])
    return MeanState(q, a.add(state.v, correction[6:9]), a.add(state.p, correction[12:15]),
                     a.add(state.bg, correction[3:6]), a.add(state.ba, correction[9:12]))


def inject_pose(arith, k, q, p, correction):
    """Clone pose correction: δθ then δp."""
    return inject_orientation(arith, k, q, correction[0:3]), arith.add(p, correction[3:6])
