// ----------------------------------------------------------------------------
// bfc_ddc_span.sv  valid-run tracking for the zero spans
// ----------------------------------------------------------------------------
module bfc_ddc_span
  import bfc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        sample_strobe,
  input  logic [COUNT_WIDTH-1:0]      sample_count,
  input  logic [CONVERTERS-1:0]       converter_valid,

  output logic [CONVERTERS-1:0]       span_valid
);

  localparam int RUN_WIDTH = $clog2(DDC_TAPS + 1);

  // ------------------------------------------------------------------ count continuity
  // A count that does not follow the last one (an armed PPS load or a restart)
  // leaves the held samples under stale labels, so every run starts again.
  logic [COUNT_WIDTH-1:0] expected_count;
  logic                   have_previous;
  logic                   contiguous;

  assign contiguous = have_previous && sample_count == expected_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      have_previous <= 1'b0;
    else if (sample_strobe)
      have_previous <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (sample_strobe)
      expected_count <= sample_count + 1'b1;
  end

  // ------------------------------------------------------------------ valid runs
  logic [CONVERTERS-1:0][RUN_WIDTH-1:0] run;
  logic [CONVERTERS-1:0][RUN_WIDTH-1:0] run_next;

  for (genvar n = 0; n < CONVERTERS; n++) begin : g_converter
    assign run_next[n] = !converter_valid[n]            ? RUN_WIDTH'(0) :
                         !contiguous                    ? RUN_WIDTH'(1) :
                         run[n] == RUN_WIDTH'(DDC_TAPS) ? run[n]        :
                                                          run[n] + 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n)
        run[n] <= '0;
      else if (sample_strobe)
        run[n] <= run_next[n];
    end

    assign span_valid[n] = run_next[n] == RUN_WIDTH'(DDC_TAPS);
  end

endmodule
