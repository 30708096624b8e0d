// ----------------------------------------------------------------------------
// bfc_sdram_controller.sv  SDRAM command scheduler for whole bursts
// ----------------------------------------------------------------------------
module bfc_sdram_controller #(
  parameter int INIT_CYCLES   = 20_100,
  parameter int REFRESH_LIMIT = 770,
  parameter int T_RP          = 2,
  parameter int T_RCD         = 2,
  parameter int T_RFC         = 7,
  parameter int T_MRD         = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic        init_done,
  input  logic        request_valid,
  output logic        request_ready,
  input  logic        request_write,
  input  logic [15:0] request_burst,
  output logic        write_fetch,
  output logic        read_expect,

  output logic        cke,
  output logic [3:0]  command,
  output logic [1:0]  bank,
  output logic [12:0] address,
  output logic        mask
);

  // ---------------------------------------------------------------- commands {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_TERMINATE = 4'b0110;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // Full-page bursts, sequential, CAS latency 3, programmed write burst
  localparam logic [12:0] MODE_WORD = 13'b000_0_00_011_0_111;

  localparam int BURST_WORDS = 256;

  // Column-to-column spacing of consecutive bursts, by the kinds of the two.
  // A read is cut by a precharge at 256, so its last word leaves the SDRAM
  // two cycles later. A write is cut by a terminate at 256 and precharged at
  // 257 for the write recovery. A write after a read waits until the SDRAM
  // has released DQ, with one cycle to spare.
  localparam int GAP_READ_READ   = 257;
  localparam int GAP_READ_WRITE  = 262;
  localparam int GAP_WRITE_ANY   = 258;

  // An activate is followed by its column command T_RCD later, by the
  // terminate and precharge, and by T_RP. No activate is issued when a
  // refresh would then start later than REFRESH_LIMIT cycles after the last.
  localparam int ACT_HORIZON   = T_RCD + BURST_WORDS + 1 + T_RP + 1;
  localparam int REFRESH_START = REFRESH_LIMIT - ACT_HORIZON;

  localparam int INIT_WIDTH = $clog2(INIT_CYCLES + 1);

  // ---------------------------------------------------------------- power-up sequence
  typedef enum logic [2:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, INIT_SETTLE, INIT_DONE
  } init_state_t;

  init_state_t           init_state;
  logic [INIT_WIDTH-1:0] init_timer;
  logic [3:0]            init_refreshes;
  logic [3:0]            init_command;

  always_ff @(posedge clk)
    if (!rst_n) begin
      init_state     <= INIT_WAIT;
      init_timer     <= INIT_WIDTH'(INIT_CYCLES);
      init_refreshes <= '0;
      init_command   <= CMD_NOP;
    end else begin
      init_command <= CMD_NOP;
      if (init_timer != 0)
        init_timer <= init_timer - 1'b1;
      else
        case (init_state)
          INIT_WAIT: begin
            init_command <= CMD_PRECHARGE;
            init_timer   <= INIT_WIDTH'(T_RP);
            init_state   <= INIT_PRECHARGE;
          end
          INIT_PRECHARGE, INIT_REFRESH:
            if (init_refreshes == 4'd8) begin
              init_command <= CMD_MODE;
              init_timer   <= INIT_WIDTH'(T_MRD);
              init_state   <= INIT_MODE;
            end else begin
              init_command   <= CMD_REFRESH;
              init_timer     <= INIT_WIDTH'(T_RFC);
              init_refreshes <= init_refreshes + 1'b1;
              init_state     <= INIT_REFRESH;
            end
          INIT_MODE:
            init_state <= INIT_SETTLE;
          INIT_SETTLE:
            init_state <= INIT_DONE;
          default: ;
        endcase
    end

  assign init_done = init_state == INIT_DONE;

  // ---------------------------------------------------------------- request slot
  logic        pending_valid;
  logic        pending_write;
  logic [1:0]  pending_bank;
  logic [12:0] pending_row;
  logic        pending_half;
  logic        pending_open;
  logic [1:0]  pending_age;

  assign request_ready = init_done && !pending_valid;

  // ---------------------------------------------------------------- bank and bus state
  // A decision in one cycle reaches the command register in the next, so
  // since_column is 1 in the cycle in which the column command is in the
  // register, and a command chosen at since_column == k lies k cycles after
  // it on the pins.
  logic       current_open;
  logic       current_write;
  logic [1:0] current_bank;
  logic [8:0] since_column;
  logic [3:0] bank_open;
  logic [3:0] bank_settle [4];
  logic [3:0] refresh_settle;
  logic [9:0] refresh_timer;
  logic [8:0] data_count;
  logic       data_write;
  logic       data_active;

  logic       refresh_wanted;
  logic       banks_settled;
  logic       issue_terminate;
  logic       issue_close;
  logic       issue_refresh;
  logic       issue_column;
  logic       issue_activate;
  logic       column_gap_met;
  logic       activate_gap_met;

  assign refresh_wanted = refresh_timer >= 10'(REFRESH_START);

  always_comb begin
    banks_settled = refresh_settle == 0;
    for (int b = 0; b < 4; b++)
      if (bank_open[b] || bank_settle[b] != 0)
        banks_settled = 1'b0;
  end

  // ---------------------------------------------------------------- gap flags
  // Each flag is since_column >= its gap, kept in a register of its own, so
  // the command choice sees one flag per gap instead of a nine-bit compare
  // behind the write selection. since_column counts up by one from 1 after a
  // column command and stops at all ones, so a flag is set in the cycle after
  // since_column equals its gap less one.
  localparam int GAPS = 6;

  function automatic logic [8:0] gap_value(input int g);
    case (g)
      0:       gap_value = 9'(GAP_WRITE_ANY);
      1:       gap_value = 9'(GAP_READ_WRITE);
      2:       gap_value = 9'(GAP_READ_READ);
      3:       gap_value = 9'(GAP_WRITE_ANY - T_RCD);
      4:       gap_value = 9'(GAP_READ_WRITE - T_RCD);
      default: gap_value = 9'(GAP_READ_READ - T_RCD);
    endcase
  endfunction

  logic [GAPS-1:0] gap_met;

  always_comb begin
    if (current_write) begin
      column_gap_met   = gap_met[0];
      activate_gap_met = gap_met[3];
    end else if (pending_write) begin
      column_gap_met   = gap_met[1];
      activate_gap_met = gap_met[4];
    end else begin
      column_gap_met   = gap_met[2];
      activate_gap_met = gap_met[5];
    end
  end

  // ---------------------------------------------------------------- command choice
  // One command per cycle, in this order: the terminate and precharge of the
  // running burst, a refresh, the next column command, the next activate.
  always_comb begin
    issue_terminate = current_open && current_write && since_column == 9'(BURST_WORDS);
    issue_close     = current_open && since_column == (current_write ? 9'(BURST_WORDS + 1)
                                                                     : 9'(BURST_WORDS));
    issue_refresh   = init_done && !issue_terminate && !issue_close && refresh_wanted &&
                      !current_open && !pending_open && banks_settled;
    issue_column    = init_done && !issue_terminate && !issue_close && pending_open &&
                      pending_age == 0 && column_gap_met;
    issue_activate  = init_done && !issue_terminate && !issue_close && !issue_refresh &&
                      !issue_column && pending_valid && !pending_open && !refresh_wanted &&
                      refresh_settle == 0 && !bank_open[pending_bank] &&
                      bank_settle[pending_bank] == 0 &&
                      activate_gap_met;
  end

  // ---------------------------------------------------------------- scheduler state
  always_ff @(posedge clk)
    if (!rst_n) begin
      pending_valid  <= 1'b0;
      pending_write  <= 1'b0;
      pending_bank   <= '0;
      pending_row    <= '0;
      pending_half   <= 1'b0;
      pending_open   <= 1'b0;
      pending_age    <= '0;
      current_open   <= 1'b0;
      current_write  <= 1'b0;
      current_bank   <= '0;
      since_column   <= '1;
      gap_met        <= '1;
      bank_open      <= '0;
      for (int b = 0; b < 4; b++) bank_settle[b] <= '0;
      refresh_settle <= '0;
      refresh_timer  <= '0;
    end else begin
      if (since_column != '1)
        since_column <= since_column + 1'b1;
      for (int g = 0; g < GAPS; g++)
        if (since_column == gap_value(g) - 9'd1)
          gap_met[g] <= 1'b1;
      if (pending_age != 0)
        pending_age <= pending_age - 1'b1;
      if (refresh_settle != 0)
        refresh_settle <= refresh_settle - 1'b1;
      for (int b = 0; b < 4; b++)
        if (bank_settle[b] != 0)
          bank_settle[b] <= bank_settle[b] - 1'b1;
      if (init_done && refresh_timer != '1)
        refresh_timer <= refresh_timer + 1'b1;

      if (request_valid && request_ready) begin
        pending_valid <= 1'b1;
        pending_write <= request_write;
        pending_bank  <= request_burst[2:1];
        pending_row   <= request_burst[15:3];
        pending_half  <= request_burst[0];
      end

      if (issue_close) begin
        current_open            <= 1'b0;
        bank_open[current_bank] <= 1'b0;
        bank_settle[current_bank] <= 4'(T_RP - 1);
      end

      if (issue_refresh) begin
        refresh_timer  <= '0;
        refresh_settle <= 4'(T_RFC - 1);
      end

      if (issue_activate) begin
        pending_open            <= 1'b1;
        pending_age             <= 2'(T_RCD - 1);
        bank_open[pending_bank] <= 1'b1;
      end

      if (issue_column) begin
        pending_valid <= 1'b0;
        pending_open  <= 1'b0;
        current_open  <= 1'b1;
        current_write <= pending_write;
        current_bank  <= pending_bank;
        since_column  <= 9'd1;
        gap_met       <= '0;
      end
    end

  // ---------------------------------------------------------------- data windows
  // Word n of a write is fetched n cycles after its column command, and word
  // n of a read is expected n cycles after it. Both windows are later moved
  // by the fixed latencies of the I/O path.
  always_ff @(posedge clk)
    if (!rst_n) begin
      data_active <= 1'b0;
      data_write  <= 1'b0;
      data_count  <= '0;
    end else if (issue_column) begin
      data_active <= 1'b1;
      data_write  <= pending_write;
      data_count  <= 9'(BURST_WORDS - 1);
    end else if (data_active) begin
      data_active <= data_count != 0;
      data_count  <= data_count - 1'b1;
    end

  // ---------------------------------------------------------------- command register
  always_ff @(posedge clk)
    if (!rst_n) begin
      cke         <= 1'b0;
      command     <= CMD_INHIBIT;
      bank        <= '0;
      address     <= '0;
      mask        <= 1'b1;
      write_fetch <= 1'b0;
      read_expect <= 1'b0;
    end else begin
      cke         <= 1'b1;
      mask        <= !init_done;
      write_fetch <= 1'b0;
      read_expect <= 1'b0;
      command     <= CMD_NOP;
      bank        <= '0;
      address     <= '0;

      if (!init_done) begin
        command <= init_command;
        if (init_command == CMD_PRECHARGE)
          address[10] <= 1'b1;
        if (init_command == CMD_MODE)
          address <= MODE_WORD;
      end else if (issue_terminate) begin
        command <= CMD_TERMINATE;
      end else if (issue_close) begin
        command <= CMD_PRECHARGE;
        bank    <= current_bank;
      end else if (issue_refresh) begin
        command <= CMD_REFRESH;
      end else if (issue_column) begin
        command <= pending_write ? CMD_WRITE : CMD_READ;
        bank    <= pending_bank;
        address <= {4'b0000, pending_half, 8'h00};
      end else if (issue_activate) begin
        command <= CMD_ACTIVE;
        bank    <= pending_bank;
        address <= pending_row;
      end

      if (issue_column || (data_active && data_count != 0)) begin
        write_fetch <= issue_column ? pending_write : data_write;
        read_expect <= issue_column ? !pending_write : !data_write;
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n)
      for (int g = 0; g < GAPS; g++)
        assert (gap_met[g] == (since_column >= gap_value(g)))
          else $error("gap flag %0d differs from since_column %0d", g, since_column);
`endif

endmodule
