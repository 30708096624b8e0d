# ----------------------------------------------------------------------------
# test_beams.py  three-multiplier product and beam sum width
# ----------------------------------------------------------------------------
import itertools

import numpy as np
import pytest

from bfc_model import beams

ELEMENTS = 32
BEAM_COUNT = 8
SAMPLE_LIMIT = 32767
WEIGHT_LOW = -32768
WEIGHT_HIGH = 32767
BEAM_WIDTH = 38
MULTIPLIER_WIDTH = 18

SAMPLE_CORNERS = (-SAMPLE_LIMIT, -SAMPLE_LIMIT + 1, -1, 0, 1, SAMPLE_LIMIT - 1, SAMPLE_LIMIT)
WEIGHT_CORNERS = (WEIGHT_LOW, WEIGHT_LOW + 1, -1, 0, 1, WEIGHT_HIGH - 1, WEIGHT_HIGH)


def signed_fits(value, width):
    value = np.asarray(value, dtype=object)
    return bool(np.all((value >= -(1 << (width - 1))) & (value < (1 << (width - 1)))))


def corner_operands():
    grid = np.array(list(itertools.product(SAMPLE_CORNERS, SAMPLE_CORNERS,
                                           WEIGHT_CORNERS, WEIGHT_CORNERS)), dtype=np.int64)
    return grid.T


# ---------------------------------------------------------------- complex product
def test_tile_word_holds_hr_hr_minus_hi_and_hr_plus_hi():
    _, _, hr, hi = corner_operands()
    word = beams.weight_tile_word(hr, hi)
    assert np.array_equal(word[0], hr)
    assert np.array_equal(word[1], hr - hi)
    assert np.array_equal(word[2], hr + hi)
    assert signed_fits(word[0], 16) and signed_fits(word[1], 17) and signed_fits(word[2], 17)


def test_three_multiplier_product_equals_plain_product_at_operand_corners():
    xr, xi, hr, hi = corner_operands()
    re, im = beams.complex_product(xr, xi, beams.weight_tile_word(hr, hi))
    assert np.array_equal(re, xr * hr - xi * hi)
    assert np.array_equal(im, xr * hi + xi * hr)


def test_three_multiplier_product_equals_plain_product_for_random_operands(generator):
    xr, xi = generator.integers(-SAMPLE_LIMIT, SAMPLE_LIMIT + 1, (2, 100_000))
    hr, hi = generator.integers(WEIGHT_LOW, WEIGHT_HIGH + 1, (2, 100_000))
    re, im = beams.complex_product(xr, xi, beams.weight_tile_word(hr, hi))
    assert np.array_equal(re, xr * hr - xi * hi)
    assert np.array_equal(im, xr * hi + xi * hr)


def test_multiplier_operands_fit_18_bits_at_operand_corners():
    xr, xi, hr, hi = corner_operands()
    for operand in (xr - xi, xi, xr, hr, hr - hi, hr + hi):
        assert signed_fits(operand, MULTIPLIER_WIDTH)


# ---------------------------------------------------------------- beam sums
def test_beam_is_weighted_sum_with_weight_not_conjugated(generator):
    xr, xi = generator.integers(-SAMPLE_LIMIT, SAMPLE_LIMIT + 1, (2, 50, ELEMENTS))
    hr, hi = generator.integers(WEIGHT_LOW, WEIGHT_HIGH + 1, (2, BEAM_COUNT, ELEMENTS))
    beam_re, beam_im = beams.beam_sums(xr, xi, hr, hi)

    expected_re = xr @ hr.T - xi @ hi.T
    expected_im = xr @ hi.T + xi @ hr.T
    assert np.array_equal(beam_re, expected_re)
    assert np.array_equal(beam_im, expected_im)
    conjugated_im = xi @ hr.T - xr @ hi.T
    assert not np.array_equal(beam_im, conjugated_im)


def worst_case_operands(elements):
    """Rows give re = -bound, +bound and im = -bound, +bound with every
    element at 2 * 32767 * 32768."""
    corners = np.array([[1, -1], [-1, 1], [1, 1], [-1, -1]]) * SAMPLE_LIMIT
    xr = np.repeat(corners[:, :1], elements, axis=1)
    xi = np.repeat(corners[:, 1:], elements, axis=1)
    hr = np.full((BEAM_COUNT, elements), WEIGHT_LOW)
    hi = np.full((BEAM_COUNT, elements), WEIGHT_LOW)
    return xr, xi, hr, hi


def test_beam_sum_of_32_full_scale_products_fits_38_bits():
    bound = ELEMENTS * 2 * SAMPLE_LIMIT * -WEIGHT_LOW
    beam_re, beam_im = beams.beam_sums(*worst_case_operands(ELEMENTS))
    assert np.array_equal(beam_re[:, 0], [-bound, bound, 0, 0])
    assert np.array_equal(beam_im[:, 0], [0, 0, -bound, bound])
    assert signed_fits(beam_re, BEAM_WIDTH) and signed_fits(beam_im, BEAM_WIDTH)

    assert beams.beam_bound() == bound
    assert beams.beam_width_needed() <= BEAM_WIDTH


def test_beam_sum_beyond_38_bits_is_refused():
    with pytest.raises(OverflowError):
        beams.beam_sums(*worst_case_operands(4 * ELEMENTS))


@pytest.mark.parametrize("beam_count", (8, 9))
def test_form_beams_takes_the_active_bank_for_eight_or_nine_beams(generator, beam_count):
    xr, xi = generator.integers(-SAMPLE_LIMIT, SAMPLE_LIMIT + 1, (2, 40, ELEMENTS))
    hr, hi = generator.integers(WEIGHT_LOW, WEIGHT_HIGH + 1, (2, 2, beam_count, ELEMENTS))
    bank = np.repeat([0, 1], 20)
    beam_re, beam_im = beams.form_beams(xr, xi, hr, hi, bank)
    assert beam_re.shape == (40, beam_count)
    for number in (0, 1):
        rows = bank == number
        assert np.array_equal(beam_re[rows], xr[rows] @ hr[number].T - xi[rows] @ hi[number].T)
        assert np.array_equal(beam_im[rows], xr[rows] @ hi[number].T + xi[rows] @ hr[number].T)

    with pytest.raises(ValueError):
        beams.form_beams(xr, xi, hr[:, :7], hi[:, :7], bank)
