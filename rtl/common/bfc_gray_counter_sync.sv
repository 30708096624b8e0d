// ----------------------------------------------------------------------------
// bfc_gray_counter_sync.sv  event counter carried across clocks in Gray code
// ----------------------------------------------------------------------------
module bfc_gray_counter_sync #(
  parameter int WIDTH = 16
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_increment,

  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_count
);

  // ---------------------------------------------------------------- source side
  logic [WIDTH-1:0] source_binary;
  logic [WIDTH-1:0] source_binary_next;
  logic [WIDTH-1:0] source_gray;

  assign source_binary_next = source_binary + WIDTH'(source_increment);

  // The Gray word is a register of its own. One bit changes per increment
  // and the destination sees either the old or the new count.
  always_ff @(posedge source_clk)
    if (!source_rst_n) begin
      source_binary <= '0;
      source_gray   <= '0;
    end else begin
      source_binary <= source_binary_next;
      source_gray   <= source_binary_next ^ (source_binary_next >> 1);
    end

  // ---------------------------------------------------------------- destination side
  logic [WIDTH-1:0] destination_gray;
  logic [WIDTH-1:0] destination_binary;

  bfc_sync_bit #(.WIDTH(WIDTH)) gray_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (source_gray),
    .q     (destination_gray)
  );

  always_comb
    for (int i = 0; i < WIDTH; i++)
      destination_binary[i] = ^(destination_gray >> i);

  always_ff @(posedge destination_clk)
    if (!destination_rst_n) destination_count <= '0;
    else                    destination_count <= destination_binary;

endmodule
