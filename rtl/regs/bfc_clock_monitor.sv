// ----------------------------------------------------------------------------
// bfc_clock_monitor.sv  edge counters and presence of monitored clocks
// ----------------------------------------------------------------------------
module bfc_clock_monitor #(
  parameter int CLOCKS         = 7,
  parameter int PRESENT_CLOCKS = 4,
  parameter int COUNT_WIDTH    = 18,
  parameter int GATE_CYCLES    = 100_000,
  parameter int ABSENT_CYCLES  = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [CLOCKS-1:0]                     monitored_clock,
  output logic [CLOCKS-1:0][31:0]               clock_rate,
  output logic [PRESENT_CLOCKS-1:0]             clock_present
);

  // ---------------------------------------------------------------- gate
  logic [$clog2(GATE_CYCLES)-1:0] gate_count;
  logic                           gate_end;

  assign gate_end = gate_count == ($clog2(GATE_CYCLES))'(GATE_CYCLES - 1);

  always_ff @(posedge clk)
    if (!rst_n || gate_end) gate_count <= '0;
    else                    gate_count <= gate_count + 1'b1;

  // ---------------------------------------------------------------- edge counters
  // A 4-bit Gray counter crosses each clock and the array side adds up its
  // steps over the gate. This holds while fewer than 16 edges fall between
  // two array samples, for any clock below 1.6 GHz.
  localparam int SAMPLE_WIDTH = 4;

  logic [CLOCKS-1:0][SAMPLE_WIDTH-1:0] sampled;
  logic [CLOCKS-1:0][SAMPLE_WIDTH-1:0] previous;
  logic [CLOCKS-1:0][SAMPLE_WIDTH-1:0] step;
  logic [CLOCKS-1:0][COUNT_WIDTH-1:0]  accumulated;

  for (genvar i = 0; i < CLOCKS; i++) begin : monitor
    logic source_rst_n;

    bfc_reset_sync source_reset (
      .clk         (monitored_clock[i]),
      .async_rst_n (rst_n),
      .rst_n       (source_rst_n)
    );

    bfc_gray_counter_sync #(.WIDTH(SAMPLE_WIDTH)) counter (
      .source_clk        (monitored_clock[i]),
      .source_rst_n      (source_rst_n),
      .source_increment  (1'b1),
      .destination_clk   (clk),
      .destination_rst_n (rst_n),
      .destination_count (sampled[i])
    );

    assign step[i] = sampled[i] - previous[i];

    // A clock faster than 2^COUNT_WIDTH edges per gate wraps its rate.
    always_ff @(posedge clk)
      if (!rst_n) begin
        previous[i]    <= '0;
        accumulated[i] <= '0;
        clock_rate[i]  <= '0;
      end else begin
        previous[i] <= sampled[i];
        if (gate_end) begin
          accumulated[i] <= COUNT_WIDTH'(step[i]);
          clock_rate[i]  <= 32'(accumulated[i]);
        end else begin
          accumulated[i] <= accumulated[i] + COUNT_WIDTH'(step[i]);
        end
      end
  end

  // ---------------------------------------------------------------- presence
  // A 75 MHz count sampled at 100 MHz never stands still for two samples in
  // a row. ABSENT_CYCLES = 4 leaves margin, and any clock below about 25 MHz
  // reads as absent.
  for (genvar i = 0; i < PRESENT_CLOCKS; i++) begin : presence
    logic [$clog2(ABSENT_CYCLES+1)-1:0] unchanged;

    always_ff @(posedge clk)
      if (!rst_n) begin
        unchanged        <= ($clog2(ABSENT_CYCLES+1))'(ABSENT_CYCLES);
        clock_present[i] <= 1'b0;
      end else begin
        if (step[i] != '0)
          unchanged <= '0;
        else if (unchanged != ($clog2(ABSENT_CYCLES+1))'(ABSENT_CYCLES))
          unchanged <= unchanged + 1'b1;
        clock_present[i] <= unchanged != ($clog2(ABSENT_CYCLES+1))'(ABSENT_CYCLES);
      end
  end

endmodule
