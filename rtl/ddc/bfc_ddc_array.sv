// ----------------------------------------------------------------------------
// bfc_ddc_array.sv  fs/4 downconverters of all 32 elements
// ----------------------------------------------------------------------------
module bfc_ddc_array
  import bfc_pkg::*;
  import bfc_ddc_coefficients_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic                                        sample_strobe,
  input  logic [COUNT_WIDTH-1:0]                      sample_count,
  input  logic [ELEMENTS-1:0][SAMPLE_WIDTH-1:0]       element_sample,
  input  logic [CONVERTERS-1:0]                       converter_valid,

  output logic                                        ddc_strobe,
  output logic [COUNT_WIDTH-1:0]                      ddc_count,
  output logic [ELEMENTS-1:0][DDC_WIDTH-1:0]          ddc_re,
  output logic [ELEMENTS-1:0][DDC_WIDTH-1:0]          ddc_im,
  output logic [CONVERTERS-1:0]                       ddc_valid
);

  localparam int HISTORY_DEPTH = 32;
  localparam int ADDRESS_WIDTH = $clog2(HISTORY_DEPTH);

  // The package gives the exact width of eight products. One more bit holds
  // the rounding term, which is at most half of the shifted-out range.
  localparam int SUM_WIDTH     = DDC_ACC_WIDTH + 1;

  // ------------------------------------------------------------------ input registers
  logic                   strobe;
  logic [COUNT_WIDTH-1:0] count;
  logic [CONVERTERS-1:0]  valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      strobe <= 1'b0;
    else
      strobe <= sample_strobe;
  end

  always_ff @(posedge clk) begin
    count <= sample_count;
    valid <= converter_valid;
  end

  // ------------------------------------------------------------------ zero spans
  logic [CONVERTERS-1:0] span_valid;

  bfc_ddc_span u_span (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_strobe   (strobe),
    .sample_count    (count),
    .converter_valid (valid),
    .span_valid      (span_valid)
  );

  // ------------------------------------------------------------------ sequencer
  logic [CONVERTERS-1:0][ADDRESS_WIDTH-1:0]   read_address_near;
  logic [CONVERTERS-1:0][ADDRESS_WIDTH-1:0]   read_address_far;
  logic [CONVERTERS-1:0]                      far_invert;
  logic [CONVERTERS-1:0]                      far_clear;
  logic [CONVERTERS-1:0]                      fold_carry;
  logic [CONVERTERS-1:0][DDC_COEFF_WIDTH-1:0] coefficient;
  logic [CONVERTERS-1:0]                      accumulate_first;
  logic [CONVERTERS-1:0]                      load_in_phase;
  logic [CONVERTERS-1:0]                      load_output;
  logic [CONVERTERS-1:0]                      clear_output;

  bfc_ddc_sequencer #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .sample_strobe     (strobe),
    .sample_count      (count),
    .span_valid        (span_valid),
    .read_address_near (read_address_near),
    .read_address_far  (read_address_far),
    .far_invert        (far_invert),
    .far_clear         (far_clear),
    .fold_carry        (fold_carry),
    .coefficient       (coefficient),
    .accumulate_first  (accumulate_first),
    .load_in_phase     (load_in_phase),
    .load_output       (load_output),
    .clear_output      (clear_output),
    .ddc_strobe        (ddc_strobe),
    .ddc_count         (ddc_count),
    .ddc_valid         (ddc_valid)
  );

  // ------------------------------------------------------------------ converters
  for (genvar n = 0; n < CONVERTERS; n++) begin : g_converter
    // Own copies of the input strobe and write pointer per converter, kept
    // apart so that each drives only the history of its eight elements.
    logic                               write_enable;
    logic [ADDRESS_WIDTH-1:0]           write_address;
    logic [LANES-1:0][SAMPLE_WIDTH-1:0] lane_sample;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        write_enable <= 1'b0;
      else
        write_enable <= sample_strobe;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        write_address <= '0;
      else if (write_enable)
        write_address <= write_address + 1'b1;
    end

    always_ff @(posedge clk)
      lane_sample <= element_sample[n*LANES +: LANES];

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      bfc_ddc_element #(
        .HISTORY_DEPTH (HISTORY_DEPTH),
        .SUM_WIDTH     (SUM_WIDTH),
        .OUTPUT_SHIFT  (DDC_OUTPUT_SHIFT)
      ) u_element (
        .clk               (clk),
        .write_enable      (write_enable),
        .write_address     (write_address),
        .write_sample      (lane_sample[l]),
        .read_address_near (read_address_near[n]),
        .read_address_far  (read_address_far[n]),
        .far_invert        (far_invert[n]),
        .far_clear         (far_clear[n]),
        .fold_carry        (fold_carry[n]),
        .coefficient       (coefficient[n]),
        .accumulate_first  (accumulate_first[n]),
        .load_in_phase     (load_in_phase[n]),
        .load_output       (load_output[n]),
        .clear_output      (clear_output[n]),
        .element_re        (ddc_re[n*LANES + l]),
        .element_im        (ddc_im[n*LANES + l])
      );
    end
  end

endmodule
