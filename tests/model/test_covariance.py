# ----------------------------------------------------------------------------
# test_covariance.py  baseline order, labels and 54-bit accumulators
# ----------------------------------------------------------------------------
import itertools
import math

import numpy as np
import pytest

from bfc_model import covariance, packets

ELEMENTS = 32
CONVERTERS = 4
BASELINES = 528
SAMPLE_LIMIT = 32767
ACCUMULATOR_WIDTH = 54
DUMP_WIDTH = 64
INT_LENGTH_MAX = {8: 1_250_000, 9: 1_041_667}
FRAME_PERIODS = {8: 5, 9: 6}
WORST_PRODUCT = 2_147_352_578

# Full-scale corners: x0 conj(x1) is purely imaginary, x0 conj(x3) purely real.
CORNERS = ((1, 1), (1, -1), (-1, 1), (-1, -1))


def signed_width(low, high):
    width = 1
    while not (-(1 << (width - 1)) <= low and high < (1 << (width - 1))):
        width += 1
    return width


def snapshot_run(sample_re, sample_im, beams=9):
    """Beam samples b = 6f (5f with eight beams) of frames 0.. with their
    snapshots, all converters valid."""
    frames = sample_re.shape[0]
    beam_sample = np.arange(frames, dtype=np.int64) * FRAME_PERIODS[beams]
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


@pytest.mark.parametrize("beams", (8, 9))
def test_covariance_sums_x_i_times_conjugate_of_x_j(generator, beams):
    frames = 12
    sample_re, sample_im = generator.integers(-SAMPLE_LIMIT, SAMPLE_LIMIT + 1, (2, frames, ELEMENTS))
    dumps, unfinished = covariance.integrate(*snapshot_run(sample_re, sample_im, beams), frames,
                                             beams=beams)
    assert len(dumps) == 1 and unfinished == 0

    sample = [[complex(int(r), int(i)) for r, i in zip(row_re, row_im)]
              for row_re, row_im in zip(sample_re, sample_im)]
    for n, (i, j) in enumerate(covariance.BASELINE_PAIRS):
        total = sum(row[i] * row[j].conjugate() for row in sample)
        assert dumps[0].re[n] == int(total.real) and dumps[0].im[n] == int(total.imag)


# ---------------------------------------------------------------- labels and frames
@pytest.mark.parametrize("beams, slots", ((8, 20), (9, 24)))
def test_snapshots_fall_on_frame_starts_and_dumps_carry_slots_per_frame_labels(generator, beams,
                                                                              slots):
    periods = FRAME_PERIODS[beams]
    int_length = 4
    first_sample = periods * 27 - 3
    beam_sample = first_sample + np.arange(12 * periods + 3, dtype=np.int64)
    sample_re, sample_im = generator.integers(-SAMPLE_LIMIT, SAMPLE_LIMIT + 1,
                                              (2, beam_sample.size, ELEMENTS))
    valid = np.ones((beam_sample.size, CONVERTERS), dtype=bool)
    dumps, unfinished = covariance.integrate(beam_sample, sample_re, sample_im, valid, int_length,
                                             beams=beams)

    assert [dump.integration for dump in dumps] == [6, 7, 8]
    assert dumps[0].partial and not dumps[1].partial
    assert (dumps[0].first_frame, dumps[0].frames) == (27, 1)
    assert dumps[0].first_count == slots * 27
    for dump in dumps[1:]:
        m = dump.integration
        assert dump.first_count == slots * m * int_length
        assert dump.first_count == covariance.dump_count(m, int_length, beams)
        assert dump.last_beam_sample == periods * ((m + 1) * int_length - 1)
    assert unfinished == 3

    # the dump of integration 7 sums exactly the samples at b = periods x f
    picked = (beam_sample % periods == 0) & (beam_sample // periods // int_length == 7)
    expected, _ = covariance.snapshot_covariance(sample_re[picked], sample_im[picked])
    assert picked.sum() == int_length
    assert np.array_equal(dumps[1].re, expected)


def test_nine_beam_labels_at_24_slots_per_frame():
    assert covariance.dump_count(1, 104_167) == 2_500_008
    assert covariance.dump_count(9, 104_167) == 24 * 9 * 104_167 == 22_500_072
    assert covariance.dump_count(1, 1_041_667) == 25_000_008
    assert covariance.dump_count(1, 104_167, beams=8) == 2_083_340
    assert list(covariance.frame_of([0, 5, 6, 11, 12])) == [0, 0, 1, 1, 2]
    assert list(covariance.frame_of([0, 4, 5, 10], beams=8)) == [0, 0, 1, 2]


@pytest.mark.parametrize("beams", (8, 9))
def test_int_length_above_the_maximum_is_refused(beams):
    beam_sample = np.arange(2, dtype=np.int64) * FRAME_PERIODS[beams]
    samples = np.zeros((2, ELEMENTS), dtype=np.int64)
    valid = np.ones((2, CONVERTERS), dtype=bool)
    covariance.integrate(beam_sample, samples, samples, valid, INT_LENGTH_MAX[beams], beams=beams)
    for length in (0, INT_LENGTH_MAX[beams] + 1):
        with pytest.raises(ValueError):
            covariance.integrate(beam_sample, samples, samples, valid, length, beams=beams)


# ---------------------------------------------------------------- full-scale growth
def full_scale_corners(frames):
    sample_re = np.empty((frames, ELEMENTS), dtype=np.int64)
    sample_im = np.empty((frames, ELEMENTS), dtype=np.int64)
    for element in range(ELEMENTS):
        real_sign, imaginary_sign = CORNERS[element % 4]
        sample_re[:, element] = real_sign * SAMPLE_LIMIT
        sample_im[:, element] = imaginary_sign * SAMPLE_LIMIT
    return sample_re, sample_im


@pytest.mark.parametrize("beams, bound", ((8, 2_684_190_722_500_000), (9, 2_236_826_317_867_526)))
def test_full_scale_worst_case_is_2_times_32767_squared_per_snapshot(beams, bound):
    autocorrelation = SAMPLE_LIMIT ** 2 + SAMPLE_LIMIT ** 2
    assert worst_cross_term() == autocorrelation == 2 * SAMPLE_LIMIT ** 2 == WORST_PRODUCT

    assert INT_LENGTH_MAX[beams] * autocorrelation == bound
    assert signed_width(-bound, bound) <= ACCUMULATOR_WIDTH
    assert covariance.covariance_bound(INT_LENGTH_MAX[beams]) == bound


@pytest.mark.parametrize("beams", (8, 9))
def test_full_scale_integration_reaches_exact_bound_without_overflow(beams):
    frames = 2000
    dumps, _ = covariance.integrate(*snapshot_run(*full_scale_corners(frames), beams), frames,
                                    beams=beams)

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
    bound = INT_LENGTH_MAX[8] * 2 * SAMPLE_LIMIT ** 2
    top = (1 << (ACCUMULATOR_WIDTH - 1)) - 1
    covariance.check_accumulator(np.array([bound, -bound]), np.array([top, -top - 1]))

    for value in (top + 1, -top - 2, (1 << ACCUMULATOR_WIDTH) - 1):
        with pytest.raises(OverflowError):
            covariance.check_accumulator(np.array([0, value]))


# ---------------------------------------------------------------- one second at full scale
def test_one_second_at_full_scale_leaves_two_bits_of_accumulator_and_twelve_of_dump_field():
    # worst per-snapshot product from the model's own three-multiplier form
    sample_re, sample_im = full_scale_corners(1)
    snapshot_re, snapshot_im = covariance.snapshot_covariance(sample_re, sample_im)
    product = max(np.abs(snapshot_re).max(), np.abs(snapshot_im).max())
    assert product == WORST_PRODUCT

    # sums grow by exactly one product per snapshot, so the longest
    # integration reaches INT_LENGTH_MAX products
    for frames in (1, 7, 300):
        dumps, _ = covariance.integrate(*snapshot_run(*full_scale_corners(frames)), frames)
        assert np.abs(dumps[0].re).max() == frames * product
    largest = INT_LENGTH_MAX[9] * product
    assert largest == covariance.covariance_bound() == 2_236_826_317_867_526

    width = signed_width(-largest, largest)
    margin = math.log2((1 << (ACCUMULATOR_WIDTH - 1)) / largest)
    dump_margin = math.log2((1 << (DUMP_WIDTH - 1)) / largest)
    print("largest sum %d, %d bits signed; margin %.3f bits to %d, %.3f bits to %d" %
          (largest, width, margin, ACCUMULATOR_WIDTH, dump_margin, DUMP_WIDTH))
    assert width == 52 and ACCUMULATOR_WIDTH - width == 2 and DUMP_WIDTH - width == 12
    assert 2.009 < margin < 2.010 and 12.009 < dump_margin < 12.010
    covariance.check_accumulator(np.array([largest, -largest]))

    # snapshots until a 54-bit sum could wrap, and the check that sees it
    capacity = ((1 << (ACCUMULATOR_WIDTH - 1)) - 1) // product
    assert capacity == 4_194_560 and capacity // INT_LENGTH_MAX[9] == 4
    covariance.check_accumulator(np.array([capacity * product]))
    with pytest.raises(OverflowError):
        covariance.check_accumulator(np.array([(capacity + 1) * product]))

    # the dump field carries the sum sign-extended
    dump = dumps[0]
    dump.re[0], dump.im[0] = largest, -largest
    payload = packets.build_dump_payload(packets.dump_packets(dump, 0)[0])
    assert int.from_bytes(payload[64:72], "big", signed=True) == largest
    assert int.from_bytes(payload[72:80], "big", signed=True) == -largest
