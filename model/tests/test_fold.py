# ============================================================================
# test_fold.py  Coefficient fold against the unfolded prototype
# ============================================================================

import pytest

from leyburn.table import LENGTH, WORDS, coefficient_pair, fold_prototype, ramp_prototype, signed, windowed_sinc


@pytest.mark.parametrize("prototype", [ramp_prototype(), windowed_sinc()], ids=["ramp", "sinc"])
def test_every_index(prototype):
    words = fold_prototype(prototype)
    assert len(words) == WORDS
    for n in range(LENGTH):
        neighbour = prototype[n + 1] if n + 1 < LENGTH else 0
        assert coefficient_pair(words, n) == (prototype[n], neighbour), n


def test_word_layout():
    prototype = ramp_prototype()
    words = fold_prototype(prototype)
    for n in range(WORDS):
        assert signed(words[n], 24) == prototype[n]
        assert signed(words[n] >> 24, 24) == prototype[n + 1]


def test_special_indices():
    prototype = ramp_prototype()
    words = fold_prototype(prototype)
    assert coefficient_pair(words, 1023) == (prototype[1023], prototype[1024])
    assert coefficient_pair(words, 1024) == (prototype[1024], prototype[1025])
    assert coefficient_pair(words, 2046) == (prototype[2046], prototype[2047])
    assert coefficient_pair(words, 2047) == (prototype[2047], 0)


def test_asymmetric_prototype_is_rejected():
    prototype = ramp_prototype()
    prototype[5] += 1
    with pytest.raises(ValueError):
        fold_prototype(prototype)


def test_ramp_values_are_distinct():
    prototype = ramp_prototype()
    assert len(set(prototype[:WORDS])) == WORDS
