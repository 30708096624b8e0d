// ----------------------------------------------------------------------------
// bfc_engine.sv  complex MAC engine with weight and covariance tile
// ----------------------------------------------------------------------------
module bfc_engine
  import bfc_pkg::*;
  import bfc_engine_pkg::*;
  import bfc_schedule_pkg::*;
#(
  parameter int BEAM_COUNT = 8,
  parameter int HALF       = 0,
  parameter int POSITION   = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         por_n,

  input  bus_t                         bus_in,
  output bus_t                         bus_out,

  input  logic signed [BEAM_WIDTH-1:0] chain_in_re,
  input  logic signed [BEAM_WIDTH-1:0] chain_in_im,
  output logic signed [BEAM_WIDTH-1:0] chain_out_re,
  output logic signed [BEAM_WIDTH-1:0] chain_out_im,

  input  dump_window_t                 dump_window,
  output logic                         dump_valid,
  output logic [TILE_WIDTH-1:0]        dump_word,
  output logic [DUMP_SLOT_WIDTH-1:0]   dump_slot
);

  localparam int ENGINE = HALF * 12 + POSITION;
  localparam int FRAME  = frame_cycles(BEAM_COUNT);

  typedef struct packed {
    logic       beam;
    logic       cov;
    logic       write;
    logic [1:0] mode;
    logic       last;
    logic       fixed;
    logic [4:0] index;
    logic       first;
    logic       last_snapshot;
    logic       dump_bank;
  } stage_t;

  typedef struct packed {
    logic signed [16:0] difference;
    logic signed [16:0] sum;
    logic signed [15:0] real_part;
  } operand_t;

  // ---------------------------------------------------------------- bus register
  // Weight writes pass through the array reset; only the power-on reset
  // clears them.
  bus_t bus_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      bus_q.sample_valid <= 1'b0;
      bus_q.cycle        <= '0;
      bus_q.flags        <= '0;
    end else begin
      bus_q.sample_valid <= bus_in.sample_valid;
      bus_q.cycle        <= bus_in.cycle;
      bus_q.flags        <= bus_in.flags;
    end

  always_ff @(posedge clk) begin
    bus_q.bank           <= bus_in.bank;
    bus_q.beam_re        <= bus_in.beam_re;
    bus_q.beam_im        <= bus_in.beam_im;
    bus_q.slot_re        <= bus_in.slot_re;
    bus_q.slot_im        <= bus_in.slot_im;
    bus_q.write_position <= bus_in.write_position;
    bus_q.write_u        <= bus_in.write_u;
  end

  always_ff @(posedge clk)
    if (!por_n)
      bus_q.write_valid <= 1'b0;
    else
      bus_q.write_valid <= bus_in.write_valid;

  assign bus_out = bus_q;

  // ---------------------------------------------------------------- schedule rows
  // row_ahead holds the row of the slot after the current one for the dump
  // read decision, and row_now, a cycle later, addresses the tile; the
  // look-up cycle and the row are each registered once more before that.
  schedule_row_t rom_row;
  schedule_row_t row_far;
  schedule_row_t row_ahead;
  schedule_row_t row_now;
  logic [6:0]    lookup_cycle;

  always_ff @(posedge clk) begin
    lookup_cycle <= (int'(bus_q.cycle) >= FRAME - 4) ? 7'(int'(bus_q.cycle) + 4 - FRAME)
                                                     : bus_q.cycle + 7'd4;
    row_far      <= rom_row;
  end

  bfc_schedule_rom #(
    .BEAMS  (BEAM_COUNT),
    .ENGINE (ENGINE)
  ) rom (
    .cycle (lookup_cycle),
    .row   (rom_row)
  );

  always_ff @(posedge clk)
    if (!rst_n) begin
      row_ahead <= '0;
      row_now   <= '0;
    end else begin
      row_ahead <= row_far;
      row_now   <= row_ahead;
    end

  // ---------------------------------------------------------------- dump reads
  // Each spare slot reads the engine's next dump word while its rank lies in
  // the group's window. The rank and accumulator of the next word come from
  // the ROM through a register that holds still while a read is in flight,
  // so that it names the ring entry of the returning word; it reloads in the
  // cycle after, so spare slots must lie five cycles apart (proved by the
  // schedule generator). dump_pending[3] keeps a closer slot unused.
  logic [4:0]                 dump_count;
  logic [6:0]                 rom_rank;
  logic [4:0]                 rom_index;
  logic [6:0]                 dump_rank;
  logic [4:0]                 dump_index;
  logic                       dump_hit;
  logic [3:0]                 dump_pending;

  bfc_dump_rom #(
    .BEAMS  (BEAM_COUNT),
    .ENGINE (ENGINE)
  ) dump_rom (
    .word  (dump_count),
    .rank  (rom_rank),
    .index (rom_index)
  );

  assign dump_hit = row_ahead.kind == KIND_SPARE && dump_window.open && dump_pending == '0 &&
                    7'(dump_rank - dump_window.head) < 7'(DUMP_WINDOW);

  always_ff @(posedge clk)
    if (!rst_n) begin
      dump_count   <= '0;
      dump_pending <= '0;
    end else begin
      dump_pending <= {dump_pending[2:0], dump_hit};
      if (!dump_window.open)
        dump_count <= '0;
      else if (dump_hit)
        dump_count <= dump_count + 5'd1;
    end

  always_ff @(posedge clk)
    if (dump_pending[2:0] == '0) begin
      dump_rank  <= rom_rank;
      dump_index <= rom_index;
    end

  // ---------------------------------------------------------------- tile
  logic                          write_enable;
  logic [TILE_ADDRESS_WIDTH-1:0] write_address;
  logic [TILE_WIDTH-1:0]         write_data;
  logic [TILE_ADDRESS_WIDTH-1:0] read_address;
  logic [TILE_WIDTH-1:0]         tile_q;
  logic                          dump_bank_late;

  // Every read is presented one cycle after its slot's row reaches
  // row_ahead, from row_now and the engine's own bus register, so the block
  // RAM's output register gives the word in the cycle in which a fabric
  // register behind it used to. This saves 108 flip-flops per engine, which
  // the static placer needs to legalise the nine-beam design. dump_index
  // holds for three cycles after a read, and the window's bank is taken
  // with it.
  always_ff @(posedge clk)
    dump_bank_late <= dump_window.bank;

  always_comb
    unique case (row_now.kind)
      KIND_BEAM: read_address = tile_address(REGION_WEIGHT, {bus_q.bank, bus_q.cycle[3:0]});
      KIND_COV:  read_address = tile_address(REGION_ACCUMULATOR, row_now.index);
      default:   read_address = tile_address(REGION_DUMP | 4'(dump_bank_late), dump_index);
    endcase

  bfc_tile_ram tile (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_data     (tile_q)
  );

  // ---------------------------------------------------------------- snapshot store
  logic [31:0] store_own   [16];
  logic [31:0] store_other [16];
  logic [31:0] store_word;
  logic [3:0]  store_address;

  // Each address bit is XORed with cycle[4], which is 0 in every write cycle,
  // so the address written is cycle[3:0]. The LUT this makes lies between the
  // bus register and the LUT RAM write address, whose hold time a direct route
  // from a register in the next slice does not meet.
  assign store_address = bus_q.cycle[3:0] ^ {4{bus_q.cycle[4]}};

  always_ff @(posedge clk)
    if (bus_q.cycle[6:4] == 3'd0) begin
      store_own[store_address]   <= {bus_q.beam_re, bus_q.beam_im};
      store_other[store_address] <= {bus_q.slot_re, bus_q.slot_im};
    end

  assign store_word = row_now.store_bank ? store_other[row_now.store_entry]
                                         : store_own[row_now.store_entry];

  // ---------------------------------------------------------------- sample operand
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [15:0] s1_re;
  logic signed [15:0] s1_im;
  logic signed [16:0] s1_difference;
  logic signed [15:0] s2_re;
  logic signed [15:0] s2_im;
  logic signed [16:0] s2_difference;

  assign sample_re = row_now.kind == KIND_COV ? store_word[31:16] : bus_q.beam_re;
  assign sample_im = row_now.kind == KIND_COV ? store_word[15:0]  : bus_q.beam_im;

  always_ff @(posedge clk) begin
    s1_re         <= sample_re;
    s1_im         <= sample_im;
    s1_difference <= 17'(sample_re) - 17'(sample_im);
    s2_re         <= s1_re;
    s2_im         <= s1_im;
    s2_difference <= s1_difference;
  end

  // ---------------------------------------------------------------- fixed registers and weight hold
  // One adder pair serves the fixed loads (period 0) and the weight writes
  // (later periods); the channel tile never issues a weight in period 0.
  // Its inputs are taken from the upstream register a cycle early, so the
  // fixed register still loads in the cycle its element is in bus_q.
  logic signed [15:0]            adder_a;
  logic signed [15:0]            adder_b;
  operand_t                      adder_word;
  operand_t                      fixed_a;
  operand_t                      fixed_b;
  logic                          load_a_q;
  logic                          load_b_q;
  logic                          weight_arrival;
  logic                          arrival_q;
  logic [TILE_ADDRESS_WIDTH-1:0] arrival_address;
  logic                          hold_valid;
  logic [TILE_ADDRESS_WIDTH-1:0] hold_address;
  operand_t                      hold_word;

  assign weight_arrival = bus_in.write_valid && bus_in.write_position == 4'(POSITION);

  always_ff @(posedge clk) begin
    adder_a         <= (row_ahead.load_other || weight_arrival) ? bus_in.slot_re : bus_in.beam_re;
    adder_b         <= (row_ahead.load_other || weight_arrival) ? bus_in.slot_im : bus_in.beam_im;
    arrival_address <= tile_address(REGION_WEIGHT, {~bus_in.bank, bus_in.write_u});
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      load_a_q  <= 1'b0;
      load_b_q  <= 1'b0;
    end else begin
      load_a_q  <= row_ahead.load_a;
      load_b_q  <= row_ahead.load_b;
    end

  always_ff @(posedge clk)
    if (!por_n)
      arrival_q <= 1'b0;
    else
      arrival_q <= weight_arrival;

  assign adder_word.difference = 17'(adder_a) - 17'(adder_b);
  assign adder_word.sum        = 17'(adder_a) + 17'(adder_b);
  assign adder_word.real_part  = adder_a;

  always_ff @(posedge clk) begin
    if (load_a_q)
      fixed_a <= adder_word;
    if (load_b_q)
      fixed_b <= adder_word;
  end

  // ---------------------------------------------------------------- slot pipeline
  snapshot_flags_t previous_flags;
  snapshot_flags_t op_flags;
  stage_t          stage [1:7];

  stage_t          slot_now;
  stage_t          stage_1;
  stage_t          stage_5;
  stage_t          stage_7;

  assign op_flags = row_now.late ? previous_flags : bus_q.flags;

  assign slot_now.beam          = row_now.kind == KIND_BEAM;
  assign slot_now.cov           = row_now.kind == KIND_COV;
  assign slot_now.write         = row_now.kind == KIND_COV && op_flags.valid;
  assign slot_now.mode          = row_now.mode;
  assign slot_now.last          = row_now.last;
  assign slot_now.fixed         = row_now.fixed;
  assign slot_now.index         = row_now.index;
  assign slot_now.first         = op_flags.first;
  assign slot_now.last_snapshot = op_flags.last;
  assign slot_now.dump_bank     = op_flags.dump_bank;

  assign stage_1 = stage[1];
  assign stage_5 = stage[5];
  assign stage_7 = stage[7];

  always_ff @(posedge clk)
    if (!rst_n) begin
      previous_flags <= '0;
      for (int k = 1; k <= 7; k++)
        stage[k] <= '0;
    end else begin
      if (int'(bus_q.cycle) == FRAME - 1)
        previous_flags <= bus_q.flags;
      stage[1] <= slot_now;
      for (int k = 2; k <= 7; k++)
        stage[k] <= stage[k-1];
    end

  // ---------------------------------------------------------------- multiplier operands
  // Tile words hold (hr, hr + hi, hr - hi); a fixed register holds
  // (xr, xr + xi, xr - xi) of conj(x), so the two pick opposite fields.
  // The tile word is taken from its fabric copy because the block RAM
  // output is too slow to reach the multiplier through the operand mux.
  // Each multiplier has its own copy of the stage 2 selects, kept apart in
  // synthesis, so that the copy can sit next to its operand mux.
  logic [2:0]                      use_cov;
  logic [2:0]                      use_fixed;
  logic signed [OPERAND_WIDTH-1:0] weight_0;
  logic signed [OPERAND_WIDTH-1:0] weight_1;
  logic signed [OPERAND_WIDTH-1:0] weight_2;
  logic signed [PRODUCT_WIDTH-1:0] product_1;
  logic signed [PRODUCT_WIDTH-1:0] product_2;
  logic signed [PRODUCT_WIDTH-1:0] product_3;

  for (genvar m = 0; m < 3; m++) begin : select
    (* keep *)
    always_ff @(posedge clk)
      if (!rst_n) begin
        use_cov[m]   <= 1'b0;
        use_fixed[m] <= 1'b0;
      end else begin
        use_cov[m]   <= stage_1.cov;
        use_fixed[m] <= stage_1.fixed;
      end
  end

  assign weight_0 = !use_cov[0] ? 17'($signed(tile_q[15:0]))
                  : 17'(use_fixed[0] ? fixed_b.real_part : fixed_a.real_part);
  assign weight_1 = !use_cov[1] ? $signed(tile_q[49:33])
                  : use_fixed[1] ? fixed_b.sum : fixed_a.sum;
  assign weight_2 = !use_cov[2] ? $signed(tile_q[32:16])
                  : use_fixed[2] ? fixed_b.difference : fixed_a.difference;

  bfc_multiplier multiplier_1 (.clk(clk), .a(s2_difference), .b(weight_0), .product(product_1));
  bfc_multiplier multiplier_2 (.clk(clk), .a(17'(s2_im)),     .b(weight_1), .product(product_2));
  bfc_multiplier multiplier_3 (.clk(clk), .a(17'(s2_re)),     .b(weight_2), .product(product_3));

  // ---------------------------------------------------------------- complex product
  logic signed [PRODUCT_WIDTH-1:0] term_re;
  logic signed [PRODUCT_WIDTH-1:0] term_im;

  always_ff @(posedge clk) begin
    term_re <= product_1 + product_2;
    term_im <= product_3 - product_1;
  end

  // ---------------------------------------------------------------- beam accumulator
  logic signed [BEAM_WIDTH-1:0] acc_re;
  logic signed [BEAM_WIDTH-1:0] acc_im;
  logic signed [BEAM_WIDTH-1:0] base_re;
  logic signed [BEAM_WIDTH-1:0] base_im;

  always_comb
    unique case (stage_5.mode)
      MODE_ZERO: begin
        base_re = '0;
        base_im = '0;
      end
      MODE_CHAIN: begin
        base_re = chain_in_re;
        base_im = chain_in_im;
      end
      default: begin
        base_re = acc_re;
        base_im = acc_im;
      end
    endcase

  always_ff @(posedge clk) begin
    if (stage_5.beam) begin
      acc_re <= base_re + BEAM_WIDTH'(term_re);
      acc_im <= base_im + BEAM_WIDTH'(term_im);
    end
    chain_out_re <= acc_re;
    chain_out_im <= acc_im;
  end

  // ---------------------------------------------------------------- covariance read-modify-write
  // The tile word read for slot s waits for its product in a LUT RAM ring
  // written every cycle from the tile output and read four entries behind through
  // the RAM's own read port, straight into the adder, so that no copy of
  // the word sits in flip-flops. The ring turns over entries 0 to 14 only.
  // Entry 15 is never written and holds zero from configuration, so the
  // first snapshot of an integration reads it instead of its word (bare
  // product) without a gate on the 108 data bits. The sum is one 54-bit
  // add per part, registered at stage 7.
  localparam int RING_ENTRIES = 15;

  logic [TILE_WIDTH-1:0] delay_ring [16];
  logic [3:0]            ring_write;
  logic [3:0]            ring_read;
  logic [3:0]            ring_behind;
  logic [TILE_WIDTH-1:0] ring_word;

  initial delay_ring[RING_ENTRIES] = '0;

  // ring_read trails ring_write by four entries from the second cycle
  // after power-up on, whatever the counters held before; a counter that
  // starts at 15 steps to 0 without writing.
  assign ring_behind = ring_write >= 4'd3 ? ring_write - 4'd3 : ring_write + 4'(RING_ENTRIES - 3);

  always_ff @(posedge clk) begin
    if (ring_write != 4'(RING_ENTRIES))
      delay_ring[ring_write] <= tile_q;
    ring_write <= ring_write >= 4'(RING_ENTRIES - 1) ? 4'd0 : ring_write + 4'd1;
    ring_read  <= stage_5.first ? 4'(RING_ENTRIES) : ring_behind;
  end

  assign ring_word = delay_ring[ring_read];

  logic signed [PRODUCT_WIDTH-1:0]     term_re_q;
  logic signed [PRODUCT_WIDTH-1:0]     term_im_q;
  logic [ACCUMULATOR_WIDTH-1:0]        sum_re;
  logic [ACCUMULATOR_WIDTH-1:0]        sum_im;

  always_ff @(posedge clk) begin
    term_re_q <= term_re;
    term_im_q <= term_im;
    sum_re    <= ring_word[0 +: ACCUMULATOR_WIDTH] + ACCUMULATOR_WIDTH'(term_re_q);
    sum_im    <= ring_word[ACCUMULATOR_WIDTH +: ACCUMULATOR_WIDTH] + ACCUMULATOR_WIDTH'(term_im_q);
  end

  // ---------------------------------------------------------------- tile writes
  // A weight waits in the hold register for a cycle without a write-back;
  // the schedule proof bounds that wait below the weight spacing.
  logic write_back;

  assign write_back = stage_7.write;

  always_comb begin
    write_enable = write_back || hold_valid;
    if (write_back) begin
      write_address = stage_7.last_snapshot
                    ? tile_address(REGION_DUMP | 4'(stage_7.dump_bank), stage_7.index)
                    : tile_address(REGION_ACCUMULATOR, stage_7.index);
      write_data    = {sum_im, sum_re};
    end else begin
      write_address = hold_address;
      write_data    = {sum_im, sum_re[ACCUMULATOR_WIDTH-1 -: 4], hold_word};
    end
  end

  always_ff @(posedge clk)
    if (!por_n) begin
      hold_valid <= 1'b0;
    end else if (arrival_q) begin
      hold_valid   <= 1'b1;
      hold_address <= arrival_address;
      hold_word    <= adder_word;
    end else if (!write_back) begin
      hold_valid   <= 1'b0;
    end

  // ---------------------------------------------------------------- dump output
  // The word leaves unregistered and zero unless valid, so that the dump
  // reader's group register takes it straight from the tile output.
  assign dump_valid = dump_pending[2];
  assign dump_word  = dump_pending[2] ? tile_q : '0;
  assign dump_slot  = dump_pending[2] ? dump_rank[DUMP_SLOT_WIDTH-1:0] : '0;

`ifndef SYNTHESIS
  // ---------------------------------------------------------------- checks
  initial begin
    assert (PIPE_WEIGHT_READ == -1 && PIPE_ACCUMULATOR_READ == -1 && PIPE_DUMP_READ == -1 &&
            PIPE_STORE_READ == 0 && PIPE_FIXED_USE == 2 && PIPE_MULTIPLY == 3 &&
            PIPE_ACCUMULATE == 5 && PIPE_CHAIN == 6 && PIPE_WRITE_BACK == 7)
      else $fatal(1, "schedule tables were proved for another engine pipeline");
  end

  always_ff @(posedge clk)
    if (rst_n) begin
      assert (!(arrival_q && bus_q.cycle[6:4] == 3'd0 && bus_q.flags.valid))
        else $error("engine %0d: weight write in period 0", ENGINE);
      assert (!(arrival_q && hold_valid && write_back))
        else $error("engine %0d: weight write overran the hold register", ENGINE);
      assert (!(row_now.kind == KIND_COV && !row_now.late && bus_q.cycle == '0 && bus_q.flags.valid))
        else $error("engine %0d: covariance slot at cycle 0 would read stale flags", ENGINE);
      assert (!(row_ahead.kind == KIND_SPARE && dump_pending != '0))
        else $error("engine %0d: spare slot within four cycles of a dump read", ENGINE);
    end
`endif

endmodule
