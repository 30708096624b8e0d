// ----------------------------------------------------------------------------
// bfc_collector.sv  half sums to beam sums at one fixed latency
// ----------------------------------------------------------------------------
module bfc_collector
  import bfc_pkg::*;
  import bfc_engine_pkg::*;
  import bfc_schedule_pkg::*;
#(
  parameter int BEAM_COUNT = 8
) (
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic [6:0]                                  stage_next,
  input  logic                                        period_valid,
  input  logic                                        period_first,
  input  logic [COUNT_WIDTH-1:0]                      period_count,
  input  logic [CONVERTERS-1:0]                       period_mask,
  input  logic                                        period_bank,

  input  logic signed [1:0][12:0][BEAM_WIDTH-1:0]     chain_re,
  input  logic signed [1:0][12:0][BEAM_WIDTH-1:0]     chain_im,

  output logic                                        beam_strobe,
  output logic                                        beam_first,
  output logic [COUNT_WIDTH-1:0]                      beam_count,
  output logic [BEAM_COUNT-1:0][BEAM_WIDTH-1:0]       beam_re,
  output logic [BEAM_COUNT-1:0][BEAM_WIDTH-1:0]       beam_im,
  output logic [CONVERTERS-1:0]                       beam_mask,
  output logic                                        beam_bank
);

  localparam int SUM_TIME = collector_time(BEAM_COUNT);
  localparam int DEPTH   = SUM_TIME / PERIOD_CYCLES;
  localparam int PHASE   = SUM_TIME % PERIOD_CYCLES;

  typedef struct packed {
    logic                   first;
    logic [COUNT_WIDTH-1:0] count;
    logic [CONVERTERS-1:0]  mask;
    logic                   bank;
  } period_t;

  // ---------------------------------------------------------------- period labels
  // One entry per period in flight, shifted at each period start of stage 0.
  period_t          label [DEPTH+1];
  logic [DEPTH:0]   live;
  period_t          label_in;
  period_t          label_out;

  assign label_in.first = period_first;
  assign label_in.count = period_count;
  assign label_in.mask  = period_mask;
  assign label_in.bank  = period_bank;
  assign label_out      = label[DEPTH];

  // Enables are decoded from the cycle that stage 0 will hold next and
  // registered, so that no decode fans out into the wide registers.
  // A jump of the element count (the channel tile setting up the first
  // sample of a run) moves the capture and sum times of the periods in
  // flight off their sums, so they are dropped at the next period start.
  logic       label_shift;
  logic       label_drop;
  logic [3:0] element_last;
  logic       element_stepped;
  logic       element_broken;

  assign element_stepped = stage_next[3:0] == element_last + 4'd1;

  always_ff @(posedge clk) begin
    element_last   <= stage_next[3:0];
    label_shift    <= stage_next[3:0] == 4'd0;
    label_drop     <= stage_next[3:0] == 4'd0 && (element_broken || !element_stepped);
    element_broken <= stage_next[3:0] != 4'd0 && (element_broken || !element_stepped);
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      live <= '0;
      for (int k = 0; k <= DEPTH; k++)
        label[k] <= '0;
    end else if (label_shift) begin
      live     <= {live[DEPTH-1:0] & {DEPTH{!label_drop}}, period_valid};
      label[0] <= label_in;
      for (int k = 1; k <= DEPTH; k++)
        label[k] <= label[k-1];
    end

  // ---------------------------------------------------------------- half sums
  // The chain register of the engine that does element 15 of a beam holds
  // that half's sum for one cycle, at a time set by the engine's position;
  // it is copied there and the halves are added once all are in.
  logic signed [BEAM_WIDTH-1:0] half_re [2][BEAM_COUNT];
  logic signed [BEAM_WIDTH-1:0] half_im [2][BEAM_COUNT];

  function automatic int capture_time(input int half, input int beam);
    return PERIOD_CYCLES + PIPE_CHAIN + BUS_SKEW_BASE + collector_source(BEAM_COUNT, half, beam);
  endfunction

  for (genvar h = 0; h < 2; h++) begin : half
    for (genvar k = 0; k < BEAM_COUNT; k++) begin : beam
      localparam int SOURCE = collector_source(BEAM_COUNT, h, k) + 1;

      logic capture;

      always_ff @(posedge clk)
        capture <= stage_next[3:0] == 4'(capture_time(h, k) % PERIOD_CYCLES);

      always_ff @(posedge clk)
        if (capture) begin
          half_re[h][k] <= chain_re[h][SOURCE];
          half_im[h][k] <= chain_im[h][SOURCE];
        end
    end
  end

  // ---------------------------------------------------------------- sums
  // The sums load every cycle, with no enable to fan out; the half sums are
  // all in from PHASE until the next captures, well after the strobe.
  always_ff @(posedge clk)
    for (int k = 0; k < BEAM_COUNT; k++) begin
      beam_re[k] <= half_re[0][k] + half_re[1][k];
      beam_im[k] <= half_im[0][k] + half_im[1][k];
    end

  logic sum_now;

  always_ff @(posedge clk)
    sum_now <= stage_next[3:0] == 4'(PHASE);

  always_ff @(posedge clk)
    if (!rst_n) begin
      beam_strobe <= 1'b0;
    end else begin
      beam_strobe <= sum_now && live[DEPTH];
      if (sum_now) begin
        beam_first <= label_out.first;
        beam_count <= label_out.count;
        beam_mask  <= label_out.mask;
        beam_bank  <= label_out.bank;
      end
    end

`ifndef SYNTHESIS
  initial begin
    assert (PHASE != 0)
      else $fatal(1, "collector sum at a period start is not supported");
    for (int h = 0; h < 2; h++)
      for (int k = 0; k < BEAM_COUNT; k++)
        assert (capture_time(h, k) < SUM_TIME && capture_time(h, k) + PERIOD_CYCLES > SUM_TIME)
          else $fatal(1, "half sum of beam %0d captured outside the collector window", k);
  end
`endif

endmodule
