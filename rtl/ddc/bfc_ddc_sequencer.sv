// ----------------------------------------------------------------------------
// bfc_ddc_sequencer.sv  shared step control for the downconverter elements
// ----------------------------------------------------------------------------
module bfc_ddc_sequencer
  import bfc_pkg::*;
  import bfc_ddc_coefficients_pkg::*;
#(
  parameter int HISTORY_DEPTH = 32
) (
  input  logic                                               clk,
  input  logic                                               rst_n,

  input  logic                                               sample_strobe,
  input  logic [COUNT_WIDTH-1:0]                             sample_count,
  input  logic [CONVERTERS-1:0]                              span_valid,

  output logic [CONVERTERS-1:0][$clog2(HISTORY_DEPTH)-1:0]   read_address_near,
  output logic [CONVERTERS-1:0][$clog2(HISTORY_DEPTH)-1:0]   read_address_far,
  output logic [CONVERTERS-1:0]                              far_invert,
  output logic [CONVERTERS-1:0]                              far_clear,
  output logic [CONVERTERS-1:0]                              fold_carry,
  output logic [CONVERTERS-1:0][DDC_COEFF_WIDTH-1:0]         coefficient,
  output logic [CONVERTERS-1:0]                              accumulate_first,
  output logic [CONVERTERS-1:0]                              load_in_phase,
  output logic [CONVERTERS-1:0]                              load_output,
  output logic [CONVERTERS-1:0]                              clear_output,

  output logic                                               ddc_strobe,
  output logic [COUNT_WIDTH-1:0]                             ddc_count,
  output logic [CONVERTERS-1:0]                              ddc_valid
);

  localparam int ADDRESS_WIDTH = $clog2(HISTORY_DEPTH);
  localparam int STEPS         = (DDC_TAPS + 1) / 2;
  localparam int STEP_WIDTH    = $clog2(STEPS);
  localparam int CENTRE        = (DDC_TAPS - 1) / 2;
  localparam int LAST_IN_PHASE = (CENTRE + 1) / 2 - 1;

  // ------------------------------------------------------------------ step table
  // Steps run the I pairs with k = 0, 2, .., 14 first, then the Q pairs with
  // k = 1, 3, .., 13, then the centre tap, so one accumulator serves I and Q
  // in turn. The oldest samples (k = 0 and 1 on the far side) are read before
  // the 32-entry history wraps onto them. The coefficient package may list
  // its products in any order, and each step finds its own by tap.
  function automatic int tap_of_step(int step);
    if (step <= LAST_IN_PHASE)
      return 2 * step;
    else if (step < STEPS - 1)
      return 2 * (step - LAST_IN_PHASE - 1) + 1;
    else
      return CENTRE;
  endfunction

  function automatic int product_of_step(int step);
    int found = -1;
    for (int p = 0; p < DDC_PRODUCTS; p++)
      if (int'(ddc_tap(4'(p))) == tap_of_step(step))
        found = found < 0 ? p : DDC_PRODUCTS;
    return found;
  endfunction

  function automatic logic [1:0] kind_of_step(int step);
    if (tap_of_step(step) == CENTRE)
      return DDC_KIND_ALONE;
    else if (tap_of_step(step) % 2 == 0)
      return DDC_KIND_SUBTRACT;
    else
      return DDC_KIND_ADD;
  endfunction

  for (genvar s = 0; s < STEPS; s++) begin : g_check
    localparam int TAP     = tap_of_step(s);
    localparam int PRODUCT = product_of_step(s);
    if (PRODUCT < 0 || PRODUCT >= DDC_PRODUCTS) begin : g_tap
      $fatal(1, "coefficient package must list each downconverter tap exactly once");
    end else if (int'(ddc_partner(4'(PRODUCT))) != DDC_TAPS - 1 - TAP ||
                 ddc_kind(4'(PRODUCT)) != kind_of_step(s) ||
                 DDC_QUADRATURE[PRODUCT] != (s > LAST_IN_PHASE)) begin : g_kind
      $fatal(1, "coefficient package pairs a downconverter tap differently");
    end
  end

  logic [STEPS-1:0][ADDRESS_WIDTH-1:0]   near_offset;
  logic [STEPS-1:0][ADDRESS_WIDTH-1:0]   far_offset;
  logic [STEPS-1:0][DDC_COEFF_WIDTH-1:0] step_coefficient;

  for (genvar s = 0; s < STEPS; s++) begin : g_table
    assign near_offset[s]      = ADDRESS_WIDTH'(HISTORY_DEPTH - tap_of_step(s));
    assign far_offset[s]       = ADDRESS_WIDTH'(HISTORY_DEPTH - (DDC_TAPS - 1 - tap_of_step(s)));
    assign step_coefficient[s] = ddc_coeff(4'(product_of_step(s)));
  end

  // ------------------------------------------------------------------ history write pointer
  // Same count as the write pointers beside the history, so base is the
  // address at which the starting sample is being written.
  logic [ADDRESS_WIDTH-1:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pointer <= '0;
    else if (sample_strobe)
      write_pointer <= write_pointer + 1'b1;
  end

  // ------------------------------------------------------------------ output start
  // An output starts on the sample with c mod 4 == 0, so the decimation phase
  // and the mixer signs follow the station count. A start while steps are
  // still running (a count jump) abandons the older output.
  logic                     start;
  logic                     active;
  logic [STEP_WIDTH-1:0]    step;
  logic [ADDRESS_WIDTH-1:0] base;
  logic [COUNT_WIDTH-1:0]   start_count;
  logic [CONVERTERS-1:0]    start_valid;
  logic [COUNT_WIDTH-1:0]   pending_count;
  logic [CONVERTERS-1:0]    pending_valid;
  logic                     last_step;

  assign start     = sample_strobe && sample_count[1:0] == 2'b00;
  assign last_step = active && step == STEP_WIDTH'(STEPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step   <= '0;
    end else if (start) begin
      active <= 1'b1;
      step   <= '0;
    end else if (active) begin
      active <= !last_step;
      step   <= step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      base        <= write_pointer;
      start_count <= sample_count;
      start_valid <= span_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_valid <= '0;
    else if (last_step)
      pending_valid <= start_valid;
  end

  always_ff @(posedge clk) begin
    if (last_step)
      pending_count <= start_count;
  end

  // ------------------------------------------------------------------ step pipeline
  // Stage 0 reads the history, 1 folds, 2 multiplies, 3 accumulates and 4
  // holds a finished half in the accumulator.
  logic [3:0]                 stage_active;
  logic [3:0][STEP_WIDTH-1:0] stage_step;
  logic                       output_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_active <= '0;
    else
      stage_active <= {stage_active[2:0], active};
  end

  always_ff @(posedge clk)
    stage_step <= {stage_step[2:0], step};

  assign output_next = stage_active[3] && stage_step[3] == STEP_WIDTH'(STEPS - 1);

  // ------------------------------------------------------------------ per-converter control
  // Each converter has its own copy of the control registers so that the
  // fan-out stays within its eight elements. The keep attribute on the
  // processes stops synthesis from merging the copies.
  for (genvar n = 0; n < CONVERTERS; n++) begin : g_control
    logic [ADDRESS_WIDTH-1:0]   near_copy;
    logic [ADDRESS_WIDTH-1:0]   far_copy;
    logic                       invert_copy;
    logic                       clear_far_copy;
    logic                       carry_copy;
    logic [DDC_COEFF_WIDTH-1:0] coefficient_copy;
    logic                       first_copy;
    logic                       in_phase_copy;
    logic                       output_copy;
    logic                       clear_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      near_copy        <= base + near_offset[step];
      far_copy         <= base + far_offset[step];
      invert_copy      <= step <= STEP_WIDTH'(LAST_IN_PHASE);
      clear_far_copy   <= step == STEP_WIDTH'(STEPS - 1);
      carry_copy       <= stage_step[0] <= STEP_WIDTH'(LAST_IN_PHASE);
      coefficient_copy <= step_coefficient[stage_step[0]];
      first_copy       <= stage_step[2] == '0 || stage_step[2] == STEP_WIDTH'(LAST_IN_PHASE + 1);
    end

    // The clear doubles as the reset of the element outputs, one cycle late.
    (* keep *)
    always_ff @(posedge clk)
      clear_copy <= !rst_n || (output_next && !pending_valid[n]);

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_phase_copy <= 1'b0;
        output_copy   <= 1'b0;
      end else begin
        in_phase_copy <= stage_active[3] && stage_step[3] == STEP_WIDTH'(LAST_IN_PHASE);
        output_copy   <= output_next;
      end
    end

    assign read_address_near[n] = near_copy;
    assign read_address_far[n]  = far_copy;
    assign far_invert[n]        = invert_copy;
    assign far_clear[n]         = clear_far_copy;
    assign fold_carry[n]        = carry_copy;
    assign coefficient[n]       = coefficient_copy;
    assign accumulate_first[n]  = first_copy;
    assign load_in_phase[n]     = in_phase_copy;
    assign load_output[n]       = output_copy;
    assign clear_output[n]      = clear_copy;
  end

  // ------------------------------------------------------------------ output label
  logic output_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_ready <= 1'b0;
      ddc_strobe   <= 1'b0;
      ddc_count    <= '0;
      ddc_valid    <= '0;
    end else begin
      output_ready <= output_next;
      ddc_strobe   <= output_ready;
      if (output_ready) begin
        ddc_count <= pending_count;
        ddc_valid <= pending_valid;
      end
    end
  end

endmodule
