// ----------------------------------------------------------------------------
// bfc_channel_tile.sv  sample register, engine buses and integration state
// ----------------------------------------------------------------------------
module bfc_channel_tile
  import bfc_pkg::*;
  import bfc_engine_pkg::*;
  import bfc_schedule_pkg::*;
#(
  parameter int BEAM_COUNT = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                por_n,
  input  logic                                start_strobe,

  input  logic                                ddc_strobe,
  input  logic [COUNT_WIDTH-1:0]              ddc_count,
  input  logic [ELEMENTS-1:0][DDC_WIDTH-1:0]  ddc_re,
  input  logic [ELEMENTS-1:0][DDC_WIDTH-1:0]  ddc_im,
  input  logic [CONVERTERS-1:0]               ddc_valid,

  input  logic [INT_LENGTH_WIDTH-1:0]         int_length,
  input  logic                                phase_valid,
  input  logic [INT_LENGTH_WIDTH-1:0]         integration_phase,

  input  logic                                weight_valid,
  output logic                                weight_ready,
  input  logic [3:0]                          weight_beam,
  input  logic [4:0]                          weight_element,
  input  logic [WEIGHT_WIDTH-1:0]             weight_re,
  input  logic [WEIGHT_WIDTH-1:0]             weight_im,
  output logic                                weight_refused,

  input  logic                                swap_request,
  input  logic [COUNT_WIDTH-1:0]              swap_sample,
  output logic                                swap_refused,
  output logic                                active_bank,
  output logic                                swap_pending,

  output bus_t                                bus [2],

  output logic [6:0]                          stage_next,
  output logic                                period_valid,
  output logic                                period_first,
  output logic [COUNT_WIDTH-1:0]              period_count,
  output logic [CONVERTERS-1:0]               period_mask,
  output logic                                period_bank,

  output logic                                integration_end,
  output logic                                end_bank,
  output logic [COUNT_WIDTH-1:0]              end_count,
  output logic [INT_LENGTH_WIDTH-1:0]         end_frames,
  output logic [INT_LENGTH_WIDTH-1:0]         end_length,
  output logic [CONVERTER_PAIRS-1:0][INT_LENGTH_WIDTH-1:0] end_pair_valid,
  output logic                                end_partial,
  output logic                                end_abandon,
  output logic                                abandon_bank
);

  localparam int PERIODS       = frame_cycles(BEAM_COUNT) / PERIOD_CYCLES;
  localparam int WEIGHT_BUSY   = 48;
  localparam int HOLD          = 14;
  localparam int RESTART_DELAY = 38;

  // ---------------------------------------------------------------- arrival registers
  // Every control input is registered on arrival. The sample waits HOLD
  // cycles in the downconverter's output register, which holds it for 16,
  // while its frame period is found from its count, so that the bus cycle
  // count is set for it before it is streamed. The control below runs from
  // a second register stage on the held strobe, so the tile streams a
  // sample HOLD + 2 cycles after its inputs. The samples are taken by
  // copies of the held strobe, one per four elements, and the element pick
  // reads only that register.
  localparam int CAPTURE_COPIES = ELEMENTS / 4;

  logic [CAPTURE_COPIES-1:0]            capture_strobe;
  logic                                 strobe_arrival;
  logic [CONVERTERS-1:0]                valid_arrival;
  logic [COUNT_WIDTH-1:0]               count_arrival;
  logic                                 start_arrival;
  logic [INT_LENGTH_WIDTH-1:0]          length_arrival;
  logic                                 phase_valid_arrival;
  logic [INT_LENGTH_WIDTH-1:0]          phase_arrival;

  (* keep *)
  always_ff @(posedge clk)
    strobe_arrival <= ddc_strobe;

  // strobe_line[k] is high k + 1 cycles after strobe_arrival
  logic [HOLD-1:0] strobe_line;

  always_ff @(posedge clk)
    if (!rst_n)
      strobe_line <= '0;
    else
      strobe_line <= {strobe_line[HOLD-2:0], strobe_arrival};

  for (genvar k = 0; k < CAPTURE_COPIES; k++) begin : capture
    (* keep *)
    always_ff @(posedge clk)
      capture_strobe[k] <= strobe_line[HOLD-2];
  end

  always_ff @(posedge clk) begin
    valid_arrival       <= ddc_valid;
    count_arrival       <= ddc_count;
    start_arrival       <= start_strobe;
    length_arrival      <= int_length;
    phase_valid_arrival <= phase_valid;
    phase_arrival       <= integration_phase;
  end

  // second stage, with a strobe copy for each group of control registers
  logic                        strobe_count;
  logic                        strobe_stream;
  logic                        strobe_state;
  logic                        strobe_swap;
  logic [CONVERTERS-1:0]       valid_now;
  logic [COUNT_WIDTH-1:0]      count_now;
  logic                        start_now;
  logic [INT_LENGTH_WIDTH-1:0] length_now;
  logic [INT_LENGTH_WIDTH-1:0] length_last_now;
  logic                        length_one_now;
  logic                        phase_valid_now;
  logic [INT_LENGTH_WIDTH-1:0] phase_now;

  (* keep *)
  always_ff @(posedge clk)
    strobe_count <= strobe_line[HOLD-1];

  (* keep *)
  always_ff @(posedge clk)
    strobe_stream <= strobe_line[HOLD-1];

  (* keep *)
  always_ff @(posedge clk)
    strobe_state <= strobe_line[HOLD-1];

  (* keep *)
  always_ff @(posedge clk)
    strobe_swap <= strobe_line[HOLD-1];

  always_ff @(posedge clk) begin
    valid_now       <= valid_arrival;
    count_now       <= count_arrival;
    start_now       <= start_arrival;
    phase_valid_now <= phase_valid_arrival;
    phase_now       <= phase_arrival;
  end

  // INT_LENGTH 0 counts as 1
  always_ff @(posedge clk) begin
    length_now      <= length_arrival == '0 ? INT_LENGTH_WIDTH'(1) : length_arrival;
    length_last_now <= length_arrival == '0 ? '0 : length_arrival - INT_LENGTH_WIDTH'(1);
    length_one_now  <= length_arrival <= INT_LENGTH_WIDTH'(1);
  end

  // ---------------------------------------------------------------- restart
  // start_strobe comes from the timing unit with the first slot strobe of a
  // run. Two reads in the capture hold line and the 23-cycle downconverter
  // put the first output of the new run 32 to 44 cycles after it, and the
  // last output of the old run at most 28 cycles after it. The set-up point
  // of a sample (strobe_lead) comes 11 cycles after its strobe_arrival, so
  // the first set-up point from the armed point 40 cycles on belongs to the
  // run's first output. A change of either latency makes the checks below
  // fail at the next restart that moves the count.
  logic       strobe_lead;
  logic [5:0] restart_delay;
  logic       restart_armed;
  logic       sample_first;

  assign strobe_lead = strobe_line[HOLD-5];

  always_ff @(posedge clk)
    if (!rst_n) begin
      restart_delay <= '0;
      restart_armed <= 1'b1;
      sample_first  <= 1'b0;
    end else begin
      if (start_now)
        restart_delay <= 6'(RESTART_DELAY);
      else if (restart_delay != '0)
        restart_delay <= restart_delay - 6'd1;
      if (restart_delay == 6'd1)
        restart_armed <= 1'b1;
      else if (strobe_lead)
        restart_armed <= 1'b0;
      if (strobe_lead)
        sample_first <= restart_armed;
    end

  // ---------------------------------------------------------------- sample register
  // Elements of an invalid converter are cleared here as well as in the
  // downconverter, so beams and snapshots never see them. The samples have
  // no arrival register of their own: the downconverter holds each output
  // for 16 cycles, and the sample register loads it in the last of them,
  // straight from the downconverter's output register. This saves 1,024
  // flip-flops, which the static placer needs to legalise the nine-beam
  // design; the check at the end of this module holds the 16-cycle spacing.
  logic [ELEMENTS-1:0][2*DDC_WIDTH-1:0] sample;

  always_ff @(posedge clk)
    for (int e = 0; e < ELEMENTS; e++)
      if (capture_strobe[e / 4])
        sample[e] <= valid_arrival[e / LANES] ? {ddc_re[e], ddc_im[e]} : '0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      period_count <= '0;
      period_mask  <= '0;
    end else if (strobe_count) begin
      period_count <= count_now;
      period_mask  <= ~valid_now;
    end

  // ---------------------------------------------------------------- frame position
  // b mod 5 (or mod 6) of the arriving sample is found one nibble pair per
  // cycle, using 16 = 1 mod 3 and mod 5. lead_period, the period before the
  // sample's own, is ready ten cycles after strobe_arrival.
  localparam int MODULUS = (PERIODS == 5) ? 5 : 3;

  logic [63:0] residue_source;
  logic        residue_parity;
  logic [3:0]  residue_step;
  logic [2:0]  residue;
  logic [5:0]  residue_sum;
  logic        residue_busy;
  logic        residue_done;
  logic [2:0]  lead_period;

  // A lookup over all 64 sums, so that no divider is built.
  function automatic logic [2:0] reduce(input logic [5:0] value);
    logic [2:0] result;
    result = '0;
    for (int v = 0; v < 64; v++)
      if (value == 6'(v))
        result = 3'(v % MODULUS);
    return result;
  endfunction

  function automatic logic [2:0] previous_period(input logic [2:0] remainder, input logic parity);
    logic [2:0] period;
    if (PERIODS == 5)
      period = remainder;
    else
      period = (remainder[0] ^ parity) ? remainder + 3'd3 : remainder;
    return period == 3'd0 ? 3'(PERIODS - 1) : period - 3'd1;
  endfunction

  assign residue_sum = {3'b000, residue} + {2'b00, residue_source[3:0]} +
                       {2'b00, residue_source[7:4]};

  always_ff @(posedge clk)
    if (!rst_n) begin
      residue_busy <= 1'b0;
      residue_done <= 1'b0;
      residue_step <= '0;
      residue      <= '0;
      lead_period  <= '0;
    end else if (strobe_arrival) begin
      residue_source <= {2'b00, count_arrival[COUNT_WIDTH-1:2]};
      residue_parity <= count_arrival[2];
      residue_step   <= '0;
      residue        <= '0;
      residue_busy   <= 1'b1;
    end else if (residue_busy) begin
      residue        <= reduce(residue_sum);
      residue_step   <= residue_step + 4'd1;
      residue_source <= {8'h00, residue_source[63:8]};
      if (residue_step == 4'd7) begin
        residue_busy <= 1'b0;
        residue_done <= 1'b1;
      end
    end else if (residue_done) begin
      residue_done <= 1'b0;
      lead_period  <= previous_period(residue, residue_parity);
    end

  // ---------------------------------------------------------------- period stream
  // The engines fetch schedule rows four cycles ahead from the bus cycle
  // count, so the four bus cycles before a sample must count up to it. At
  // the set-up point, five cycles before the stream, a count that would not
  // reach the sample's period is set to the last cycle of a frame for one
  // cycle and then to cycle 12 of lead_period. The last-cycle word carries
  // cleared frame flags, which the engines save for the late covariance
  // slots, so the rows fetched before the jump write nothing. A count that
  // runs on in its element but not in its period only has its period set,
  // because beam rows are the same in every period. The collector drops
  // the periods in flight at a jump of the element count.
  logic [3:0] element_index;
  logic [2:0] period_index;
  logic       stream_valid;
  logic       stream_first;
  logic       element_jump;
  logic       period_jump;
  logic       realign;
  logic       lead_break;

  assign element_jump = element_index != 4'd10;
  assign period_jump  = period_index != lead_period;
  assign lead_break   = strobe_lead && (restart_armed || element_jump || period_jump);

  always_ff @(posedge clk)
    if (!rst_n) begin
      element_index <= '0;
      period_index  <= '0;
      stream_valid  <= 1'b0;
      realign       <= 1'b0;
    end else begin
      realign <= strobe_lead && (element_jump || period_jump);
      if (strobe_lead && element_jump) begin
        element_index <= 4'd15;
        period_index  <= 3'(PERIODS - 1);
        stream_valid  <= 1'b0;
      end else if (realign) begin
        element_index <= 4'd12;
        period_index  <= lead_period;
      end else begin
        element_index <= element_index + 4'd1;
        if (element_index == 4'd15) begin
          stream_valid <= strobe_stream;
          period_index <= int'(period_index) == PERIODS - 1 ? 3'd0 : period_index + 3'd1;
        end
      end
    end

  // The first period streamed in a run is marked, so that the packetizers
  // end the packet in progress there even when its number follows the
  // last one sent.
  always_ff @(posedge clk)
    if (!rst_n)
      stream_first <= 1'b0;
    else if (strobe_stream)
      stream_first <= sample_first;

  // ---------------------------------------------------------------- weight bank swap
  // The bank swaps at the first sample b >= swap target with b mod 512 = 0,
  // decided from the number of the sample while it is held.  A request
  // waits while a weight write is still on its way to the tiles, and a new
  // request replaces a pending one.  The swap state, like the weight path,
  // is reset only by the power-on reset.
  logic                   sample_bank;
  logic [COUNT_WIDTH-1:0] swap_target;
  logic [COUNT_WIDTH-3:0] swap_number;
  logic [5:0]             weight_busy;
  logic                   swap_request_arrival;
  logic [COUNT_WIDTH-1:0] swap_sample_arrival;
  logic                   swap_request_q;
  logic [COUNT_WIDTH-1:0] swap_sample_q;
  logic                   swap_unaligned;
  logic                   swap_waiting;
  logic [COUNT_WIDTH-1:0] swap_waiting_target;
  logic                   swap_due;

  always_ff @(posedge clk) begin
    swap_request_arrival <= swap_request;
    swap_sample_arrival  <= swap_sample;
    swap_request_q       <= swap_request_arrival;
    swap_sample_q        <= swap_sample_arrival;
    swap_unaligned       <= swap_sample_arrival[8:0] != '0 ||
                            swap_sample_arrival[COUNT_WIDTH-1 -: 2] != 2'b00;
    if (strobe_arrival)
      swap_number <= count_arrival[COUNT_WIDTH-1:2];
  end

  always_ff @(posedge clk)
    if (!por_n) begin
      active_bank   <= 1'b0;
      swap_pending  <= 1'b0;
      swap_waiting  <= 1'b0;
      swap_due      <= 1'b0;
      swap_target   <= '0;
      swap_refused  <= 1'b0;
    end else begin
      swap_refused <= swap_request_q && swap_unaligned;
      swap_due     <= swap_pending && swap_number[8:0] == '0 &&
                      swap_number >= swap_target[COUNT_WIDTH-3:0];
      if (swap_request_q && !swap_unaligned) begin
        swap_waiting        <= 1'b1;
        swap_waiting_target <= swap_sample_q;
      end else if (swap_waiting && weight_busy == '0) begin
        swap_waiting <= 1'b0;
        swap_pending <= 1'b1;
        swap_target  <= swap_waiting_target;
      end
      if (strobe_swap && swap_due) begin
        active_bank  <= ~active_bank;
        swap_pending <= 1'b0;
        swap_due     <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (!rst_n)
      sample_bank <= 1'b0;
    else if (strobe_swap)
      sample_bank <= swap_due ? ~active_bank : active_bank;

  assign period_bank = sample_bank;

  // ---------------------------------------------------------------- weight writes
  logic                    pending_valid;
  logic                    pending_half;
  logic [3:0]              pending_beam;
  logic [3:0]              pending_u;
  logic [WEIGHT_WIDTH-1:0] pending_re;
  logic [WEIGHT_WIDTH-1:0] pending_im;
  logic                    weight_refuse;
  logic                    insert;
  logic                    offer_valid;
  logic [3:0]              offer_beam;
  logic                    offer_beam_unused;
  logic [4:0]              offer_element;
  logic [WEIGHT_WIDTH-1:0] offer_re;
  logic [WEIGHT_WIDTH-1:0] offer_im;
  logic                    weight_valid_arrival;
  logic [3:0]              weight_beam_arrival;
  logic [4:0]              weight_element_arrival;
  logic [WEIGHT_WIDTH-1:0] weight_re_arrival;
  logic [WEIGHT_WIDTH-1:0] weight_im_arrival;
  logic                    weight_accept;

  // A write is taken into the offer register when ready and judged in the
  // next cycle.  The weight path is reset only by the power-on reset, so
  // writes go on into the tiles while the array is in reset.
  // weight_ready is a register equal to weight_busy == 0. The register bus
  // drops its request in the cycle after it sees ready, and the request
  // reaches the tile a cycle late, so it is accepted exactly once.
  assign weight_accept = weight_valid_arrival && weight_ready;
  assign weight_refuse = swap_pending || swap_waiting || offer_beam_unused;
  assign insert        = pending_valid && (period_index != 3'd0 || !rst_n);

  always_ff @(posedge clk) begin
    weight_beam_arrival    <= weight_beam;
    weight_element_arrival <= weight_element;
    weight_re_arrival      <= weight_re;
    weight_im_arrival      <= weight_im;
  end

  always_ff @(posedge clk)
    if (!por_n)
      weight_valid_arrival <= 1'b0;
    else
      weight_valid_arrival <= weight_valid;

  always_ff @(posedge clk)
    if (weight_accept) begin
      offer_beam        <= weight_beam_arrival;
      offer_beam_unused <= int'(weight_beam_arrival) >= BEAM_COUNT;
      offer_element     <= weight_element_arrival;
      offer_re          <= weight_re_arrival;
      offer_im          <= weight_im_arrival;
    end

  // The pending write loads with every offer, refused or not. A refused
  // offer cannot overwrite a write still pending, because the next offer
  // comes WEIGHT_BUSY cycles after the last and a pending write is inserted
  // within 16 cycles.
  always_ff @(posedge clk)
    if (offer_valid) begin
      pending_half <= offer_element[4];
      pending_beam <= offer_beam;
      pending_u    <= offer_element[3:0];
      pending_re   <= offer_re;
      pending_im   <= offer_im;
    end

  always_ff @(posedge clk)
    if (!por_n) begin
      offer_valid    <= 1'b0;
      pending_valid  <= 1'b0;
      weight_busy    <= '0;
      weight_ready   <= 1'b1;
      weight_refused <= 1'b0;
    end else begin
      offer_valid    <= weight_accept;
      weight_refused <= offer_valid && weight_refuse;
      weight_ready   <= !weight_accept && weight_busy <= 6'd1;
      if (weight_busy != '0)
        weight_busy <= weight_busy - 6'd1;
      if (weight_accept)
        weight_busy <= 6'(WEIGHT_BUSY);
      if (insert)
        pending_valid <= 1'b0;
      if (offer_valid && !weight_refuse)
        pending_valid <= 1'b1;
    end

  // ---------------------------------------------------------------- integration state
  // The strobe only captures the inputs; the frame flags follow in the next
  // cycle from registers and helpers prepared during the previous frame, and
  // the integration counts in the cycle after that.
  // The new frame flags therefore reach the bus one cycle after cycle 0 of
  // the frame, where no covariance slot reads them: a slot of the new
  // snapshot needs its store entry written first, and a slot of the old one
  // reads the flags saved at the end of the frame.
  logic                                             snapshot_q;
  logic                                             phase_valid_q;
  logic [INT_LENGTH_WIDTH-1:0]                      start_phase_q;
  logic [INT_LENGTH_WIDTH-1:0]                      start_length_q;
  logic                                             start_last_q;
  logic [CONVERTER_PAIRS-1:0]                       pair_now;
  logic [CONVERTER_PAIRS-1:0]                       pair_q;
  logic [COUNT_WIDTH-1:0]                           count_q;

  logic                                             tracking;
  logic [INT_LENGTH_WIDTH-1:0]                      phase;
  logic [INT_LENGTH_WIDTH-1:0]                      length;
  logic                                             at_last;
  logic                                             at_second_last;
  logic                                             dump_bank;
  snapshot_flags_t                                  frame_flags;
  logic [INT_LENGTH_WIDTH-1:0]                      frames;
  logic [COUNT_WIDTH-1:0]                           first_count;
  logic [CONVERTER_PAIRS-1:0][INT_LENGTH_WIDTH-1:0] pair_valid;
  logic                                             partial;
  logic                                             start;
  logic                                             counting;
  logic                                             restart;
  logic                                             fresh;
  logic                                             first_now;
  logic                                             last_now;

  always_comb begin
    int k;
    k = 0;
    for (int a = 0; a < CONVERTERS; a++)
      for (int b = a; b < CONVERTERS; b++) begin
        pair_now[k] = valid_now[a] && valid_now[b];
        k++;
      end
  end

  // A snapshot is the sample of period 0.
  always_ff @(posedge clk)
    if (!rst_n) begin
      snapshot_q <= 1'b0;
    end else begin
      snapshot_q <= strobe_state && int'(lead_period) == PERIODS - 1;
      if (strobe_state) begin
        phase_valid_q  <= phase_valid_now;
        start_phase_q  <= phase_now >= length_now ? '0 : phase_now;
        start_length_q <= length_now;
        start_last_q   <= phase_now == length_last_now || phase_now >= length_now && length_one_now;
        pair_q         <= pair_now;
        count_q        <= count_now;
      end
    end

  assign start     = snapshot_q && !tracking && phase_valid_q;
  assign first_now = start || at_last;
  assign last_now  = start ? start_last_q : (at_last ? length == INT_LENGTH_WIDTH'(1) : at_second_last);

  // frame flags, the cycle after the strobe
  always_ff @(posedge clk)
    if (!rst_n) begin
      tracking       <= 1'b0;
      phase          <= '0;
      length         <= INT_LENGTH_WIDTH'(1);
      at_last        <= 1'b0;
      at_second_last <= 1'b0;
      dump_bank      <= 1'b0;
      frame_flags    <= '0;
      counting       <= 1'b0;
      restart        <= 1'b0;
      fresh          <= 1'b0;
    end else begin
      at_last        <= phase + INT_LENGTH_WIDTH'(1) == length;
      at_second_last <= phase + INT_LENGTH_WIDTH'(2) == length;
      counting       <= snapshot_q && (start || tracking);
      restart        <= start;
      fresh          <= first_now;
      if (snapshot_q && (start || tracking)) begin
        tracking              <= 1'b1;
        phase                 <= start ? start_phase_q : (at_last ? '0 : phase + INT_LENGTH_WIDTH'(1));
        length                <= start ? start_length_q : length;
        frame_flags.valid     <= 1'b1;
        frame_flags.first     <= first_now;
        frame_flags.last      <= last_now;
        frame_flags.dump_bank <= dump_bank;
        if (last_now)
          dump_bank <= ~dump_bank;
      end else if (snapshot_q || lead_break || (!strobe_state && element_index == 4'd15)) begin
        // A period without a sample, a jump of the cycle count and the
        // first output of a run end covariance until the next restart.
        frame_flags <= '0;
        if (!snapshot_q)
          tracking  <= 1'b0;
      end
    end

  // A break in the frame of an integration's last snapshot leaves its dump
  // bank incomplete, so the dump reader drops that dump unsent and uncounted.
  always_ff @(posedge clk)
    if (!rst_n) begin
      end_abandon <= 1'b0;
    end else begin
      end_abandon  <= (lead_break || (!strobe_state && element_index == 4'd15)) &&
                      frame_flags.valid && frame_flags.last;
      abandon_bank <= frame_flags.dump_bank;
    end

  // integration counts, one cycle later still
  always_ff @(posedge clk)
    if (!rst_n) begin
      frames      <= '0;
      first_count <= '0;
      partial     <= 1'b0;
    end else if (counting) begin
      if (fresh) begin
        frames      <= INT_LENGTH_WIDTH'(1);
        first_count <= count_q;
        partial     <= restart;
        for (int k = 0; k < CONVERTER_PAIRS; k++)
          pair_valid[k] <= INT_LENGTH_WIDTH'(pair_q[k]);
      end else begin
        frames <= frames + INT_LENGTH_WIDTH'(1);
        for (int k = 0; k < CONVERTER_PAIRS; k++)
          pair_valid[k] <= pair_valid[k] + INT_LENGTH_WIDTH'(pair_q[k]);
      end
    end

  // ---------------------------------------------------------------- bus stage 0
  // The element mux is split over two cycles: each half keeps the two
  // candidates u mod 8 and 8 + u mod 8 of the element streamed next, taken
  // from the sample register. pick_index is the element index of the next
  // cycle modulo 8, counted from the first-stage strobe, one copy per half.
  logic [2*DDC_WIDTH-1:0] pick [2][2];
  logic [2:0]             pick_index [2];
  logic [2*DDC_WIDTH-1:0] element_word [2];

  for (genvar h = 0; h < 2; h++) begin : pick_half
    (* keep *)
    always_ff @(posedge clk)
      pick_index[h] <= strobe_line[HOLD-1] ? 3'd0 : !rst_n ? 3'd1 : pick_index[h] + 3'd1;

    always_ff @(posedge clk)
      for (int a = 0; a < 2; a++)
        pick[h][a] <= sample[16*h + 8*a + int'(pick_index[h])];
  end

  for (genvar h = 0; h < 2; h++) begin : half
    bus_t stage_word;

    assign element_word[h] = pick[h][element_index[3]];
    assign bus[h]          = stage_word;

    // schedule fields, cleared by the array reset
    always_ff @(posedge clk)
      if (!rst_n) begin
        stage_word.sample_valid <= 1'b0;
        stage_word.cycle        <= '0;
        stage_word.flags        <= '0;
      end else begin
        stage_word.sample_valid <= stream_valid;
        stage_word.cycle        <= {period_index, element_index};
        stage_word.flags        <= frame_flags;
      end

    // data and weight fields, which run through the array reset; a weight
    // goes to the bank opposite the one its bus word's sample reads
    always_ff @(posedge clk) begin
      stage_word.bank           <= stream_valid ? sample_bank : active_bank;
      stage_word.beam_re        <= element_word[h][2*DDC_WIDTH-1:DDC_WIDTH];
      stage_word.beam_im        <= element_word[h][DDC_WIDTH-1:0];
      stage_word.slot_re        <= (insert && pending_half == 1'(h)) ? pending_re
                                   : element_word[1-h][2*DDC_WIDTH-1:DDC_WIDTH];
      stage_word.slot_im        <= (insert && pending_half == 1'(h)) ? pending_im
                                   : element_word[1-h][DDC_WIDTH-1:0];
      stage_word.write_position <= weight_position(BEAM_COUNT, pending_beam, pending_u);
      stage_word.write_u        <= pending_u;
    end

    always_ff @(posedge clk)
      if (!por_n)
        stage_word.write_valid <= 1'b0;
      else
        stage_word.write_valid <= insert && pending_half == 1'(h);
  end

  // stage_next is the cycle that stage 0 holds in the next cycle
  assign stage_next = {period_index, element_index};

  always_ff @(posedge clk)
    if (!rst_n) begin
      period_valid <= 1'b0;
      period_first <= 1'b0;
    end else begin
      period_valid <= stream_valid;
      period_first <= stream_valid && stream_first;
    end

  // ---------------------------------------------------------------- integration end
  // Raised with stage 0 at cycle 1 of the frame whose snapshot ends an
  // integration; the dump reader counts its completion delay from there.
  // The counts are complete in that cycle and stay put until the next
  // snapshot, a frame later.
  always_ff @(posedge clk)
    if (!rst_n)
      integration_end <= 1'b0;
    else
      integration_end <= stream_valid && period_index == 3'd0 &&
                         element_index == 4'd1 && frame_flags.valid && frame_flags.last;

  assign end_bank       = frame_flags.dump_bank;
  assign end_count      = first_count;
  assign end_frames     = frames;
  assign end_length     = length;
  assign end_pair_valid = pair_valid;
  assign end_partial    = partial;

`ifndef SYNTHESIS
  // ---------------------------------------------------------------- checks
  always_ff @(posedge clk)
    if (por_n)
      assert (!(offer_valid && pending_valid && !insert))
        else $error("weight offer while an earlier write is still pending");

  // Strobes come every 16 cycles with consecutive counts. Only the first
  // output of a run may jump the count or come late, never early.
  logic                   counted;
  logic [COUNT_WIDTH-1:0] next_count;
  int unsigned            spacing;

  always_ff @(posedge clk)
    if (!rst_n) begin
      counted <= 1'b0;
      spacing <= 0;
    end else if (strobe_state) begin
      assert (!counted || count_now == next_count || sample_first)
        else $error("downconverter sample count %0d follows %0d outside a restart",
                    count_now, next_count - 4);
      assert (!counted || spacing == 15 || (sample_first && spacing > 15))
        else $error("downconverter strobe %0d cycles after the last%s", spacing + 1,
                    sample_first ? "" : " outside a restart");
      counted    <= 1'b1;
      spacing    <= 0;
      next_count <= count_now + COUNT_WIDTH'(4);
    end else begin
      spacing <= spacing + 1;
    end

  // The samples must still be those of the strobe when the sample register
  // takes them.
  logic [ELEMENTS-1:0][2*DDC_WIDTH-1:0] strobe_samples;

  always_ff @(posedge clk) begin
    if (strobe_arrival)
      for (int e = 0; e < ELEMENTS; e++)
        strobe_samples[e] <= {ddc_re[e], ddc_im[e]};
    if (rst_n && capture_strobe[0])
      for (int e = 0; e < ELEMENTS; e++)
        assert ({ddc_re[e], ddc_im[e]} == strobe_samples[e])
          else $error("downconverter output of element %0d changed before the sample register took it", e);
  end
`endif

endmodule
