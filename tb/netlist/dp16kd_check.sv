// ----------------------------------------------------------------------------
// dp16kd_check.sv  DP16KD model against the memories it was mapped from
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module dp16kd_check;

  localparam int CYCLES = 200_000;

  logic        clk = 1'b0;
  logic [9:0]  read_address, write_address;
  logic [17:0] write_data;
  logic [1:0]  byte_enable;
  logic        write_enable;
  logic [10:0] narrow_address, narrow_other;
  logic [8:0]  narrow_data;
  logic        narrow_enable;
  logic [8:0]  wide_read_address, wide_write_address;
  logic [35:0] wide_data;
  logic [3:0]  wide_enable;
  logic [75:0] source_words, mapped_words;
  int          errors = 0;

  dp16kd_memories source (
    .table_word        (source_words[75:72]),
    .word              (source_words[71:54]),
    .narrow_word       (source_words[53:45]),
    .narrow_other_word (source_words[44:36]),
    .wide_word         (source_words[35:0] ),
    .*
  );

  dp16kd_memories_mapped mapped (
    .table_word        (mapped_words[75:72]),
    .word              (mapped_words[71:54]),
    .narrow_word       (mapped_words[53:45]),
    .narrow_other_word (mapped_words[44:36]),
    .wide_word         (mapped_words[35:0] ),
    .*
  );

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      read_address       = cycle < 2000 ? 10'(cycle % 600) : 10'($urandom);
      write_address      = cycle < CYCLES / 2 ? 10'($urandom) : read_address;
      write_data         = 18'($urandom);
      byte_enable        = 2'($urandom);
      write_enable       = 1'($urandom);
      narrow_address     = 11'($urandom);
      narrow_other       = cycle % 3 == 0 ? narrow_address : 11'($urandom);
      narrow_data        = 9'($urandom);
      narrow_enable      = 1'($urandom);
      wide_read_address  = 9'($urandom % 64);
      wide_write_address = 9'($urandom % 64);
      wide_data          = {$urandom, $urandom};
      wide_enable        = 4'($urandom);
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      if (cycle > 0 && source_words !== mapped_words) begin
        errors++;
        if (errors <= 10)
          $display("cycle %0d: memories %h, DP16KD model %h", cycle, source_words, mapped_words);
      end
    end
    $display("dp16kd check: %0d cycles, %0d errors", CYCLES, errors);
    $finish;
  end

endmodule
