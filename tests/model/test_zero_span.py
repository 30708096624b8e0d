# ----------------------------------------------------------------------------
# test_zero_span.py  invalid converter samples zero their output spans
# ----------------------------------------------------------------------------
import numpy as np
import pytest

from bfc_model import ddc, station

CONVERTERS = 4
LANES = 8
ELEMENTS = 32
BEAM_COUNT = 9
SPAN = 31
PACKET_SAMPLES = 512
FRAME_PERIODS = 6
CONVERTER_PAIRS = ((0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3))


def random_stream(generator, total):
    return generator.integers(-2048, 2048, (total, ELEMENTS))


def span_holds(beam_sample, count):
    return (4 * beam_sample - (SPAN - 1) <= count) & (count <= 4 * beam_sample)


def converter_elements(converter):
    return np.arange(converter * LANES, (converter + 1) * LANES)


# ---------------------------------------------------------------- downconverter outputs
@pytest.mark.parametrize("phase", range(4))
@pytest.mark.parametrize("converter", range(CONVERTERS))
def test_invalid_sample_zeroes_exactly_the_spans_holding_it(generator, converter, phase):
    first_count = 4 * 2500 + 3
    samples = random_stream(generator, 400)
    valid = np.ones((samples.shape[0], CONVERTERS), dtype=bool)
    clean = ddc.downconvert_array(samples, first_count, valid)

    invalid_count = first_count + 201 + phase
    position = invalid_count - first_count
    valid[position, converter] = False
    samples[position, converter_elements(converter)] = generator.integers(-2048, 2048, LANES)
    result = ddc.downconvert_array(samples, first_count, valid)

    assert np.array_equal(result.beam_sample, clean.beam_sample)
    hit = span_holds(result.beam_sample, invalid_count)
    assert hit.sum() == len(range(-(-invalid_count // 4), (invalid_count + SPAN - 1) // 4 + 1))
    assert hit.sum() in (7, 8)

    elements = converter_elements(converter)
    assert np.all(result.re[np.ix_(hit, elements)] == 0)
    assert np.all(result.im[np.ix_(hit, elements)] == 0)
    assert np.all(clean.re[np.ix_(hit, elements)] != 0)
    assert not result.valid[hit, converter].any()

    keep = np.ones(result.re.shape, dtype=bool)
    keep[np.ix_(hit, elements)] = False
    assert np.array_equal(result.re[keep], clean.re[keep])
    assert np.array_equal(result.im[keep], clean.im[keep])
    others = np.ones(result.valid.shape, dtype=bool)
    others[hit, converter] = False
    assert np.array_equal(result.valid[others], clean.valid[others])


@pytest.mark.parametrize("first_count", (0, 1, 2, 3, 25_000_000))
def test_outputs_with_span_before_restart_are_zero_and_invalid(generator, first_count):
    samples = random_stream(generator, 200)
    result = ddc.downconvert_array(samples, first_count)
    complete = 4 * result.beam_sample - (SPAN - 1) >= first_count

    assert result.beam_sample[0] == -(-first_count // 4)
    assert np.all(result.re[~complete] == 0) and np.all(result.im[~complete] == 0)
    assert not result.valid[~complete].any()
    assert result.valid[complete].all()
    assert np.all(result.re[complete] != 0)


def test_restart_that_keeps_the_count_zeroes_nothing(generator):
    """A restart that keeps the count leaves one run of consecutive counts,
    so the first outputs after it are formed from the samples before it.
    A restart that moves the count zeroes the 7 or 8 outputs whose span
    reaches back before it."""
    first_count = 2048 * 40 - 100
    restart = 160
    samples = random_stream(generator, 600)
    valid = np.ones((600, CONVERTERS), dtype=bool)
    weights = np.zeros((2, BEAM_COUNT, ELEMENTS), dtype=np.int64)
    weights[:, :, 0] = 1
    config = station.RunConfig(first_count=first_count, weight_re=weights, weight_im=weights)
    whole = station.run_station(samples, valid, config)
    kept = station.run_station(samples, valid, config, continued=restart)
    moved = station.run_station(samples[restart:], valid[restart:], station.RunConfig(
        first_count=first_count + restart, weight_re=weights, weight_im=weights))

    after = whole.beam_sample * 4 >= first_count + restart
    assert np.array_equal(kept.beam_sample, whole.beam_sample[after])
    assert np.array_equal(kept.beam_re, whole.beam_re[after])
    assert kept.ddc.valid.all() and kept.beam_mask.max() == 0
    assert np.array_equal(moved.beam_sample, kept.beam_sample)
    assert (~moved.ddc.valid.all(axis=1)).sum() in (7, 8)
    assert np.all(moved.beam_re[:7] == 0)


# ---------------------------------------------------------------- beams, snapshots, headers
def plain_covariance(sample_re, sample_im, rows):
    """Sum of x_i conj(x_j) over the given rows, in baseline order."""
    first, second = np.triu_indices(ELEMENTS)
    xr, xi = sample_re[rows], sample_im[rows]
    matrix_re = xr.T @ xr + xi.T @ xi
    matrix_im = xi.T @ xr - xr.T @ xi
    return matrix_re[first, second], matrix_im[first, second]


def test_zeroed_converter_is_zero_in_beams_and_snapshots_and_flagged(generator):
    first_count = 20 * PACKET_SAMPLES * 4 - 40
    total = 40 + 2 * PACKET_SAMPLES * 4 + 8
    converter = 2
    samples = random_stream(generator, total)
    valid = np.ones((total, CONVERTERS), dtype=bool)
    weight_re, weight_im = generator.integers(-32768, 32768, (2, 2, BEAM_COUNT, ELEMENTS))
    config = station.RunConfig(first_count=first_count, weight_re=weight_re, weight_im=weight_im,
                               int_length=8)
    clean = station.run_station(samples, valid, config)

    invalid_count = first_count + 40 + PACKET_SAMPLES * 4 + 100
    valid[invalid_count - first_count, converter] = False
    result = station.run_station(samples, valid, config)
    beam_sample = result.beam_sample
    hit = span_holds(beam_sample, invalid_count)

    # expected from the clean run with the converter's elements cleared here
    sample_re = clean.ddc.re.copy()
    sample_im = clean.ddc.im.copy()
    sample_re[np.ix_(hit, converter_elements(converter))] = 0
    sample_im[np.ix_(hit, converter_elements(converter))] = 0
    expected_re = sample_re @ weight_re[0].T - sample_im @ weight_im[0].T
    expected_im = sample_re @ weight_im[0].T + sample_im @ weight_re[0].T
    assert np.array_equal(result.beam_re, expected_re)
    assert np.array_equal(result.beam_im, expected_im)

    # beam mask and packet header mask
    assert np.array_equal(result.beam_mask, np.where(hit, 1 << converter, clean.beam_mask))
    assert len(result.beam_packets) == 4
    for packet in result.beam_packets:
        first = packet.count // 4
        inside = span_holds(np.arange(first, first + PACKET_SAMPLES), invalid_count).any()
        assert packet.mask == ((1 << converter) if inside else 0)

    # dumps: sums, converter mask and valid-snapshot counts per converter pair
    assert len(result.dumps) == len(clean.dumps) >= 10
    snapshot = beam_sample % FRAME_PERIODS == 0
    assert (hit & snapshot).sum() == 1
    hit_frame = int(beam_sample[hit & snapshot][0]) // FRAME_PERIODS
    for dump, clean_dump in zip(result.dumps, clean.dumps):
        frame = beam_sample // FRAME_PERIODS
        rows = np.flatnonzero(snapshot & (frame >= dump.first_frame) & (frame <= dump.last_frame))
        covariance_re, covariance_im = plain_covariance(sample_re, sample_im, rows)
        assert np.array_equal(dump.re, covariance_re)
        assert np.array_equal(dump.im, covariance_im)

        touched = dump.first_frame <= hit_frame <= dump.last_frame
        assert dump.converter_mask == clean_dump.converter_mask | (touched << converter)
        for pair, count, clean_count in zip(CONVERTER_PAIRS, dump.pair_valid, clean_dump.pair_valid):
            assert count == clean_count - (1 if touched and converter in pair else 0)
    assert sum(dump.first_frame <= hit_frame <= dump.last_frame for dump in result.dumps) == 1
