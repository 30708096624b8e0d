// ----------------------------------------------------------------------------
// bfc_sdram_monitor.sv  burst log of the SDRAM pins
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bfc_sdram_monitor (
  input  logic        sdram_clk,
  input  logic        sdram_cke,
  input  logic        sdram_cs_n,
  input  logic        sdram_ras_n,
  input  logic        sdram_cas_n,
  input  logic        sdram_we_n,
  input  logic [1:0]  sdram_ba,
  input  logic [12:0] sdram_a,
  input  logic [3:0]  sdram_dqm
);

  // The pins are sampled at the rising edge of sdram_clk at the FPGA, where
  // the device model's setup and hold checks keep them still. Bursts start,
  // end and take words as in the device model.
  int file = 0;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1.0e3);
  endfunction

  initial begin
    string name;
    if ($value$plusargs("sdram_log=%s", name))
      file = $fopen(name, "w");
  end

  // ---------------------------------------------------------------- mode and rows
  logic        cke_previous = 1'b0;
  logic [12:0] open_row [4];
  int          burst_length = 1;
  logic        full_page    = 1'b0;
  logic        single_write = 1'b0;

  // ---------------------------------------------------------------- write burst
  logic        write_open   = 1'b0;
  longint      write_time;
  int          write_bank, write_row, write_column;
  int          write_length, write_beats, write_words;

  // ---------------------------------------------------------------- read burst
  logic        read_open    = 1'b0;
  logic        read_logged  = 1'b1;
  logic        read_pending = 1'b0;
  longint      read_time;
  int          read_bank, read_row, read_column;
  int          read_beats, read_words;

  task automatic log_burst(string kind, longint at, int bank, int row, int column,
                           int beats, int words);
    $fwrite(file, "%0d %s %0d %0d %0d %0d %0d\n", at, kind, bank, row, column, beats, words);
  endtask

  task automatic end_write();
    if (write_open)
      log_burst("W", write_time, write_bank, write_row, write_column, write_beats, write_words);
    write_open = 1'b0;
  endtask

  task automatic take_write_beat();
    write_beats++;
    if (sdram_dqm != 4'b1111)
      write_words++;
    if (!(full_page && !single_write) && write_beats >= write_length)
      end_write();
  endtask

  always @(posedge sdram_clk) begin : edge_step
    logic registered;
    logic [2:0] code;
    if (file != 0) begin
      code       = {sdram_ras_n, sdram_cas_n, sdram_we_n};
      registered = cke_previous && !sdram_cs_n && code != 3'b111;
      cke_previous = sdram_cke;

      // read word fetched at the edge before
      if (read_pending && sdram_dqm != 4'b1111)
        read_words++;
      read_pending = 1'b0;
      if (!read_open && !read_logged) begin
        log_burst("R", read_time, read_bank, read_row, read_column, read_beats, read_words);
        read_logged = 1'b1;
      end

      // write data
      if (write_open && registered && (code == 3'b101 || code == 3'b100 || code == 3'b110))
        end_write();
      if (write_open)
        take_write_beat();

      // commands
      if (registered)
        case (code)
          3'b011: open_row[sdram_ba] = sdram_a;
          3'b101: begin
            if (!read_logged)
              log_burst("R", read_time, read_bank, read_row, read_column, read_beats, read_words);
            read_open   = 1'b1;
            read_logged = 1'b0;
            read_time   = now_ps();
            read_bank   = int'(sdram_ba);
            read_row    = int'(open_row[sdram_ba]);
            read_column = int'(sdram_a[8:0]);
            read_beats  = 0;
            read_words  = 0;
          end
          3'b100: begin
            read_open    = 1'b0;
            write_open   = 1'b1;
            write_time   = now_ps();
            write_bank   = int'(sdram_ba);
            write_row    = int'(open_row[sdram_ba]);
            write_column = int'(sdram_a[8:0]);
            write_length = single_write ? 1 : burst_length;
            write_beats  = 0;
            write_words  = 0;
            take_write_beat();
          end
          3'b110: begin
            read_open = 1'b0;
            end_write();
          end
          3'b010: begin
            if (read_open && (sdram_a[10] || int'(sdram_ba) == read_bank))
              read_open = 1'b0;
            if (write_open && (sdram_a[10] || int'(sdram_ba) == write_bank))
              end_write();
          end
          3'b001: $fwrite(file, "%0d F\n", now_ps());
          3'b000: begin
            full_page    = sdram_a[2:0] == 3'b111;
            burst_length = full_page ? 512 : 1 << sdram_a[2:0];
            single_write = sdram_a[9];
            $fwrite(file, "%0d M %04x\n", now_ps(), sdram_a);
          end
          default: ;
        endcase

      // read fetch
      if (read_open) begin
        read_beats++;
        read_pending = 1'b1;
        if (!full_page && read_beats >= burst_length)
          read_open = 1'b0;
      end
    end
  end

  // A burst cut by the end of the run is logged with the words it has
  final begin
    if (file != 0) begin
      if (write_open)
        $fwrite(file, "%0d W %0d %0d %0d %0d %0d\n", write_time, write_bank, write_row,
                write_column, write_beats, write_words);
      if (!read_logged)
        $fwrite(file, "%0d R %0d %0d %0d %0d %0d\n", read_time, read_bank, read_row,
                read_column, read_beats, read_words);
      $fclose(file);
    end
  end

endmodule
