# ----------------------------------------------------------------------------
# test_requant.py  beam requantizer rounding, saturation and counts
# ----------------------------------------------------------------------------
from fractions import Fraction

import numpy as np
import pytest

from bfc_model import requant

SHIFTS = range(32)
QUANT_LIMIT = 127
BEAM_LIMIT = (1 << 37) - 1
BEAM_COUNT = 8


def rounded_away_from_zero(value, shift):
    exact = Fraction(int(value), 1 << shift)
    magnitude = int(abs(exact) + Fraction(1, 2))
    return magnitude if exact >= 0 else -magnitude


def boundary_values(shift):
    """+/-(k + 0.5) LSB after the shift and one input LSB either side, kept
    inside the 38-bit beam range."""
    values = []
    for k in range(0, 130):
        centre = (2 * k + 1) << shift >> 1
        for value in (centre - 1, centre, centre + 1):
            if 0 <= value <= BEAM_LIMIT:
                values += [value, -value]
    return np.array(values, dtype=np.int64)


# ---------------------------------------------------------------- rounding
@pytest.mark.parametrize("shift", SHIFTS)
def test_rounds_half_away_from_zero_at_every_shift(shift):
    values = boundary_values(shift)
    quant, saturated = requant.requantize(values, shift)
    for value, result, flag in zip(values, quant, saturated):
        expected = rounded_away_from_zero(value, shift)
        clipped = max(-QUANT_LIMIT, min(QUANT_LIMIT, expected))
        assert result == clipped, (int(value), shift)
        assert bool(flag) == (abs(expected) > QUANT_LIMIT), (int(value), shift)


@pytest.mark.parametrize("shift", range(1, 32))
def test_exact_half_lsb_goes_away_from_zero(shift):
    half = 1 << (shift - 1)
    quant, _ = requant.requantize(np.array([half, -half, 3 * half, -3 * half]), shift)
    assert list(quant) == [1, -1, 2, -2]


# ---------------------------------------------------------------- saturation
@pytest.mark.parametrize("shift", SHIFTS)
def test_saturates_symmetrically_to_127_never_minus_128(shift):
    cases = []
    for level in (126, 127, 128, 129):
        cases += [(level << shift, level > QUANT_LIMIT), (-(level << shift), level > QUANT_LIMIT)]
    if shift:
        edge = 255 << shift >> 1
        cases += [(edge - 1, False), (-edge + 1, False), (edge, True), (-edge, True)]
    cases = [(value, flag) for value, flag in cases if -BEAM_LIMIT - 1 <= value <= BEAM_LIMIT]
    for value in (BEAM_LIMIT, -BEAM_LIMIT - 1):
        cases.append((value, abs(rounded_away_from_zero(value, shift)) > QUANT_LIMIT))

    values = np.array([value for value, _ in cases], dtype=np.int64)
    quant, saturated = requant.requantize(values, shift)
    assert quant.min() >= -QUANT_LIMIT and quant.max() <= QUANT_LIMIT
    assert list(saturated) == [flag for _, flag in cases]
    assert np.array_equal(quant[saturated], np.sign(values[saturated]) * QUANT_LIMIT)


def test_saturations_counted_per_beam_once_per_sample():
    shifts = [0, 1, 5, 9, 16, 20, 26, 29]
    samples = 40
    beam_re = np.zeros((samples, BEAM_COUNT), dtype=np.int64)
    beam_im = np.zeros((samples, BEAM_COUNT), dtype=np.int64)
    expected = []
    for beam, shift in enumerate(shifts):
        over = 128 << shift
        under = 127 << shift
        beam_re[:beam + 1, beam] = over
        beam_im[:2 * beam + 1, beam] = -over
        beam_re[2 * beam + 1:2 * beam + 3, beam] = under
        beam_im[30:32, beam] = -under
        expected.append(2 * beam + 1)

    quant_re, quant_im, saturated, counts = requant.requantize_beams(beam_re, beam_im, shifts)
    assert list(counts) == expected
    assert np.array_equal(saturated.sum(axis=0), counts)
    assert np.abs(quant_re).max() == QUANT_LIMIT and quant_im.min() == -QUANT_LIMIT
