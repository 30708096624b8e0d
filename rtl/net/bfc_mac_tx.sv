// ----------------------------------------------------------------------------
// bfc_mac_tx.sv  gigabit transmit MAC with preamble, FCS and gap
// ----------------------------------------------------------------------------
module bfc_mac_tx (
  input  logic       clk_tx,
  input  logic       rst_n,
  input  logic       link_up,

  input  logic       read_valid,
  input  logic [7:0] read_data,
  input  logic       read_last,
  output logic       read_pop,

  // The outputs and the state start at their reset values, as configuration
  // leaves them. clk_tx starts only at PLL lock, and the pin registers take
  // these values at its first edge, before the reset has acted in simulation.
  // verilator lint_off PROCASSINIT
  output logic [7:0] tx_data    = '0,
  output logic       tx_en      = 1'b0,
  output logic       tx_er      = 1'b0,
  output logic       frame_sent = 1'b0,
  output logic       frame_lost = 1'b0
  // verilator lint_on PROCASSINIT
);

  localparam int PREAMBLE_BYTES = 7;
  localparam int GAP_BYTES      = 12;

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    FCS,
    GAP
  } state_t;

  // CRC-32 of IEEE 802.3, reflected, one byte per cycle
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  // verilator lint_off PROCASSINIT
  state_t      state = IDLE;
  // verilator lint_on PROCASSINIT
  logic [3:0]  count;
  logic [31:0] crc;
  logic        link_lost;

  assign read_pop = state == DATA;

  always_ff @(posedge clk_tx or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      count      <= '0;
      crc        <= '1;
      tx_data    <= '0;
      tx_en      <= 1'b0;
      tx_er      <= 1'b0;
      frame_sent <= 1'b0;
      frame_lost <= 1'b0;
      link_lost  <= 1'b0;
    end else begin
      frame_sent <= 1'b0;
      frame_lost <= 1'b0;

      // A frame that meets a link down anywhere from its preamble to its FCS
      // is discarded by the PHY, so it counts as lost, not as sent.
      if (state == IDLE)
        link_lost <= !link_up;
      else if (!link_up)
        link_lost <= 1'b1;

      case (state)
        IDLE: begin
          tx_data <= 8'h55;
          tx_en   <= read_valid;
          count   <= 4'd1;
          if (read_valid)
            state <= PREAMBLE;
        end

        PREAMBLE: begin
          tx_en <= 1'b1;
          crc   <= '1;
          if (count == 4'(PREAMBLE_BYTES)) begin
            tx_data <= 8'hD5;
            state   <= DATA;
          end else begin
            tx_data <= 8'h55;
            count   <= count + 1'b1;
          end
        end

        DATA: begin
          tx_en   <= 1'b1;
          tx_data <= read_data;
          crc     <= crc_byte(crc, read_data);
          count   <= '0;
          if (read_last)
            state <= FCS;
        end

        FCS: begin
          tx_en   <= 1'b1;
          tx_data <= ~crc[8*count[1:0] +: 8];
          count   <= count + 1'b1;
          if (count == 4'd3) begin
            state      <= GAP;
            count      <= '0;
            frame_sent <= link_up && !link_lost;
            frame_lost <= !link_up || link_lost;
          end
        end

        GAP: begin
          tx_en <= 1'b0;
          count <= count + 1'b1;
          if (count == 4'(GAP_BYTES - 1))
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk_tx) begin
    if (state == DATA && !read_valid)
      $error("bfc_mac_tx: transmit FIFO ran dry inside a frame");
  end
`endif

endmodule
