# ============================================================================
# engine.py  Bit-exact model of the modulator engine loop
# ============================================================================

import pathlib
import re

PACKAGE_FILE = pathlib.Path(__file__).resolve().parents[2] / "rtl" / "leyburn_pkg.sv"


def read_integrator_width(path=PACKAGE_FILE):
    text = pathlib.Path(path).read_text()
    match = re.search(r"localparam\s+int\s+INTEGRATOR_WIDTH\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no INTEGRATOR_WIDTH in {path}")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Loop constants
# ----------------------------------------------------------------------------

MIN_WIDTH = 24
MAX_WIDTH = 32
INPUT_BITS = 24
STAGES = 5

# Stage i clips at 2**(RANGE_EXPONENT[i] - 1) of full scale.
RANGE_EXPONENT = (-5, -2, 1, 3, 4)

# Gains as powers of two: log2 of the unscaled CIFB coefficients
FEEDBACK_GAIN = (-11, -7, -4, -1, 0)
INPUT_GAIN = -11
RESONATOR_GAIN = {1: -10, 3: -9}

# Integer shifts after per-stage scaling (width independent)
STAGE_SHIFT = tuple(RANGE_EXPONENT[i + 1] - RANGE_EXPONENT[i] for i in range(STAGES - 1))
RESONATOR_SHIFT = {i: RANGE_EXPONENT[i] - RANGE_EXPONENT[i + 1] - gain for i, gain in RESONATOR_GAIN.items()}
FEEDBACK_DROP = tuple(RANGE_EXPONENT[i] - FEEDBACK_GAIN[i] for i in range(STAGES))
INPUT_DROP = RANGE_EXPONENT[0] - INPUT_GAIN + INPUT_BITS - 1

# Instability reset after this many repeats of the output bit in a row
RUN_BITS = 6
RUN_LIMIT = 1 << RUN_BITS


def input_shift(width):
    # positive: left shift of the 24-bit input, negative: floor right shift
    return width - INPUT_DROP


def feedback_level(width, stage):
    return 1 << (width - FEEDBACK_DROP[stage])


def input_term(u, width):
    shift = input_shift(width)
    if shift >= 0:
        return u << shift
    return u >> -shift


class ModulatorChannel:
    def __init__(self, integrator_width=None):
        width = read_integrator_width() if integrator_width is None else integrator_width
        if not MIN_WIDTH <= width <= MAX_WIDTH:
            raise ValueError(f"integrator width {width} outside {MIN_WIDTH}..{MAX_WIDTH}")
        self.width = width
        self.high = (1 << (width - 1)) - 1
        self.low = -(1 << (width - 1))
        self.feedback = [feedback_level(width, i) for i in range(STAGES)]
        self.reset()

    def reset(self):
        self.state = [0] * STAGES
        self.run = 0
        self.last = 0
        self.instability = False
        self.clipped = [False] * STAGES

    @property
    def q(self):
        return 1 if self.state[-1] >= 0 else 0

    def _clip(self, value):
        return min(max(value, self.low), self.high)

    def _count(self, bit, active):
        repeat = active and bit == self.last
        trigger = repeat and self.run == RUN_LIMIT - 1
        self.run = (self.run + 1) % RUN_LIMIT if repeat else 0
        self.last = bit
        return trigger

    def hold(self):
        self._count(self.q, False)
        self.state = [0] * STAGES
        self.instability = False
        self.clipped = [False] * STAGES

    def update(self, u):
        if not -(1 << (INPUT_BITS - 1)) <= u < 1 << (INPUT_BITS - 1):
            raise ValueError(f"input term {u} is not 24-bit")
        bit = self.q
        self.instability = self._count(bit, True)
        if self.instability:
            self.state = [0] * STAGES
            self.clipped = [False] * STAGES
            return bit

        x = self.state
        sign = 1 if bit else -1
        sums = []
        for i in range(STAGES):
            total = x[i] - sign * self.feedback[i]
            if i == 0:
                total += input_term(u, self.width)
            else:
                total += x[i - 1] >> STAGE_SHIFT[i - 1]
            if i in RESONATOR_SHIFT:
                total -= x[i + 1] >> RESONATOR_SHIFT[i]
            sums.append(total)
        self.state = [self._clip(s) for s in sums]
        self.clipped = [s != c for s, c in zip(sums, self.state)]
        return bit
