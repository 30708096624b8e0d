// ----------------------------------------------------------------------------
// bfc_event_counter.sv  saturating event counter with clear
// ----------------------------------------------------------------------------
module bfc_event_counter #(
  parameter int WIDTH    = 32,
  parameter int EVENTS   = 1,
  parameter bit SATURATE = 1'b1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic [EVENTS-1:0] event_pulse,
  output logic [WIDTH-1:0]  count
);

  localparam int STEP_WIDTH = $clog2(EVENTS + 1);

  logic [STEP_WIDTH-1:0] step;
  logic [WIDTH:0]        sum;

  always_comb begin
    step = '0;
    for (int i = 0; i < EVENTS; i++)
      step = step + STEP_WIDTH'(event_pulse[i]);
  end

  assign sum = {1'b0, count} + (WIDTH + 1)'(step);

  // An event in the clearing cycle is counted after the clear. A saturating
  // counter holds its value when the sum carries out, which leaves it one
  // step short of all ones at worst.
  always_ff @(posedge clk)
    if (!rst_n)
      count <= '0;
    else if (clear)
      count <= WIDTH'(step);
    else if (!(SATURATE && sum[WIDTH]))
      count <= sum[WIDTH-1:0];

endmodule
