# ----------------------------------------------------------------------------
# stats.py  requantized beam level and saturation rate
# ----------------------------------------------------------------------------
import argparse
from dataclasses import dataclass

import numpy as np

from . import beams, ddc, requant, run, scene
from .constants import (BEAMS, DECIMATION, DDC_TAPS, SHIFT_MAX, WEIGHT_MAX)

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


def steering_bank(weight=WEIGHT_MAX, beam_count=BEAMS):
    """Weights of the reference beam directions, amplitude weight."""
    return scene.steering_weights(run.BEAM_DIRECTIONS[:beam_count], amplitude=weight)


def beam_statistics(levels=DEFAULT_LEVELS, shifts=DEFAULT_SHIFTS, beam_samples=8192,
                    weight=WEIGHT_MAX, seed=1, beam_count=BEAMS):
    """Uncorrelated Gaussian noise of the given rms (converter LSB) on every
    element, and beam_count beams steered to the reference directions with
    weights of amplitude weight. Returns one LevelStatistics per level;
    quant_rms is the rms of I and Q of all beams together in 8-bit LSB, and
    saturation_rate the fraction of beam samples with I or Q saturated, one
    entry per shift."""
    results = []
    sample_total = beam_samples * DECIMATION + DDC_TAPS
    weight_re, weight_im = steering_bank(weight, beam_count)
    weight_power = np.mean(np.sum(weight_re ** 2.0 + weight_im ** 2.0, axis=1))
    for number, level in enumerate(levels):
        streams = scene.render(scene.Scene(first_count=0, samples=sample_total,
                                           receiver_noise=level, seed=seed + number))
        output = ddc.downconvert_array(streams.element_samples, 0)
        keep = output.valid.all(axis=1)
        sample_re, sample_im = output.re[keep], output.im[keep]
        beam_re, beam_im = beams.beam_sums(sample_re, sample_im, weight_re, weight_im)
        quant_rms, saturation_rate = [], []
        for shift in shifts:
            quant_re, quant_im, saturated, _ = requant.requantize_beams(
                beam_re, beam_im, (shift,) * beam_count)
            quant_rms.append(np.sqrt(np.mean(np.concatenate([quant_re, quant_im]) ** 2.0)))
            saturation_rate.append(np.mean(saturated))
        results.append(LevelStatistics(
            level=level, clipped=float(streams.clipped.mean()),
            ddc_rms=float(np.sqrt(np.mean(np.concatenate([sample_re, sample_im]) ** 2.0))),
            beam_rms=float(np.sqrt(np.mean(np.concatenate([beam_re, beam_im]) ** 2.0))),
            predicted_beam_rms=float(level * ddc_noise_gain() * np.sqrt(weight_power)),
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


# ---------------------------------------------------------------- reference scene
@dataclass
class SceneStatistics:
    scene: str
    beam_samples: int
    beam_rms: np.ndarray
    peak: np.ndarray
    quant_rms: np.ndarray
    saturation_rate: np.ndarray
    saturations: np.ndarray


def scene_statistics(name="dropout", shifts=DEFAULT_SHIFTS, packets=4, weight=WEIGHT_MAX,
                     seed=7):
    """Per beam figures of a reference scene (run.reference_run, bank 0 for
    the whole run): rms of the 38-bit beam sums, their largest magnitude,
    and per shift the rms of the requantized beam, the fraction of beam
    samples that saturate and their count. Arrays of quant_rms and the
    saturation figures are (shifts, beams)."""
    _, _, result = run.reference_run(name, packets=packets, weight=weight, swap_after=0,
                                     seed=seed)
    beam_re, beam_im = result.beam_re, result.beam_im
    both = np.concatenate([beam_re, beam_im]).astype(float)
    quant_rms, saturation_rate, saturations = [], [], []
    for shift in shifts:
        quant_re, quant_im, saturated, counts = requant.requantize_beams(
            beam_re, beam_im, (shift,) * beam_re.shape[1])
        quant_rms.append(np.sqrt(np.mean(np.concatenate([quant_re, quant_im]) ** 2.0, axis=0)))
        saturation_rate.append(saturated.mean(axis=0))
        saturations.append(counts)
    return SceneStatistics(scene=name, beam_samples=beam_re.shape[0],
                           beam_rms=np.sqrt(np.mean(both ** 2, axis=0)),
                           peak=np.abs(np.concatenate([beam_re, beam_im])).max(axis=0),
                           quant_rms=np.array(quant_rms),
                           saturation_rate=np.array(saturation_rate),
                           saturations=np.array(saturations))


def format_scene_table(result, shifts=DEFAULT_SHIFTS, first_shift=None, last_shift=None):
    """Plain text table: beam rms and peak, then per shift the requantized
    rms and saturation rate of every beam."""
    shifts = list(shifts)
    beams = range(result.beam_rms.size)
    lines = ["scene %s, %d beam samples" % (result.scene, result.beam_samples),
             "beam  " + "".join("%16d" % k for k in beams),
             "rms   " + "".join("%16.4e" % value for value in result.beam_rms),
             "peak  " + "".join("%16.4e" % value for value in result.peak)]
    for index, shift in enumerate(shifts):
        if (first_shift is not None and shift < first_shift) or \
                (last_shift is not None and shift > last_shift):
            continue
        lines.append("%5d " % shift + "".join(
            "%9.2f %6.1e" % (result.quant_rms[index, k], result.saturation_rate[index, k])
            for k in beams))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m bfc_model.stats")
    parser.add_argument("--scene", choices=run.SCENES,
                        help="per beam figures of a reference scene instead of noise levels")
    parser.add_argument("--packets", type=int, default=4, help="beam packets of the scene")
    parser.add_argument("--levels", type=float, nargs="+", default=DEFAULT_LEVELS)
    parser.add_argument("--samples", type=int, default=8192, help="beam samples per level")
    parser.add_argument("--first-shift", type=int, default=0)
    parser.add_argument("--last-shift", type=int, default=SHIFT_MAX)
    parser.add_argument("--seed", type=int)
    arguments = parser.parse_args()

    if arguments.scene:
        seed = 7 if arguments.seed is None else arguments.seed
        result = scene_statistics(arguments.scene, packets=arguments.packets, seed=seed)
        print(format_scene_table(result, first_shift=arguments.first_shift,
                                 last_shift=arguments.last_shift))
        return

    seed = 1 if arguments.seed is None else arguments.seed
    results = beam_statistics(arguments.levels, beam_samples=arguments.samples, seed=seed)
    for result in results:
        print("level %4g LSB  clipped %.2e  ddc rms %9.2f  beam rms %.4e  predicted %.4e" %
              (result.level, result.clipped, result.ddc_rms, result.beam_rms,
               result.predicted_beam_rms))
    print(format_table(results, first_shift=arguments.first_shift,
                       last_shift=arguments.last_shift))


if __name__ == "__main__":
    main()
