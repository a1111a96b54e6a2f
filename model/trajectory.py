"""Synthetic trajectories, IMU samples and feature tracks for the filter models."""

import argparse
import os
import sys
import time

import numpy as np

from model.geometry import (euler_zyx_body_rate, euler_zyx_to_quat, quat_exp, quat_multiply,
                            quat_to_rotation, rotation_y, rotation_z)

TICK_RATE = 50_000_000
SAMPLE_TICKS = 50_000
FRAME_TICKS = TICK_RATE / 30.0
GRAVITY = np.array([0.0, 0.0, -9.81])
COORDINATE_SCALE = 2.0 ** 21

# continuous-time densities of the simulated IMU
GYRO_NOISE = 2.0e-4        # rad/s/sqrt(Hz)
ACCEL_NOISE = 2.0e-3       # m/s^2/sqrt(Hz)
GYRO_BIAS_WALK = 2.0e-5    # rad/s^2/sqrt(Hz)
ACCEL_BIAS_WALK = 3.0e-4   # m/s^3/sqrt(Hz)
GYRO_BIAS_SIGMA = 3.0e-3   # rad/s, initial bias
ACCEL_BIAS_SIGMA = 5.0e-2  # m/s^2, initial bias
PIXEL_SIGMA = 0.002        # normalized units, 1 px at f = 500 px

IMAGE_HALF_WIDTH = 0.64
IMAGE_HALF_HEIGHT = 0.48
DEPTH_RANGE = (0.4, 15.0)

SLOT_COUNT = 256
MAX_FINISHED = 96
MAX_OBSERVATIONS = 16
CAMERA_COUNT = 4

INITIAL_SIGMA = np.array([0.005, 0.005, 0.01, GYRO_BIAS_SIGMA, GYRO_BIAS_SIGMA, GYRO_BIAS_SIGMA,
                          0.02, 0.02, 0.02, ACCEL_BIAS_SIGMA, ACCEL_BIAS_SIGMA, ACCEL_BIAS_SIGMA,
                          0.002, 0.002, 0.002])


# signals are (value, first derivative, second derivative) over a time array

def constant(t, value):
    zero = np.zeros_like(t)
    return (zero + value, zero, zero)


def sines(t, terms):
    value = np.zeros_like(t)
    d1 = np.zeros_like(t)
    d2 = np.zeros_like(t)
    for amplitude, frequency, phase in terms:
        omega = 2.0 * np.pi * frequency
        angle = omega * t + phase
        value += amplitude * np.sin(angle)
        d1 += amplitude * omega * np.cos(angle)
        d2 -= amplitude * omega * omega * np.sin(angle)
    return (value, d1, d2)


def steps(t, times, levels, width):
    """Levels joined by smootherstep ramps of the given width starting at times."""
    value = np.full_like(t, float(levels[0]))
    d1 = np.zeros_like(t)
    d2 = np.zeros_like(t)
    for start, before, after in zip(times, levels[:-1], levels[1:]):
        x = np.clip((t - start) / width, 0.0, 1.0)
        value += (after - before) * x ** 3 * (10.0 - 15.0 * x + 6.0 * x * x)
        d1 += (after - before) * 30.0 * x * x * (1.0 - x) ** 2 / width
        d2 += (after - before) * 60.0 * x * (1.0 - x) * (1.0 - 2.0 * x) / width ** 2
    return (value, d1, d2)


def add(*signals):
    return tuple(sum(parts) for parts in zip(*signals))


def product(a, b):
    return (a[0] * b[0], a[1] * b[0] + a[0] * b[1], a[2] * b[0] + 2.0 * a[1] * b[1] + a[0] * b[2])


def scale(signal, factor):
    return tuple(part * factor for part in signal)


def ramp(t, rate):
    zero = np.zeros_like(t)
    return (rate * t, zero + rate, zero)


# named motions

def motion_walk(t):
    speed = steps(t, [1.0], [0.0, 1.3], 1.5)
    return dict(
        speed=speed,
        heading=add(ramp(t, 2.0 * np.pi / 40.0), sines(t, [(0.3, 1 / 9.0, 0.0)])),
        height=add(constant(t, 1.65), product(scale(speed, 1 / 1.3), sines(t, [(0.025, 1.8, 0.0)]))),
        yaw=sines(t, [(0.35, 1 / 6.3, 0.0), (0.15, 1 / 2.1, 1.0)]),
        pitch=add(constant(t, -0.05), sines(t, [(0.1, 1 / 4.7, 0.5)])),
        roll=product(scale(speed, 1 / 1.3), sines(t, [(0.04, 0.9, 0.0)])),
        density=0.3,
    )


def motion_head_turns(t):
    turn_times = np.arange(2.0, 40.0, 2.5)
    pattern = [1.2, -1.1, 0.5, -0.4, 1.4, 0.0, -1.3, 0.8]
    levels = [0.0] + [pattern[i % len(pattern)] for i in range(len(turn_times))]
    return dict(
        speed=add(constant(t, 0.3), sines(t, [(0.1, 1 / 11.0, 0.0)])),
        heading=sines(t, [(0.8, 1 / 30.0, 0.0)]),
        height=add(constant(t, 1.65), sines(t, [(0.01, 1.6, 0.0)])),
        yaw=steps(t, turn_times, levels, 0.9),
        pitch=add(steps(t, turn_times + 0.6, [0.0] + [(-0.3, 0.25, 0.0, 0.35)[i % 4]
                                                         for i in range(len(turn_times))], 0.8),
                  sines(t, [(0.05, 0.7, 0.0)])),
        roll=sines(t, [(0.05, 0.4, 0.3)]),
        density=0.3,
    )


def motion_standing(t):
    return dict(
        position=(add(sines(t, [(0.03, 0.21, 0.0), (0.01, 0.53, 1.0)]), constant(t, 0.0)),
                  sines(t, [(0.025, 0.17, 2.0), (0.01, 0.61, 0.5)]),
                  add(constant(t, 1.65), sines(t, [(0.012, 0.31, 0.3)]))),
        yaw=sines(t, [(0.06, 0.13, 0.0), (0.02, 0.7, 0.0)]),
        pitch=sines(t, [(0.04, 0.19, 1.0)]),
        roll=sines(t, [(0.02, 0.23, 2.0)]),
        room=((-4.0, 4.0), (-4.0, 4.0), (0.0, 3.0)),
        density=10.0,
    )


def motion_fast_rotation(t):
    envelope = steps(t, [1.0], [0.0, 1.0], 2.0)
    return dict(
        position=(sines(t, [(0.05, 0.3, 0.0)]), sines(t, [(0.05, 0.23, 1.0)]),
                  add(constant(t, 1.65), sines(t, [(0.02, 0.4, 0.0)]))),
        yaw=product(envelope, sines(t, [(1.2, 0.8, 0.0), (0.3, 0.13, 0.0)])),
        pitch=product(envelope, sines(t, [(0.4, 1.1, 0.5)])),
        roll=product(envelope, sines(t, [(0.2, 0.7, 1.5)])),
        room=((-4.0, 4.0), (-4.0, 4.0), (0.0, 3.0)),
        density=10.0,
    )


def motion_crouch_stand(t):
    times = np.arange(3.0, 36.0, 3.0)
    levels = [1.65] + [(1.05, 1.65)[i % 2] for i in range(len(times))]
    height = steps(t, times, levels, 1.2)
    return dict(
        position=(add(ramp(t, 0.05), sines(t, [(0.05, 0.1, 0.0)])), sines(t, [(0.2, 0.05, 0.0)]), height),
        yaw=sines(t, [(0.5, 1 / 13.0, 0.0), (0.1, 0.4, 0.0)]),
        pitch=add(scale(add(height, constant(t, -1.65)), 0.5), sines(t, [(0.05, 0.3, 0.0)])),
        roll=sines(t, [(0.03, 0.5, 0.0)]),
        room=((-3.0, 5.0), (-4.0, 4.0), (0.0, 3.0)),
        density=10.0,
    )


def motion_stairs(t):
    # two flights of 8 s rising 2.8 m each, with a turning landing between them
    flight_speed = 0.6
    speed = steps(t, [1.0, 9.0, 12.0, 20.0, 23.0, 31.0], [0.0, flight_speed, 0.3, flight_speed, 0.3,
                                                           flight_speed, 0.3], 1.0)
    climb = steps(t, [1.0, 12.0, 23.0], [0.0, 2.8, 5.6, 8.4], 8.0)
    return dict(
        speed=speed,
        heading=steps(t, [9.5, 20.5, 31.5], [0.0, np.pi, 0.0, np.pi], 2.0),
        height=add(constant(t, 1.65), climb, product(scale(speed, 1 / flight_speed),
                                                    sines(t, [(0.03, 1.6, 0.0)]))),
        yaw=sines(t, [(0.25, 1 / 5.0, 0.0)]),
        pitch=add(constant(t, -0.2), sines(t, [(0.1, 1 / 3.7, 0.0)])),
        roll=sines(t, [(0.04, 0.8, 0.0)]),
        density=0.3,
    )


def motion_slow_pan(t):
    return dict(
        position=(sines(t, [(0.04, 0.11, 0.0), (0.01, 0.4, 0.0)]), sines(t, [(0.04, 0.09, 1.0)]),
                  add(constant(t, 1.65), sines(t, [(0.015, 0.27, 0.0)]))),
        yaw=sines(t, [(1.4, 1 / 20.0, 0.0)]),
        pitch=sines(t, [(0.1, 1 / 7.0, 0.0)]),
        roll=sines(t, [(0.02, 0.3, 0.0)]),
        room=((-4.0, 4.0), (-4.0, 4.0), (0.0, 3.0)),
        density=40.0,
    )


def motion_figure_eight(t):
    size = 4.0
    x = sines(t, [(size, 1 / 20.0, 0.0)])
    y = sines(t, [(size / 2.0, 2 / 20.0, 0.0)])
    vx, vy = x[1], y[1]
    ax, ay = x[2], y[2]
    heading = np.unwrap(np.arctan2(vy, vx))
    heading_rate = (vx * ay - vy * ax) / (vx * vx + vy * vy)
    return dict(
        position=(x, y, add(constant(t, 1.65), sines(t, [(0.02, 1.7, 0.0)]))),
        yaw=add((heading, heading_rate, np.zeros_like(t)), sines(t, [(0.2, 1 / 5.3, 0.0)])),
        pitch=add(constant(t, -0.1), sines(t, [(0.08, 1 / 4.1, 0.0)])),
        roll=sines(t, [(0.03, 0.85, 0.0)]),
        density=1.5,
    )


def motion_glide(t):
    speed = steps(t, [0.5], [0.0, 4.0], 4.0)
    return dict(
        speed=speed,
        heading=sines(t, [(0.4, 1 / 20.0, 0.0), (0.1, 1 / 7.0, 0.0)]),
        height=add(constant(t, 1.2), sines(t, [(0.004, 3.1, 0.0), (0.02, 0.2, 0.0)])),
        yaw=sines(t, [(0.05, 0.3, 0.0)]),
        pitch=sines(t, [(0.02, 0.7, 0.0)]),
        roll=sines(t, [(0.015, 0.5, 0.0)]),
        density=0.3,
    )


def motion_mixed(t):
    speed = steps(t, [5.0, 15.0, 20.0, 30.0, 38.0], [0.0, 1.2, 0.2, 1.4, 0.4, 0.0], 1.5)
    burst = steps(t, [31.0, 36.0], [0.0, 1.0, 0.0], 1.0)
    crouch = steps(t, [21.0, 24.0, 40.0, 42.5], [1.65, 1.1, 1.65, 1.2, 1.65], 1.2)
    return dict(
        speed=speed,
        heading=add(ramp(t, 0.08), sines(t, [(0.5, 1 / 15.0, 0.0)])),
        height=add(crouch, product(scale(speed, 1 / 1.3), sines(t, [(0.025, 1.8, 0.0)]))),
        yaw=add(steps(t, [8.0, 11.0, 25.0, 27.0], [0.0, 0.9, -0.6, 0.7, 0.0], 0.8),
                product(burst, sines(t, [(0.8, 0.9, 0.0)]))),
        pitch=add(constant(t, -0.05), sines(t, [(0.1, 1 / 4.3, 0.0)]),
                  product(burst, sines(t, [(0.3, 1.2, 0.0)]))),
        roll=sines(t, [(0.03, 0.9, 0.0)]),
        density=0.3,
    )


def motion_kilometre(t):
    speed = steps(t, [1.0], [0.0, 1.4], 2.0)
    return dict(
        speed=speed,
        heading=sines(t, [(1.2, 1 / 170.0, 0.0), (0.4, 1 / 37.0, 0.0), (0.15, 1 / 9.0, 0.0)]),
        height=add(constant(t, 1.65), product(scale(speed, 1 / 1.4), sines(t, [(0.025, 1.8, 0.0)]))),
        yaw=sines(t, [(0.3, 1 / 6.3, 0.0), (0.1, 1 / 2.3, 0.0)]),
        pitch=add(constant(t, -0.05), sines(t, [(0.08, 1 / 4.7, 0.0)])),
        roll=sines(t, [(0.03, 0.9, 0.0)]),
        density=0.3,
    )


# name: (motion, seed, duration s, full load)
TRAJECTORIES = {
    "walk": (motion_walk, 1101, 40.0, False),
    "head_turns": (motion_head_turns, 1102, 40.0, False),
    "standing": (motion_standing, 1103, 35.0, False),
    "fast_rotation": (motion_fast_rotation, 1104, 30.0, False),
    "crouch_stand": (motion_crouch_stand, 1105, 36.0, False),
    "stairs": (motion_stairs, 1106, 40.0, False),
    "slow_pan": (motion_slow_pan, 1107, 40.0, True),
    "figure_eight": (motion_figure_eight, 1108, 40.0, True),
    "glide": (motion_glide, 1109, 40.0, False),
    "mixed": (motion_mixed, 1110, 45.0, False),
}
KILOMETRE = (motion_kilometre, 1199, 1000.0 / 1.4, False)


def camera_rig():
    base = np.array([[0.0, 0.0, 1.0], [-1.0, 0.0, 0.0], [0.0, -1.0, 0.0]])
    mounts = [(np.radians(35.0), np.radians(10.0), (0.08, 0.05, 0.02)),
              (np.radians(-35.0), np.radians(10.0), (0.08, -0.05, 0.02)),
              (np.radians(100.0), np.radians(25.0), (0.02, 0.09, 0.0)),
              (np.radians(-100.0), np.radians(25.0), (0.02, -0.09, 0.0))]
    rotations = np.array([rotation_z(yaw) @ rotation_y(pitch) @ base for yaw, pitch, _ in mounts])
    positions = np.array([position for _, _, position in mounts])
    return rotations, positions


def evaluate_motion(motion, t):
    """Position, velocity, acceleration (analytic where possible), quaternion and body rate."""
    spec = motion(t)
    if "position" in spec:
        channels = spec["position"]
        position = np.stack([c[0] for c in channels], axis=-1)
        velocity = np.stack([c[1] for c in channels], axis=-1)
        acceleration = np.stack([c[2] for c in channels], axis=-1)
        integrate = False
    else:
        speed, heading, height = spec["speed"], spec["heading"], spec["height"]
        c, s = np.cos(heading[0]), np.sin(heading[0])
        velocity = np.stack([speed[0] * c, speed[0] * s, height[1]], axis=-1)
        acceleration = np.stack([speed[1] * c - speed[0] * heading[1] * s,
                                 speed[1] * s + speed[0] * heading[1] * c, height[2]], axis=-1)
        position = np.stack([np.zeros_like(t), np.zeros_like(t), height[0]], axis=-1)
        integrate = True
    yaw, pitch, roll = spec["yaw"], spec["pitch"], spec["roll"]
    if "heading" in spec:
        yaw = add(yaw, spec["heading"])
    quat = euler_zyx_to_quat(yaw[0], pitch[0], roll[0])
    rate = euler_zyx_body_rate(yaw[0], pitch[0], roll[0], yaw[1], pitch[1], roll[1])
    return dict(position=position, velocity=velocity, acceleration=acceleration, quat=quat,
                rate=rate, integrate=integrate, density=spec["density"], room=spec.get("room"))


def truth_at_samples(motion, t):
    """Ground truth at the sample times; horizontal path positions by Simpson's rule."""
    state = evaluate_motion(motion, t)
    if state["integrate"]:
        middle = evaluate_motion(motion, 0.5 * (t[1:] + t[:-1]))
        step = np.diff(t)[:, None]
        increment = step / 6.0 * (state["velocity"][:-1, :2] + 4.0 * middle["velocity"][:, :2]
                                  + state["velocity"][1:, :2])
        state["position"][1:, :2] = np.cumsum(increment, axis=0)
    return state


class Scene:
    """Landmarks in 4 m voxels around the path, looked up by voxel."""

    VOXEL = 4.0

    def __init__(self, rng, path, density):
        keys = set()
        reach = 3
        for point in path[::200]:
            base = np.floor(point / self.VOXEL).astype(int)
            for dx in range(-reach, reach + 1):
                for dy in range(-reach, reach + 1):
                    for dz in (-1, 0, 1):
                        keys.add((base[0] + dx, base[1] + dy, base[2] + dz))
        keys = sorted(keys)
        counts = rng.poisson(density * self.VOXEL ** 3, size=len(keys))
        points = []
        self.index = {}
        start = 0
        for key, count in zip(keys, counts):
            corner = np.array(key, dtype=float) * self.VOXEL
            points.append(corner + rng.uniform(0.0, self.VOXEL, size=(count, 3)))
            self.index[key] = (start, start + count)
            start += count
        self.points = np.concatenate(points) if points else np.zeros((0, 3))

    def near(self, position, radius=DEPTH_RANGE[1]):
        base = np.floor(position / self.VOXEL).astype(int)
        reach = int(np.ceil(radius / self.VOXEL))
        ranges = []
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                for dz in (-1, 0, 1):
                    entry = self.index.get((base[0] + dx, base[1] + dy, base[2] + dz))
                    if entry and entry[1] > entry[0]:
                        ranges.append(np.arange(entry[0], entry[1]))
        if not ranges:
            return np.zeros(0, dtype=np.int64)
        return np.concatenate(ranges)


class RoomScene:
    """Landmarks on the walls, floor and ceiling of a room, a given number per square metre."""

    def __init__(self, rng, bounds, density):
        (x0, x1), (y0, y1), (z0, z1) = bounds
        faces = [(0, x0, (y0, y1), (z0, z1)), (0, x1, (y0, y1), (z0, z1)),
                 (1, y0, (x0, x1), (z0, z1)), (1, y1, (x0, x1), (z0, z1)),
                 (2, z0, (x0, x1), (y0, y1)), (2, z1, (x0, x1), (y0, y1))]
        points = []
        for axis, level, first, second in faces:
            area = (first[1] - first[0]) * (second[1] - second[0])
            count = rng.poisson(density * area)
            other = [a for a in range(3) if a != axis]
            face = np.empty((count, 3))
            face[:, axis] = level
            face[:, other[0]] = rng.uniform(first[0], first[1], size=count)
            face[:, other[1]] = rng.uniform(second[0], second[1], size=count)
            points.append(face)
        self.points = np.concatenate(points)

    def near(self, position, radius=DEPTH_RANGE[1]):
        return np.arange(self.points.shape[0])


def project_visible(points, rotation_wb, position_wb, rotation_bc, position_bc):
    rotation_wc = rotation_wb @ rotation_bc
    position_wc = position_wb + rotation_wb @ position_bc
    camera = (points - position_wc) @ rotation_wc
    depth = camera[:, 2]
    with np.errstate(divide="ignore", invalid="ignore"):
        xy = camera[:, :2] / depth[:, None]
    visible = ((depth > DEPTH_RANGE[0]) & (depth < DEPTH_RANGE[1])
               & (np.abs(xy[:, 0]) < IMAGE_HALF_WIDTH) & (np.abs(xy[:, 1]) < IMAGE_HALF_HEIGHT))
    return visible, xy


def generate(name, seed=None, duration=None, slot_count=None, max_active=None, max_new=None,
             full_load=None, motion=None):
    if motion is None:
        motion, default_seed, default_duration, default_full = (KILOMETRE if name == "kilometre"
                                                                else TRAJECTORIES[name])
        seed = default_seed if seed is None else seed
        duration = default_duration if duration is None else duration
        full_load = default_full if full_load is None else full_load
    rng = np.random.default_rng(seed)
    if slot_count is None:
        slot_count = 16 * MAX_FINISHED if full_load else SLOT_COUNT
    if max_active is None:
        max_active = slot_count
    if max_new is None:
        max_new = MAX_FINISHED if full_load else 40

    # sample and strobe clocks
    start_tick = int(rng.integers(2 ** 32, 2 ** 44))
    imu_ppm = rng.uniform(-30e-6, 30e-6)
    sample_count = int(round(duration * 1000.0)) + 1
    imu_tick = start_tick + np.round(np.arange(sample_count) * SAMPLE_TICKS * (1.0 + imu_ppm)).astype(np.int64)
    camera_ppm = rng.uniform(-30e-6, 30e-6)
    camera_offset = rng.uniform(0.0, 300e-6 * TICK_RATE, size=CAMERA_COUNT)
    camera_offset -= camera_offset.min()
    first_strobe = imu_tick[0] + int(rng.uniform(5e-3, 30e-3) * TICK_RATE)
    frame_count = int((imu_tick[-1] - first_strobe - 0.05 * TICK_RATE) / FRAME_TICKS) + 1
    jitter = rng.normal(0.0, 1e-6 * TICK_RATE, size=(frame_count, CAMERA_COUNT))
    strobe_tick = (first_strobe + np.round(np.arange(frame_count)[:, None] * FRAME_TICKS * (1.0 + camera_ppm)
                                           + camera_offset[None, :] + jitter)).astype(np.int64)
    frame_tick = strobe_tick.min(axis=1)

    # ground truth
    t = (imu_tick - start_tick) / TICK_RATE
    truth = truth_at_samples(motion, t)
    rotation = quat_to_rotation(truth["quat"])

    # biases and IMU samples
    dt = np.diff(t, prepend=t[0])
    gyro_bias = rng.normal(0.0, GYRO_BIAS_SIGMA, size=3) + np.cumsum(
        rng.normal(size=(sample_count, 3)) * GYRO_BIAS_WALK * np.sqrt(dt)[:, None], axis=0)
    accel_bias = rng.normal(0.0, ACCEL_BIAS_SIGMA, size=3) + np.cumsum(
        rng.normal(size=(sample_count, 3)) * ACCEL_BIAS_WALK * np.sqrt(dt)[:, None], axis=0)
    period = SAMPLE_TICKS / TICK_RATE
    gyro = truth["rate"] + gyro_bias + rng.normal(size=(sample_count, 3)) * GYRO_NOISE / np.sqrt(period)
    specific = np.einsum("nji,nj->ni", rotation, truth["acceleration"] - GRAVITY)
    accel = specific + accel_bias + rng.normal(size=(sample_count, 3)) * ACCEL_NOISE / np.sqrt(period)

    # truth at each camera's own strobe, by a Taylor step from the sample before it
    strobe_t = (strobe_tick - start_tick) / TICK_RATE
    before = np.searchsorted(t, strobe_t, side="right") - 1
    tau = strobe_t - t[before]
    strobe_position = (truth["position"][before] + truth["velocity"][before] * tau[..., None]
                       + 0.5 * truth["acceleration"][before] * tau[..., None] ** 2)
    strobe_quat = evaluate_motion(motion, strobe_t.ravel())["quat"].reshape(frame_count, CAMERA_COUNT, 4)
    strobe_rotation = quat_to_rotation(strobe_quat)
    frame_t = (frame_tick - start_tick) / TICK_RATE
    frame_state = evaluate_motion(motion, frame_t)
    frame_before = np.searchsorted(t, frame_t, side="right") - 1
    frame_tau = (frame_t - t[frame_before])[:, None]
    frame_position = (truth["position"][frame_before] + truth["velocity"][frame_before] * frame_tau
                      + 0.5 * truth["acceleration"][frame_before] * frame_tau ** 2)

    if truth["room"] is None:
        scene = Scene(rng, truth["position"], truth["density"])
    else:
        scene = RoomScene(rng, truth["room"], truth["density"])
    camera_rotation, camera_position = camera_rig()
    tracks = simulate_host(rng, scene, strobe_rotation, strobe_position, camera_rotation, camera_position,
                           slot_count, max_active, max_new, full_load)

    # initial estimate drawn around the truth
    initial_error = rng.normal(size=15) * INITIAL_SIGMA
    init_q = quat_multiply(quat_exp(-initial_error[0:3]), truth["quat"][0])

    data = dict(
        name=np.array(name), seed=np.int64(seed), tick_rate=np.int64(TICK_RATE), gravity=GRAVITY,
        imu_tick=imu_tick, imu_gyro=gyro.astype(np.float32), imu_accel=accel.astype(np.float32),
        truth_p=truth["position"], truth_q=truth["quat"], truth_v=truth["velocity"],
        truth_bg=gyro_bias.astype(np.float32), truth_ba=accel_bias.astype(np.float32),
        strobe_tick=strobe_tick, frame_tick=frame_tick,
        frame_truth_p=frame_position, frame_truth_q=frame_state["quat"],
        camera_rotation=camera_rotation, camera_position=camera_position,
        gyro_noise_density=np.float64(GYRO_NOISE), accel_noise_density=np.float64(ACCEL_NOISE),
        gyro_bias_walk=np.float64(GYRO_BIAS_WALK), accel_bias_walk=np.float64(ACCEL_BIAS_WALK),
        pixel_sigma=np.float64(PIXEL_SIGMA), slot_count=np.int64(slot_count),
        init_p=truth["position"][0] + initial_error[12:15], init_q=init_q,
        init_v=truth["velocity"][0] + initial_error[6:9], init_bg=np.zeros(3), init_ba=np.zeros(3),
        init_sigma=INITIAL_SIGMA.copy(),
    )
    data.update(tracks)
    data["landmark_p"] = scene.points
    return data


def simulate_host(rng, scene, strobe_rotation, strobe_position, camera_rotation, camera_position,
                  slot_count, max_active, max_new, full_load):
    """Host tracker: tracks, slots with generations, and the finished list of every frame."""
    frame_count = strobe_position.shape[0]
    landmark_count = scene.points.shape[0]
    lookahead = MAX_OBSERVATIONS if full_load else 1
    cache = {}

    def visibility(frame):
        if frame not in cache:
            entries = []
            body = strobe_position[frame, 0]
            candidates = scene.near(body)
            for camera in range(CAMERA_COUNT):
                mask = np.zeros(landmark_count, dtype=bool)
                xy = np.zeros((landmark_count, 2))
                visible, projected = project_visible(scene.points[candidates], strobe_rotation[frame, camera],
                                                     strobe_position[frame, camera], camera_rotation[camera],
                                                     camera_position[camera])
                mask[candidates[visible]] = True
                xy[candidates[visible]] = projected[visible]
                entries.append((mask, xy))
            cache[frame] = entries
        return cache[frame]

    free_slots = list(range(slot_count))
    generation = np.zeros(slot_count, dtype=np.int64)
    active = []
    tracked = [set() for _ in range(CAMERA_COUNT)]
    finished_tracks = []
    batches = []
    dropped = 0
    loss_rate = 0.0 if full_load else 0.02

    for frame in range(frame_count):
        for old in [key for key in cache if key < frame]:
            del cache[old]
        current = visibility(frame)
        ending = []
        still = []
        for track in active:
            mask, xy = current[track["camera"]]
            lost = (not mask[track["landmark"]]) or rng.random() < loss_rate
            if lost:
                ending.append(track)
                continue
            track["frames"].append(frame)
            track["xy"].append(xy[track["landmark"]])
            if len(track["frames"]) >= track["target"]:
                ending.append(track)
            else:
                still.append(track)
        active = still

        # new tracks, spread over the cameras
        room = min(max_new, max_active - len(active) - len(ending), len(free_slots))
        per_camera = []
        for camera in range(CAMERA_COUNT):
            mask, _ = current[camera]
            candidate = mask.copy()
            if tracked[camera]:
                candidate[np.fromiter(tracked[camera], dtype=np.int64)] = False
            for ahead in range(1, lookahead):
                if frame + ahead < frame_count:
                    candidate &= visibility(frame + ahead)[camera][0]
            ids = np.flatnonzero(candidate)
            per_camera.append(list(rng.permutation(ids)))
        started = 0
        camera = int(rng.integers(CAMERA_COUNT))
        while started < room and any(per_camera):
            if per_camera[camera]:
                landmark = int(per_camera[camera].pop())
                slot = free_slots.pop(0)
                generation[slot] = (generation[slot] + 1) % 16
                target = MAX_OBSERVATIONS if full_load or rng.random() < 0.5 else int(rng.integers(3, 16))
                track = dict(camera=camera, landmark=landmark, slot=slot, generation=int(generation[slot]),
                             frames=[frame], xy=[current[camera][1][landmark]], target=target)
                tracked[camera].add(landmark)
                active.append(track)
                started += 1
            camera = (camera + 1) % CAMERA_COUNT

        # batch of this frame: longest first, then by start
        usable = [track for track in ending if len(track["frames"]) >= 2]
        usable.sort(key=lambda track: -len(track["frames"]))
        listed = usable[:MAX_FINISHED]
        dropped += len(ending) - len(listed)
        batch = []
        for track in listed:
            track["batch"] = frame
            batch.append(len(finished_tracks))
            finished_tracks.append(track)
        for track in ending:
            if "batch" not in track:
                track["batch"] = -1
                finished_tracks.append(track)
            tracked[track["camera"]].discard(track["landmark"])
            free_slots.append(track["slot"])
        batches.append(batch)

    # flatten, observations grouped by track
    count = np.array([len(track["frames"]) for track in finished_tracks], dtype=np.int64)
    start = np.concatenate([[0], np.cumsum(count)[:-1]]).astype(np.int64)
    frames = np.array([f for track in finished_tracks for f in track["frames"]], dtype=np.int32)
    xy = np.array([p for track in finished_tracks for p in track["xy"]]).reshape(-1, 2)
    xy = xy + rng.normal(size=xy.shape) * PIXEL_SIGMA
    cameras = np.repeat(np.array([track["camera"] for track in finished_tracks], dtype=np.int8), count)
    batch_start = np.concatenate([[0], np.cumsum([len(batch) for batch in batches])]).astype(np.int64)
    batch_track = np.array([index for batch in batches for index in batch], dtype=np.int32)
    return dict(
        track_slot=np.array([track["slot"] for track in finished_tracks], dtype=np.int16),
        track_generation=np.array([track["generation"] for track in finished_tracks], dtype=np.uint8),
        track_landmark=np.array([track["landmark"] for track in finished_tracks], dtype=np.int32),
        track_start=start, track_count=count.astype(np.int16),
        track_batch=np.array([track["batch"] for track in finished_tracks], dtype=np.int32),
        obs_frame=frames, obs_camera=cameras,
        obs_xy=np.round(xy * COORDINATE_SCALE).astype(np.int32),
        batch_start=batch_start, batch_track=batch_track,
        dropped_tracks=np.int64(dropped),
    )


def save(data, path):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    np.savez_compressed(path, **data)


def load(path):
    with np.load(path, allow_pickle=False) as archive:
        data = {key: archive[key] for key in archive.files}
    data["name"] = str(data["name"])
    return data


def observation_xy(data):
    return data["obs_xy"].astype(np.float64) / COORDINATE_SCALE


def trim_case(data):
    """Drops the landmarks that no listed track uses, to keep committed cases small."""
    used = np.unique(data["track_landmark"])
    remap = np.full(data["landmark_p"].shape[0], -1, dtype=np.int32)
    remap[used] = np.arange(used.size, dtype=np.int32)
    data = dict(data)
    data["landmark_p"] = data["landmark_p"][used]
    data["track_landmark"] = remap[data["track_landmark"]]
    return data


def summary(data):
    counts = np.diff(data["batch_start"])
    listed = data["batch_track"]
    observations = data["track_count"][listed]
    frames = data["frame_tick"].size
    full = 0
    for frame in range(frames):
        entries = listed[data["batch_start"][frame]:data["batch_start"][frame + 1]]
        if entries.size == MAX_FINISHED and np.all(data["track_count"][entries] == MAX_OBSERVATIONS):
            full += 1
    return ("%-14s %6.1f s %5d frames %6d landmarks, finished/frame mean %5.1f max %3d, obs/track %4.1f, "
            "full-load frames %4d, dropped %d"
            % (data["name"], data["imu_tick"].size / 1000.0, frames, data["landmark_p"].shape[0],
               counts.mean(), counts.max(), observations.mean() if observations.size else 0.0, full,
               int(data["dropped_tracks"])))


def build_one(arguments):
    name, folder, extra = arguments
    began = time.time()
    data = generate(name, **extra)
    path = os.path.join(folder, name + ".npz")
    save(data, path)
    return path, summary(data), time.time() - began


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the synthetic trajectories.")
    parser.add_argument("names", nargs="*", help="trajectory names, or kilometre (default: all ten)")
    parser.add_argument("--out", default="build/reference/trajectories")
    parser.add_argument("--length", type=float, default=1000.0, metavar="METRES",
                        help="length of the kilometre walk (default 1000 m)")
    parser.add_argument("--case", metavar="PATH", help="write the short committed case to PATH")
    parser.add_argument("--jobs", type=int, default=min(15, os.cpu_count() or 1))
    args = parser.parse_args(argv)

    if args.case:
        data = trim_case(generate("figure_eight", seed=2108, duration=2.2, max_active=96, max_new=24,
                                  full_load=False))
        data["name"] = np.array("figure_eight_short")
        save(data, args.case)
        print(summary(data))
        print("%s: %d bytes" % (args.case, os.path.getsize(args.case)))
        return 0

    names = args.names or list(TRAJECTORIES)
    unknown = [name for name in names if name not in TRAJECTORIES and name != "kilometre"]
    if unknown:
        parser.error("unknown trajectory: %s" % ", ".join(unknown))
    jobs = [(name, args.out, dict(duration=args.length / 1.4) if name == "kilometre" else {}) for name in names]
    if args.jobs > 1 and len(jobs) > 1:
        import multiprocessing
        with multiprocessing.Pool(min(args.jobs, len(jobs))) as pool:
            results = pool.map(build_one, jobs)
    else:
        results = [build_one(job) for job in jobs]
    for path, text, seconds in results:
        print("%s  (%.1f s) -> %s" % (text, seconds, path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
