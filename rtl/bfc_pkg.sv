// ----------------------------------------------------------------------------
// bfc_pkg.sv  station beamformer shared parameters
// ----------------------------------------------------------------------------
package bfc_pkg;

  // ---------------------------------------------------------------- array size
  localparam int CONVERTERS        = 4;
  localparam int LANES             = 8;
  localparam int ELEMENTS          = CONVERTERS * LANES;
  localparam int BEAMS             = 9;
  localparam int PORT_A_BEAMS      = 4;
  localparam int PORT_B_BEAMS      = BEAMS - PORT_A_BEAMS;
  localparam int ENGINES           = 24;
  localparam int BASELINES         = ELEMENTS * (ELEMENTS + 1) / 2;
  localparam int CONVERTER_PAIRS   = CONVERTERS * (CONVERTERS + 1) / 2;

  // ---------------------------------------------------------------- timing grid
  localparam int SLOT_CYCLES       = 4;
  localparam int PERIOD_CYCLES     = 16;
  localparam int FRAME_PERIODS     = 6;
  localparam int FRAME_CYCLES      = FRAME_PERIODS * PERIOD_CYCLES;
  localparam int SLOTS_PER_SECOND  = 25_000_000;
  localparam int PACKET_SAMPLES    = 512;

  // ---------------------------------------------------------------- number formats
  localparam int SAMPLE_WIDTH      = 12;
  localparam int DDC_TAPS          = 31;
  localparam int DDC_COEFF_WIDTH   = 18;
  localparam int DDC_WIDTH         = 16;
  localparam int WEIGHT_WIDTH      = 16;
  localparam int BEAM_WIDTH        = 38;
  localparam int ACCUMULATOR_WIDTH = 54;
  localparam int DUMP_WIDTH        = 64;
  localparam int QUANT_WIDTH       = 8;
  localparam int COUNT_WIDTH       = 64;
  localparam int INT_LENGTH_WIDTH  = 21;
  localparam int INT_LENGTH_MAX    = 1_041_667;

  // ---------------------------------------------------------------- packets and ring
  localparam logic [7:0] FORMAT_VERSION = 8'h02;
  localparam int RECORD_BITS       = 16 * BEAMS;
  localparam int BLOCK_RECORDS     = 512;
  localparam int BLOCK_WORDS       = BLOCK_RECORDS * RECORD_BITS / 32;
  localparam int BLOCK_BURSTS      = BLOCK_WORDS / 256;
  localparam int RING_BLOCKS       = 7281;

endpackage
