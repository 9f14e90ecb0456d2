# ============================================================================
# chain.py  Whole-chain model of one channel
# ============================================================================

from .engine import ModulatorChannel
from .interpolator import WORDS_PER_SEGMENT, interpolate
from .resampler import resample


def channel_stream(samples, table_words, step, phase, dsd_mode, n_bits, integrator_width=None):
    words = WORDS_PER_SEGMENT[dsd_mode]
    segments = -(-n_bits // words)
    outputs = resample(samples, table_words, step, phase, segments)
    terms = interpolate(outputs, dsd_mode)[:n_bits]
    channel = ModulatorChannel(integrator_width=integrator_width)
    return [channel.update(u) for u in terms]
