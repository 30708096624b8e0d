// ----------------------------------------------------------------------------
// bfc_adc_spi.sv  converter SPI sequencer for test pattern switching
// ----------------------------------------------------------------------------
module bfc_adc_spi
  import bfc_pkg::CONVERTERS;
  import bfc_capture_pkg::*;
#(
  parameter int CLOCK_DIVIDE  = 10,
  parameter int SETTLE_CYCLES = 2000
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [CONVERTERS-1:0] enable,

  input  logic [CONVERTERS-1:0] pattern_request,
  output logic [CONVERTERS-1:0] pattern_on,
  output logic [CONVERTERS-1:0] pattern_off,
  output logic [CONVERTERS-1:0] pattern_off_written,

  output logic                  spi_sclk,
  output logic                  spi_sdio_out,
  output logic                  spi_sdio_oe,
  output logic [CONVERTERS-1:0] spi_cs_n
);

  localparam int FRAME_BITS    = 24;
  localparam int HALF          = CLOCK_DIVIDE / 2;
  localparam int CONVERTER_BITS = $clog2(CONVERTERS);

  // ---------------------------------------------------------------- requests
  // The enables and requests come from the four ports on both sides of the
  // die. Each passes one register more than it needs here, so the net that
  // crosses the die ends in a register and the job selection starts beside
  // the sequencer.
  logic [CONVERTERS-1:0] request_synced;
  logic [CONVERTERS-1:0] request;
  logic [CONVERTERS-1:0] enable_taken;
  logic [CONVERTERS-1:0] enabled;

  always_ff @(posedge clk)
    if (!rst_n) begin
      enable_taken <= '0;
      enabled      <= '0;
      request      <= '0;
    end else begin
      enable_taken <= enable;
      enabled      <= enable_taken;
      request      <= request_synced;
    end

  bfc_sync_bit #(.WIDTH(CONVERTERS)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pattern_request),
    .q     (request_synced)
  );

  // ---------------------------------------------------------------- write lists
  // Test pattern on: user pattern low and high bytes, mode, transfer.
  // Test pattern off: mode, transfer.
  function automatic logic [FRAME_BITS-1:0] write_frame(input logic pattern, input logic [1:0] index);
    logic [12:0] address;
    logic [7:0]  data;
    if (pattern)
      case (index)
        2'd0:    begin address = ADC_USER_LOW;  data = TEST_PATTERN[7:0];          end
        2'd1:    begin address = ADC_USER_HIGH; data = {4'h0, TEST_PATTERN[11:8]}; end
        2'd2:    begin address = ADC_TEST_MODE; data = ADC_MODE_USER;              end
        default: begin address = ADC_TRANSFER;  data = ADC_TRANSFER_GO;            end
      endcase
    else
      case (index)
        2'd0:    begin address = ADC_TEST_MODE; data = ADC_MODE_NORMAL;            end
        default: begin address = ADC_TRANSFER;  data = ADC_TRANSFER_GO;            end
      endcase
    return {1'b0, 2'b00, address, data};
  endfunction

  // ---------------------------------------------------------------- job selection
  // A converter is served only while enabled, after its clock gate, and its
  // mode is forgotten whenever it is not. Its first job after the gate is
  // therefore always the test-mode write, even if the mode was written
  // before. A job whose converter loses its enable is cut at once and records
  // no mode, so no frame completes while the converter's clock is in doubt.
  typedef enum logic [1:0] {IDLE, FRAME, GAP, SETTLE} state_t;

  state_t                    state;
  logic [CONVERTERS-1:0]     mode;
  logic [CONVERTERS-1:0]     known;
  logic [CONVERTER_BITS-1:0] next_turn;
  logic [CONVERTER_BITS-1:0] target;
  logic                      target_mode;
  logic                      last_write;
  logic [1:0]                write_index;
  logic [FRAME_BITS-1:0]     shift;
  logic [4:0]                bit_index;
  logic [$clog2(CLOCK_DIVIDE > SETTLE_CYCLES ? CLOCK_DIVIDE : SETTLE_CYCLES)+1:0] timer;

  logic                      need_any;
  logic [CONVERTER_BITS-1:0] need_first;

  always_comb begin
    need_any   = 1'b0;
    need_first = '0;
    for (int i = CONVERTERS - 1; i >= 0; i--) begin
      logic [CONVERTER_BITS-1:0] n;
      n = CONVERTER_BITS'(next_turn + CONVERTER_BITS'(i));
      if (enabled[n] && (known[n] ? request[n] != mode[n] : request[n])) begin
        need_any   = 1'b1;
        need_first = n;
      end
    end
  end

  // The choice of the next job is registered, because the search over the
  // converters is too long a path for the array clock. It is acted on from
  // the second idle cycle only, when it reflects what the last job left.
  logic                      need_any_q;
  logic [CONVERTER_BITS-1:0] need_first_q;
  logic                      need_mode_q;
  logic                      idle_q;

  always_ff @(posedge clk) begin
    need_any_q   <= need_any;
    need_first_q <= need_first;
    need_mode_q  <= request[need_first];
    idle_q       <= rst_n && state == IDLE;
  end

  // A converter of unknown mode reports neither, so alignment waits until a
  // mode has been written and, for the test pattern, has settled. The flags
  // equal known & mode and known & ~mode in every cycle, but are registers
  // written beside known and mode: each is synchronized into a geared clock
  // domain, and logic shared with the job search would pull it there.

  assign last_write = target_mode ? write_index == 2'd3 : write_index == 2'd1;

  // ---------------------------------------------------------------- shift engine
  always_ff @(posedge clk)
    if (!rst_n) begin
      state               <= IDLE;
      mode                <= '0;
      known               <= '0;
      pattern_on          <= '0;
      pattern_off         <= '0;
      next_turn           <= '0;
      target              <= '0;
      target_mode         <= 1'b0;
      pattern_off_written <= '0;
      write_index         <= '0;
      shift               <= '0;
      bit_index           <= '0;
      timer               <= '0;
      spi_sclk            <= 1'b0;
      spi_sdio_out        <= 1'b0;
      spi_sdio_oe         <= 1'b0;
      spi_cs_n            <= '1;
    end else begin
      timer               <= timer + 1'b1;
      known               <= known & enabled;
      pattern_on          <= pattern_on & enabled;
      pattern_off         <= pattern_off & enabled;
      pattern_off_written <= '0;

      if (state != IDLE && !enabled[target]) begin
        spi_cs_n    <= '1;
        spi_sclk    <= 1'b0;
        spi_sdio_oe <= 1'b0;
        next_turn   <= target + 1'b1;
        state       <= IDLE;
      end else case (state)
        IDLE:
          if (need_any_q && idle_q) begin
            target      <= need_first_q;
            target_mode <= need_mode_q;
            write_index <= '0;
            shift       <= write_frame(need_mode_q, 2'd0);
            bit_index   <= '0;
            timer       <= '0;
            state       <= FRAME;
          end

        // mode 0: data set while the clock is low, taken on its rising edge
        FRAME: begin
          spi_cs_n[target] <= 1'b0;
          spi_sdio_oe      <= 1'b1;
          spi_sdio_out     <= shift[FRAME_BITS-1];
          if (timer == ($bits(timer))'(HALF - 1)) spi_sclk <= 1'b1;
          if (timer == ($bits(timer))'(CLOCK_DIVIDE - 1)) begin
            spi_sclk  <= 1'b0;
            shift     <= shift << 1;
            bit_index <= bit_index + 1'b1;
            timer     <= '0;
            if (bit_index == 5'(FRAME_BITS - 1)) state <= GAP;
          end
        end

        // The guard after test mode off counts from the chip select rise of
        // its transfer write, which is this cycle's register update.
        GAP: begin
          spi_cs_n    <= '1;
          spi_sdio_oe <= 1'b0;
          if (timer == '0 && !target_mode && last_write)
            pattern_off_written[target] <= 1'b1;
          if (timer == ($bits(timer))'(CLOCK_DIVIDE - 1)) begin
            timer     <= '0;
            bit_index <= '0;
            if (last_write) begin
              state <= SETTLE;
            end else begin
              write_index <= write_index + 1'b1;
              shift       <= write_frame(target_mode, write_index + 1'b1);
              state       <= FRAME;
            end
          end
        end

        // Only the test pattern waits for the converter's pipeline here.
        // After test mode off the array side holds the converter invalid.
        SETTLE:
          if (!target_mode || timer == ($bits(timer))'(SETTLE_CYCLES - 1)) begin
            mode[target]        <= target_mode;
            known[target]       <= 1'b1;
            pattern_on[target]  <= target_mode;
            pattern_off[target] <= !target_mode;
            next_turn     <= target + 1'b1;
            state         <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n)
      assert (pattern_on == (known & mode) && pattern_off == (known & ~mode))
        else $error("pattern flags differ from known and mode");
`endif

endmodule
