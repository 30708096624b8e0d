// ----------------------------------------------------------------------------
// bfc_dump_reader.sv  ordered covariance dump stream from the engine tiles
// ----------------------------------------------------------------------------
module bfc_dump_reader
  import bfc_pkg::*;
  import bfc_engine_pkg::*;
  import bfc_schedule_pkg::*;
#(
  parameter int BEAM_COUNT = 8
) (
  input  logic                                              clk,
  input  logic                                              rst_n,

  input  logic                                              integration_end,
  input  logic                                              end_bank,
  input  logic [COUNT_WIDTH-1:0]                            end_count,
  input  logic [INT_LENGTH_WIDTH-1:0]                       end_frames,
  input  logic [INT_LENGTH_WIDTH-1:0]                       end_length,
  input  logic [CONVERTER_PAIRS-1:0][INT_LENGTH_WIDTH-1:0]  end_pair_valid,
  input  logic                                              end_partial,
  input  logic                                              end_abandon,
  input  logic                                              abandon_bank,

  output dump_window_t [DUMP_GROUPS-1:0]                    window,
  input  logic [ENGINES-1:0]                                engine_valid,
  input  logic [ENGINES-1:0][TILE_WIDTH-1:0]                engine_word,
  input  logic [ENGINES-1:0][DUMP_SLOT_WIDTH-1:0]           engine_slot,

  output logic                                              dump_valid,
  input  logic                                              dump_ready,
  output logic [9:0]                                        dump_index,
  output logic [DUMP_WIDTH-1:0]                             dump_re,
  output logic [DUMP_WIDTH-1:0]                             dump_im,
  output logic                                              dump_first,
  output logic [COUNT_WIDTH-1:0]                            dump_info_count,
  output logic [31:0]                                       dump_info_frames,
  output logic [31:0]                                       dump_info_length,
  output logic [CONVERTER_PAIRS-1:0][31:0]                  dump_info_pair_valid,
  output logic                                              dump_info_partial,
  output logic                                              dump_dropped
);

  localparam int DELAY       = dump_delay(BEAM_COUNT);
  localparam int QUIET       = 16;
  localparam int SETTLE      = 2;
  localparam int GROUP_WORDS = BASELINES / DUMP_GROUPS;

  typedef struct packed {
    logic [COUNT_WIDTH-1:0]                           count;
    logic [INT_LENGTH_WIDTH-1:0]                      frames;
    logic [INT_LENGTH_WIDTH-1:0]                      length;
    logic [CONVERTER_PAIRS-1:0][INT_LENGTH_WIDTH-1:0] pair_valid;
    logic                                             partial;
  } info_t;

  // ---------------------------------------------------------------- completion
  // A dump is complete DELAY cycles after stage 0 started the frame of the
  // integration's last snapshot; integration_end comes one cycle after that
  // start and is registered here once more.  Each bank has its own timer,
  // and a restart inside that frame stops it, so the dump is never sent.
  info_t       info [2];
  logic        end_q;
  logic        end_bank_q;
  info_t       info_in;
  info_t       info_now;
  logic [7:0]  timer [2];
  logic [1:0]  timing;
  logic [1:0]  complete;

  assign info_in.count      = end_count;
  assign info_in.frames     = end_frames;
  assign info_in.length     = end_length;
  assign info_in.pair_valid = end_pair_valid;
  assign info_in.partial    = end_partial;

  always_comb
    for (int k = 0; k < 2; k++)
      complete[k] = timing[k] && timer[k] == '0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      timing     <= '0;
      end_q      <= 1'b0;
      end_bank_q <= 1'b0;
    end else begin
      end_q      <= integration_end;
      end_bank_q <= end_bank;
      for (int k = 0; k < 2; k++)
        if (end_q && end_bank_q == 1'(k)) begin
          timing[k] <= 1'b1;
          timer[k]  <= 8'(DELAY - 4);
          info[k]   <= info_in;
        end else if (end_abandon && abandon_bank == 1'(k)) begin
          timing[k] <= 1'b0;
        end else if (timing[k]) begin
          timer[k] <= timer[k] - 8'd1;
          if (timer[k] == '0)
            timing[k] <= 1'b0;
        end
    end

  // ---------------------------------------------------------------- state
  typedef enum logic [1:0] {IDLE, START, READ} state_t;

  state_t     state;
  logic       bank;
  logic [4:0] quiet;
  logic [1:0] complete_q;
  logic       end_hit_q;
  logic       take;
  logic       last_taken;
  logic       drop;
  logic       ready_arrival;
  logic       offered;
  logic       accepted;
  logic       holding;

  // dump_ready is registered on arrival, so the reader learns of a take one
  // cycle late. dump_valid is therefore raised for single cycles: a word
  // stays in the output register until a cycle with dump_valid and
  // dump_ready, and is offered again every other cycle until then.
  always_ff @(posedge clk)
    if (!rst_n) begin
      ready_arrival <= 1'b0;
      offered       <= 1'b0;
    end else begin
      ready_arrival <= dump_ready;
      offered       <= dump_valid;
    end

  assign accepted = offered && ready_arrival;

  // A new dump replaces an unsent one when it completes; a last snapshot
  // that starts writing the bank being read ends that dump at once.  Both
  // events act one cycle late from registers.  After a drop the engines are
  // closed for QUIET cycles, so that no word of the old dump lands in a ring,
  // and before any dump for SETTLE cycles at least, so that each engine
  // clears its word count and reloads its rank register.
  assign drop = state != IDLE && !last_taken && (complete_q != '0 || end_hit_q);

  always_ff @(posedge clk)
    if (!rst_n) begin
      state        <= IDLE;
      bank         <= 1'b0;
      quiet        <= '0;
      complete_q   <= '0;
      end_hit_q    <= 1'b0;
      dump_valid   <= 1'b0;
      holding      <= 1'b0;
      dump_dropped <= 1'b0;
    end else begin
      complete_q   <= complete;
      end_hit_q    <= end_q && end_bank_q == bank;
      dump_dropped <= drop;
      if (quiet != '0)
        quiet <= quiet - 5'd1;

      if (complete_q != '0) begin
        state      <= START;
        bank       <= complete_q[1];
        dump_valid <= 1'b0;
        holding    <= 1'b0;
        quiet      <= drop ? 5'(QUIET) : quiet < 5'(SETTLE) ? 5'(SETTLE) : quiet;
      end else if (drop) begin
        state      <= IDLE;
        dump_valid <= 1'b0;
        holding    <= 1'b0;
        quiet      <= 5'(QUIET);
      end else begin
        unique case (state)
          IDLE: ;
          START:
            if (quiet == '0)
              state <= READ;
          READ: begin
            dump_valid <= take || (holding && !dump_valid && !accepted);
            if (take)
              holding <= 1'b1;
            else if (accepted)
              holding <= 1'b0;
            if (last_taken)
              state <= IDLE;
          end
          default: state <= IDLE;
        endcase
      end
    end

  // ---------------------------------------------------------------- group returns
  // The engines of a group never return in the same cycle, so their words,
  // zero unless valid, are merged with OR gates. Two engines of a group that
  // are neighbours in the chain share one register, which the placer puts
  // between them, so only half as many words cross the die to the rings. A
  // group takes the OR of its two pair registers without a further register.
  localparam int GROUP_SIZE = ENGINES / DUMP_GROUPS;

  function automatic int member(input int g, input int k);
    int n;
    n = 0;
    for (int e = 0; e < ENGINES; e++)
      if (dump_group(BEAM_COUNT, e) == g) begin
        if (n == k)
          return e;
        n++;
      end
    return 0;
  endfunction

  logic [DUMP_GROUPS-1:0][1:0]                       pair_valid;
  logic [DUMP_GROUPS-1:0][1:0][DUMP_SLOT_WIDTH-1:0]  pair_slot;
  logic [DUMP_GROUPS-1:0][1:0][TILE_WIDTH-1:0]       pair_word;
  logic [DUMP_GROUPS-1:0]                            group_valid;
  logic [DUMP_GROUPS-1:0][DUMP_SLOT_WIDTH-1:0]       group_slot;
  logic [DUMP_GROUPS-1:0][TILE_WIDTH-1:0]            group_word;

  for (genvar g = 0; g < DUMP_GROUPS; g++) begin : merge
    for (genvar p = 0; p < 2; p++) begin : pair
      localparam int FIRST  = member(g, 2*p);
      localparam int SECOND = member(g, 2*p + 1);

      always_ff @(posedge clk)
        if (!rst_n)
          pair_valid[g][p] <= 1'b0;
        else
          pair_valid[g][p] <= engine_valid[FIRST] | engine_valid[SECOND];

      always_ff @(posedge clk) begin
        pair_slot[g][p] <= engine_slot[FIRST] | engine_slot[SECOND];
        pair_word[g][p] <= engine_word[FIRST] | engine_word[SECOND];
      end
    end

    assign group_valid[g] = pair_valid[g][0] | pair_valid[g][1];
    assign group_slot[g]  = pair_slot[g][0] | pair_slot[g][1];
    assign group_word[g]  = pair_word[g][0] | pair_word[g][1];
  end

  // ---------------------------------------------------------------- stream order
  // select is the group of baseline number and ahead that of the next one,
  // and ahead_same tells whether the two are equal. A word is taken only
  // while the output register is empty, so takes are at least two cycles
  // apart, and available is then never stale. It may see an arrival up to
  // two cycles late.
  localparam logic [3*BASELINES-1:0] ORDER = BEAM_COUNT == 8 ? DUMP_ORDER_B8 : DUMP_ORDER_B9;
  localparam logic [4*BASELINES-1:0] STEPS = order_steps(ORDER);

  logic [9:0]  number;
  logic [2:0]  select;
  logic [2:0]  ahead;
  logic        ahead_same;
  logic        available;
  logic        last_word;
  logic [9:0]  following;

  assign following = number == 10'(BASELINES - 1) ? '0 : number + 10'd1;

  always_ff @(posedge clk)
    {ahead_same, ahead} <= STEPS[4*following +: 4];

  function automatic logic [4*BASELINES-1:0] order_steps(input logic [3*BASELINES-1:0] order);
    for (int n = 0; n < BASELINES; n++)
      order_steps[4*n +: 4] = {n > 0 && order[3*n +: 3] == order[3*(n-1) +: 3], order[3*n +: 3]};
  endfunction

  // ---------------------------------------------------------------- group state copies
  // Each group follows the read state and bank through registers of its
  // own, a cycle after the central ones, so that the state register drives
  // no logic across the array. A group thus opens and clears a cycle late,
  // which the SETTLE and QUIET intervals cover.
  logic [DUMP_GROUPS-1:0] group_reading;
  logic [DUMP_GROUPS-1:0] group_bank;

  for (genvar g = 0; g < DUMP_GROUPS; g++) begin : state_copy
    (* keep *)
    always_ff @(posedge clk)
      if (!rst_n) begin
        group_reading[g] <= 1'b0;
        group_bank[g]    <= 1'b0;
      end else begin
        group_reading[g] <= state == READ;
        group_bank[g]    <= bank;
      end
  end

  // ---------------------------------------------------------------- reorder rings
  // Each group keeps its words in a LUT RAM ring addressed by rank modulo
  // DUMP_WINDOW; a flag per entry marks a word that has arrived and was not
  // yet taken.  head counts the group's words taken in this dump.  A take
  // reaches the group a cycle later through consume, so that the central
  // take signal drives no group logic.
  logic [DUMP_GROUPS-1:0][TILE_WIDTH-1:0]  ring_word;
  logic [DUMP_GROUPS-1:0]                  group_here;
  logic [DUMP_GROUPS-1:0]                  group_after;
  logic [DUMP_GROUPS-1:0]                  consume;
  logic [TILE_WIDTH-1:0]                   chosen;

  for (genvar g = 0; g < DUMP_GROUPS; g++) begin : group
    logic [TILE_WIDTH-1:0]      ring [DUMP_WINDOW];
    logic [6:0]                 head;
    logic [DUMP_WINDOW-1:0]     filled;
    logic [DUMP_SLOT_WIDTH-1:0] slot;
    logic [2:0]                 slot_flags;
    logic                       here;
    logic                       after;
    logic                       open;

    always_ff @(posedge clk)
      if (group_valid[g])
        ring[group_slot[g]] <= group_word[g];

    assign slot           = head[DUMP_SLOT_WIDTH-1:0];
    assign slot_flags     = {filled[slot + DUMP_SLOT_WIDTH'(2)], filled[slot + DUMP_SLOT_WIDTH'(1)],
                             filled[slot]};
    assign ring_word[g]   = ring[slot];
    assign group_here[g]  = here;
    assign group_after[g] = after;

    // here and after hold the flags of the next entry to take and of the one
    // behind it, a cycle late, so an arrival counts one cycle later. The
    // flags are looked up from head alone and consume only picks between
    // them, so it passes a single LUT on its way from the take logic.
    always_ff @(posedge clk)
      if (!group_reading[g]) begin
        head   <= '0;
        filled <= '0;
        here   <= 1'b0;
        after  <= 1'b0;
      end else begin
        here  <= consume[g] ? slot_flags[1] : slot_flags[0];
        after <= consume[g] ? slot_flags[2] : slot_flags[1];
        if (consume[g]) begin
          head         <= head + 7'd1;
          filled[slot] <= 1'b0;
        end
        if (group_valid[g])
          filled[group_slot[g]] <= 1'b1;
      end

    assign open      = group_reading[g] && head != 7'(GROUP_WORDS);
    assign window[g] = {open, group_bank[g] && open, head};

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (rst_n)
        assert (!(group_reading[g] && group_valid[g] && filled[group_slot[g]]))
          else $error("dump group %0d: word overwrote ring entry %0d before it was taken",
                      g, group_slot[g]);
`endif
  end

  // ---------------------------------------------------------------- flag copies
  // available reads copies of the group flags held beside it, because the
  // route from the groups through the select into available is too long at
  // full size. The copies are a cycle old, so after a take from the group
  // still selected the entry behind it is read from after_copy for two
  // cycles (use_after), until here_copy has caught up. Takes are at least
  // two cycles apart, so only one take falls in that window. A one-hot copy
  // of select keeps the choice to one LUT per group.
  logic [DUMP_GROUPS-1:0] here_copy;
  logic [DUMP_GROUPS-1:0] after_copy;
  logic [DUMP_GROUPS-1:0] selected;
  logic [DUMP_GROUPS-1:0] group_ready;
  logic                   repeated;
  logic                   use_after;

  always_ff @(posedge clk) begin
    here_copy  <= group_here;
    after_copy <= group_after;
  end

  always_comb
    for (int g = 0; g < DUMP_GROUPS; g++)
      group_ready[g] = selected[g] && (use_after ? after_copy[g] : here_copy[g]);

  // ---------------------------------------------------------------- output register
  assign take       = state == READ && available && (!holding || accepted);
  assign last_taken = accepted && last_word;
  assign chosen     = ring_word[select];

  always_ff @(posedge clk)
    if (!rst_n || state != READ) begin
      number    <= '0;
      select    <= ORDER[2:0];
      selected  <= DUMP_GROUPS'(1) << ORDER[2:0];
      available <= 1'b0;
      consume   <= '0;
      repeated  <= 1'b0;
      use_after <= 1'b0;
    end else begin
      available <= group_ready != '0 && number != 10'(BASELINES);
      repeated  <= take && ahead_same;
      use_after <= (take && ahead_same) || repeated;
      for (int g = 0; g < DUMP_GROUPS; g++)
        consume[g] <= take && select == 3'(g);
      if (take) begin
        number   <= number + 10'd1;
        select   <= ahead;
        selected <= DUMP_GROUPS'(1) << ahead;
      end
    end

  always_ff @(posedge clk)
    if (take) begin
      dump_index <= number;
      dump_first <= number == '0;
      last_word  <= number == 10'(BASELINES - 1);
      dump_re    <= DUMP_WIDTH'($signed(chosen[0 +: ACCUMULATOR_WIDTH]));
      dump_im    <= DUMP_WIDTH'($signed(chosen[ACCUMULATOR_WIDTH +: ACCUMULATOR_WIDTH]));
    end

  // ---------------------------------------------------------------- info
  // registered, so the outputs change two cycles after the bank at the
  // earliest, still ahead of the first word
  always_ff @(posedge clk)
    info_now <= info[bank];

  assign dump_info_count   = info_now.count;
  assign dump_info_frames  = 32'(info_now.frames);
  assign dump_info_length  = 32'(info_now.length);
  assign dump_info_partial = info_now.partial;

  for (genvar k = 0; k < CONVERTER_PAIRS; k++) begin : pair
    assign dump_info_pair_valid[k] = 32'(info_now.pair_valid[k]);
  end

`ifndef SYNTHESIS
  // ---------------------------------------------------------------- checks
  initial
    assert (DELAY < 2 * frame_cycles(BEAM_COUNT) && DELAY < 256)
      else $fatal(1, "dump delay needs more than two completion timers");

  initial
    for (int g = 0; g < DUMP_GROUPS; g++) begin
      int size;
      size = 0;
      for (int e = 0; e < ENGINES; e++)
        size += int'(dump_group(BEAM_COUNT, e) == g);
      assert (size == 4 && GROUP_SIZE == 4)
        else $fatal(1, "dump group %0d does not have four engines for two pairs", g);
    end

  logic take_last;

  always_ff @(posedge clk)
    take_last <= rst_n && take;

  always_ff @(posedge clk)
    if (rst_n)
      assert (!(take && take_last))
        else $error("dump reader: takes in consecutive cycles");

  // Counted in a loop, because Icarus misreads a function that returns the
  // group's members as a vector.
  always_ff @(posedge clk)
    if (rst_n)
      for (int g = 0; g < DUMP_GROUPS; g++) begin
        int returns;
        returns = 0;
        for (int e = 0; e < ENGINES; e++)
          returns += int'(engine_valid[e] && dump_group(BEAM_COUNT, e) == g);
        assert (returns <= 1)
          else $error("dump group %0d: two engines returned in one cycle", g);
      end
`endif

endmodule
