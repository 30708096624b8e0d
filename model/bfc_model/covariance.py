# ----------------------------------------------------------------------------
# covariance.py  snapshot covariance integration and dumps
# ----------------------------------------------------------------------------
from dataclasses import dataclass

import numpy as np

from .constants import (ACCUMULATOR_WIDTH, BEAMS, CONVERTER_PAIRS, CONVERTERS,
                        DDC_LIMIT, DECIMATION, ELEMENTS, FRAME_PERIODS,
                        INT_LENGTH_MAX, frame_periods, int_length_max,
                        signed_range, signed_width)

BASELINE_PAIRS = tuple((i, j) for i in range(ELEMENTS) for j in range(i, ELEMENTS))
BASELINE_ROWS = np.array([pair[0] for pair in BASELINE_PAIRS])
BASELINE_COLUMNS = np.array([pair[1] for pair in BASELINE_PAIRS])


def baseline_index(i, j):
    if not 0 <= i <= j < ELEMENTS:
        raise ValueError("baseline needs 0 <= i <= j < %d" % ELEMENTS)
    return i * ELEMENTS - i * (i - 1) // 2 + (j - i)


def baseline_pair(index):
    return BASELINE_PAIRS[index]


def covariance_bound(int_length=INT_LENGTH_MAX):
    """Largest |re| or |im| of an accumulator after int_length snapshots."""
    return int_length * 2 * DDC_LIMIT * DDC_LIMIT


def covariance_width_needed(int_length=INT_LENGTH_MAX):
    bound = covariance_bound(int_length)
    return signed_width(-bound, bound)


def snapshot_covariance(sample_re, sample_im):
    """Sum over snapshots of x_i conj(x_j) as (re, im) of shape (528,), using
    the engine's three-multiplier form with conj(x_j) in the weight role, and
    checked against the plain product."""
    xr = np.asarray(sample_re, dtype=np.int64)
    xi = np.asarray(sample_im, dtype=np.int64)
    p1 = (xr - xi).T @ xr
    p2 = xi.T @ (xr + xi)
    p3 = xr.T @ (xr - xi)
    matrix_re = p1 + p2
    matrix_im = p3 - p1
    plain_re = xr.T @ xr + xi.T @ xi
    plain_im = xi.T @ xr - xr.T @ xi
    if not (np.array_equal(matrix_re, plain_re) and np.array_equal(matrix_im, plain_im)):
        raise AssertionError("three-multiplier covariance differs from the plain product")
    return matrix_re[BASELINE_ROWS, BASELINE_COLUMNS], matrix_im[BASELINE_ROWS, BASELINE_COLUMNS]


def check_accumulator(*values):
    low, high = signed_range(ACCUMULATOR_WIDTH)
    for value in values:
        value = np.asarray(value)
        if value.size and (value.min() < low or value.max() > high):
            raise OverflowError("covariance accumulator exceeds %d bits" % ACCUMULATOR_WIDTH)


@dataclass
class Dump:
    integration: int
    first_frame: int
    last_frame: int
    first_count: int
    frames: int
    int_length: int
    pair_valid: tuple
    partial: bool
    converter_mask: int
    re: np.ndarray
    im: np.ndarray
    frame_periods: int = FRAME_PERIODS

    @property
    def last_beam_sample(self):
        return self.last_frame * self.frame_periods


def frame_of(beam_sample, beams=BEAMS):
    return np.asarray(beam_sample) // frame_periods(beams)


def dump_count(integration, int_length, beams=BEAMS):
    """Count label c of a full integration, 24 m INT_LENGTH with nine beams."""
    return integration * int_length * frame_periods(beams) * DECIMATION


def integrate(beam_sample, sample_re, sample_im, converter_valid, int_length, beams=BEAMS):
    """Integrate the snapshots b = 6f (b = 5f with eight beams) of one run
    that starts at a restart.

    Arrays are the downconverter outputs of the run (elements of zeroed
    converters already zero) and ddc_valid per converter. Integrations are
    aligned to f mod int_length == 0, and the first one of the run is flagged
    partial. Returns the dumps of every integration that ended within the run
    and the number of snapshots of the unfinished one."""
    periods = frame_periods(beams)
    if not 1 <= int_length <= int_length_max(beams):
        raise ValueError("INT_LENGTH %d outside 1..%d" % (int_length, int_length_max(beams)))
    beam_sample = np.asarray(beam_sample, dtype=np.int64)
    snapshot = beam_sample % periods == 0
    frames = beam_sample[snapshot] // periods
    xr = np.asarray(sample_re, dtype=np.int64)[snapshot]
    xi = np.asarray(sample_im, dtype=np.int64)[snapshot]
    valid = np.asarray(converter_valid, dtype=bool)[snapshot]
    if frames.size == 0:
        return [], 0

    integration = frames // int_length
    dumps = []
    unfinished = 0
    for number in np.unique(integration):
        member = integration == number
        group_frames = frames[member]
        last_frame = int(number) * int_length + int_length - 1
        if group_frames[-1] != last_frame:
            unfinished = int(member.sum())
            continue
        re, im = snapshot_covariance(xr[member], xi[member])
        check_accumulator(re, im)
        group_valid = valid[member]
        pair_valid = tuple(int((group_valid[:, p] & group_valid[:, q]).sum())
                           for p, q in CONVERTER_PAIRS)
        mask = 0
        for converter in range(CONVERTERS):
            if not group_valid[:, converter].all():
                mask |= 1 << converter
        first_frame = int(group_frames[0])
        dumps.append(Dump(integration=int(number), first_frame=first_frame,
                          last_frame=last_frame,
                          first_count=first_frame * periods * DECIMATION,
                          frames=int(member.sum()), int_length=int_length,
                          pair_valid=pair_valid, partial=bool(number == integration[0]),
                          converter_mask=mask, re=re, im=im, frame_periods=periods))
    return dumps, unfinished
