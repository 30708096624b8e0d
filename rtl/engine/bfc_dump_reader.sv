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

  output dump_request_t                                     request,
  input  logic [ENGINES-1:0]                                engine_valid,
  input  logic [ENGINES-1:0][TILE_WIDTH-1:0]                engine_word,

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

  localparam int DELAY = dump_delay(BEAM_COUNT);
  localparam int QUIET = 16;

  typedef struct packed {
    logic [COUNT_WIDTH-1:0]                           count;
    logic [INT_LENGTH_WIDTH-1:0]                      frames;
    logic [INT_LENGTH_WIDTH-1:0]                      length;
    logic [CONVERTER_PAIRS-1:0][INT_LENGTH_WIDTH-1:0] pair_valid;
    logic                                             partial;
  } info_t;

  // ---------------------------------------------------------------- return tree
  // Only the engine serving the request drives a non-zero word, and it
  // drives it unregistered, so the returns are merged with OR gates in four
  // registered levels: groups of four neighbouring engines, pairs of
  // groups, the last three, and one register that carries the word to the
  // reader.
  logic [5:0]                 group_valid;
  logic [5:0][TILE_WIDTH-1:0] group_word;
  logic [2:0]                 pair_valid;
  logic [2:0][TILE_WIDTH-1:0] pair_word;
  logic                       merged_valid;
  logic [TILE_WIDTH-1:0]      merged_word;
  logic                       return_valid;
  logic [TILE_WIDTH-1:0]      return_word;

  always_ff @(posedge clk)
    if (!rst_n) begin
      group_valid  <= '0;
      pair_valid   <= '0;
      merged_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      for (int g = 0; g < 6; g++) begin
        group_valid[g] <= |engine_valid[4*g +: 4];
        group_word[g]  <= engine_word[4*g] | engine_word[4*g+1] |
                          engine_word[4*g+2] | engine_word[4*g+3];
      end
      for (int g = 0; g < 3; g++) begin
        pair_valid[g] <= group_valid[2*g] | group_valid[2*g+1];
        pair_word[g]  <= group_word[2*g] | group_word[2*g+1];
      end
      merged_valid <= |pair_valid;
      merged_word  <= pair_word[0] | pair_word[1] | pair_word[2];
      return_valid <= merged_valid;
      return_word  <= merged_word;
    end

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

  // ---------------------------------------------------------------- reader
  typedef enum logic [1:0] {IDLE, LOOKUP, FETCH, OFFER} state_t;

  state_t     state;
  logic       bank;
  logic [9:0] number;
  logic [9:0] source;
  logic [4:0] quiet;
  logic [1:0] complete_q;
  logic       end_hit_q;
  logic       accepted;
  logic       drop;
  logic       finishing;

  // A new dump replaces an unsent one when it completes; a last snapshot
  // that starts writing the bank being read ends that dump at once.  Both
  // events, and the consumer's acceptance, act one cycle late from registers.
  assign finishing = accepted && number == 10'(BASELINES - 1);
  assign drop      = state != IDLE && !finishing && (complete_q != '0 || end_hit_q);

  generate
    if (BEAM_COUNT == 8) begin : order8
      always_ff @(posedge clk)
        source <= DUMP_SOURCE_B8[10*number +: 10];
    end else begin : order9
      always_ff @(posedge clk)
        source <= DUMP_SOURCE_B9[10*number +: 10];
    end
  endgenerate

  always_ff @(posedge clk)
    if (!rst_n) begin
      state        <= IDLE;
      bank         <= 1'b0;
      number       <= '0;
      quiet        <= '0;
      request      <= '0;
      complete_q   <= '0;
      end_hit_q    <= 1'b0;
      accepted     <= 1'b0;
      dump_valid   <= 1'b0;
      dump_dropped <= 1'b0;
    end else begin
      complete_q   <= complete;
      end_hit_q    <= end_q && end_bank_q == bank;
      accepted     <= dump_valid && dump_ready;
      dump_dropped <= drop;
      if (quiet != '0)
        quiet <= quiet - 5'd1;

      if (complete_q != '0) begin
        state      <= LOOKUP;
        bank       <= complete_q[1];
        number     <= '0;
        request    <= '0;
        dump_valid <= 1'b0;
        quiet      <= drop ? 5'(QUIET) : quiet;
      end else if (drop) begin
        state      <= IDLE;
        request    <= '0;
        dump_valid <= 1'b0;
        quiet      <= 5'(QUIET);
      end else begin
        unique case (state)
          IDLE: ;
          LOOKUP:
            if (quiet == '0)
              state <= FETCH;
          FETCH: begin
            if (!request.valid) begin
              request.valid  <= 1'b1;
              request.tag    <= ~request.tag;
              request.engine <= source[9:5];
              request.index  <= source[4:0];
              request.bank   <= bank;
            end else if (return_valid) begin
              request.valid <= 1'b0;
              dump_valid    <= 1'b1;
              state         <= OFFER;
            end
          end
          OFFER: begin
            if (dump_ready)
              dump_valid <= 1'b0;
            if (accepted) begin
              if (number == 10'(BASELINES - 1)) begin
                state  <= IDLE;
              end else begin
                number <= number + 10'd1;
                state  <= LOOKUP;
              end
            end
          end
        endcase
      end
    end

  // Every return is taken into the output word; only a return for the
  // request in FETCH is offered, and the word is not reloaded until the
  // consumer has it, because no other request is out meanwhile.
  always_ff @(posedge clk)
    if (return_valid) begin
      dump_index <= number;
      dump_first <= number == '0;
      dump_re    <= DUMP_WIDTH'($signed(return_word[0 +: ACCUMULATOR_WIDTH]));
      dump_im    <= DUMP_WIDTH'($signed(return_word[ACCUMULATOR_WIDTH +: ACCUMULATOR_WIDTH]));
    end

  // ---------------------------------------------------------------- info
  assign info_now = info[bank];

  assign dump_info_count   = info_now.count;
  assign dump_info_frames  = 32'(info_now.frames);
  assign dump_info_length  = 32'(info_now.length);
  assign dump_info_partial = info_now.partial;

  for (genvar k = 0; k < CONVERTER_PAIRS; k++) begin : pair
    assign dump_info_pair_valid[k] = 32'(info_now.pair_valid[k]);
  end

`ifndef SYNTHESIS
  initial
    assert (DELAY < 2 * frame_cycles(BEAM_COUNT) && DELAY < 256)
      else $fatal(1, "dump delay needs more than two completion timers");
`endif

endmodule
