# ============================================================================
# table.py  Coefficient table fold and test prototypes
# ============================================================================

import math

TAPS = 32
PHASES = 64
LENGTH = TAPS * PHASES
WORDS = LENGTH // 2
FRACTION_BITS = 22


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_word(low, high):
    return ((high & 0xFFFFFF) << 24) | (low & 0xFFFFFF)


def fold_prototype(prototype):
    # Word n holds p[n + 1] in the high half and p[n] in the low half.
    if len(prototype) != LENGTH:
        raise ValueError("prototype must have %d taps" % LENGTH)
    for n in range(LENGTH):
        if prototype[n] != prototype[LENGTH - 1 - n]:
            raise ValueError("prototype is not symmetric at %d" % n)
    return [pack_word(prototype[n], prototype[n + 1]) for n in range(WORDS)]


def word_location(n):
    # Stored word, swap flag and zero-neighbour flag for prototype index n
    if not 0 <= n < LENGTH:
        raise ValueError("index out of range: %d" % n)
    if n < WORDS:
        return n, False, False
    if n == LENGTH - 1:
        return 0, False, True
    return LENGTH - 2 - n, True, False


def coefficient_pair(table_words, n):
    word, swap, zero_high = word_location(n)
    value = table_words[word]
    low = signed(value, 24)
    high = signed(value >> 24, 24)
    if zero_high:
        return low, 0
    if swap:
        return high, low
    return low, high


def windowed_sinc(cutoff=0.45, scale=1.0):
    # Symmetric low-pass prototype over 32 taps at 64 phases, 22 fraction bits
    centre = (LENGTH - 1) / 2.0
    prototype = []
    for n in range(LENGTH):
        x = (n - centre) / PHASES
        sinc = 1.0 if x == 0 else math.sin(2 * math.pi * cutoff * x) / (2 * math.pi * cutoff * x)
        window = 0.42 - 0.5 * math.cos(2 * math.pi * (n + 0.5) / LENGTH) \
            + 0.08 * math.cos(4 * math.pi * (n + 0.5) / LENGTH)
        value = round(scale * 2 * cutoff * sinc * window * (1 << FRACTION_BITS))
        prototype.append(max(-(1 << 23), min((1 << 23) - 1, value)))
    return prototype


def ramp_prototype():
    # Distinct symmetric values, so a wrong word or half is always visible
    half = [((n * 2654435761) % (1 << 23)) - (1 << 22) for n in range(WORDS)]
    return half + half[::-1]
