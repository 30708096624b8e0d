// ----------------------------------------------------------------------------
// bfc_pkg.sv  station beamformer shared parameters
// ----------------------------------------------------------------------------
package bfc_pkg;

  // ---------------------------------------------------------------- array size
  localparam int CONVERTERS        = 4;
  localparam int LANES             = 8;
  localparam int ELEMENTS          = CONVERTERS * LANES;
  localparam int BEAMS             = 8;
  localparam int ENGINES           = 24;
  localparam int BASELINES         = ELEMENTS * (ELEMENTS + 1) / 2;
  localparam int CONVERTER_PAIRS   = CONVERTERS * (CONVERTERS + 1) / 2;

  // ---------------------------------------------------------------- timing grid
  localparam int SLOT_CYCLES       = 4;
  localparam int PERIOD_CYCLES     = 16;
  localparam int FRAME_PERIODS     = 5;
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

endpackage
