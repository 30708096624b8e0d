// ----------------------------------------------------------------------------
// bfc_mdio_master.sv  clause 22 PHY management master
// ----------------------------------------------------------------------------
module bfc_mdio_master #(
  parameter int CLOCK_DIVIDE = 40
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_read,
  input  logic        start_write,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic        ignored,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int FRAME_BITS  = 64;
  localparam int HALF        = CLOCK_DIVIDE / 2;
  localparam int TIMER_WIDTH = $clog2(CLOCK_DIVIDE);

  localparam int TURNAROUND_BIT = 46;
  localparam int DATA_BIT       = 48;

  // In a read the station lets go of MDIO this many cycles after the rising
  // edge that takes the last register address bit. The PHY's hold of 10 ns
  // and 20 ns of board delay between MDC and MDIO take three cycles, and the
  // fourth covers a routed MDIO enable path faster than the MDC path.
  localparam int RELEASE_CYCLES = 4;

  if (CLOCK_DIVIDE % 2 != 0 || CLOCK_DIVIDE < 8) begin : divide_check
    $error("CLOCK_DIVIDE must be even and at least 8");
  end

  // ---------------------------------------------------------------- input
  logic mdio_sampled;

  bfc_sync_bit #(.RESET_VALUE(1'b1)) mdio_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mdio_in),
    .q     (mdio_sampled)
  );

  // ---------------------------------------------------------------- frame
  // MDIO changes with the falling MDC edge that opens each bit and the PHY
  // takes it on the rising edge half a bit later. A read releases MDIO
  // right after the hold of the last register address bit, so the line is
  // free for the whole first turnaround bit. Read data is sampled at the
  // rising edge that closes the bit in which the PHY drives it, which is
  // 380 ns after the PHY's own rising edge once the synchronizer is counted
  // (clause 22 allows the PHY 300 ns).
  logic [FRAME_BITS-1:0]  frame;
  logic [5:0]             bit_index;
  logic [TIMER_WIDTH-1:0] timer;
  logic                   reading;
  logic [15:0]            read_shift;

  always_ff @(posedge clk)
    if (!rst_n) begin
      busy       <= 1'b0;
      ignored    <= 1'b0;
      read_data  <= '0;
      frame      <= '0;
      bit_index  <= '0;
      timer      <= '0;
      reading    <= 1'b0;
      read_shift <= '0;
      mdc        <= 1'b0;
      mdio_out   <= 1'b0;
      mdio_oe    <= 1'b0;
    end else begin
      if (start_read || start_write) begin
        if (busy) begin
          ignored <= 1'b1;
        end else begin
          busy      <= 1'b1;
          ignored   <= 1'b0;
          reading   <= start_read;
          frame     <= {32'hFFFF_FFFF, 2'b01, start_read ? 2'b10 : 2'b01, phy_address,
                        register_address, 2'b10, start_read ? 16'h0000 : write_data};
          bit_index <= '0;
          timer     <= '0;
        end
      end

      if (busy) begin
        timer <= timer + 1'b1;

        if (timer == '0) begin
          mdc      <= 1'b0;
          mdio_oe  <= !(reading && bit_index >= 6'(TURNAROUND_BIT));
          mdio_out <= !(reading && bit_index >= 6'(TURNAROUND_BIT)) && frame[FRAME_BITS-1];
        end

        if (timer == TIMER_WIDTH'(HALF)) begin
          mdc <= 1'b1;
          if (reading && bit_index >= 6'(DATA_BIT)) read_shift <= {read_shift[14:0], mdio_sampled};
        end

        if (reading && bit_index == 6'(TURNAROUND_BIT - 1)
            && timer == TIMER_WIDTH'(HALF + RELEASE_CYCLES)) begin
          mdio_oe  <= 1'b0;
          mdio_out <= 1'b0;
        end

        if (timer == TIMER_WIDTH'(CLOCK_DIVIDE - 1)) begin
          timer     <= '0;
          frame     <= frame << 1;
          bit_index <= bit_index + 1'b1;
          if (bit_index == 6'(FRAME_BITS - 1)) begin
            busy     <= 1'b0;
            mdc      <= 1'b0;
            mdio_out <= 1'b0;
            mdio_oe  <= 1'b0;
            if (reading) read_data <= read_shift;
          end
        end
      end
    end

endmodule
