// ----------------------------------------------------------------------------
// tb_capture_review.sv  capture bench with a lost test-mode-off write
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb_capture_review;

  bfc_capture_tb bench ();

  int drop_off_write;
  bit dropped       = 1'b0;
  int valid_samples = 0;
  int pattern_words = 0;

  initial
    if (!$value$plusargs("drop_off_write=%d", drop_off_write))
      drop_off_write = 0;

  // lost test-mode-off frame
  // Converter 1 keeps test mode 0x08 in its shadow register, as if the frame
  // 0x00D = 0x00 had been sent while its sample clock was absent. The
  // transfer that follows then applies the test pattern again.
  always @(posedge bench.spi_cs_n[1])
    if (drop_off_write != 0 && !dropped && bench.adc1.test_mode == 8'h08
        && bench.adc1.test_mode_shadow == 8'h00) begin
      bench.adc1.test_mode_shadow = 8'h08;
      dropped = 1'b1;
      $display("review: test-mode-off frame of converter 1 lost at %.1f ns", $realtime);
    end

  // pattern words taken as samples
  always @(posedge bench.clk)
    if (bench.sample_strobe && bench.converter_valid[1]) begin
      bit all_pattern;
      all_pattern = 1'b1;
      for (int l = 0; l < 8; l++)
        if (bench.element_sample[8 + l] != 12'hB54)
          all_pattern = 1'b0;
      valid_samples++;
      if (all_pattern)
        pattern_words++;
    end

  final
    $display("review: lost %0d, converter 1 valid samples %0d, pattern samples %0d",
             dropped, valid_samples, pattern_words);

endmodule
