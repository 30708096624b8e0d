# ----------------------------------------------------------------------------
# ring.py  transient ring records, SDRAM layout and readout words
# ----------------------------------------------------------------------------
import numpy as np

from . import packets
from .constants import (BEAMS, BLOCK_BURSTS, BLOCK_RECORDS, BLOCK_WORDS, BURST_WORDS,
                        DECIMATION, FRAME_SLOTS, PACKET_SAMPLES, RING_BLOCKS, RING_RECORDS,
                        SDRAM_WORDS, TAG_BITS)

HALFWORDS_PER_WORD = 2
BLOCK_HALFWORDS = BLOCK_RECORDS * BEAMS
EPOCHS = 1 << TAG_BITS
COUNTS_PER_BLOCK = PACKET_SAMPLES * DECIMATION


# ---------------------------------------------------------------- records
def record_halfwords(quant_re, quant_im):
    """{I, Q} halfword of every beam of every record, I in the upper byte."""
    quant_re = np.asarray(quant_re, dtype=np.int64)
    quant_im = np.asarray(quant_im, dtype=np.int64)
    if quant_re.ndim != 2 or quant_re.shape[1] != BEAMS or quant_im.shape != quant_re.shape:
        raise ValueError("records need (N, %d) requantized beams" % BEAMS)
    return ((quant_re & 0xFF) << 8) | (quant_im & 0xFF)


def record_data(quant_re, quant_im):
    """144-bit record_data of every record, beam k at bits 16k + 15 to 16k."""
    halfwords = record_halfwords(quant_re, quant_im)
    return [sum(int(value) << (16 * k) for k, value in enumerate(row)) for row in halfwords]


def record_beams(data):
    """Requantized I and Q of the beams of one 144-bit record."""
    halfwords = [(data >> (16 * k)) & 0xFFFF for k in range(BEAMS)]
    quant_re = [(value >> 8) - 256 if value & 0x8000 else value >> 8 for value in halfwords]
    quant_im = [(value & 0xFF) - 256 if value & 0x80 else value & 0xFF for value in halfwords]
    return quant_re, quant_im


# ---------------------------------------------------------------- ring addressing
def record_address(beam_sample):
    return beam_sample % RING_RECORDS


def block_number(beam_sample):
    return beam_sample // BLOCK_RECORDS


def block_slot(block):
    return block % RING_BLOCKS


def block_epoch(block):
    """Epoch tag of a block, the ring pass modulo 8."""
    return (block // RING_BLOCKS) % EPOCHS


def advance(slot, epoch, blocks=1):
    """Slot and epoch counters after a number of blocks, as the unit keeps them."""
    passes, slot = divmod(slot + blocks, RING_BLOCKS)
    return slot, (epoch + passes) % EPOCHS


def restart_block(count):
    """Block m0 of a restart at count c0, and its ring slot and epoch."""
    block = count // COUNTS_PER_BLOCK
    return block, block_slot(block), block_epoch(block)


def restart_phases(count, int_length):
    """Slot in the frame and frame in the integration of a restart at c0."""
    frame, slot = divmod(count, FRAME_SLOTS)
    return slot, frame % int_length


# ---------------------------------------------------------------- SDRAM layout
def slot_words(slot):
    """First and last SDRAM word of a block slot."""
    if not 0 <= slot < RING_BLOCKS:
        raise ValueError("slot %d outside the ring" % slot)
    first = BLOCK_WORDS * slot
    return first, first + BLOCK_WORDS - 1


def burst_numbers(slot):
    """request_burst values of a block slot, in the order they are moved."""
    slot_words(slot)
    return [BLOCK_BURSTS * slot + i for i in range(BLOCK_BURSTS)]


def burst_address(burst):
    address = BURST_WORDS * burst
    if not 0 <= address <= SDRAM_WORDS - BURST_WORDS:
        raise ValueError("burst %d outside the SDRAM" % burst)
    return address


# ---------------------------------------------------------------- block words
def block_words(quant_re, quant_im):
    """2,304 SDRAM words of one block of 512 records. Halfword 9r + k is
    beam k of record r, and word w is {halfword 2w + 1, halfword 2w}."""
    halfwords = record_halfwords(quant_re, quant_im)
    if halfwords.shape[0] != BLOCK_RECORDS:
        raise ValueError("a block holds %d records" % BLOCK_RECORDS)
    return pack_halfwords(halfwords.reshape(-1))


def block_bursts(words):
    """The block's words as its nine bursts of 256 words."""
    return np.asarray(words, dtype=np.int64).reshape(BLOCK_BURSTS, BURST_WORDS)


def pack_halfwords(halfwords):
    halfwords = np.asarray(halfwords, dtype=np.int64).reshape(-1, HALFWORDS_PER_WORD)
    return halfwords[:, 0] | (halfwords[:, 1] << 16)


def unpack_words(words):
    words = np.asarray(words, dtype=np.int64)
    return np.stack([words & 0xFFFF, (words >> 16) & 0xFFFF], axis=1).reshape(-1)


# ---------------------------------------------------------------- readout split
def port_words(words, port):
    """Payload words that the readout hands a port from the block's words:
    halfwords of beams 0, 1, 2, 3, 8 to port A and 4 to 7 to port B, record
    by record, packed again two to a word."""
    halfwords = unpack_words(words)
    if halfwords.size != BLOCK_HALFWORDS:
        raise ValueError("a block has %d words" % BLOCK_WORDS)
    columns = list(packets.TRANSIENT_PORT_BEAMS[port])
    return pack_halfwords(halfwords.reshape(BLOCK_RECORDS, BEAMS)[:, columns].reshape(-1))


def payload_body(words):
    """Payload bytes after the header: halfword h of the port's words goes
    to offsets 16 + 2h (I) and 17 + 2h (Q)."""
    halfwords = unpack_words(words)
    return np.stack([halfwords >> 8, halfwords & 0xFF], axis=1).astype(np.uint8).tobytes()


def transient_payload(words, port, block, mask, bank, station_id):
    """Transient UDP payload of a port from the readout's words."""
    header = packets.Header(count=block * COUNTS_PER_BLOCK, kind=packets.TYPE_TRANSIENT,
                            index=packets.FIRST_BEAM[port],
                            size=len(packets.TRANSIENT_PORT_BEAMS[port]), mask=mask,
                            flags=packets.FLAG_BANK if bank else 0, station_id=station_id)
    return packets.build_header(header) + payload_body(words)
