// ----------------------------------------------------------------------------
// tb_transient.sv  transient unit testbench with SDRAM and device model
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps
module tb_transient;

  parameter int  RING_BLOCKS   = 4;
  parameter int  TAG_BITS      = 1;
  parameter int  INIT_CYCLES   = 200;
  parameter real CAPTURE_PHASE = 5.25;

  // one record per beam sample, and the pin count leads the writer by two
  // records, more than the 23-cycle downconverter latency
  localparam int PIN_LEAD       = 2;
  localparam int RESTART_GAP    = 24;

  // ==================================================================== clocks
  logic clk         = 1'b0;
  logic clk_capture = 1'b0;

  initial forever #5 clk = !clk;

  initial begin
    #(CAPTURE_PHASE);
    forever #5 clk_capture = !clk_capture;
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==================================================================== SDRAM and its model
  logic        por_n = 1'b0;
  logic        init_done;
  logic        request_valid;
  logic        request_ready;
  logic        request_write;
  logic [15:0] request_burst;
  logic        write_fetch;
  logic [31:0] write_data;
  logic        read_valid;
  logic [31:0] read_data;
  logic        read_last;
  logic        hold_active = 1'b0;
  logic [15:0] hold_burst  = '0;
  logic        hold_match;

  wire         sdram_clk;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [12:0] sdram_a;
  wire  [1:0]  sdram_ba;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  // The bench can hold one write request back from the controller.
  assign hold_match = hold_active && request_valid && request_write && request_burst == hold_burst;

  bfc_sdram #(
    .INIT_CYCLES (INIT_CYCLES)
  ) u_sdram (
    .clk               (clk),
    .clk_sdram_capture (clk_capture),
    .rst_n             (por_n),
    .init_done         (init_done),
    .request_valid     (request_valid && !hold_match),
    .request_ready     (controller_ready),
    .request_write     (request_write),
    .request_burst     (request_burst),
    .write_fetch       (write_fetch),
    .write_data        (write_data),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .read_last         (read_last),
    .sdram_clk         (sdram_clk),
    .sdram_cke         (sdram_cke),
    .sdram_cs_n        (sdram_cs_n),
    .sdram_ras_n       (sdram_ras_n),
    .sdram_cas_n       (sdram_cas_n),
    .sdram_we_n        (sdram_we_n),
    .sdram_a           (sdram_a),
    .sdram_ba          (sdram_ba),
    .sdram_dqm         (sdram_dqm),
    .sdram_dq          (sdram_dq)
  );

  logic controller_ready;
  assign request_ready = controller_ready && !hold_match;

  bfc_sdram_model #(
    .POWER_UP_NS    (10.0 * INIT_CYCLES - 100.0),
    .INIT_REFRESHES (8)
  ) u_device (
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dq    (sdram_dq),
    .sdram_dqm   (sdram_dqm)
  );

  // ==================================================================== device under test
  logic               array_reset   = 1'b1;
  logic               running       = 1'b0;
  logic               start_strobe  = 1'b0;
  logic               start_pending = 1'b0;
  logic [63:0]        start_count   = '0;
  logic [12:0]        ring_slot0    = '0;
  logic [2:0]         ring_epoch0   = '0;
  logic [63:0]        pin_count;
  logic               trigger_pin   = 1'b0;
  logic               trigger_write = 1'b0;
  logic               abort_write   = 1'b0;
  logic [12:0]        blocks_before = '0;
  logic [12:0]        blocks_after  = '0;
  logic               record_valid  = 1'b0;
  logic [143:0]       record_data   = '0;
  logic [61:0]        record_count  = '0;
  logic [3:0]         record_mask   = '0;
  logic               record_bank   = 1'b0;
  logic [1:0]         port_able     = 2'b11;
  logic [1:0]         port_free     = 2'b11;
  logic [1:0]         frame_start;
  logic [63:0]        frame_count;
  logic [3:0]         frame_mask;
  logic               frame_bank;
  logic [1:0]         payload_valid;
  logic [1:0][31:0]   payload_data;
  logic [1:0]         payload_last;
  logic [1:0]         payload_ready;
  logic [1:0]         packet_dropped;
  logic               window_open;
  logic               clearing;
  logic               drop_flag;
  logic [4:0]         counter_clear = '0;
  logic [31:0]        blocks_dropped;
  logic [31:0]        blocks_omitted;
  logic [31:0]        triggers_ignored;
  logic [1:0][31:0]   packets_dropped;

  bfc_transient #(
    .RING_BLOCKS (RING_BLOCKS),
    .TAG_BITS    (TAG_BITS)
  ) dut (
    .clk              (clk),
    .rst_n            (por_n),
    .array_reset      (array_reset),
    .running          (running),
    .start_strobe     (start_strobe),
    .start_pending    (start_pending),
    .start_count      (start_count),
    .ring_slot0       (ring_slot0),
    .ring_epoch0      (ring_epoch0),
    .pin_count        (pin_count),
    .trigger_level    (trigger_pin),
    .trigger_write    (trigger_write),
    .abort_write      (abort_write),
    .blocks_before    (blocks_before),
    .blocks_after     (blocks_after),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_count     (record_count),
    .record_mask      (record_mask),
    .record_bank      (record_bank),
    .init_done        (init_done),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_write    (request_write),
    .request_burst    (request_burst),
    .write_fetch      (write_fetch),
    .write_data       (write_data),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .port_able        (port_able),
    .port_free        (port_free),
    .frame_start      (frame_start),
    .frame_count      (frame_count),
    .frame_mask       (frame_mask),
    .frame_bank       (frame_bank),
    .payload_valid    (payload_valid),
    .payload_data     (payload_data),
    .payload_last     (payload_last),
    .payload_ready    (payload_ready),
    .packet_dropped   (packet_dropped),
    .window_open      (window_open),
    .clearing         (clearing),
    .drop_flag        (drop_flag),
    .counter_clear    (counter_clear),
    .blocks_dropped   (blocks_dropped),
    .blocks_omitted   (blocks_omitted),
    .triggers_ignored (triggers_ignored),
    .packets_dropped  (packets_dropped)
  );

  // ==================================================================== checks
  int errors = 0;

  function automatic void problem(input string text);
    $display("ERROR tb %0t: %s", $realtime, text);
    errors++;
  endfunction

  // A record depends on its count and the pass that made it, so a record of
  // another count, or of the same count from another pass, fails. Beams 0
  // to 2 carry the count and the pass, so a record read back names itself.
  function automatic logic [15:0] beam_word(input longint count, input int pass, input int beam);
    logic [15:0] low;
    logic [15:0] high;
    low  = 16'(count);
    high = 16'(count >> 16);
    case (beam)
      0:       return low;
      1:       return high;
      2:       return {8'(pass), 8'(count >> 32)};
      default: return 16'(low * (16'h9E37 + 16'(2 * beam))) ^ high ^ {8'(pass), 4'(beam), 4'h5};
    endcase
  endfunction

  function automatic logic [143:0] pattern(input longint count, input int pass);
    logic [143:0] data;
    for (int k = 0; k < 9; k++)
      data[16*k +: 16] = beam_word(count, pass, k);
    return data;
  endfunction

  // Port A carries beams 0 to 3 and 8 of each record, port B beams 4 to 7,
  // two halfwords to a word.
  function automatic logic [15:0] port_half(input int port, input longint block, input int pass,
                                            input int half);
    int per_record;
    int beam;
    per_record = port == 0 ? 5 : 4;
    beam = half % per_record;
    if (port == 0)
      beam = beam == 4 ? 8 : beam;
    else
      beam = beam + 4;
    return beam_word(512 * block + half / per_record, pass, beam);
  endfunction

  // ==================================================================== record source
  int          pass_number    = 0;
  longint      next_record    = 0;
  longint      records_made   = 0;
  longint      last_record_at = 0;
  longint      pass_start_at  = 0;
  logic [3:0]  mask_value     = '0;
  longint      mask_from      = -1;
  logic [3:0]  mask_change    = '0;
  longint      bank_from      = -1;
  logic        bank_change    = 1'b0;
  logic        bank_value     = 1'b0;

  // per block: pass whose records filled it whole, their mask and bank
  int          block_pass [longint];
  logic [3:0]  block_mask [longint];
  logic        block_bank [longint];
  int          building_pass;
  logic [3:0]  building_mask;
  logic        building_whole;

  assign pin_count = 64'(4 * (next_record + PIN_LEAD));

  int record_spacing = 16;

  // Records of the pass before an armed restart that are still in the data
  // path reach the writer after the start strobe, the first of them
  // lag cycles after it.
  longint      tail_record    = 0;
  int          tail_pass      = 0;
  int          tail_left      = 0;
  longint      tail_from      = 0;

  always @(posedge clk) begin
    record_valid <= 1'b0;
    if (running && tail_left > 0 && cycle >= tail_from) begin
      if (tail_record[8:0] == 9'd0) begin
        building_pass  = tail_pass;
        building_mask  = '0;
        building_whole = 1'b1;
      end
      record_valid   <= 1'b1;
      record_count   <= 62'(tail_record);
      record_data    <= pattern(tail_record, tail_pass);
      record_mask    <= mask_value;
      record_bank    <= bank_value;
      building_mask |= mask_value;
      if (tail_record[8:0] == 9'd511 && building_whole && building_pass == tail_pass) begin
        block_pass[tail_record >> 9] = tail_pass;
        block_mask[tail_record >> 9] = building_mask;
        block_bank[tail_record >> 9] = bank_value;
        $display("EVENT whole %0d %0d %0d", cycle, tail_record >> 9, tail_pass);
      end
      $display("EVENT tail %0d %0d", cycle, tail_record);
      tail_record++;
      tail_left--;
      tail_from      = cycle + record_spacing;
      last_record_at = cycle;
      if (pass_start_at < cycle + record_spacing)
        pass_start_at = cycle + record_spacing;
    end else if (running && tail_left == 0 && cycle >= pass_start_at
                 && cycle - last_record_at >= record_spacing) begin
      longint block;
      logic [3:0] mask;
      if (mask_from >= 0 && next_record >= mask_from)
        mask_value = mask_change;
      if (bank_from >= 0 && next_record >= bank_from)
        bank_value = bank_change;
      mask = mask_value;
      block = next_record >> 9;
      record_valid   <= 1'b1;
      record_count   <= 62'(next_record);
      record_data    <= pattern(next_record, pass_number);
      record_mask    <= mask;
      record_bank    <= bank_value;
      if (next_record[8:0] == 9'd0) begin
        building_pass  = pass_number;
        building_mask  = '0;
        building_whole = 1'b1;
      end
      building_mask |= mask;
      if (next_record[8:0] == 9'd511 && building_whole && building_pass == pass_number) begin
        block_pass[block] = pass_number;
        block_mask[block] = building_mask;
        block_bank[block] = bank_value;
        $display("EVENT whole %0d %0d %0d", cycle, block, pass_number);
      end
      last_record_at = cycle;
      next_record++;
      records_made++;
    end
  end

  // ==================================================================== ports
  // Each port takes a payload word about one cycle in four, as a frame
  // writer of one byte per cycle does.
  localparam int FRAME_WORDS [2] = '{1280, 1024};

  longint port_block  [2];
  int     port_pass   [2];
  int     port_words  [2];
  string  port_trace  [2];
  bit     trace_on    = 1'b0;
  logic   port_active [2] = '{1'b0, 1'b0};
  int     port_ok     [2];
  int     ready_phase = 0;

  always @(posedge clk)
    ready_phase <= ready_phase + 1;

  assign payload_ready[0] = ready_phase % 4 == 0;
  assign payload_ready[1] = ready_phase % 4 == 2;

  always @(posedge clk)
    for (int p = 0; p < 2; p++) begin
      if (frame_start[p]) begin
        longint block;
        block = longint'(frame_count >> 11);
        if (port_active[p])
          problem($sformatf("port %0d frame start inside a frame", p));
        if (!port_free[p] || !port_able[p])
          problem($sformatf("port %0d frame start while it cannot take it", p));
        if (frame_count[10:0] != 0)
          problem($sformatf("frame count %0d is not a block start", frame_count));
        port_active[p] = 1'b1;
        port_block[p]  = block;
        port_words[p]  = 0;
        port_ok[p]     = 1;
        port_trace[p]  = "";
        if (!block_pass.exists(block)) begin
          problem($sformatf("block %0d sent but never recorded whole", block));
          port_pass[p] = -1;
          port_ok[p]   = 0;
        end else begin
          port_pass[p] = block_pass[block];
          if (frame_mask != block_mask[block] || frame_bank != block_bank[block]) begin
            problem($sformatf("block %0d header mask %h bank %0d, expected %h %0d", block,
                              frame_mask, frame_bank, block_mask[block], block_bank[block]));
            port_ok[p] = 0;
          end
        end
        $display("EVENT frame_start %0d %0d %0d %0d %0d", cycle, p, block, frame_mask, frame_bank);
      end
      if (payload_valid[p] && payload_ready[p]) begin
        longint count;
        logic [31:0] expected;
        if (!port_active[p])
          problem($sformatf("port %0d payload outside a frame", p));
        expected = {port_half(p, port_block[p], port_pass[p], 2 * port_words[p] + 1),
                    port_half(p, port_block[p], port_pass[p], 2 * port_words[p])};
        if (trace_on)
          port_trace[p] = {port_trace[p], $sformatf(" %08h", payload_data[p])};
        if (payload_data[p] !== expected && port_ok[p] == 1) begin
          problem($sformatf("port %0d block %0d word %0d is %h, expected %h", p, port_block[p],
                            port_words[p], payload_data[p], expected));
          port_ok[p] = 0;
        end
        if (payload_last[p] !== (port_words[p] == FRAME_WORDS[p] - 1))
          problem($sformatf("port %0d payload_last %b on word %0d", p, payload_last[p],
                            port_words[p]));
        port_words[p]++;
        if (port_words[p] == FRAME_WORDS[p]) begin
          port_active[p] = 1'b0;
          $display("EVENT sent %0d %0d %0d %0d", cycle, p, port_block[p], port_ok[p]);
          if (trace_on)
            $display("PAYLOAD %0d %0d%s", p, port_block[p], port_trace[p]);
        end
      end
    end

  // ==================================================================== outcome events
  logic window_before = 1'b0;

  always @(posedge clk) begin
    if (dut.block_omitted)
      $display("EVENT omitted %0d %0d", cycle, dut.u_readout.window_next - 1);
    if (dut.block_dropped)
      $display("EVENT dropped %0d %0d", cycle, dut.u_writer.held_block);
    for (int p = 0; p < 2; p++)
      if (packet_dropped[p])
        $display("EVENT packet_dropped %0d %0d %0d", cycle, p, dut.u_readout.window_next);
    if (dut.trigger && !dut.trigger_taken)
      $display("EVENT trigger_ignored %0d", cycle);
    if (dut.trigger_taken)
      $display("EVENT trigger %0d %0d %0d %0d", cycle, dut.trigger_block, dut.before_limited,
               dut.after_limited);
    window_before <= window_open;
    if (window_before && !window_open)
      $display("EVENT window_closed %0d", cycle);
  end

  // first record at the unit from the cycle of a start strobe on
  longint strobe_at     = -1;
  bit     first_pending = 1'b0;

  always @(posedge clk) begin
    if (record_valid && (first_pending || start_strobe)) begin
      $display("EVENT first_record %0d %0d %0d", cycle, start_strobe ? 0 : cycle - strobe_at,
               record_count);
      first_pending <= 1'b0;
    end else if (start_strobe) begin
      first_pending <= 1'b1;
    end
    if (start_strobe)
      strobe_at <= cycle;
  end

  longint previous_record_at = -100;

  always @(posedge clk) begin
    if (record_valid) begin
      if (cycle - previous_record_at < 8)
        problem("records closer than eight cycles");
      previous_record_at <= cycle;
    end
  end

  // ==================================================================== SDRAM write trace
  // Every write burst with its 256 words as the controller fetches them, two
  // cycles after each fetch, in the order the bursts were granted.
  int     write_queue [$];
  int     write_words = 0;
  string  write_trace = "";
  logic   fetch_late  = 1'b0;
  logic   fetch_later = 1'b0;

  always @(posedge clk) begin
    if (request_valid && request_ready && request_write) begin
      if (request_burst >= 16'(9 * RING_BLOCKS))
        problem($sformatf("write burst %0d outside the ring", request_burst));
      write_queue.push_back(int'(request_burst));
    end
    if (request_valid && request_ready && !request_write && request_burst >= 16'(9 * RING_BLOCKS))
      problem($sformatf("read burst %0d outside the ring", request_burst));
    fetch_late  <= write_fetch;
    fetch_later <= fetch_late;
    if (fetch_later && trace_on) begin
      write_trace = {write_trace, $sformatf(" %08h", write_data)};
      write_words++;
      if (write_words == 256) begin
        $display("WRITE %0d %0d%s", cycle, write_queue.pop_front(), write_trace);
        write_trace = "";
        write_words = 0;
      end
    end else if (fetch_later) begin
      write_words++;
      if (write_words == 256) begin
        void'(write_queue.pop_front());
        write_words = 0;
      end
    end
  end

  logic hold_seen = 1'b0;

  always @(posedge clk)
    if (hold_match && !hold_seen) begin
      hold_seen <= 1'b1;
      $display("EVENT hold_engaged %0d %0d", cycle, hold_burst);
    end

  // the two table ports never meet on one entry in a cycle
  always @(posedge clk)
    if (dut.u_table.a_write && (dut.entry_read || dut.entry_clear)
        && dut.u_table.a_address == dut.entry_address)
      problem($sformatf("table ports meet on entry %0d", dut.entry_address));

  // ==================================================================== commands
  task automatic tick(input int n = 1);
    repeat (n) @(negedge clk);
  endtask

  // The timing unit gives the ring slot and epoch of m0 with every start.
  task automatic start_at(input longint count, input int tail = 0, input int lag = 1);
    longint m0;
    m0 = count >>> 11;
    // The first tail record keeps the spacing. At lag 0 it is the record
    // that the source has just sent, which meets the strobe at the unit.
    if (tail > 0 && lag == 0)
      while (last_record_at != cycle - 1)
        tick();
    else if (tail > 0)
      while (cycle + lag - 1 - last_record_at < record_spacing)
        tick();
    $display("EVENT start %0d %0d %0d", cycle, count, running);
    start_count  = 64'(count);
    ring_slot0   = 13'(m0 % RING_BLOCKS);
    ring_epoch0  = 3'((m0 / RING_BLOCKS) % 8);
    start_strobe = 1'b1;
    if (tail > 0) begin
      tail_record = next_record;
      tail_pass   = pass_number;
      tail_left   = tail;
      tail_from   = lag == 0 ? cycle - 1 + record_spacing : cycle + lag - 1;
    end
    tick();
    start_strobe = 1'b0;
    running      = 1'b1;
    pass_number++;
    next_record    = count / 4;
    pass_start_at  = cycle + RESTART_GAP;
    if (tail == 0)
      building_whole = 1'b0;
  endtask

  task automatic wait_records(input longint count);
    longint guard;
    guard = 0;
    while (!(next_record == count && cycle - last_record_at >= 4)) begin
      tick();
      if (++guard > 10_000_000) begin
        problem($sformatf("record %0d never reached", count));
        return;
      end
    end
  endtask

  task automatic wait_until_frame(input longint block);
    longint guard;
    guard = 0;
    while (!(dut.frame_active && longint'(dut.frame_count >> 11) == block)) begin
      tick();
      if (++guard > 1_000_000) begin
        problem($sformatf("no frame of block %0d", block));
        return;
      end
    end
    tick(100);
  endtask

  task automatic wait_request(input int burst);
    longint guard;
    guard = 0;
    while (!(request_valid && request_ready && request_write && request_burst == 16'(burst))) begin
      tick();
      if (++guard > 1_000_000) begin
        problem($sformatf("no write request of burst %0d", burst));
        return;
      end
    end
    tick();
  endtask

  task automatic trigger_window(input longint first, input longint last, input longint expected,
                                input bit pin);
    longint block;
    block = longint'(pin_count >> 11);
    if (expected >= 0 && block != expected)
      problem($sformatf("trigger falls in block %0d, the case expects %0d", block, expected));
    blocks_before = 13'(block - first);
    blocks_after  = 13'(last + 1 - block);
    // the unit registers the sizes in two steps
    tick(3);
    if (longint'(pin_count >> 11) != block)
      problem("the trigger block moved while the window sizes settled");
    if (pin) begin
      trigger_pin = 1'b1;
      tick(8);
      trigger_pin = 1'b0;
    end else begin
      trigger_write = 1'b1;
      tick();
      trigger_write = 1'b0;
    end
  endtask

  task automatic wait_settled(input longint limit);
    longint guard;
    guard = 0;
    while (window_open || dut.frame_active || clearing) begin
      tick();
      if (++guard > limit) begin
        $display("EVENT window_still_open %0d", cycle);
        return;
      end
    end
  endtask

  // ==================================================================== script
  string  script;
  int     file;
  string  command;
  string  line;
  longint a, b, c, d;
  longint hold_until;
  int     count;

  initial begin
    if (!$value$plusargs("script=%s", script))
      $fatal(1, "no +script= given");
    trace_on = $test$plusargs("trace");
    void'($value$plusargs("spacing=%d", record_spacing));
    file = $fopen(script, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", script);

    // power-up with the array in reset
    tick(5);
    por_n = 1'b1;
    while (!init_done) tick();
    tick(10);
    array_reset = 1'b0;
    tick(8200);
    $display("EVENT ready %0d", cycle);

    while (!$feof(file)) begin
      count = $fgets(line, file);
      if (count <= 0)
        continue;
      a = 0;
      b = 0;
      c = -1;
      d = 0;
      command = "";
      // $sscanf reports a short line as an error but keeps the fields read
      void'($sscanf(line, "%s %d %d %d %d", command, a, b, c, d));
      if (command == "")
        continue;
      $display("EVENT command %0d %s", cycle, command);
      case (command)
        "start":        start_at(a);
        "restart":      start_at(a, int'(b), c < 0 ? 1 : int'(c));
        "records":      wait_records(a);
        "cycles":       tick(int'(a));
        "trigger":      trigger_window(a, b, c, 1'b0);
        "trigger_pin":  trigger_window(a, b, c, 1'b1);
        "trigger_abort": begin
          trigger_write = 1'b1;
          abort_write   = 1'b1;
          tick();
          trigger_write = 1'b0;
          abort_write   = 1'b0;
        end
        "abort": begin
          abort_write = 1'b1;
          tick();
          abort_write = 1'b0;
        end
        "array_reset": begin
          array_reset = 1'b1;
          running     = 1'b0;
          $display("EVENT array_reset %0d", cycle);
          tick(int'(a));
          array_reset = 1'b0;
          // a trigger in the first cycle after the release, when asked
          if (b != 0) begin
            trigger_write = 1'b1;
            tick();
            trigger_write = 1'b0;
          end
        end
        "stop_running": running = 1'b0;
        "pending": begin
          // Held in its own process, so the next commands fall inside it.
          // The process starts only when the script waits, after the next
          // line has been read into a, so it takes a copy of the length.
          start_pending = 1'b1;
          $display("EVENT pending %0d %0d", cycle, a);
          fork
            automatic int length = int'(a);
            begin
              tick(length);
              start_pending = 1'b0;
            end
          join_none
        end
        "room":         port_free[a] = 1'(b);
        "able":         port_able[a] = 1'(b);
        "frame_of":     wait_until_frame(a);
        "request_of":   wait_request(int'(a));
        "hold": begin
          hold_burst  = 16'(a);
          hold_until  = b;
          hold_active = 1'b1;
          $display("EVENT hold %0d %0d", cycle, a);
          // the release waits in its own process on a copy of the count
          fork
            begin
              wait_records(hold_until);
              hold_active = 1'b0;
              $display("EVENT hold_released %0d", cycle);
            end
          join_none
        end
        "clearing_done": while (clearing) tick();
        "mask":         begin mask_from = a; mask_change = 4'(b); end
        "bank":         begin bank_from = a; bank_change = 1'(b); end
        "clear_counters": begin
          counter_clear = '1;
          tick();
          counter_clear = '0;
        end
        "settle":       wait_settled(a);
        default:        $fatal(1, "unknown command %s", command);
      endcase
    end

    tick(200);
    $display("COUNTERS %0d %0d %0d %0d %0d %0d", blocks_dropped, blocks_omitted, triggers_ignored,
             packets_dropped[0], packets_dropped[1], drop_flag);
    $display("STATE %0d %0d %0d", window_open, dut.frame_active, clearing);
    if (u_device.error_count != 0)
      problem($sformatf("%0d SDRAM model errors", u_device.error_count));
    if (errors == 0)
      $display("tb_transient: PASS");
    else
      $display("tb_transient: FAIL %0d errors", errors);
    $finish;
  end

endmodule
