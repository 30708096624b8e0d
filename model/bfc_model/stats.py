# ----------------------------------------------------------------------------
# stats.py  requantized beam level and saturation rate
# ----------------------------------------------------------------------------
import argparse
from dataclasses import dataclass

import numpy as np

from . import beams, ddc, requant, scene
from .constants import (DECIMATION, DDC_TAPS, ELEMENTS, SHIFT_MAX, WEIGHT_MAX)

DEFAULT_LEVELS = (1, 2, 4, 8, 16, 32, 64, 128, 256, 512)
DEFAULT_SHIFTS = tuple(range(SHIFT_MAX + 1))


@dataclass
class LevelStatistics:
    level: float
    clipped: float
    ddc_rms: float
    beam_rms: float
    predicted_beam_rms: float
    quant_rms: np.ndarray
    saturation_rate: np.ndarray


def ddc_noise_gain():
    """Output rms per component for unit-rms white input, I and Q averaged."""
    taps = np.asarray(ddc.TAPS, dtype=float) / (1 << ddc.OUTPUT_SHIFT)
    return np.sqrt(0.5 * (np.sum(taps[0::2] ** 2) + np.sum(taps[1::2] ** 2)))


def beam_statistics(levels=DEFAULT_LEVELS, shifts=DEFAULT_SHIFTS, beam_samples=8192,
                    weight=WEIGHT_MAX, seed=1):
    """Uncorrelated Gaussian noise of the given rms (converter LSB) on every
    element, one beam with every weight equal to weight + 0j. Returns one
    LevelStatistics per level; quant_rms is the rms of I and Q together in
    8-bit LSB, and saturation_rate the fraction of samples with I or Q
    saturated, one entry per shift."""
    results = []
    sample_total = beam_samples * DECIMATION + DDC_TAPS
    weight_re = np.full((1, ELEMENTS), weight, dtype=np.int64)
    weight_im = np.zeros((1, ELEMENTS), dtype=np.int64)
    for number, level in enumerate(levels):
        streams = scene.render(scene.Scene(first_count=0, samples=sample_total,
                                           receiver_noise=level, seed=seed + number))
        output = ddc.downconvert_array(streams.element_samples, 0)
        keep = output.valid.all(axis=1)
        sample_re, sample_im = output.re[keep], output.im[keep]
        beam_re, beam_im = beams.beam_sums(sample_re, sample_im, weight_re, weight_im)
        quant_rms, saturation_rate = [], []
        for shift in shifts:
            quant_re, saturated_re = requant.requantize(beam_re[:, 0], shift)
            quant_im, saturated_im = requant.requantize(beam_im[:, 0], shift)
            quant_rms.append(np.sqrt(np.mean(np.concatenate([quant_re, quant_im]) ** 2.0)))
            saturation_rate.append(np.mean(saturated_re | saturated_im))
        results.append(LevelStatistics(
            level=level, clipped=float(streams.clipped.mean()),
            ddc_rms=float(np.sqrt(np.mean(np.concatenate([sample_re, sample_im]) ** 2.0))),
            beam_rms=float(np.sqrt(np.mean(np.concatenate([beam_re, beam_im]) ** 2.0))),
            predicted_beam_rms=float(level * ddc_noise_gain() * np.sqrt(ELEMENTS) * weight),
            quant_rms=np.array(quant_rms), saturation_rate=np.array(saturation_rate)))
    return results


def format_table(results, shifts=DEFAULT_SHIFTS, first_shift=None, last_shift=None):
    """Plain text table: one row per shift, rms and saturation rate per level."""
    shifts = list(shifts)
    rows = [index for index, shift in enumerate(shifts)
            if (first_shift is None or shift >= first_shift) and
            (last_shift is None or shift <= last_shift)]
    header = "shift " + "".join("%16s" % ("rms %g LSB" % result.level) for result in results)
    lines = [header]
    for index in rows:
        cells = "".join("%9.2f %6.1e" % (result.quant_rms[index], result.saturation_rate[index])
                        for result in results)
        lines.append("%5d " % shifts[index] + cells)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m bfc_model.stats")
    parser.add_argument("--levels", type=float, nargs="+", default=DEFAULT_LEVELS)
    parser.add_argument("--samples", type=int, default=8192, help="beam samples per level")
    parser.add_argument("--first-shift", type=int, default=0)
    parser.add_argument("--last-shift", type=int, default=SHIFT_MAX)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    results = beam_statistics(arguments.levels, beam_samples=arguments.samples,
                              seed=arguments.seed)
    for result in results:
        print("level %4g LSB  clipped %.2e  ddc rms %9.2f  beam rms %.4e  predicted %.4e" %
              (result.level, result.clipped, result.ddc_rms, result.beam_rms,
               result.predicted_beam_rms))
    print(format_table(results, first_shift=arguments.first_shift,
                       last_shift=arguments.last_shift))


if __name__ == "__main__":
    main()
