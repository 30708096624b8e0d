// ----------------------------------------------------------------------------
// bfc_capture_io.sv  converter clock and lane input cells
// ----------------------------------------------------------------------------
module bfc_capture_io
  import bfc_capture_pkg::*;
(
  input  logic                  dco,
  input  logic [CAPTURE_LANES-1:0]      lane,

  input  logic                  edge_clock_stop,
  input  logic                  divider_reset,
  output logic                  geared_clock,

  input  logic [CAPTURE_LANES-1:0]      delay_loadn,
  input  logic [CAPTURE_LANES-1:0]      delay_move,
  input  logic [CAPTURE_LANES-1:0]      delay_direction,

  output logic [CAPTURE_LANES-1:0][3:0] nibble
);

  logic edge_clock;

  // ---------------------------------------------------------------- clocks
  ECLKSYNCB u_edge_sync (
    .ECLKI (dco),
    .STOP  (edge_clock_stop),
    .ECLKO (edge_clock)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) u_divider (
    .CLKI    (edge_clock),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (geared_clock)
  );

  // ---------------------------------------------------------------- lanes
  // Q0 is the oldest bit of a nibble. Word alignment is done in fabric, so
  // ALIGNWD stays low.
  for (genvar l = 0; l < CAPTURE_LANES; l++) begin : g_lane
    logic delayed;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) u_delay (
      .A         (lane[l]),
      .LOADN     (delay_loadn[l]),
      .MOVE      (delay_move[l]),
      .DIRECTION (delay_direction[l]),
      .Z         (delayed),
      .CFLAG     ()
    );

    IDDRX2F u_deserializer (
      .D       (delayed),
      .SCLK    (geared_clock),
      .ECLK    (edge_clock),
      .RST     (divider_reset),
      .ALIGNWD (1'b0),
      .Q0      (nibble[l][0]),
      .Q1      (nibble[l][1]),
      .Q2      (nibble[l][2]),
      .Q3      (nibble[l][3])
    );
  end

endmodule
