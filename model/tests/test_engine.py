# ============================================================================
# test_engine.py  Modulator loop stability, noise and reset rule
# ============================================================================

import math

import numpy as np
import pytest

from leyburn import engine
from leyburn.engine import ModulatorChannel

FULL = 1 << 23
WIDTHS = (24, 28, 32)


def level(value):
    return max(-FULL, min(FULL - 1, math.floor(value * FULL)))


def sine(amplitude, period):
    return lambda n: level(amplitude * math.sin(2 * math.pi * n / period))


def run(width, source, updates):
    channel = ModulatorChannel(width)
    bits = []
    clips = 0
    resets = 0
    for n in range(updates):
        bits.append(channel.update(source(n)))
        clips += any(channel.clipped)
        resets += channel.instability
    return bits, clips, resets


def in_band_sqnr(width, amplitude, rate, updates, band=20000.0, tone=1000.0):
    tone_bin = round(tone * updates / rate) | 1
    bits, _, _ = run(width, sine(amplitude, updates / tone_bin), updates)
    spectrum = np.abs(np.fft.rfft((2.0 * np.array(bits) - 1.0) * np.hanning(updates))) ** 2
    signal = spectrum[tone_bin - 3:tone_bin + 4].sum()
    noise = spectrum[1:int(band * updates / rate) + 1].sum() - signal
    return 10.0 * math.log10(signal / noise)


# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

def test_default_width_comes_from_package():
    assert ModulatorChannel().width == engine.read_integrator_width()
    assert engine.MIN_WIDTH <= engine.read_integrator_width() <= engine.MAX_WIDTH


def test_package_without_width_fails(tmp_path):
    package = tmp_path / "leyburn_pkg.sv"
    package.write_text("package leyburn_pkg;\nendpackage\n")
    with pytest.raises(ValueError):
        engine.read_integrator_width(package)


@pytest.mark.parametrize("width", [23, 33])
def test_width_outside_range_fails(width):
    with pytest.raises(ValueError):
        ModulatorChannel(width)


def test_input_outside_24_bits_fails():
    with pytest.raises(ValueError):
        ModulatorChannel(28).update(FULL)


@pytest.mark.parametrize("width", range(engine.MIN_WIDTH, engine.MAX_WIDTH + 1))
def test_sum_fits_two_bits_above_width(width):
    largest = (1 << (width - 1))
    term = abs(engine.input_term(-FULL, width))
    assert term == engine.feedback_level(width, 0)
    for stage in range(engine.STAGES):
        chain = term if stage == 0 else largest >> engine.STAGE_SHIFT[stage - 1]
        resonator = largest >> engine.RESONATOR_SHIFT.get(stage, width)
        total = largest + chain + engine.feedback_level(width, stage) + 1 + resonator
        assert total < 1 << (width + 1)


# ----------------------------------------------------------------------------
# Stability and noise
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("width", WIDTHS)
@pytest.mark.parametrize("source", [
    lambda n: level(0.65),
    lambda n: level(-0.65),
    sine(0.70, 301.3),
    sine(0.70, 4096.7),
], ids=["dc+0.65", "dc-0.65", "sine0.70fast", "sine0.70slow"])
def test_rated_input_never_clips(width, source):
    _, clips, resets = run(width, source, 16384)
    assert clips == 0
    assert resets == 0


def test_sqnr_64x():
    figure = in_band_sqnr(28, 0.5, 2822400.0, 65536)
    print(f"FIGURE sqnr_64x_db {figure:.1f}")
    assert figure > 105.0


def test_sqnr_256x():
    figure = in_band_sqnr(28, 0.5, 11289600.0, 262144)
    print(f"FIGURE sqnr_256x_db {figure:.1f}")
    assert figure > 113.0


def test_sqnr_24_bit_64x():
    figure = in_band_sqnr(24, 0.5, 2822400.0, 65536)
    print(f"FIGURE sqnr_64x_w24_db {figure:.1f}")
    assert figure > 103.0


# ----------------------------------------------------------------------------
# Overload, instability reset and hold
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("value", [0.9, -0.95])
def test_overload_clips_and_resets(value):
    _, clips, resets = run(28, lambda n: level(value), 4096)
    assert clips > 0
    assert resets > 0


def test_reset_fires_on_the_run_limit():
    channel = ModulatorChannel(28)
    previous = None
    repeats = 0
    fired = 0
    for _ in range(4096):
        bit = channel.update(level(0.9))
        repeats = repeats + 1 if bit == previous else 0
        assert channel.instability == (repeats == engine.RUN_LIMIT)
        if channel.instability:
            assert channel.state == [0] * engine.STAGES
            repeats = 0
            fired += 1
        previous = bit
    assert fired > 0


def test_recovers_after_overload():
    channel = ModulatorChannel(28)
    overload = sine(0.95, 300.0)
    normal = sine(0.5, 300.0)
    for n in range(4000):
        channel.update(overload(n))
    late = 0
    for n in range(4000, 20000):
        channel.update(normal(n))
        if n >= 6000:
            late += channel.instability or any(channel.clipped)
    assert late == 0


def test_hold_zeroes_state():
    channel = ModulatorChannel(28)
    for n in range(100):
        channel.update(level(0.3))
    channel.hold()
    assert channel.state == [0] * engine.STAGES
    assert channel.run == 0
    assert channel.update(level(0.3)) == 1
