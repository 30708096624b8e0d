# ----------------------------------------------------------------------------
# test_covariance.py  baseline order, conjugation and 54-bit accumulators
# ----------------------------------------------------------------------------
import itertools

import numpy as np
import pytest

from bfc_model import covariance

ELEMENTS = 32
CONVERTERS = 4
BASELINES = 528
SAMPLE_LIMIT = 32767
ACCUMULATOR_WIDTH = 54
INT_LENGTH_MAX = 1_250_000
FRAME_PERIODS = 5

# Full-scale corners: x0 conj(x1) is purely imaginary, x0 conj(x3) purely real.
CORNERS = ((1, 1), (1, -1), (-1, 1), (-1, -1))


def signed_width(low, high):
    width = 1
    while not (-(1 << (width - 1)) <= low and high < (1 << (width - 1))):
        width += 1
    return width


def snapshot_run(sample_re, sample_im):
    """Beam samples b = 5f of frames 0.. with their snapshots, all converters valid."""
    frames = sample_re.shape[0]
    beam_sample = np.arange(frames, dtype=np.int64) * FRAME_PERIODS
    return beam_sample, sample_re, sample_im, np.ones((frames, CONVERTERS), dtype=bool)


def worst_cross_term():
    """Largest |re| or |im| of x_i conj(x_j) over full-scale corner operands."""
    values = (-SAMPLE_LIMIT, 0, SAMPLE_LIMIT)
    worst = 0
    for ar, ai, br, bi in itertools.product(values, repeat=4):
        re = ar * br + ai * bi
        im = ai * br - ar * bi
        worst = max(worst, abs(re), abs(im))
    return worst


# ---------------------------------------------------------------- order and convention
def test_baseline_n_enumerates_i_then_j_from_i():
    expected = [(i, j) for i in range(ELEMENTS) for j in range(i, ELEMENTS)]
    assert len(expected) == BASELINES
    assert list(covariance.BASELINE_PAIRS) == expected
    assert expected[0] == (0, 0) and expected[31] == (0, 31)
    assert expected[32] == (1, 1) and expected[527] == (31, 31)
    for n, (i, j) in enumerate(expected):
        assert covariance.baseline_index(i, j) == n
        assert tuple(covariance.baseline_pair(n)) == (i, j)


def test_covariance_sums_x_i_times_conjugate_of_x_j(generator):
    frames = 12
    sample_re, sample_im = generator.integers(-SAMPLE_LIMIT, SAMPLE_LIMIT + 1, (2, frames, ELEMENTS))
    dumps, unfinished = covariance.integrate(*snapshot_run(sample_re, sample_im), frames)
    assert len(dumps) == 1 and unfinished == 0

    sample = [[complex(int(r), int(i)) for r, i in zip(row_re, row_im)]
              for row_re, row_im in zip(sample_re, sample_im)]
    for n, (i, j) in enumerate(covariance.BASELINE_PAIRS):
        total = sum(row[i] * row[j].conjugate() for row in sample)
        assert dumps[0].re[n] == int(total.real) and dumps[0].im[n] == int(total.imag)


# ---------------------------------------------------------------- full-scale growth
def test_full_scale_worst_case_is_2_times_32767_squared_per_snapshot():
    autocorrelation = SAMPLE_LIMIT ** 2 + SAMPLE_LIMIT ** 2
    assert worst_cross_term() == autocorrelation == 2 * SAMPLE_LIMIT ** 2

    bound = INT_LENGTH_MAX * autocorrelation
    assert bound == 2_684_190_722_500_000
    assert signed_width(-bound, bound) <= ACCUMULATOR_WIDTH
    assert covariance.covariance_bound(INT_LENGTH_MAX) == bound


def test_full_scale_integration_reaches_exact_bound_without_overflow():
    frames = 2000
    sample_re = np.empty((frames, ELEMENTS), dtype=np.int64)
    sample_im = np.empty((frames, ELEMENTS), dtype=np.int64)
    for element in range(ELEMENTS):
        real_sign, imaginary_sign = CORNERS[element % 4]
        sample_re[:, element] = real_sign * SAMPLE_LIMIT
        sample_im[:, element] = imaginary_sign * SAMPLE_LIMIT
    dumps, _ = covariance.integrate(*snapshot_run(sample_re, sample_im), frames)

    bound = frames * 2 * SAMPLE_LIMIT ** 2
    dump = dumps[0]
    autocorrelation = covariance.baseline_index(0, 0)
    imaginary_extreme = covariance.baseline_index(0, 1)
    real_extreme = covariance.baseline_index(0, 3)
    assert dump.re[autocorrelation] == bound and dump.im[autocorrelation] == 0
    assert dump.re[imaginary_extreme] == 0 and abs(dump.im[imaginary_extreme]) == bound
    assert abs(dump.re[real_extreme]) == bound and dump.im[real_extreme] == 0
    assert np.abs(dump.re).max() == bound and np.abs(dump.im).max() == bound
    assert dump.re.min() == -bound and dump.im.min() == -bound


def test_accumulator_check_passes_54_bit_bound_and_rejects_55_bit_value():
    bound = INT_LENGTH_MAX * 2 * SAMPLE_LIMIT ** 2
    top = (1 << (ACCUMULATOR_WIDTH - 1)) - 1
    covariance.check_accumulator(np.array([bound, -bound]), np.array([top, -top - 1]))

    for value in (top + 1, -top - 2, (1 << ACCUMULATOR_WIDTH) - 1):
        with pytest.raises(OverflowError):
            covariance.check_accumulator(np.array([0, value]))
