# ----------------------------------------------------------------------------
# test_stats.py  beam quantization statistics at nine beams
# ----------------------------------------------------------------------------
import numpy as np
import pytest

from bfc_model import requant, run, stats

BEAMS = 9
SHIFTS = tuple(range(18, 29))


@pytest.mark.parametrize("beam_count", (8, 9))
def test_noise_beam_rms_follows_the_filter_gain_and_weights(beam_count):
    results = stats.beam_statistics(levels=(4, 64), shifts=SHIFTS, beam_samples=2048,
                                    beam_count=beam_count)
    for result in results:
        assert result.beam_rms == pytest.approx(result.predicted_beam_rms, rel=0.03)
        assert np.all(np.diff(result.saturation_rate) <= 0)
        # each shift step halves the level while it is well above one LSB
        clear = (result.saturation_rate[:-1] == 0) & (result.quant_rms[1:] >= 4)
        steps = result.quant_rms[:-1][clear] / result.quant_rms[1:][clear]
        assert steps.size >= 1 and np.all((steps > 1.9) & (steps < 2.1))
    assert results[1].saturation_rate[0] > 0.5


def test_standard_scene_figures_per_beam_match_the_station_run():
    result = stats.scene_statistics("dropout", shifts=SHIFTS)
    assert result.beam_rms.shape == (BEAMS,) and result.quant_rms.shape == (len(SHIFTS), BEAMS)

    _, config, station_result = run.reference_run("dropout", swap_after=0)
    assert config.shifts == (23,) * BEAMS
    at_23 = SHIFTS.index(23)
    assert np.array_equal(result.saturations[at_23], station_result.saturations)
    quant_re, quant_im, saturated, _ = requant.requantize_beams(
        station_result.beam_re, station_result.beam_im, config.shifts)
    assert np.allclose(result.quant_rms[at_23],
                       np.sqrt(np.mean(np.concatenate([quant_re, quant_im]) ** 2.0, axis=0)))
    assert np.allclose(result.saturation_rate[at_23], saturated.mean(axis=0))

    # beams 0 and 6 look the same way, at the strong tone
    assert np.array_equal(result.quant_rms[:, 0], result.quant_rms[:, 6])
    assert result.beam_rms[0] == result.beam_rms.max()
    assert np.all(np.diff(result.saturation_rate, axis=0) <= 0)
    text = stats.format_scene_table(result, shifts=SHIFTS, first_shift=20, last_shift=24)
    assert len(text.splitlines()) == 4 + 5
