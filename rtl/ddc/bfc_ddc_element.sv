// ----------------------------------------------------------------------------
// bfc_ddc_element.sv  folded multiply-accumulate datapath of one element
// ----------------------------------------------------------------------------
module bfc_ddc_element
  import bfc_pkg::*;
#(
  parameter int HISTORY_DEPTH = 32,
  parameter int SUM_WIDTH     = 32,
  parameter int OUTPUT_SHIFT  = 0
) (
  input  logic                               clk,

  input  logic                               write_enable,
  input  logic [$clog2(HISTORY_DEPTH)-1:0]   write_address,
  input  logic signed [SAMPLE_WIDTH-1:0]     write_sample,

  input  logic [$clog2(HISTORY_DEPTH)-1:0]   read_address_near,
  input  logic [$clog2(HISTORY_DEPTH)-1:0]   read_address_far,
  input  logic                               far_invert,
  input  logic                               far_clear,
  input  logic                               fold_carry,
  input  logic signed [DDC_COEFF_WIDTH-1:0]  coefficient,
  input  logic                               accumulate_first,
  input  logic                               load_in_phase,
  input  logic                               load_output,
  input  logic                               clear_output,

  output logic signed [DDC_WIDTH-1:0]        element_re,
  output logic signed [DDC_WIDTH-1:0]        element_im
);

  // ------------------------------------------------------------------ widths
  localparam int FOLD_WIDTH    = SAMPLE_WIDTH + 1;
  localparam int PRODUCT_WIDTH = FOLD_WIDTH + DDC_COEFF_WIDTH;
  localparam int SHIFTED_WIDTH = SUM_WIDTH - OUTPUT_SHIFT;

  localparam logic signed [SUM_WIDTH-1:0] ROUNDING =
    OUTPUT_SHIFT > 0 ? SUM_WIDTH'(1) <<< (OUTPUT_SHIFT - 1) : '0;

  localparam logic signed [DDC_WIDTH-1:0] LIMIT = (DDC_WIDTH)'((1 << (DDC_WIDTH - 1)) - 1);

  // ------------------------------------------------------------------ sample history
  logic signed [SAMPLE_WIDTH-1:0] history [HISTORY_DEPTH];
  logic signed [SAMPLE_WIDTH-1:0] near_sample;
  logic signed [SAMPLE_WIDTH-1:0] far_sample;

  always_ff @(posedge clk) begin
    if (write_enable)
      history[write_address] <= write_sample;
  end

  // The far sample is inverted for an I pair and cleared for the centre tap,
  // so the fold below is a single adder with the carry completing the negation.
  always_ff @(posedge clk) begin
    near_sample <= history[read_address_near];
    if (far_clear)
      far_sample <= '0;
    else
      far_sample <= history[read_address_far] ^ {SAMPLE_WIDTH{far_invert}};
  end

  // ------------------------------------------------------------------ tap pair fold and multiply
  // The fold and the coefficient are registered in the multiplier's input
  // registers and the product in its output register, so the product of a
  // fold formed in cycle n is ready in cycle n + 2.
  logic signed [FOLD_WIDTH-1:0]    fold_sum;
  logic signed [PRODUCT_WIDTH-1:0] product;

  assign fold_sum = FOLD_WIDTH'(near_sample) + FOLD_WIDTH'(far_sample) + FOLD_WIDTH'(fold_carry);

  bfc_multiplier #(
    .A_WIDTH      (FOLD_WIDTH),
    .B_WIDTH      (DDC_COEFF_WIDTH),
    .RESULT_WIDTH (PRODUCT_WIDTH)
  ) multiplier (
    .clk     (clk),
    .a       (fold_sum),
    .b       (coefficient),
    .product (product)
  );

  // ------------------------------------------------------------------ accumulate
  logic signed [SUM_WIDTH-1:0] accumulator;

  always_ff @(posedge clk)
    accumulator <= (accumulate_first ? ROUNDING : accumulator) + SUM_WIDTH'(product);

  // ------------------------------------------------------------------ round and saturate
  // Range is judged from the bits above the 16-bit result rather than by
  // comparison with the limits, which would take two carry chains.
  logic signed [SHIFTED_WIDTH-1:0] shifted;
  logic                            above_zero;
  logic                            above_ones;
  logic                            most_negative;
  logic                            in_range;
  logic signed [DDC_WIDTH-1:0]     saturated;

  assign shifted       = accumulator[SUM_WIDTH-1:OUTPUT_SHIFT];
  assign above_zero    = shifted[SHIFTED_WIDTH-1:DDC_WIDTH-1] == '0;
  assign above_ones    = &shifted[SHIFTED_WIDTH-1:DDC_WIDTH-1];
  assign most_negative = shifted[DDC_WIDTH-2:0] == '0;
  assign in_range      = above_zero || (above_ones && !most_negative);
  assign saturated     = in_range ? shifted[DDC_WIDTH-1:0] : shifted[SHIFTED_WIDTH-1] ? -LIMIT : LIMIT;

  // ------------------------------------------------------------------ output
  logic signed [DDC_WIDTH-1:0] in_phase;

  always_ff @(posedge clk) begin
    if (load_in_phase)
      in_phase <= saturated;
  end

  // An invalid span is zeroed through the register's synchronous clear.
  always_ff @(posedge clk) begin
    if (clear_output) begin
      element_re <= '0;
      element_im <= '0;
    end else if (load_output) begin
      element_re <= in_phase;
      element_im <= saturated;
    end
  end

endmodule
