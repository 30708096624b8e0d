// ----------------------------------------------------------------------------
// bfc_engine_pkg.sv  engine array bus and tile formats
// ----------------------------------------------------------------------------
package bfc_engine_pkg;

  // ---------------------------------------------------------------- tile map
  localparam int TILE_ADDRESS_WIDTH = 9;
  localparam int TILE_WIDTH         = 108;
  localparam int HALF_WIDTH         = 27;
  localparam int OPERAND_WIDTH      = 17;
  localparam int PRODUCT_WIDTH      = 34;

  localparam logic [3:0] REGION_WEIGHT      = 4'b0000;
  localparam logic [3:0] REGION_ACCUMULATOR = 4'b0010;
  localparam logic [3:0] REGION_DUMP        = 4'b0100;

  // ---------------------------------------------------------------- snapshot flags
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic dump_bank;
  } snapshot_flags_t;

  // ---------------------------------------------------------------- beam bus
  // slot_re/slot_im carry the other half's element in period 0 and a weight
  // write (hr, hi) in the later periods.
  typedef struct packed {
    logic            sample_valid;
    logic [6:0]      cycle;
    logic            bank;
    logic [15:0]     beam_re;
    logic [15:0]     beam_im;
    logic [15:0]     slot_re;
    logic [15:0]     slot_im;
    logic            write_valid;
    logic [3:0]      write_position;
    logic [3:0]      write_u;
    snapshot_flags_t flags;
  } bus_t;

  // ---------------------------------------------------------------- dump window
  // The engines of a dump group read their words in stream order while a
  // word's rank in the group is below head + DUMP_WINDOW.
  typedef struct packed {
    logic       open;
    logic       bank;
    logic [6:0] head;
  } dump_window_t;

  // ---------------------------------------------------------------- tile words
  function automatic logic [TILE_ADDRESS_WIDTH-1:0] tile_address(input logic [3:0] region,
                                                                 input logic [4:0] index);
    return {region, index};
  endfunction

endpackage
