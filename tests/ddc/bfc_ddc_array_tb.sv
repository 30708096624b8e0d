// ----------------------------------------------------------------------------
// bfc_ddc_array_tb.sv  file-driven unit testbench of the downconverter array
// ----------------------------------------------------------------------------
module bfc_ddc_array_tb;
  import bfc_pkg::*;

  // ------------------------------------------------------------------ clock and DUT
  logic                                  clk = 1'b0;
  logic                                  rst_n = 1'b0;
  logic                                  sample_strobe = 1'b0;
  logic [COUNT_WIDTH-1:0]                sample_count = '0;
  logic [ELEMENTS-1:0][SAMPLE_WIDTH-1:0] element_sample = '0;
  logic [CONVERTERS-1:0]                 converter_valid = '0;

  logic                                  ddc_strobe;
  logic [COUNT_WIDTH-1:0]                ddc_count;
  logic [ELEMENTS-1:0][DDC_WIDTH-1:0]    ddc_re;
  logic [ELEMENTS-1:0][DDC_WIDTH-1:0]    ddc_im;
  logic [CONVERTERS-1:0]                 ddc_valid;

  always #5 clk = ~clk;

  bfc_ddc_array u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_strobe   (sample_strobe),
    .sample_count    (sample_count),
    .element_sample  (element_sample),
    .converter_valid (converter_valid),
    .ddc_strobe      (ddc_strobe),
    .ddc_count       (ddc_count),
    .ddc_re          (ddc_re),
    .ddc_im          (ddc_im),
    .ddc_valid       (ddc_valid)
  );

  // ------------------------------------------------------------------ response file
  // Lines: I cycle count (input strobe), R cycle (reset asserted), X cycle
  // (unknown on an output), H cycle (an output changed without ddc_strobe),
  // O cycle count valid re[0..31] im[0..31], and E cycle once the stimulus
  // is used up.
  string  stimulus_name;
  string  response_name;
  integer stimulus;
  integer response;
  longint cycle = 0;
  logic   reset_seen = 1'b0;
  integer settle = 0;

  logic [COUNT_WIDTH+CONVERTERS+2*ELEMENTS*DDC_WIDTH-1:0] held;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name)) begin
      $display("bfc_ddc_array_tb: need +stimulus= and +response=");
      $fatal(1);
    end
    response = $fopen(response_name, "w");
    if (response == 0) begin
      $display("bfc_ddc_array_tb: cannot write %s", response_name);
      $fatal(1);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_seen <= 1'b1;
      $fdisplay(response, "R %0d", cycle);
    end
    if (sample_strobe)
      $fdisplay(response, "I %0d %016h", cycle, sample_count);
    if (reset_seen && rst_n && ^{ddc_strobe, ddc_valid} === 1'bx)
      $fdisplay(response, "X %0d", cycle);

    // A reset reaches the outputs within three cycles, through the arrival
    // register and the registered element clear.
    held <= {ddc_count, ddc_valid, ddc_re, ddc_im};
    if (!rst_n)
      settle <= 3;
    else if (settle > 0)
      settle <= settle - 1;
    if (reset_seen && settle == 0 && !ddc_strobe && {ddc_count, ddc_valid, ddc_re, ddc_im} !== held)
      $fdisplay(response, "H %0d", cycle);

    if (ddc_strobe) begin
      if (^{ddc_count, ddc_re, ddc_im} === 1'bx)
        $fdisplay(response, "X %0d", cycle);
      $fwrite(response, "O %0d %016h %01h", cycle, ddc_count, ddc_valid);
      for (int e = 0; e < ELEMENTS; e++)
        $fwrite(response, " %04h", ddc_re[e]);
      for (int e = 0; e < ELEMENTS; e++)
        $fwrite(response, " %04h", ddc_im[e]);
      $fwrite(response, "\n");
    end
  end

  // ------------------------------------------------------------------ stimulus
  // Lines: lead_cycles reset_cycles idle_slots count valid sample[0..31],
  // hexadecimal except the first three fields. The lead cycles come before
  // the reset, the idle slots after it. A sample occupies one 4-cycle slot.
  // Inputs change on the falling edge, clear of the DUT's sampling edge.
  integer                                lead_cycles;
  integer                                reset_cycles;
  integer                                idle_slots;
  logic [63:0]                           line_count;
  logic [3:0]                            line_valid;
  logic [ELEMENTS-1:0][SAMPLE_WIDTH-1:0] line_samples;
  logic [11:0]                           line_sample;
  integer                                fields;
  bit                                    hold_between;

  // Count, valid flags and samples are random in every cycle without a
  // strobe, because the array may read them only with sample_strobe.
  // +hold_between keeps the last strobe's values instead.
  task automatic next_cycle();
    if (!hold_between) begin
      sample_count    = {$urandom, $urandom};
      converter_valid = 4'($urandom);
      for (int e = 0; e < ELEMENTS; e++)
        element_sample[e] = 12'($urandom);
    end
    @(negedge clk);
  endtask

  initial begin
    hold_between = $test$plusargs("hold_between");
    stimulus = $fopen(stimulus_name, "r");
    if (stimulus == 0) begin
      $display("bfc_ddc_array_tb: cannot read %s", stimulus_name);
      $fatal(1);
    end

    repeat (4) next_cycle();
    rst_n = 1'b1;

    forever begin
      fields = $fscanf(stimulus, "%d %d %d %h %h", lead_cycles, reset_cycles, idle_slots,
                       line_count, line_valid);
      if (fields != 5)
        break;
      for (int e = 0; e < ELEMENTS; e++) begin
        fields = $fscanf(stimulus, "%h", line_sample);
        if (fields != 1) begin
          $display("bfc_ddc_array_tb: short stimulus line");
          $fatal(1);
        end
        line_samples[e] = line_sample;
      end

      repeat (lead_cycles) next_cycle();
      if (reset_cycles > 0) begin
        rst_n = 1'b0;
        repeat (reset_cycles) next_cycle();
        rst_n = 1'b1;
      end
      repeat (4 * idle_slots) next_cycle();

      sample_strobe   = 1'b1;
      sample_count    = line_count;
      converter_valid = line_valid;
      element_sample  = line_samples;
      @(negedge clk);
      sample_strobe   = 1'b0;
      repeat (3) next_cycle();
    end

    repeat (64) next_cycle();
    $fdisplay(response, "E %0d", cycle);
    $fclose(stimulus);
    $fclose(response);
    $finish;
  end

endmodule
