// ----------------------------------------------------------------------------
// bfc_requant.sv  beam sums to 8+8 bits for one port
// ----------------------------------------------------------------------------
module bfc_requant
  import bfc_pkg::*;
#(
  parameter int BEAM_COUNT = PORT_A_BEAMS,
  parameter int SLOT_BEAMS = BEAM_COUNT
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                beam_strobe,
  input  logic                                beam_first,
  input  logic [COUNT_WIDTH-1:0]              beam_count,
  input  logic [BEAM_COUNT-1:0][BEAM_WIDTH-1:0] beam_re,
  input  logic [BEAM_COUNT-1:0][BEAM_WIDTH-1:0] beam_im,
  input  logic [CONVERTERS-1:0]               beam_mask,
  input  logic                                beam_bank,
  input  logic [BEAM_COUNT-1:0][4:0]          shift,

  output logic                                quant_strobe,
  output logic                                quant_first,
  output logic [COUNT_WIDTH-1:0]              quant_count,
  output logic [BEAM_COUNT-1:0][2*QUANT_WIDTH-1:0] quant_data,
  output logic [CONVERTERS-1:0]               quant_mask,
  output logic                                quant_bank,
  output logic [BEAM_COUNT-1:0]               saturation_pulse
);

  localparam int COMPONENTS  = 2 * BEAM_COUNT;
  localparam int PHASES      = 2 * SLOT_BEAMS;
  localparam int PHASE_WIDTH = $clog2(PHASES);
  localparam int WIDE       = BEAM_WIDTH + 1;
  localparam int LIMIT      = (1 << (QUANT_WIDTH - 1)) - 1;

  // ------------------------------------------------------------------ capture
  // One datapath serves the components in turn, the real part of beam j at
  // phase 2j and its imaginary part at 2j+1. The phases run to 2 x SLOT_BEAMS,
  // so both ports of the unit have the latency of the larger one and their
  // samples leave in the same cycle, 15 cycles after the strobe for five
  // beams. Phases past the port's own beams carry zero and are not collected.
  logic [COMPONENTS-1:0][BEAM_WIDTH-1:0] held;
  logic [BEAM_COUNT-1:0][4:0]            held_shift;
  logic                                  held_first;
  logic [COUNT_WIDTH-1:0]                held_count;
  logic [CONVERTERS-1:0]                 held_mask;
  logic                                  held_bank;
  logic                                  active;
  logic [PHASE_WIDTH-1:0]                phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase  <= '0;
    end else if (beam_strobe) begin
      active <= 1'b1;
      phase  <= '0;
    end else if (active) begin
      phase <= phase + 1'b1;
      if (phase == PHASE_WIDTH'(PHASES - 1))
        active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beam_strobe) begin
      for (int j = 0; j < BEAM_COUNT; j++) begin
        held[2*j]     <= beam_re[j];
        held[2*j + 1] <= beam_im[j];
      end
      held_shift <= shift;
      held_first <= beam_first;
      held_count <= beam_count;
      held_mask  <= beam_mask;
      held_bank  <= beam_bank;
    end else begin
      held <= {BEAM_WIDTH'(0), held[COMPONENTS-1:1]};
    end
  end

  // ------------------------------------------------------------------ round half away from zero
  // The bias is half an output LSB, or one less for a negative value, so the
  // arithmetic shift (a floor) rounds ties away from zero on both sides. Both
  // forms are per-bit functions of the shift and need no carry chain.
  logic signed [WIDE-1:0] value;
  logic [4:0]             value_shift;
  logic [WIDE-1:0]        bias;
  logic signed [WIDE-1:0] operand;
  logic [WIDE-1:0]        operand_bias;
  logic [4:0]             operand_shift;
  logic [PHASE_WIDTH-1:0] operand_phase;
  logic signed [WIDE-1:0] biased;
  logic [4:0]             biased_shift;
  logic [PHASE_WIDTH-1:0] biased_phase;
  logic [PHASE_WIDTH-2:0] value_beam;

  assign value       = WIDE'(signed'(held[0]));
  assign value_beam  = phase[PHASE_WIDTH-1:1];
  assign value_shift = int'(value_beam) < BEAM_COUNT ? held_shift[value_beam] : 5'd0;

  always_comb begin
    for (int i = 0; i < WIDE; i++) begin
      if (value < 0)
        bias[i] = i + 1 < int'(value_shift);
      else
        bias[i] = i + 1 == int'(value_shift);
    end
  end

  always_ff @(posedge clk) begin
    operand       <= value;
    operand_bias  <= bias;
    operand_shift <= value_shift;
    operand_phase <= phase;
  end

  always_ff @(posedge clk) begin
    biased       <= operand + signed'(operand_bias);
    biased_shift <= operand_shift;
    biased_phase <= operand_phase;
  end

  // ------------------------------------------------------------------ shift
  logic signed [WIDE-1:0] shifted;
  logic [PHASE_WIDTH-1:0] shifted_phase;
  logic                   operand_valid;
  logic                   biased_valid;
  logic                   shifted_valid;

  // The fit test of the next stage is formed here from the unshifted value.
  // The shifted value fits in eight bits when the biased bits from 7 + shift
  // upwards all equal the sign, so the test leaves a register and only the
  // -128 check and the limit choice remain in front of limited.
  logic [WIDE-1:0] top_equal;
  logic            shifted_fits;

  always_comb begin
    top_equal[WIDE-1] = 1'b1;
    for (int k = WIDE - 2; k >= 0; k--)
      top_equal[k] = top_equal[k + 1] && biased[k] == biased[WIDE-1];
  end

  always_ff @(posedge clk) begin
    shifted       <= biased >>> biased_shift;
    shifted_phase <= biased_phase;
    shifted_fits  <= QUANT_WIDTH - 1 + int'(biased_shift) >= WIDE - 1
                  || top_equal[QUANT_WIDTH - 1 + int'(biased_shift)];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      biased_valid  <= 1'b0;
      shifted_valid <= 1'b0;
    end else begin
      operand_valid <= active;
      biased_valid  <= operand_valid;
      shifted_valid <= biased_valid;
    end
  end

  // ------------------------------------------------------------------ saturate
  // A value fits in eight bits when bits 38..7 all equal the sign, which needs
  // no comparator chain. The one fitting value outside +/-127 is -128.
  logic                   fits;
  logic [QUANT_WIDTH-1:0] limited;
  logic                   limited_saturated;
  logic [PHASE_WIDTH-1:0] limited_phase;
  logic                   limited_valid;

  assign fits = shifted_fits;

  always_ff @(posedge clk) begin
    limited_phase <= shifted_phase;
    if (!fits) begin
      limited           <= shifted[WIDE-1] ? QUANT_WIDTH'(-LIMIT) : QUANT_WIDTH'(LIMIT);
      limited_saturated <= 1'b1;
    end else if (shifted[QUANT_WIDTH-1:0] == QUANT_WIDTH'(-LIMIT - 1)) begin
      limited           <= QUANT_WIDTH'(-LIMIT);
      limited_saturated <= 1'b1;
    end else begin
      limited           <= shifted[QUANT_WIDTH-1:0];
      limited_saturated <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      limited_valid <= 1'b0;
    else
      limited_valid <= shifted_valid;
  end

  // ------------------------------------------------------------------ collect
  logic [COMPONENTS-1:0][QUANT_WIDTH-1:0] collected;
  logic [COMPONENTS-1:0]                  saturated;

  always_ff @(posedge clk) begin
    for (int c = 0; c < COMPONENTS; c++) begin
      if (limited_valid && limited_phase == PHASE_WIDTH'(c)) begin
        collected[c] <= limited;
        saturated[c] <= limited_saturated;
      end
    end
  end

  // ------------------------------------------------------------------ output
  logic collect_done;

  always_ff @(posedge clk) begin
    if (!rst_n)
      collect_done <= 1'b0;
    else
      collect_done <= limited_valid && limited_phase == PHASE_WIDTH'(PHASES - 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quant_strobe     <= 1'b0;
      saturation_pulse <= '0;
    end else begin
      quant_strobe <= collect_done;
      for (int j = 0; j < BEAM_COUNT; j++)
        saturation_pulse[j] <= collect_done && (saturated[2*j] || saturated[2*j + 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (collect_done) begin
      quant_first <= held_first;
      quant_count <= held_count;
      quant_mask  <= held_mask;
      quant_bank  <= held_bank;
      for (int j = 0; j < BEAM_COUNT; j++)
        quant_data[j] <= {collected[2*j], collected[2*j + 1]};
    end
  end

`ifndef SYNTHESIS
  initial begin
    if (SLOT_BEAMS < BEAM_COUNT || PHASES + 5 > PERIOD_CYCLES)
      $fatal(1, "bfc_requant: %0d phases do not fit the sample period", PHASES);
  end

  // The labels are held from the strobe until the collected sample leaves, so
  // a strobe must not arrive inside that window.
  // The check waits for the first reset, because the registered reset
  // starts random before it.
  logic busy;
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (!rst_n)
      busy <= 1'b0;
    else if (beam_strobe)
      busy <= 1'b1;
    else if (collect_done)
      busy <= 1'b0;
    if (reset_seen && rst_n && beam_strobe && busy)
      $error("bfc_requant: beam strobe before the previous sample left");
  end

  always_ff @(posedge clk)
    if (reset_seen && rst_n && shifted_valid && !$isunknown(shifted))
      assert (fits == (&shifted[WIDE-1:QUANT_WIDTH-1] || !(|shifted[WIDE-1:QUANT_WIDTH-1])))
        else $error("requant: registered fit test differs from the shifted value");
`endif

endmodule
