// ----------------------------------------------------------------------------
// bfc_clock_detect.sv  fast clock loss detector by toggle sampling
// ----------------------------------------------------------------------------
module bfc_clock_detect #(
  parameter int ABSENT_CYCLES = 4
) (
  input  logic monitored_clock,
  input  logic monitored_rst_n,
  input  logic clk,
  input  logic rst_n,
  output logic present
);

  localparam int WIDTH = $clog2(ABSENT_CYCLES + 1);

  logic toggle;
  logic toggle_sampled;
  logic toggle_previous;
  logic [WIDTH-1:0] unchanged;

  always_ff @(posedge monitored_clock)
    if (!monitored_rst_n) toggle <= 1'b0;
    else                  toggle <= ~toggle;

  bfc_sync_bit toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (toggle_sampled)
  );

  always_ff @(posedge clk)
    if (!rst_n) begin
      toggle_previous <= 1'b0;
      unchanged       <= WIDTH'(ABSENT_CYCLES);
      present         <= 1'b0;
    end else begin
      toggle_previous <= toggle_sampled;
      if (toggle_sampled != toggle_previous)
        unchanged <= '0;
      else if (unchanged != WIDTH'(ABSENT_CYCLES))
        unchanged <= unchanged + 1'b1;
      present <= unchanged != WIDTH'(ABSENT_CYCLES);
    end

endmodule
