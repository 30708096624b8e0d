// ----------------------------------------------------------------------------
// bfc_spi_slave.sv  station controller SPI slave, SCK domain
// ----------------------------------------------------------------------------
module bfc_spi_slave (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,

  input  logic [31:0] read_data
);

  // ---------------------------------------------------------------- frame layout
  localparam logic [7:0] COMMAND_WRITE = 8'h80;
  localparam logic [7:0] COMMAND_READ  = 8'h00;
  localparam int         HEADER_BITS   = 24;
  localparam int         WRITE_BITS    = 56;

  // ---------------------------------------------------------------- receive, rising edge
  // Declared values equal the configuration state of the flops. A simulation
  // that starts with chip select high then has no unknown frame state.
  /* verilator lint_off PROCASSINIT */
  logic [6:0]  bit_count     = '0;
  logic [30:0] shift_in      = '0;
  logic        frame_write   = 1'b0;
  logic        frame_read    = 1'b0;
  logic [15:0] frame_address = '0;
  logic [31:0] shift_out     = '0;
  logic        toggle        = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [31:0] shift_in_next;

  assign shift_in_next = {shift_in, spi_mosi};

  // Chip select high clears the frame at once because SCK does not run
  // between frames. Release needs no synchronizer: the master holds SCK low
  // for its chip select setup time before the first rising edge.
  always_ff @(posedge spi_sck or posedge spi_cs_n)
    if (spi_cs_n) begin
      bit_count     <= '0;
      shift_in      <= '0;
      frame_write   <= 1'b0;
      frame_read    <= 1'b0;
      frame_address <= '0;
    end else begin
      shift_in <= shift_in_next[30:0];
      if (bit_count != 7'h7f) bit_count <= bit_count + 7'd1;

      if (bit_count == 7'(HEADER_BITS - 1)) begin
        frame_address <= shift_in_next[15:0];
        frame_write   <= shift_in_next[23:16] == COMMAND_WRITE;
        frame_read    <= shift_in_next[23:16] == COMMAND_READ;
      end
    end

  // ---------------------------------------------------------------- request hold
  // These registers are outside the chip select reset. They change only at
  // the bit that completes a request and stay put until the next one, which
  // is at least 24 SCK periods later.
  always_ff @(posedge spi_sck) begin
    if (bit_count == 7'(HEADER_BITS - 1) && shift_in_next[23:16] == COMMAND_READ) begin
      request_write   <= 1'b0;
      request_address <= shift_in_next[15:0];
    end
    if (bit_count == 7'(WRITE_BITS - 1) && frame_write) begin
      request_write   <= 1'b1;
      request_address <= frame_address;
      request_data    <= shift_in_next;
    end
  end

  // ---------------------------------------------------------------- request launch, falling edge
  // The toggle moves half an SCK period after the held fields have settled.
  // It is outside every reset and the array side adopts whatever level it
  // finds at reset.
  logic launch;

  assign launch = (bit_count == 7'(HEADER_BITS) && frame_read) ||
                  (bit_count == 7'(WRITE_BITS)  && frame_write);

  always_ff @(negedge spi_sck)
    if (launch) toggle <= ~toggle;

  assign request_toggle = toggle;

  // ---------------------------------------------------------------- transmit, falling edge
  // read_data is taken without a synchronizer. The register bus settles it
  // within 7 array cycles of the toggle, and it is loaded 8 SCK periods after.
  always_ff @(negedge spi_sck or posedge spi_cs_n)
    if (spi_cs_n)
      shift_out <= '0;
    else if (frame_read && bit_count == 7'(HEADER_BITS + 8))
      shift_out <= read_data;
    else
      shift_out <= {shift_out[30:0], 1'b0};

  assign spi_miso = shift_out[31];

endmodule
