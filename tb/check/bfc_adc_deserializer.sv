// ----------------------------------------------------------------------------
// bfc_adc_deserializer.sv  behavioural converter lane receiver for harness checks
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bfc_adc_deserializer #(
  parameter int CONVERTER = 0
) (
  input logic       dco,
  input logic       fco,
  input logic [7:0] data,
  input int         log_file
);

  localparam logic [11:0] FRAME_PATTERN = 12'b1111_1100_0000;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1.0e3);
  endfunction

  logic [11:0] frame_history;
  logic [11:0] lane_history [8];

  initial begin
    frame_history = '0;
    for (int l = 0; l < 8; l++)
      lane_history[l] = '0;
  end

  // Both DCO edges sample, and a word is complete when the last twelve FCO
  // samples are exactly the frame pattern
  always @(dco) begin
    frame_history = {frame_history[10:0], fco};
    for (int l = 0; l < 8; l++)
      lane_history[l] = {lane_history[l][10:0], data[l]};
    if (frame_history == FRAME_PATTERN) begin
      $fwrite(log_file, "adc %0d %0d", CONVERTER, now_ps());
      for (int l = 0; l < 8; l++)
        $fwrite(log_file, " %03x", lane_history[l]);
      $fwrite(log_file, "\n");
    end
  end

endmodule
