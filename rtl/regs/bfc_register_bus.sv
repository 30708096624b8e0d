// ----------------------------------------------------------------------------
// bfc_register_bus.sv  SPI word handshake into the array clock
// ----------------------------------------------------------------------------
module bfc_register_bus (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic [31:0] read_data,

  output logic        bus_request,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic [31:0] bus_read_data
);

  logic request_level;
  logic request_seen;
  logic busy;

  bfc_sync_bit toggle_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_level)
  );

  // ---------------------------------------------------------------- accept
  // The held request fields are sampled without a synchronizer. They
  // settled half an SCK period before the toggle moved, and the toggle has
  // since passed two flops. During reset the seen level follows the toggle
  // and a request that arrives in reset is dropped.
  always_ff @(posedge clk)
    if (!rst_n) begin
      request_seen   <= request_level;
      busy           <= 1'b0;
      bus_request    <= 1'b0;
      bus_write      <= 1'b0;
      bus_address    <= '0;
      bus_write_data <= '0;
    end else begin
      bus_request <= 1'b0;

      if (!busy && request_level != request_seen) begin
        request_seen   <= request_level;
        busy           <= 1'b1;
        bus_request    <= 1'b1;
        bus_write      <= request_write;
        bus_address    <= request_address;
        bus_write_data <= request_data;
      end

      if (busy && bus_done) busy <= 1'b0;
    end

  // ---------------------------------------------------------------- read word
  // The SPI slave loads this word on SCK alone. A loss of lock asserts the
  // power-on reset and stops the clock together, so the word clears without
  // a clock edge and every read in the reset returns 0.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                              read_data <= '0;
    else if (busy && bus_done && !bus_write) read_data <= bus_read_data;

endmodule
