# ----------------------------------------------------------------------------
# ddc.py  fs/4 downconverter, folded and floating-point
# ----------------------------------------------------------------------------
from dataclasses import dataclass

import numpy as np

from .constants import (CONVERTERS, DDC_COEFF_WIDTH, DDC_LIMIT, DDC_TAPS,
                        DECIMATION, LANES, PAIR_WIDTH, SAMPLE_MAX, SAMPLE_MIN,
                        SAMPLE_RATE, signed_range, signed_width)

# ---------------------------------------------------------------- filter design
PASS_EDGE = 2.0e6
ALIAS_BAND = (4.25e6, 8.25e6)
IMAGE_BAND = (10.5e6, 12.5e6)
BAND_WEIGHTS = (1.0, 10.0, 300.0)
GRID_POINTS = 512
OUTPUT_SHIFT = 14
GAIN_LIMIT = 1 << 19

HALF = (DDC_TAPS - 1) // 2


def cosine_basis(frequency):
    omega = 2 * np.pi * np.asarray(frequency, dtype=float) / SAMPLE_RATE
    return np.cos(np.outer(omega, np.arange(HALF + 1)))


def amplitude_to_taps(amplitude):
    taps = np.zeros(DDC_TAPS)
    taps[HALF] = amplitude[0]
    taps[HALF - np.arange(1, HALF + 1)] = amplitude[1:] / 2
    taps[HALF + np.arange(1, HALF + 1)] = amplitude[1:] / 2
    return taps


def design_taps():
    """Weighted least squares with an exact null at fs/4 (the DC image)."""
    bands = [((0.0, PASS_EDGE), 1.0), (ALIAS_BAND, 0.0), (IMAGE_BAND, 0.0)]
    rows, targets = [], []
    for ((low, high), target), weight in zip(bands, BAND_WEIGHTS):
        frequency = np.linspace(low, high, GRID_POINTS)
        rows.append(weight * cosine_basis(frequency))
        targets.append(np.full(GRID_POINTS, weight * target))
    system = np.vstack(rows)
    target = np.concatenate(targets)

    null_row = cosine_basis([SAMPLE_RATE / 4])[0]
    size = HALF + 1
    kkt = np.zeros((size + 1, size + 1))
    kkt[:size, :size] = system.T @ system
    kkt[:size, size] = null_row
    kkt[size, :size] = null_row
    right = np.concatenate([system.T @ target, [0.0]])
    amplitude = np.linalg.solve(kkt, right)[:size]

    taps = amplitude_to_taps(amplitude)
    return taps / taps.sum()


def response(taps, frequency):
    omega = 2 * np.pi * np.asarray(frequency, dtype=float) / SAMPLE_RATE
    return np.exp(-1j * np.outer(omega, np.arange(len(taps)))) @ np.asarray(taps, dtype=float)


def dense_grid(points=65537):
    return np.linspace(0.0, SAMPLE_RATE / 2, points)


def fs4_residue(taps):
    odd = [taps[k] * (-1) ** ((k - 1) // 2) for k in range(1, DDC_TAPS, 2)]
    return int(sum(odd))


def quantize_taps(taps):
    """Scale so that the largest response is within GAIN_LIMIT, round, then
    move the centre tap until the fs/4 null is exact in integers."""
    peak = np.abs(response(taps, dense_grid())).max()
    scale = GAIN_LIMIT / peak
    quantized = [int(round(value)) for value in np.asarray(taps) * scale]
    quantized[HALF] += fs4_residue(quantized) * (-1) ** ((HALF - 1) // 2 + 1)
    return tuple(quantized)


# Frozen result of quantize_taps(design_taps()). gen_ddc_coefficients.py
# refuses to write the package if the design no longer reproduces it.
TAPS = (
       -270,    -626,     -17,    1709,    4026,    5604,    3282,   -3743,
     -12866,  -19310,  -14831,    5542,   39539,   79620,  111711,  123560,
     111711,   79620,   39539,    5542,  -14831,  -19310,  -12866,   -3743,
       3282,    5604,    4026,    1709,     -17,    -626,    -270,
)

# ---------------------------------------------------------------- folded form
PRODUCT_TAPS = tuple(range(HALF, -1, -1))
KIND_SUBTRACT = 0
KIND_ADD = 1
KIND_ALONE = 2


@dataclass(frozen=True)
class FoldedProduct:
    tap: int
    partner: int
    kind: int
    quadrature: bool
    coefficient: int


def commutation_sign(k):
    return (-1) ** (k // 2)


def folded_products(taps=TAPS):
    products = []
    for k in PRODUCT_TAPS:
        if k == HALF:
            kind = KIND_ALONE
        elif k % 2 == 0:
            kind = KIND_SUBTRACT
        else:
            kind = KIND_ADD
        products.append(FoldedProduct(tap=k, partner=DDC_TAPS - 1 - k, kind=kind,
                                      quadrature=bool(k % 2),
                                      coefficient=taps[k] * commutation_sign(k)))
    return products


def folded_coefficients(taps=TAPS):
    return [product.coefficient for product in folded_products(taps)]


def operand_range(kind):
    if kind == KIND_SUBTRACT:
        return SAMPLE_MIN - SAMPLE_MAX, SAMPLE_MAX - SAMPLE_MIN
    if kind == KIND_ADD:
        return 2 * SAMPLE_MIN, 2 * SAMPLE_MAX
    return SAMPLE_MIN, SAMPLE_MAX


def accumulator_range(taps=TAPS):
    """Exact extremes of the I and Q accumulators over all 12-bit inputs."""
    limits = {False: [0, 0], True: [0, 0]}
    for product in folded_products(taps):
        low, high = operand_range(product.kind)
        candidates = (product.coefficient * low, product.coefficient * high)
        limits[product.quadrature][0] += min(candidates)
        limits[product.quadrature][1] += max(candidates)
    low = min(limits[False][0], limits[True][0])
    high = max(limits[False][1], limits[True][1])
    return low, high


def accumulator_width(taps=TAPS):
    return signed_width(*accumulator_range(taps))


def check_taps(taps=TAPS):
    low, high = signed_range(DDC_COEFF_WIDTH)
    pair_low, pair_high = signed_range(PAIR_WIDTH)
    if len(taps) != DDC_TAPS or list(taps) != list(taps)[::-1]:
        raise ValueError("taps must be 31 long and symmetric")
    for coefficient in folded_coefficients(taps):
        if not low < coefficient <= high:
            raise ValueError("folded coefficient %d exceeds %d bits"
                             % (coefficient, DDC_COEFF_WIDTH))
    for kind in (KIND_SUBTRACT, KIND_ADD, KIND_ALONE):
        operand_low, operand_high = operand_range(kind)
        if operand_low < pair_low or operand_high > pair_high:
            raise ValueError("folded operand exceeds %d bits" % PAIR_WIDTH)


# ---------------------------------------------------------------- bit-exact path
def round_and_saturate(accumulator, shift=OUTPUT_SHIFT):
    value = (np.asarray(accumulator, dtype=np.int64) + (1 << (shift - 1))) >> shift
    return np.clip(value, -DDC_LIMIT, DDC_LIMIT)


@dataclass
class DdcOutput:
    beam_sample: np.ndarray
    re: np.ndarray
    im: np.ndarray
    valid: np.ndarray
    accumulator_re: np.ndarray
    accumulator_im: np.ndarray

    @property
    def count(self):
        return self.beam_sample * DECIMATION


def output_samples(first_count, sample_total):
    last_count = first_count + sample_total - 1
    first_output = -(-first_count // DECIMATION)
    last_output = last_count // DECIMATION
    return np.arange(first_output, last_output + 1, dtype=np.int64)


def downconvert(samples, first_count, sample_valid=None, taps=TAPS, shift=OUTPUT_SHIFT):
    """Folded bit-exact downconverter.

    samples is (N,) or (N, E), sample n carrying count c = first_count + n.
    One output per b with first_count <= 4b <= last count. An output whose
    31-sample span reaches before first_count or holds an invalid sample is
    zero and flagged invalid."""
    samples = np.asarray(samples, dtype=np.int64)
    if samples.ndim == 1:
        samples = samples[:, None]
        squeeze = True
    else:
        squeeze = False
    if samples.min(initial=0) < SAMPLE_MIN or samples.max(initial=0) > SAMPLE_MAX:
        raise ValueError("converter sample outside 12 bits")
    if sample_valid is None:
        sample_valid = np.ones(samples.shape, dtype=bool)
    sample_valid = np.broadcast_to(np.asarray(sample_valid, dtype=bool).reshape(
        samples.shape[0], -1), samples.shape)

    beam_sample = output_samples(first_count, samples.shape[0])
    newest = beam_sample * DECIMATION - first_count

    def sample_at(k):
        index = newest - k
        inside = index >= 0
        value = samples[np.maximum(index, 0)]
        return np.where(inside[:, None], value, 0)

    valid = np.ones((beam_sample.size, samples.shape[1]), dtype=bool)
    for k in range(DDC_TAPS):
        index = newest - k
        inside = index >= 0
        valid &= inside[:, None] & sample_valid[np.maximum(index, 0)]

    accumulator = {False: np.zeros(valid.shape, dtype=np.int64),
                   True: np.zeros(valid.shape, dtype=np.int64)}
    for product in folded_products(taps):
        if product.kind == KIND_SUBTRACT:
            operand = sample_at(product.tap) - sample_at(product.partner)
        elif product.kind == KIND_ADD:
            operand = sample_at(product.tap) + sample_at(product.partner)
        else:
            operand = sample_at(product.tap)
        accumulator[product.quadrature] += product.coefficient * operand

    re = np.where(valid, round_and_saturate(accumulator[False], shift), 0)
    im = np.where(valid, round_and_saturate(accumulator[True], shift), 0)
    output = DdcOutput(beam_sample, re, im, valid, accumulator[False], accumulator[True])
    if squeeze:
        for name in ("re", "im", "valid", "accumulator_re", "accumulator_im"):
            setattr(output, name, getattr(output, name)[:, 0])
    return output


def downconvert_array(element_samples, first_count, converter_valid=None):
    """32 elements, converter_valid (N, 4). ddc.valid is per converter."""
    element_samples = np.asarray(element_samples)
    total = element_samples.shape[0]
    if converter_valid is None:
        converter_valid = np.ones((total, CONVERTERS), dtype=bool)
    element_valid = np.repeat(np.asarray(converter_valid, dtype=bool), LANES, axis=1)
    output = downconvert(element_samples, first_count, element_valid)
    converter_span = output.valid.reshape(-1, CONVERTERS, LANES).all(axis=2)
    keep = np.repeat(converter_span, LANES, axis=1)
    output.re = np.where(keep, output.re, 0)
    output.im = np.where(keep, output.im, 0)
    output.valid = converter_span
    return output


# ---------------------------------------------------------------- reference path
def downconvert_float(samples, first_count, taps=None):
    """Unfolded mixer, real 31-tap filter and decimation by 4, in floating point.
    taps default to the quantized taps scaled by 2**-OUTPUT_SHIFT."""
    if taps is None:
        taps = np.asarray(TAPS, dtype=float) / (1 << OUTPUT_SHIFT)
    samples = np.asarray(samples, dtype=float)
    if samples.ndim == 1:
        samples = samples[:, None]
    count = first_count + np.arange(samples.shape[0])
    mixer = np.exp(-1j * np.pi * (count % 4) / 2)
    mixed = samples * mixer[:, None]
    filtered = np.zeros(mixed.shape, dtype=complex)
    for k, tap in enumerate(taps):
        filtered[k:] += tap * mixed[:mixed.shape[0] - k]
    beam_sample = output_samples(first_count, samples.shape[0])
    index = beam_sample * DECIMATION - first_count
    complete = index >= DDC_TAPS - 1
    return beam_sample[complete], filtered[index[complete]]


# ---------------------------------------------------------------- figures
def passband_gain(taps=TAPS):
    return float(np.sum(taps)) / (1 << OUTPUT_SHIFT) / 2


def image_rejection_db(delta, taps=TAPS):
    """Wanted over image for a real tone at fs/4 + delta (Hz)."""
    delta = np.atleast_1d(np.asarray(delta, dtype=float))
    wanted = np.abs(response(taps, delta))
    image = np.abs(response(taps, SAMPLE_RATE / 2 - delta))
    with np.errstate(divide="ignore"):
        return 20 * np.log10(wanted / image)


def dc_leakage(taps=TAPS):
    return abs(response(taps, [SAMPLE_RATE / 4])[0]) / abs(response(taps, [0.0])[0])


def full_scale_tone_peak(taps=TAPS, amplitude=SAMPLE_MAX):
    """Largest I or Q magnitude a real tone of this amplitude can give at any
    frequency, including the rounding half LSB."""
    frequency = dense_grid()
    both = np.abs(response(taps, frequency - SAMPLE_RATE / 4)) + \
        np.abs(response(taps, frequency + SAMPLE_RATE / 4))
    return amplitude / 2 * both.max() / (1 << OUTPUT_SHIFT) + 0.5


def measure_tone(delta, amplitude=SAMPLE_MAX, outputs=4096, first_count=0):
    """Bit-exact run of a real tone at fs/4 + delta, rounded to 12 bits, with
    delta moved to the nearest output bin. Returns (delta used, wanted
    amplitude, image amplitude) of the complex output."""
    output_rate = SAMPLE_RATE / DECIMATION
    bin_index = int(round(delta / (output_rate / outputs)))
    delta = bin_index * output_rate / outputs
    total = (outputs + 8) * DECIMATION
    count = first_count + np.arange(total)
    tone = np.rint(amplitude * np.cos(2 * np.pi * (SAMPLE_RATE / 4 + delta) / SAMPLE_RATE * count
                                      + 0.3)).astype(np.int64)
    output = downconvert(tone, first_count)
    complex_output = (output.re + 1j * output.im)[output.valid][-outputs:]
    spectrum = np.fft.fft(complex_output) / outputs
    return delta, abs(spectrum[bin_index % outputs]), abs(spectrum[-bin_index % outputs])


def measure_dc_leakage(level=SAMPLE_MAX):
    output = downconvert(np.full(4 * DDC_TAPS, level, dtype=np.int64), 0)
    leak = np.abs(output.re[output.valid] + 1j * output.im[output.valid]).max()
    return leak / (level * passband_gain())


def main():
    frequency = np.linspace(-2e6, 2e6, 4001)
    rejection = image_rejection_db(frequency)
    grid = dense_grid()
    magnitude = np.abs(response(TAPS, grid))
    passband = grid <= PASS_EDGE
    alias = (grid >= ALIAS_BAND[0]) & (grid <= ALIAS_BAND[1])
    low, high = accumulator_range()
    print("taps                      %s" % (TAPS,))
    print("folded coefficients       %s" % folded_coefficients())
    print("output shift              %d" % OUTPUT_SHIFT)
    print("accumulator range         %d .. %d (%d bits)" % (low, high, accumulator_width()))
    print("gain at fs/4              %.4f (2047 -> %.1f)" % (passband_gain(), 2047 * passband_gain()))
    print("largest tone output       %.2f" % full_scale_tone_peak())
    print("passband 0..2 MHz         %.3f .. %.3f dB" %
          (20 * np.log10(magnitude[passband].min() / magnitude[0]),
           20 * np.log10(magnitude[passband].max() / magnitude[0])))
    print("alias band 4.25..8.25 MHz %.1f dB" % (20 * np.log10(magnitude[alias].max() / magnitude[0])))
    print("image rejection, taps     %.1f dB minimum over |delta| <= 2 MHz (at %.3f MHz)" %
          (rejection.min(), frequency[rejection.argmin()] / 1e6))
    print("dc leakage, taps          %.3g" % dc_leakage())
    print("dc leakage, bit-exact     %.3g" % measure_dc_leakage())
    worst = None
    for delta in np.linspace(-2e6, 2e6, 16):
        used, wanted, image = measure_tone(delta)
        figure = 20 * np.log10(wanted / max(image, 1e-12))
        print("tone fs/4%+9.4f MHz      output %8.1f  image %.3f  rejection %.1f dB" %
              (used / 1e6, wanted, image, figure))
        worst = figure if worst is None else min(worst, figure)
    print("image rejection, bit-exact %.1f dB minimum" % worst)


if __name__ == "__main__":
    main()
