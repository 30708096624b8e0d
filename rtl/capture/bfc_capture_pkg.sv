// ----------------------------------------------------------------------------
// bfc_capture_pkg.sv  converter capture constants
// ----------------------------------------------------------------------------
package bfc_capture_pkg;

  // ---------------------------------------------------------------- lanes
  localparam int               DATA_LANES      = 8;
  localparam int               FRAME_LANE      = DATA_LANES;
  localparam int               CAPTURE_LANES   = DATA_LANES + 1;
  localparam int               WORD_BITS       = 12;
  localparam int               HISTORY_BITS    = 24;
  localparam int               TAPS            = 128;
  localparam int               TAP_WIDTH       = 7;

  localparam logic [11:0]      FRAME_PATTERN   = 12'hFC0;
  localparam logic [11:0]      TEST_PATTERN    = 12'hB54;

  // Word end, in bits from the newest history bit. The frame lane is found at
  // 4 to 7, a whole nibble in, so a data lane may end two bits either side.
  localparam int               FRAME_OFFSET_LO = 4;
  localparam int               LANE_OFFSET_LO  = 2;
  localparam int               LANE_OFFSETS    = 8;

  // ---------------------------------------------------------------- mailbox entry
  localparam int               ENTRY_BITS      = DATA_LANES * WORD_BITS + 2;

  // ---------------------------------------------------------------- realignment
  // Samples at the pins within GUARD_SAMPLES of the test-mode-off transfer may
  // still carry the pattern, so they are never marked valid.
  localparam int               GUARD_SAMPLES   = 64;

  // ---------------------------------------------------------------- converter SPI
  // Register map of the converter's 3-wire SPI (instruction word R/W, two
  // length bits, 13 address bits, then one data byte).
  localparam logic [12:0]      ADC_TEST_MODE   = 13'h00D;
  localparam logic [12:0]      ADC_USER_LOW    = 13'h019;
  localparam logic [12:0]      ADC_USER_HIGH   = 13'h01A;
  localparam logic [12:0]      ADC_TRANSFER    = 13'h0FF;
  localparam logic [7:0]       ADC_MODE_NORMAL = 8'h00;
  localparam logic [7:0]       ADC_MODE_USER   = 8'h08;
  localparam logic [7:0]       ADC_TRANSFER_GO = 8'h01;

endpackage
