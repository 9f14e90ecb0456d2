# ============================================================================
# test_resampler.py  Resampler and interpolator against direct references
# ============================================================================

import math
import random

import pytest

from leyburn.interpolator import interpolate
from leyburn.resampler import resample
from leyburn.table import LENGTH, fold_prototype, ramp_prototype, signed, windowed_sinc


# Direct reference
# Works from the unfolded prototype and the absolute position phase + r * step,
# so neither the fold nor the carry chain of the model is reused.
def reference(samples, prototype, step, phase, count):
    outputs = []
    for r in range(count):
        position = (phase << 16) + r * step
        newest = position >> 32
        frac = position & 0xFFFFFFFF
        k = frac >> 26
        mu = (frac >> 16) & 0x3FF
        accumulator = 0
        for t in range(32):
            n = 64 * t + k
            c0 = prototype[n]
            c1 = prototype[n + 1] if n + 1 < LENGTH else 0
            c = c0 + math.floor((c1 - c0) * mu / 1024)
            index = newest - t
            sample = signed(samples[index], 24) if 0 <= index < len(samples) else 0
            accumulator += c * sample
        y = math.floor((accumulator + 2 ** 21) / 2 ** 22)
        outputs.append(max(-2 ** 23, min(2 ** 23 - 1, y)))
    return outputs


def random_samples(seed, count, amplitude=1 << 23):
    generator = random.Random(seed)
    return [generator.randrange(-amplitude, amplitude) & 0xFFFFFF for _ in range(count)]


CASES = [
    ("half_rate", 0x80000000, 0x0000),
    ("phase_63", 0x2F3A1C55, 0xFFFF),
    ("phase_63_low_mu", 0x12345678, 0xFC00),
    ("near_unity", 0xFFFFFFFF, 0x8123),
    ("slow_input", 0x0E38E38E, 0x4000),
    ("no_advance", 0x00000000, 0xFDFF),
]


@pytest.mark.parametrize("name,step,phase", CASES, ids=[case[0] for case in CASES])
@pytest.mark.parametrize("prototype_name", ["ramp", "sinc"])
def test_against_reference(name, step, phase, prototype_name):
    prototype = ramp_prototype() if prototype_name == "ramp" else windowed_sinc()
    words = fold_prototype(prototype)
    samples = random_samples(sum(map(ord, name + prototype_name)), 120)
    count = 400
    assert resample(samples, words, step, phase, count) == reference(samples, prototype, step, phase, count)


def test_saturation_is_reached():
    prototype = ramp_prototype()
    words = fold_prototype(prototype)
    samples = [0x7FFFFF] * 64
    outputs = resample(samples, words, 0x40000000, 0xFC00, 80)
    assert outputs == reference(samples, prototype, 0x40000000, 0xFC00, 80)
    assert max(outputs) == 2 ** 23 - 1 or min(outputs) == -2 ** 23


def test_unity_gain_floating():
    # A DC input through the sinc prototype comes out near the input level
    words = fold_prototype(windowed_sinc())
    level = 1 << 20
    outputs = resample([level] * 200, words, 0x9A3B1C2D, 0xFC80, 300)
    for y in outputs[100:]:
        assert abs(y - level) < level * 0.01


def test_interpolation_terms():
    outputs = [1000, -3000, 7]
    terms = interpolate(outputs, 64)
    assert terms[:8] == [(1000 * m) // 8 for m in range(8)]
    assert terms[8:16] == [1000 + (-4000 * m) // 8 for m in range(8)]
    assert terms[16] == -3000
    assert len(interpolate(outputs, 256)) == 96
