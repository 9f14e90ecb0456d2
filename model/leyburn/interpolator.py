# ============================================================================
# interpolator.py  Linear interpolator model, 8 fs_out to DSD
# ============================================================================

WORDS_PER_SEGMENT = {64: 8, 256: 32}
SHIFT = {64: 3, 256: 5}


def interpolate(outputs, dsd_mode):
    # Input terms per DSD word, from A = 0 and D = y0 in the first segment
    words = WORDS_PER_SEGMENT[dsd_mode]
    shift = SHIFT[dsd_mode]
    value = 0
    terms = []
    for target in outputs:
        slope = target - value
        for m in range(words):
            terms.append(value + ((slope * m) >> shift))
        value = target
    return terms
