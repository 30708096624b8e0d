# ----------------------------------------------------------------------------
# constants.py  station beamformer formats and sizes
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- array size
CONVERTERS = 4
LANES = 8
ELEMENTS = CONVERTERS * LANES
BEAMS = 9
PORT_A_BEAMS = 4
PORT_B_BEAMS = BEAMS - PORT_A_BEAMS
BASELINES = ELEMENTS * (ELEMENTS + 1) // 2
CONVERTER_PAIRS = ((0, 0), (0, 1), (0, 2), (0, 3), (1, 1),
                   (1, 2), (1, 3), (2, 2), (2, 3), (3, 3))

# ---------------------------------------------------------------- timing grid
SAMPLE_RATE = 25_000_000
DECIMATION = 4
FRAME_PERIODS = 6
FRAME_SLOTS = FRAME_PERIODS * DECIMATION
SLOTS_PER_SECOND = 25_000_000
PACKET_SAMPLES = 512

# The engine array is still built and tested for eight beams as well.
BEAM_COUNTS = (8, 9)
FRAME_PERIODS_OF = {8: 5, 9: 6}
INT_LENGTH_MAX_OF = {8: 1_250_000, 9: 1_041_667}

# ---------------------------------------------------------------- transient ring
RECORD_BITS = 16 * BEAMS
BLOCK_RECORDS = 512
RING_BLOCKS = 7281
RING_RECORDS = RING_BLOCKS * BLOCK_RECORDS
SDRAM_WORD_BITS = 32
SDRAM_WORDS = 1 << 24
BURST_WORDS = 256
BLOCK_WORDS = BLOCK_RECORDS * RECORD_BITS // SDRAM_WORD_BITS
BLOCK_BURSTS = BLOCK_WORDS // BURST_WORDS
TAG_BITS = 3

# ---------------------------------------------------------------- number formats
SAMPLE_WIDTH = 12
PAIR_WIDTH = 13
DDC_TAPS = 31
DDC_COEFF_WIDTH = 18
DDC_WIDTH = 16
DDC_LIMIT = 32767
WEIGHT_WIDTH = 16
BEAM_WIDTH = 38
ACCUMULATOR_WIDTH = 54
DUMP_WIDTH = 64
QUANT_WIDTH = 8
QUANT_LIMIT = 127
SHIFT_MAX = 31
INT_LENGTH_WIDTH = 21
INT_LENGTH_MAX = INT_LENGTH_MAX_OF[BEAMS]
INT_LENGTH_RESET = 104_167
REQUANT_SHIFT_RESET = 16
FORMAT_VERSION = 0x02

SAMPLE_MIN = -(1 << (SAMPLE_WIDTH - 1))
SAMPLE_MAX = (1 << (SAMPLE_WIDTH - 1)) - 1
WEIGHT_MIN = -(1 << (WEIGHT_WIDTH - 1))
WEIGHT_MAX = (1 << (WEIGHT_WIDTH - 1)) - 1


def frame_periods(beams=BEAMS):
    if beams not in FRAME_PERIODS_OF:
        raise ValueError("no schedule for %d beams" % beams)
    return FRAME_PERIODS_OF[beams]


def int_length_max(beams=BEAMS):
    frame_periods(beams)
    return INT_LENGTH_MAX_OF[beams]


def converter_of(element):
    return element // LANES


def signed_range(width):
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


def signed_width(low, high):
    width = 1
    while not (-(1 << (width - 1)) <= low and high <= (1 << (width - 1)) - 1):
        width += 1
    return width
