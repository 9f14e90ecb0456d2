# ============================================================================
# resampler.py  Bit-exact polyphase resampler model
# ============================================================================

from .table import TAPS, coefficient_pair, signed


def interpolated_coefficient(table_words, n, mu):
    c0, c1 = coefficient_pair(table_words, n)
    return c0 + (((c1 - c0) * mu) >> 10)


def saturate(value, bits=24):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def filter_output(table_words, history, frac):
    # history[t] is the sample pulled t pulls ago, newest first
    k = (frac >> 26) & 0x3F
    mu = (frac >> 16) & 0x3FF
    accumulator = 0
    for t in range(TAPS):
        sample = history[t] if t < len(history) else 0
        accumulator += interpolated_coefficient(table_words, 64 * t + k, mu) * sample
    return saturate((accumulator + (1 << 21)) >> 22)


class GroupPosition:
    # Position and pulls of one group, one call per round
    def __init__(self, step, phase):
        self.step = step & 0xFFFFFFFF
        self.frac = (phase & 0xFFFF) << 16
        self.started = False

    def advance(self):
        if not self.started:
            self.started = True
            return True
        total = self.frac + self.step
        self.frac = total & 0xFFFFFFFF
        return total >> 32 == 1


def resample(samples, table_words, step, phase, count):
    # Outputs of the first count rounds of one channel, from its start round
    position = GroupPosition(step, phase)
    history = []
    pulled = 0
    outputs = []
    for _ in range(count):
        if position.advance():
            sample = signed(samples[pulled], 24) if pulled < len(samples) else 0
            history.insert(0, sample)
            del history[TAPS:]
            pulled += 1
        outputs.append(filter_output(table_words, history, position.frac))
    return outputs


def resample_pair(low_samples, high_samples, table_words, step, phase, count):
    low = resample(low_samples, table_words, step, phase, count)
    high = resample(high_samples, table_words, step, phase, count)
    return [((h & 0xFFFFFF) << 24) | (l & 0xFFFFFF) for l, h in zip(low, high)]
