"""IMU counts: every trajectory's samples survive the 16-bit counts and the scale words of the ROM."""

import os
import re
from unittest import mock

import numpy as np

from model import fastfp, fp36, imu, trajectory

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
MICROCODE = os.path.join(ROOT, "rtl", "imu", "imu_microcode.vh")
FULL_SCALE = 32767

# One count is exact in fp36, so the product of count and scale word is
# rounded once, by at most half an ulp of its 28-bit significand.
PRODUCT_ROUNDING = 2.0 ** -28
# float64 rounding of the difference and of the bound itself
SLACK = 2.0 ** -40


def rom_scale_words():
    """GYRO_SCALE and ACCEL_SCALE from the constant table of the generated ROM."""
    with open(MICROCODE) as handle:
        text = handle.read()
    words = {}
    for name in ("GYRO_SCALE", "ACCEL_SCALE"):
        found = re.findall(r"constant_word = 36'h([0-9a-fA-F]{9}); // %s\n" % name, text)
        assert len(found) == 1, "%s: %d constant table entries for %s" % (MICROCODE, len(found), name)
        words[name] = int(found[0], 16)
        assert fp36.to_float(words[name]) > 0.0, "%s: %s is not a positive word" % (MICROCODE, name)
    return words["GYRO_SCALE"], words["ACCEL_SCALE"]


def to_counts(values, scale_word):
    """Counts of an IMU whose range has this scale: nearest count, clipped to the 16-bit range."""
    scale = float(fp36.to_float(scale_word))
    counts = np.rint(np.asarray(values, dtype=np.float64) / scale)
    clipped = np.abs(counts) > FULL_SCALE
    return np.clip(counts, -FULL_SCALE, FULL_SCALE).astype(np.int64), clipped


def from_counts(counts, scale_word):
    """Word of a count as the IMU unit forms it: the count converted exactly, times the scale word."""
    word, _ = fp36.mul(fp36.from_int(counts)[0], np.int64(scale_word))
    return word


def conversion_bound(counts, scale_word):
    """Half a count plus the rounding of the product."""
    scale = float(fp36.to_float(scale_word))
    return scale * (0.5 + PRODUCT_ROUNDING * np.abs(counts) + SLACK)


class _NoScene:
    points = np.zeros((0, 3))

    def __init__(self, *args, **kwargs):
        pass


def imu_samples(name):
    """Gyro and accelerometer samples of a trajectory as generated, without landmarks and tracks.

    The generator draws the IMU noise before the scene and the tracks, so
    leaving those out does not change the samples.
    """
    with mock.patch.object(trajectory, "Scene", _NoScene), \
            mock.patch.object(trajectory, "RoomScene", _NoScene), \
            mock.patch.object(trajectory, "simulate_host", lambda *args, **kwargs: {}):
        data = trajectory.generate(name)
    return data["imu_gyro"].astype(np.float64), data["imu_accel"].astype(np.float64)


def test_samples_without_scene_match():
    gyro, accel = imu_samples("fast_rotation")
    data = trajectory.generate("fast_rotation")
    assert np.array_equal(gyro, data["imu_gyro"].astype(np.float64))
    assert np.array_equal(accel, data["imu_accel"].astype(np.float64))


def test_trajectory_samples_through_counts():
    words = rom_scale_words()
    problems = []
    for name in trajectory.TRAJECTORIES:
        for channel, samples, word in zip(("gyro", "accelerometer"), imu_samples(name), words):
            counts, clipped = to_counts(samples, word)
            error = np.abs(fp36.to_float(from_counts(counts, word)) - samples)
            over = error > conversion_bound(counts, word)
            if clipped.any() or over.any():
                scale = float(fp36.to_float(word))
                problems.append("%s %s: %d of %d values clipped, %d over the bound, peak %.4f against a full "
                                "scale of %.4f, error up to %.1f counts"
                                % (name, channel, clipped.sum(), samples.size, over.sum(), np.abs(samples).max(),
                                   FULL_SCALE * scale, (error / scale).max()))
    assert not problems, "\n".join(problems)


def test_conversion_bound_catches_truncation():
    # truncation toward zero instead of rounding must exceed the bound
    gyro_word, _ = rom_scale_words()
    scale = float(fp36.to_float(gyro_word))
    samples = np.array([0.9, -0.9, 100.9, -2000.6]) * scale
    truncated = np.trunc(samples / scale).astype(np.int64)
    error = np.abs(fp36.to_float(from_counts(truncated, gyro_word)) - samples)
    assert np.all(error > conversion_bound(truncated, gyro_word))
    counts, clipped = to_counts(samples, gyro_word)
    error = np.abs(fp36.to_float(from_counts(counts, gyro_word)) - samples)
    assert not clipped.any() and np.all(error <= conversion_bound(counts, gyro_word))


def test_model_sample_path_matches_the_rom():
    # the engine model's scale words and conversion are those of the ROM
    gyro_word, accel_word = rom_scale_words()
    arith = fastfp.Floats()
    constants = imu.Constants(arith, np.zeros(15))
    assert constants.gyro_scale == fp36.to_float(gyro_word)
    assert constants.accel_scale == fp36.to_float(accel_word)
    gyro, accel = imu_samples("fast_rotation")
    gyro_model, accel_model = imu.measured_words(arith, constants, gyro, accel)
    for model_values, samples, word in ((gyro_model, gyro, gyro_word), (accel_model, accel, accel_word)):
        counts, _ = to_counts(samples, word)
        assert np.array_equal(np.asarray(model_values), fp36.to_float(from_counts(counts, word)))
