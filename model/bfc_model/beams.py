# ----------------------------------------------------------------------------
# beams.py  three-multiplier weighted beam sums
# ----------------------------------------------------------------------------
import numpy as np

from .constants import (BEAM_COUNTS, BEAM_WIDTH, DDC_LIMIT, ELEMENTS, WEIGHT_MAX,
                        WEIGHT_MIN, signed_range, signed_width)


def weight_tile_word(weight_re, weight_im):
    """Tile word (hr, hr - hi, hr + hi) of a 16+16 weight."""
    hr = np.asarray(weight_re, dtype=np.int64)
    hi = np.asarray(weight_im, dtype=np.int64)
    if hr.min(initial=0) < WEIGHT_MIN or hr.max(initial=0) > WEIGHT_MAX or \
            hi.min(initial=0) < WEIGHT_MIN or hi.max(initial=0) > WEIGHT_MAX:
        raise ValueError("weight outside 16 bits")
    return hr, hr - hi, hr + hi


def complex_product(sample_re, sample_im, tile_word):
    """P1 = (xr - xi) hr, P2 = xi (hr - hi), P3 = xr (hr + hi)."""
    hr, difference, total = tile_word
    xr = np.asarray(sample_re, dtype=np.int64)
    xi = np.asarray(sample_im, dtype=np.int64)
    p1 = (xr - xi) * hr
    p2 = xi * difference
    p3 = xr * total
    return p1 + p2, p3 - p1


def beam_sums(sample_re, sample_im, weight_re, weight_im):
    """B[b, k] = sum over e of x[b, e] * w[k, e], weight not conjugated.

    sample arrays are (B, 32); weights are (K, 32) or (B, K, 32)."""
    xr = np.asarray(sample_re, dtype=np.int64)[:, None, :]
    xi = np.asarray(sample_im, dtype=np.int64)[:, None, :]
    tile_word = weight_tile_word(weight_re, weight_im)
    product_re, product_im = complex_product(xr, xi, tile_word)
    beam_re = product_re.sum(axis=2)
    beam_im = product_im.sum(axis=2)

    plain_re = (xr * tile_word[0] - xi * np.asarray(weight_im, dtype=np.int64)).sum(axis=2)
    plain_im = (xr * np.asarray(weight_im, dtype=np.int64) + xi * tile_word[0]).sum(axis=2)
    if not (np.array_equal(beam_re, plain_re) and np.array_equal(beam_im, plain_im)):
        raise AssertionError("three-multiplier product differs from the plain product")

    low, high = signed_range(BEAM_WIDTH)
    for value in (beam_re, beam_im):
        if value.size and (value.min() < low or value.max() > high):
            raise OverflowError("beam sum exceeds %d bits" % BEAM_WIDTH)
    return beam_re, beam_im


def beam_bound(elements=ELEMENTS):
    """Largest |re| or |im| of a beam sum over all legal operands."""
    per_element = DDC_LIMIT * -WEIGHT_MIN * 2
    return elements * per_element


def beam_width_needed(elements=ELEMENTS):
    bound = beam_bound(elements)
    return signed_width(-bound, bound)


def bank_schedule(beam_sample, swap_at, first_bank=0):
    """Active bank per beam sample; every entry of swap_at toggles the bank
    from that beam sample on."""
    bank = np.full(np.shape(beam_sample), first_bank, dtype=np.int64)
    for swap in sorted(swap_at):
        if swap % 512:
            raise ValueError("swap at b = %d is not a multiple of 512" % swap)
        bank = np.where(np.asarray(beam_sample) >= swap, 1 - bank, bank)
    return bank


def form_beams(sample_re, sample_im, weight_re, weight_im, bank):
    """weight_re, weight_im are (2, K, 32) banks for K = 8 or 9 beams; bank
    is the active bank per sample."""
    weight_re = np.asarray(weight_re, dtype=np.int64)
    weight_im = np.asarray(weight_im, dtype=np.int64)
    if weight_re.ndim != 3 or weight_re.shape[0] != 2 or weight_re.shape[1] not in BEAM_COUNTS \
            or weight_re.shape[2] != ELEMENTS or weight_im.shape != weight_re.shape:
        raise ValueError("weights must be (2, K, %d) with K in %s" % (ELEMENTS, BEAM_COUNTS))
    bank = np.asarray(bank, dtype=np.int64)
    return beam_sums(sample_re, sample_im, weight_re[bank], weight_im[bank])
