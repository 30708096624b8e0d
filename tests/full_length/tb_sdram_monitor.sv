// ----------------------------------------------------------------------------
// tb_sdram_monitor.sv  burst monitor beside the scripted SDRAM model
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_sdram_monitor;

  tb_sdram_model bench ();

  bfc_sdram_monitor monitor (
    .sdram_clk   (bench.sdram_clk),
    .sdram_cke   (bench.sdram_cke),
    .sdram_cs_n  (bench.sdram_cs_n),
    .sdram_ras_n (bench.sdram_ras_n),
    .sdram_cas_n (bench.sdram_cas_n),
    .sdram_we_n  (bench.sdram_we_n),
    .sdram_ba    (bench.sdram_ba),
    .sdram_a     (bench.sdram_a),
    .sdram_dqm   (bench.sdram_dqm)
  );

endmodule
