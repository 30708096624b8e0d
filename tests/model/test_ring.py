# ----------------------------------------------------------------------------
# test_ring.py  transient ring records, SDRAM layout and readout split
# ----------------------------------------------------------------------------
import numpy as np
import pytest

from bfc_model import constants, packets, ring, station

BEAMS = 9
RING_BLOCKS = 7281
BLOCK_RECORDS = 512
BLOCK_WORDS = 2304
BLOCK_BURSTS = 9
BURST_WORDS = 256
RING_RECORDS = 3_727_872
SDRAM_BYTES = 64 * 1024 * 1024
RECORD_BYTES = 18
EPOCHS = 8
PORT_A_ORDER = (0, 1, 2, 3, 8)
PORT_B_ORDER = (4, 5, 6, 7)


def records(generator, count=BLOCK_RECORDS):
    quant_re, quant_im = generator.integers(-127, 128, (2, count, BEAMS))
    quant_re[0, :], quant_im[0, :] = -127, 127
    quant_re[1, :], quant_im[1, :] = 127, -1
    return quant_re, quant_im


def halfword(quant_re, quant_im):
    return ((int(quant_re) & 0xFF) << 8) | (int(quant_im) & 0xFF)


# ---------------------------------------------------------------- sizes
def test_ring_sizes_follow_from_18_byte_records():
    assert constants.RECORD_BITS == 144 == 8 * RECORD_BYTES
    assert (constants.RING_BLOCKS, constants.BLOCK_RECORDS, constants.RING_RECORDS) == \
        (RING_BLOCKS, BLOCK_RECORDS, RING_RECORDS)
    assert (constants.BLOCK_WORDS, constants.BLOCK_BURSTS) == (BLOCK_WORDS, BLOCK_BURSTS)
    block_bytes = BLOCK_RECORDS * RECORD_BYTES
    assert block_bytes == 9216 == 4 * BLOCK_WORDS
    assert RING_BLOCKS == SDRAM_BYTES // block_bytes
    assert RING_BLOCKS * block_bytes <= SDRAM_BYTES < (RING_BLOCKS + 1) * block_bytes
    assert round(RING_RECORDS / 6_250_000, 3) == 0.596
    assert constants.TAG_BITS == 3 and ring.EPOCHS == EPOCHS


# ---------------------------------------------------------------- slots and epochs
def test_worked_restart_block_12207_lands_in_slot_4926_epoch_1():
    assert ring.restart_block(25_000_000) == (12_207, 4_926, 1)
    assert ring.restart_phases(25_000_000, 104_167) == (16, 104_163)
    assert (ring.block_slot(12_207), ring.block_epoch(12_207)) == (4_926, 1)


@pytest.mark.parametrize("block, slot, epoch", (
    (0, 0, 0), (7_280, 7_280, 0), (7_281, 0, 1), (7_282, 1, 1), (14_562, 0, 2),
    (8 * 7_281 - 1, 7_280, 7), (8 * 7_281, 0, 0), (8 * 7_281 + 4_926, 4_926, 0),
    (2 ** 53 - 1, (2 ** 53 - 1) % 7_281, ((2 ** 53 - 1) // 7_281) % 8)))
def test_block_slot_and_epoch_across_the_wrap(block, slot, epoch):
    assert (ring.block_slot(block), ring.block_epoch(block)) == (slot, epoch)


def test_counters_advanced_block_by_block_match_the_division():
    slot, epoch = ring.block_slot(12_207), ring.block_epoch(12_207)
    wraps = 0
    for block in range(12_208, 12_207 + 2 * RING_BLOCKS + 10):
        previous = slot
        slot, epoch = ring.advance(slot, epoch)
        wraps += slot < previous
        assert (slot, epoch) == (ring.block_slot(block), ring.block_epoch(block))
    assert wraps == 2
    assert ring.advance(7_280, 7) == (0, 0)
    assert ring.advance(4_926, 1, 8 * RING_BLOCKS) == (4_926, 1)


def test_record_address_wraps_at_3727872_records():
    assert ring.record_address(RING_RECORDS - 1) == RING_RECORDS - 1
    assert ring.record_address(RING_RECORDS) == 0
    b = 12_207 * BLOCK_RECORDS + 17
    assert ring.record_address(b) == 4_926 * BLOCK_RECORDS + 17
    assert ring.block_number(b) == 12_207


# ---------------------------------------------------------------- SDRAM words and bursts
def test_worked_slot_occupies_its_words_and_nine_bursts():
    assert ring.slot_words(4_926) == (11_349_504, 11_351_807)
    bursts = ring.burst_numbers(4_926)
    assert bursts == list(range(44_334, 44_343))
    assert [ring.burst_address(q) for q in bursts] == \
        list(range(11_349_504, 11_351_808, BURST_WORDS))


def test_last_slot_fits_16_bit_burst_numbers_and_the_sdram():
    assert ring.slot_words(RING_BLOCKS - 1) == (16_773_120, 16_775_423)
    assert ring.burst_numbers(RING_BLOCKS - 1)[-1] == 65_528 < 1 << 16
    assert ring.burst_address(65_528) + BURST_WORDS <= 1 << 24
    for bad in (-1, RING_BLOCKS):
        with pytest.raises(ValueError):
            ring.slot_words(bad)
    with pytest.raises(ValueError):
        ring.burst_address((1 << 24) // BURST_WORDS)


# ---------------------------------------------------------------- records and block words
def test_record_data_holds_beam_k_at_bits_16k_with_i_upper(generator):
    quant_re, quant_im = records(generator, 4)
    for row, data in enumerate(ring.record_data(quant_re, quant_im)):
        assert data < 1 << 144
        for k in range(BEAMS):
            assert (data >> (16 * k + 8)) & 0xFF == quant_re[row, k] & 0xFF
            assert (data >> (16 * k)) & 0xFF == quant_im[row, k] & 0xFF
        back_re, back_im = ring.record_beams(data)
        assert back_re == list(quant_re[row]) and back_im == list(quant_im[row])


def test_block_words_pack_halfword_9r_plus_k(generator):
    quant_re, quant_im = records(generator)
    words = ring.block_words(quant_re, quant_im)
    assert words.shape == (BLOCK_WORDS,) and words.max() < 1 << 32 and words.min() >= 0
    halfwords = [halfword(quant_re[r, k], quant_im[r, k])
                 for r in range(BLOCK_RECORDS) for k in range(BEAMS)]
    for w in range(BLOCK_WORDS):
        assert words[w] == (halfwords[2 * w + 1] << 16) | halfwords[2 * w]
    assert words[0] == (halfword(-127, 127) << 16) | halfword(-127, 127)
    assert words[4] == (halfword(127, -1) << 16) | halfword(-127, 127)

    bursts = ring.block_bursts(words)
    assert bursts.shape == (BLOCK_BURSTS, BURST_WORDS)
    assert bursts[3, 5] == words[3 * BURST_WORDS + 5]
    with pytest.raises(ValueError):
        ring.block_words(quant_re[:-1], quant_im[:-1])


def test_readout_split_gives_port_a_beams_0_to_3_and_8_and_port_b_beams_4_to_7(generator):
    quant_re, quant_im = records(generator)
    words = ring.block_words(quant_re, quant_im)
    for port, order, count in ((0, PORT_A_ORDER, 1280), (1, PORT_B_ORDER, 1024)):
        port_words = ring.port_words(words, port)
        assert port_words.shape == (count,)
        sequence = [halfword(quant_re[r, k], quant_im[r, k])
                    for r in range(BLOCK_RECORDS) for k in order]
        for w in range(count):
            assert port_words[w] == (sequence[2 * w + 1] << 16) | sequence[2 * w]

        body = ring.payload_body(port_words)
        assert len(body) == 2 * len(sequence) == packets.payload_bytes(packets.TYPE_TRANSIENT,
                                                                       port) - 16
        for h in (0, 1, 4, 5, 9, len(sequence) - 1):
            assert body[2 * h] == sequence[h] >> 8 and body[2 * h + 1] == sequence[h] & 0xFF
    assert packets.TRANSIENT_PORT_BEAMS == (PORT_A_ORDER, PORT_B_ORDER)


def test_transient_block_of_a_run_uses_its_records(generator):
    first_count = 4 * 512 * 30 - 200
    total = 200 + 2 * 2048 + 16
    weight_re, weight_im = generator.integers(-32768, 32768, (2, 2, BEAMS, 32))
    samples = generator.integers(-2048, 2048, (total, 32))
    valid = np.ones((total, 4), dtype=bool)
    valid[300:310, 1] = False
    config = station.RunConfig(first_count=first_count, weight_re=weight_re, weight_im=weight_im,
                               shifts=(20,) * BEAMS, station_id=0x0B1C)
    result = station.run_station(samples, valid, config)

    assert station.transient_block(result, 29, 0x0B1C) is None
    assert station.transient_block(result, 32, 0x0B1C) is None
    port_a, port_b = station.transient_block(result, 30, 0x0B1C)
    beam_a, beam_b = result.beam_packets[:2]
    assert port_a.count == port_b.count == beam_a.count == 30 * 2048
    assert port_a.mask == beam_a.mask == 0b0010 and port_b.bank == beam_b.bank
    assert np.array_equal(port_a.quant_re[:, :4], beam_a.quant_re)
    assert np.array_equal(port_a.quant_im[:, 4], beam_b.quant_im[:, 4])
    assert np.array_equal(port_b.quant_re, beam_b.quant_re[:, :4])

    rows = slice(30 * 512 - int(result.beam_sample[0]), 31 * 512 - int(result.beam_sample[0]))
    words = ring.block_words(result.quant_re[rows], result.quant_im[rows])
    for port, packet in enumerate((port_a, port_b)):
        assert ring.transient_payload(ring.port_words(words, port), port, 30, 0b0010, 0,
                                      0x0B1C) == packets.build_beam_payload(packet)
