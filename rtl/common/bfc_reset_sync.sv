// ----------------------------------------------------------------------------
// bfc_reset_sync.sv  asynchronous assert, synchronous release
// ----------------------------------------------------------------------------
module bfc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  // The chain starts asserted, its configuration value, because a reset
  // input that is low from the start gives the simulator no edge to act on.
  // verilator lint_off PROCASSINIT
  logic [STAGES-1:0] chain = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk or negedge async_rst_n)
    if (!async_rst_n) chain <= '0;
    else              chain <= {chain[STAGES-2:0], 1'b1};

  assign rst_n = chain[STAGES-1];

endmodule
