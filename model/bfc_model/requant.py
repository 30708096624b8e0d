# ----------------------------------------------------------------------------
# requant.py  beam requantizer to 8+8 bits
# ----------------------------------------------------------------------------
import numpy as np

from .constants import QUANT_LIMIT, SHIFT_MAX


def round_shift(value, shift):
    """value / 2**shift rounded half away from zero."""
    value = np.asarray(value, dtype=np.int64)
    if not 0 <= shift <= SHIFT_MAX:
        raise ValueError("shift %d outside 0..%d" % (shift, SHIFT_MAX))
    if shift == 0:
        return value.copy()
    magnitude = (np.abs(value) + (1 << (shift - 1))) >> shift
    return np.where(value < 0, -magnitude, magnitude)


def requantize(value, shift):
    """Returns the 8-bit value and a flag where it saturated."""
    rounded = round_shift(value, shift)
    saturated = np.abs(rounded) > QUANT_LIMIT
    return np.clip(rounded, -QUANT_LIMIT, QUANT_LIMIT), saturated


def requantize_beams(beam_re, beam_im, shifts):
    """beam arrays (B, K), shifts one per beam. Returns I, Q, the per-sample
    saturation flag (I or Q) and the saturation count per beam."""
    beam_re = np.asarray(beam_re, dtype=np.int64)
    beam_im = np.asarray(beam_im, dtype=np.int64)
    quant_re = np.zeros(beam_re.shape, dtype=np.int64)
    quant_im = np.zeros(beam_im.shape, dtype=np.int64)
    saturated = np.zeros(beam_re.shape, dtype=bool)
    for beam, shift in enumerate(shifts):
        quant_re[:, beam], saturated_re = requantize(beam_re[:, beam], shift)
        quant_im[:, beam], saturated_im = requantize(beam_im[:, beam], shift)
        saturated[:, beam] = saturated_re | saturated_im
    return quant_re, quant_im, saturated, saturated.sum(axis=0)


def pack_quant(quant_re, quant_im):
    """{I8, Q8} word as sent on quant_data."""
    return ((np.asarray(quant_re) & 0xFF) << 8) | (np.asarray(quant_im) & 0xFF)
