#!/usr/bin/env python3
# ============================================================================
# make_vectors.py  Model vectors for the resampler unit testbench
# ============================================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from leyburn.interpolator import WORDS_PER_SEGMENT, interpolate   # noqa: E402
from leyburn.resampler import GroupPosition, resample              # noqa: E402
from leyburn.table import fold_prototype, ramp_prototype, windowed_sinc  # noqa: E402

# ----------------------------------------------------------------------------
# Vector sets
# ----------------------------------------------------------------------------

# Each group: step, phase, cycle at which group_ready rises
SETS = {
    "sinc64": {
        "mode": 64, "segments": 240, "prototype": "sinc", "group_of_port": 0xE4, "amplitude": 0.9,
        "groups": [(0x9A3B1C2D, 0xFE37, 0), (0x2F3A1C55, 0xFFFF, 700),
                   (0xE6666666, 0xFC00, 1900), (0xFFFF8000, 0xFFFF, 4000)],
    },
    "ramp256": {
        "mode": 256, "segments": 70, "prototype": "ramp", "group_of_port": 0x50, "amplitude": 1.0,
        "groups": [(0xC3B1C2D9, 0xFC00, 0), (0xFFFE0000, 0xFE37, 2500),
                   (0x12345678, 0x0000, 0), (0x00000001, 0x0000, 0)],
    },
}


def group_samples(generator, frames, amplitude):
    # Random words with a sine underneath, so both small and full-scale values occur
    samples = []
    for f in range(frames):
        tone = amplitude * math.sin(2 * math.pi * 0.031 * f)
        noise = generator.uniform(-1.0, 1.0) * amplitude * 0.5
        level = max(-1.0, min(1.0, tone + noise))
        samples.append(int(round(level * (2 ** 23 - 1))) & 0xFFFFFF)
    return samples


def phase_63_rounds(step, phase, count):
    position = GroupPosition(step, phase)
    pulls = 0
    rounds = 0
    full = 0
    for _ in range(count):
        pulls += position.advance()
        rounds += (position.frac >> 26) == 63
        full += (position.frac >> 26) == 63 and pulls >= 32
    return rounds, full


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", required=True, choices=sorted(SETS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    arguments = parser.parse_args()
    config = SETS[arguments.set]
    os.makedirs(arguments.out, exist_ok=True)

    prototype = windowed_sinc() if config["prototype"] == "sinc" else ramp_prototype()
    table = fold_prototype(prototype)
    words = WORDS_PER_SEGMENT[config["mode"]]
    segments = config["segments"]
    frames = segments + 40
    generator = random.Random(arguments.set)

    samples = [group_samples(generator, frames, config["amplitude"]) for _ in range(16)]
    expected = []
    for ch in range(16):
        group = (config["group_of_port"] >> (2 * (ch // 4))) & 3
        step, phase, _ = config["groups"][group]
        outputs = resample(samples[ch], table, step, phase, segments)
        expected.append([u & 0xFFFFFF for u in interpolate(outputs, config["mode"])])

    if arguments.corrupt:
        expected[5][100] ^= 1

    with open(os.path.join(arguments.out, "table.hex"), "w") as stream:
        stream.writelines("%012x\n" % word for word in table)
    with open(os.path.join(arguments.out, "samples.hex"), "w") as stream:
        for ch in range(16):
            stream.writelines("%06x\n" % value for value in samples[ch])
    with open(os.path.join(arguments.out, "expected.hex"), "w") as stream:
        for ch in range(16):
            stream.writelines("%06x\n" % value for value in expected[ch])
    with open(os.path.join(arguments.out, "params.hex"), "w") as stream:
        for step, phase, delay in config["groups"]:
            stream.write("%08x\n%08x\n%08x\n" % (step, phase, delay))
        stream.write("%08x\n%08x\n%08x\n%08x\n" % (config["mode"] == 256, config["group_of_port"],
                                                   frames, segments * words))

    used = sorted({(config["group_of_port"] >> (2 * p)) & 3 for p in range(4)})
    for group in used:
        step, phase, _ = config["groups"][group]
        print("group %d: %d rounds at phase 63, %d of them with a full history"
              % ((group,) + phase_63_rounds(step, phase, segments)))


if __name__ == "__main__":
    main()
