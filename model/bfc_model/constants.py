# ----------------------------------------------------------------------------
# constants.py  station beamformer formats and sizes
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- array size
CONVERTERS = 4
LANES = 8
ELEMENTS = CONVERTERS * LANES
BEAMS = 8
BASELINES = ELEMENTS * (ELEMENTS + 1) // 2
CONVERTER_PAIRS = ((0, 0), (0, 1), (0, 2), (0, 3), (1, 1),
                   (1, 2), (1, 3), (2, 2), (2, 3), (3, 3))

# ---------------------------------------------------------------- timing grid
SAMPLE_RATE = 25_000_000
DECIMATION = 4
FRAME_PERIODS = 5
SLOTS_PER_SECOND = 25_000_000
PACKET_SAMPLES = 512
RING_RECORDS = 4_194_304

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
INT_LENGTH_MAX = 1_250_000
INT_LENGTH_RESET = 125_000
REQUANT_SHIFT_RESET = 16

SAMPLE_MIN = -(1 << (SAMPLE_WIDTH - 1))
SAMPLE_MAX = (1 << (SAMPLE_WIDTH - 1)) - 1
WEIGHT_MIN = -(1 << (WEIGHT_WIDTH - 1))
WEIGHT_MAX = (1 << (WEIGHT_WIDTH - 1)) - 1


def converter_of(element):
    return element // LANES


def signed_range(width):
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


def signed_width(low, high):
    width = 1
    while not (-(1 << (width - 1)) <= low and high <= (1 << (width - 1)) - 1):
        width += 1
    return width
