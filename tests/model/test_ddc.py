# ----------------------------------------------------------------------------
# test_ddc.py  downconverter against an unfolded floating-point mixer
# ----------------------------------------------------------------------------
import numpy as np
import pytest

from bfc_model import ddc

SAMPLE_RATE = 25_000_000
OUTPUT_RATE = SAMPLE_RATE // 4
CENTRE_HZ = SAMPLE_RATE // 4
TAP_COUNT = 31
SAMPLE_LOW = -2048
SAMPLE_HIGH = 2047
OUTPUT_LIMIT = 32767
COEFFICIENT_WIDTH = 18
PAIR_WIDTH = 13

IMAGE_REJECTION_DB = 67.0
DC_LEAKAGE_LIMIT = 0.001
TONE_AMPLITUDE = 2047
NOMINAL_GAIN = 16

# 3,125 outputs give 2 kHz bins, so every offset below lands on a bin.
TONE_OUTPUTS = 3125
BIN_HZ = OUTPUT_RATE // TONE_OUTPUTS
TONE_OFFSETS_HZ = (-2_000_000, -1_500_000, -1_000_000, -500_000, -2_000, 2_000, 250_000,
                   750_000, 1_234_000, 1_500_000, 1_998_000, 2_000_000)

# exp(-j*pi*n/2) for n mod 4, written exactly so that the reference is exact
MIXER = np.array([1, -1j, -1, 1j])

FIRST_COUNTS = (0, 1, 2, 3, 3 * 25_000_000 + 1)

# coefficient of x[4b-k] in I (even k) or Q (odd k), the real or imaginary part of h[k] * j^k
COMMUTATED = np.array([ddc.TAPS[k] * (-1) ** (k // 2) for k in range(TAP_COUNT)])


# ---------------------------------------------------------------- reference
def unfolded_reference(samples, first_count, taps=ddc.TAPS, shift=ddc.OUTPUT_SHIFT):
    """Mixer, real 31-tap filter and decimation with output b at input 4b.
    Only outputs with a full span are returned, scaled to output LSBs."""
    samples = np.asarray(samples, dtype=float)
    total = samples.shape[0]
    count = first_count + np.arange(total)
    mixed = samples * MIXER[count % 4]

    filtered = np.zeros(total, dtype=complex)
    for k, tap in enumerate(taps):
        filtered[k:] += tap * mixed[:total - k]

    keep = (count % 4 == 0) & (np.arange(total) >= TAP_COUNT - 1)
    return count[keep] // 4, filtered[keep] / (1 << shift)


def folded_integer(samples, first_count, i_pair_sign, taps=ddc.TAPS, shift=ddc.OUTPUT_SHIFT):
    """Folded downconverter built here from the number formats. i_pair_sign
    -1 pre-subtracts the I pairs as specified, +1 pre-adds them (the fault)."""
    samples = np.asarray(samples, dtype=np.int64)
    count = first_count + np.arange(samples.shape[0])
    newest = np.flatnonzero((count % 4 == 0) & (np.arange(samples.shape[0]) >= TAP_COUNT - 1))

    def at(k):
        return samples[newest - k]

    accumulator_i = np.zeros(newest.size, dtype=np.int64)
    accumulator_q = np.zeros(newest.size, dtype=np.int64)
    for k in range(0, 15, 2):
        accumulator_i += taps[k] * (-1) ** (k // 2) * (at(k) + i_pair_sign * at(30 - k))
    for k in range(1, 15, 2):
        accumulator_q += taps[k] * (-1) ** ((k - 1) // 2) * (at(k) + at(30 - k))
    accumulator_q += taps[15] * (-1) ** 7 * at(15)

    def finish(accumulator):
        return np.clip((accumulator + (1 << (shift - 1))) >> shift, -OUTPUT_LIMIT, OUTPUT_LIMIT)

    return count[newest] // 4, finish(accumulator_i), finish(accumulator_q)


def model_output(samples, first_count):
    output = ddc.downconvert(np.asarray(samples, dtype=np.int64), first_count)
    valid = output.valid
    return output.beam_sample[valid], output.re[valid], output.im[valid]


def specified_output(samples, first_count):
    return folded_integer(samples, first_count, -1)


def pre_added_output(samples, first_count):
    return folded_integer(samples, first_count, +1)


# ---------------------------------------------------------------- measurements
def worst_error(downconverter, samples, first_count):
    """Largest distance in LSB from the clipped unfolded reference."""
    beam_sample, re, im = downconverter(samples, first_count)
    reference_sample, reference = unfolded_reference(samples, first_count)
    assert np.array_equal(beam_sample, reference_sample)
    return max(np.abs(re - np.clip(reference.real, -OUTPUT_LIMIT, OUTPUT_LIMIT)).max(),
               np.abs(im - np.clip(reference.imag, -OUTPUT_LIMIT, OUTPUT_LIMIT)).max())


def tone(offset_hz, phase, first_count=12_345, outputs=TONE_OUTPUTS):
    """Real 12-bit tone at fs/4 + offset, phase exact at every count."""
    count = first_count + np.arange(4 * (outputs + 8), dtype=np.int64)
    cycles = (count * (CENTRE_HZ + offset_hz)) % SAMPLE_RATE / SAMPLE_RATE
    return np.rint(TONE_AMPLITUDE * np.cos(2 * np.pi * cycles + phase)).astype(np.int64), first_count


def tone_levels(downconverter, offset_hz, phase=0.7):
    """Wanted (+offset) and image (-offset) amplitude of the complex output."""
    assert offset_hz % BIN_HZ == 0
    samples, first_count = tone(offset_hz, phase)
    _, re, im = downconverter(samples, first_count)
    output = (re + 1j * im)[-TONE_OUTPUTS:]
    spectrum = np.abs(np.fft.fft(output)) / TONE_OUTPUTS
    bin_index = offset_hz // BIN_HZ
    return spectrum[bin_index % TONE_OUTPUTS], spectrum[-bin_index % TONE_OUTPUTS]


def worst_image_rejection_db(downconverter):
    worst = np.inf
    for offset in TONE_OFFSETS_HZ:
        wanted, image = tone_levels(downconverter, offset)
        rejection = np.inf if image == 0 else 20 * np.log10(wanted / image)
        worst = min(worst, rejection)
    return worst


def passband_gain(downconverter):
    wanted, _ = tone_levels(downconverter, BIN_HZ)
    return wanted / TONE_AMPLITUDE


def worst_dc_leakage(downconverter):
    """Output for a DC input over the output for a passband tone of the same
    amplitude, the stricter of the two usual normalizations."""
    gain = passband_gain(downconverter)
    worst = 0.0
    for level in (SAMPLE_HIGH, SAMPLE_LOW, 1, -1, 1000, -777):
        _, re, im = downconverter(np.full(160, level), 5)
        worst = max(worst, np.abs(re + 1j * im).max() / (abs(level) * gain))
    return worst


def tap_response(frequency_hz, taps=ddc.TAPS):
    omega = 2 * np.pi * np.asarray(frequency_hz, dtype=float) / SAMPLE_RATE
    return np.exp(-1j * np.outer(omega, np.arange(TAP_COUNT))) @ np.asarray(taps, dtype=float)


# ---------------------------------------------------------------- stimulus
def random_samples(generator, total=4000):
    return generator.integers(SAMPLE_LOW, SAMPLE_HIGH + 1, total)


def full_scale_samples(generator):
    """Full-scale codes: random signs, fs/4 squares, DC, and spans that drive
    I and Q of one output to either saturation limit."""
    pieces = [np.where(generator.integers(0, 2, 800) == 1, SAMPLE_HIGH, SAMPLE_LOW),
              np.tile([SAMPLE_HIGH, SAMPLE_HIGH, SAMPLE_LOW, SAMPLE_LOW], 100),
              np.tile([SAMPLE_HIGH, 0, SAMPLE_LOW, 0], 100),
              np.full(200, SAMPLE_LOW), np.full(200, SAMPLE_HIGH)]

    # span of output b holds x[4b-k], k = 0..30, oldest first
    span = np.where(COMMUTATED >= 0, SAMPLE_HIGH, SAMPLE_LOW)[::-1]

    # each copy starts one count later mod 4, so one lines up with an output
    for sign in (1, -1):
        block = np.clip(sign * span, SAMPLE_LOW, SAMPLE_HIGH)
        pieces += [block, np.zeros(66, dtype=np.int64)] * 4
    return np.concatenate(pieces).astype(np.int64)


def tie_samples():
    """Pairs of samples at k = 0 and k = 2 of one output whose I sum is an odd
    multiple of half an output LSB, both positive and negative."""
    modulus = 1 << ddc.OUTPUT_SHIFT
    half = modulus >> 1
    newest_coefficient = ddc.TAPS[0]
    older_coefficient = -ddc.TAPS[2]
    inverse = pow(older_coefficient % modulus, -1, modulus)
    pairs = {1: [], -1: []}
    for newest in range(SAMPLE_LOW, SAMPLE_HIGH + 1, 7):
        older = ((half - newest_coefficient * newest) * inverse) % modulus
        older = older - modulus if older >= half else older
        if not SAMPLE_LOW <= older <= SAMPLE_HIGH:
            continue
        total = newest_coefficient * newest + older_coefficient * older
        sign = 1 if total > 0 else -1
        if len(pairs[sign]) < 6:
            pairs[sign].append((newest, older))

    samples = np.zeros(64 * 13, dtype=np.int64)
    for event, (newest, older) in enumerate(pairs[1] + pairs[-1]):
        position = 64 * (event + 1)
        samples[position] = newest
        samples[position - 2] = older
    return samples


# ---------------------------------------------------------------- folding and formats
def test_sixteen_products_pre_subtract_i_pairs_and_pre_add_q_pairs():
    taps = ddc.TAPS
    assert len(taps) == TAP_COUNT and list(taps) == list(taps)[::-1]

    products = ddc.folded_products()
    assert len(products) == 16
    seen = set()
    for product in products:
        k = product.tap
        seen.add(k)
        if k == 15:
            assert product.kind == ddc.KIND_ALONE and product.quadrature
            assert product.coefficient == -taps[15]
        elif k % 2 == 0:
            assert product.kind == ddc.KIND_SUBTRACT and not product.quadrature
            assert product.partner == 30 - k
            assert product.coefficient == taps[k] * (-1) ** (k // 2)
        else:
            assert product.kind == ddc.KIND_ADD and product.quadrature
            assert product.partner == 30 - k
            assert product.coefficient == taps[k] * (-1) ** ((k - 1) // 2)
    assert seen == set(range(16))


def test_coefficients_fit_18_bits_and_folded_pairs_fit_13_bits():
    for coefficient in ddc.folded_coefficients():
        assert -(1 << (COEFFICIENT_WIDTH - 1)) <= coefficient < (1 << (COEFFICIENT_WIDTH - 1))
    pair_values = (SAMPLE_HIGH - SAMPLE_LOW, SAMPLE_LOW - SAMPLE_HIGH,
                   2 * SAMPLE_HIGH, 2 * SAMPLE_LOW)
    for value in pair_values:
        assert -(1 << (PAIR_WIDTH - 1)) <= value < (1 << (PAIR_WIDTH - 1))


def test_folding_as_specified_equals_model_bit_exactly(generator):
    for first_count in FIRST_COUNTS:
        samples = random_samples(generator)
        model = model_output(samples, first_count)
        own = specified_output(samples, first_count)
        for model_part, own_part in zip(model, own):
            assert np.array_equal(model_part, own_part)


# ---------------------------------------------------------------- reference match
@pytest.mark.parametrize("first_count", FIRST_COUNTS)
def test_output_within_half_lsb_of_unfolded_mixer_for_random_input(generator, first_count):
    assert worst_error(model_output, random_samples(generator), first_count) <= 0.5


@pytest.mark.parametrize("first_count", FIRST_COUNTS)
def test_output_within_half_lsb_of_unfolded_mixer_for_full_scale_input(generator, first_count):
    samples = full_scale_samples(generator)
    assert worst_error(model_output, samples, first_count) <= 0.5

    # both signs of both parts reach the largest sums the adversarial spans give
    _, reference = unfolded_reference(samples, first_count)
    scale = 1 << ddc.OUTPUT_SHIFT
    for part, coefficients in ((reference.real, COMMUTATED[0::2]), (reference.imag, COMMUTATED[1::2])):
        largest = np.where(coefficients > 0, SAMPLE_HIGH, SAMPLE_LOW) @ coefficients
        smallest = np.where(coefficients > 0, -SAMPLE_HIGH, SAMPLE_HIGH) @ coefficients
        assert part.max() == largest / scale and part.min() == smallest / scale
        assert min(part.max(), -part.min()) > OUTPUT_LIMIT


def test_output_rounds_half_up_and_saturates_symmetrically(generator):
    samples = np.concatenate([tie_samples(), full_scale_samples(generator)])
    for first_count in (0, 8):
        _, re, im = model_output(samples, first_count)
        _, reference = unfolded_reference(samples, first_count)
        ties = np.flatnonzero(reference.real % 1 == 0.5)
        assert (reference.real[ties] > 0).sum() >= 4 and (reference.real[ties] < 0).sum() >= 4

        for output, value in ((re, reference.real), (im, reference.imag)):
            expected = np.clip(np.floor(value + 0.5), -OUTPUT_LIMIT, OUTPUT_LIMIT)
            assert np.array_equal(output, expected)
            assert output.min() == -OUTPUT_LIMIT and output.max() == OUTPUT_LIMIT


# ---------------------------------------------------------------- image rejection
def test_image_rejection_at_least_67_db_for_tones_within_2_mhz_of_fs4():
    assert worst_image_rejection_db(model_output) >= IMAGE_REJECTION_DB


def test_image_rejection_from_taps_at_least_67_db_within_2_mhz():
    offset = np.linspace(-2e6, 2e6, 4001)
    wanted = np.abs(tap_response(offset))
    image = np.abs(tap_response(SAMPLE_RATE / 2 - offset))
    assert 20 * np.log10(wanted / image).min() >= IMAGE_REJECTION_DB


def test_passband_gain_close_to_16_for_full_scale_tone():
    wanted, _ = tone_levels(model_output, BIN_HZ)
    assert abs(wanted / (TONE_AMPLITUDE * NOMINAL_GAIN) - 1) < 0.01


# ---------------------------------------------------------------- dc leakage
def test_dc_leakage_at_most_0_001():
    assert worst_dc_leakage(model_output) <= DC_LEAKAGE_LIMIT


def test_dc_leakage_from_taps_at_most_0_001():
    leakage = abs(tap_response([SAMPLE_RATE / 4])[0]) / (abs(tap_response([0.0])[0]) / 2)
    assert leakage <= DC_LEAKAGE_LIMIT


# ---------------------------------------------------------------- pre-added I pairs
def test_pre_added_i_pairs_break_reference_match(generator):
    assert worst_error(specified_output, random_samples(generator), 1) <= 0.5
    assert worst_error(pre_added_output, random_samples(generator), 1) > 0.5


def test_pre_added_i_pairs_break_image_rejection():
    assert worst_image_rejection_db(pre_added_output) < IMAGE_REJECTION_DB


def test_pre_added_i_pairs_break_dc_leakage():
    assert worst_dc_leakage(pre_added_output) > DC_LEAKAGE_LIMIT
