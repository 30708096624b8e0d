// ----------------------------------------------------------------------------
// tb_net.sv  network unit testbench from beam sums to RGMII pins
// ----------------------------------------------------------------------------
module tb_net;
  import bfc_pkg::*;

  parameter int FIFO_DEPTH         = 12288;
  parameter int DUMP_READY_LATENCY = 0;

  localparam int MAX_SAMPLES   = 16384;
  localparam int MAX_DUMPS     = 4;
  localparam int MAX_TRANSIENT = 64;
  localparam int FRAME_STRIDE  = 1280;
  localparam int DUMP_WORDS    = BASELINES;
  localparam int DRAIN_CYCLES  = 40000;
  localparam int SAMPLE_BITS   = 64 + 8 + 2 * BEAMS * 40;
  localparam int INFO_BITS     = 4 + 64 + 32 + 32 + 32 * CONVERTER_PAIRS;

  // ==================================================================== clocks
  // The transmit clock is offset by +tx_ppm from 125 MHz and the receive clocks
  // by their own offsets, so no clock is related to the array clock.
  logic       clk      = 1'b0;
  logic       clk_tx   = 1'b0;
  logic       clk_tx90 = 1'b0;
  logic       rxc_a    = 1'b0;
  logic       rxc_b    = 1'b0;
  logic [1:0] rxc;
  real        tx_half;
  real        rx_half [2];
  int         tx_ppm;
  int         rx_ppm_a;
  int         rx_ppm_b;

  initial begin
    if (!$value$plusargs("tx_ppm=%d", tx_ppm))
      tx_ppm = 100;
    if (!$value$plusargs("rx_ppm_a=%d", rx_ppm_a))
      rx_ppm_a = 50;
    if (!$value$plusargs("rx_ppm_b=%d", rx_ppm_b))
      rx_ppm_b = -70;
    tx_half    = 4.0 / (1.0 + tx_ppm * 1.0e-6);
    rx_half[0] = 4.0 / (1.0 + rx_ppm_a * 1.0e-6);
    rx_half[1] = 4.0 / (1.0 + rx_ppm_b * 1.0e-6);
  end

  initial forever #5 clk = !clk;

  initial begin
    #1.37;
    forever #(tx_half) clk_tx = !clk_tx;
  end

  initial begin
    #1.37;
    #(tx_half / 2.0);
    forever #(tx_half) clk_tx90 = !clk_tx90;
  end

  initial begin
    #2.9;
    forever #(rx_half[0]) rxc_a = !rxc_a;
  end

  initial begin
    #0.45;
    forever #(rx_half[1]) rxc_b = !rxc_b;
  end

  assign rxc = {rxc_b, rxc_a};

  // ==================================================================== device
  logic                                 rst_n    = 1'b0;
  logic                                 por_n    = 1'b0;
  logic                                 tx_rst_n = 1'b0;
  logic [1:0]                           rx_rst_n = 2'b00;
  logic [1:0]                           rx_clock_present;

  // The register block's clock monitor sees both receive clocks, which never
  // stop here.
  assign rx_clock_present = {2{por_n}};

  logic                                 beam_strobe = 1'b0;
  logic                                 beam_first  = 1'b0;
  logic [COUNT_WIDTH-1:0]               beam_count  = '0;
  logic [BEAMS-1:0][BEAM_WIDTH-1:0]     beam_re     = '0;
  logic [BEAMS-1:0][BEAM_WIDTH-1:0]     beam_im     = '0;
  logic [CONVERTERS-1:0]                beam_mask   = '0;
  logic                                 beam_bank   = 1'b0;

  logic                                 dump_valid  = 1'b0;
  logic                                 dump_ready;
  logic [9:0]                           dump_index  = '0;
  logic [DUMP_WIDTH-1:0]                dump_re     = '0;
  logic [DUMP_WIDTH-1:0]                dump_im     = '0;
  logic                                 dump_first  = 1'b0;
  logic [COUNT_WIDTH-1:0]               dump_info_count      = '0;
  logic [31:0]                          dump_info_frames     = '0;
  logic [31:0]                          dump_info_length     = '0;
  logic [CONVERTER_PAIRS-1:0][31:0]     dump_info_pair_valid = '0;
  logic                                 dump_info_partial    = 1'b0;

  logic [BEAMS-1:0][4:0]                requant_shift;
  logic [15:0]                          station_id;
  logic                                 dumps_enabled;
  logic [1:0]                           net_enable;
  logic [1:0][47:0]                     src_mac;
  logic [1:0][47:0]                     dst_mac;
  logic [1:0][31:0]                     src_ip;
  logic [1:0][31:0]                     dst_ip;
  logic [1:0][31:0]                     beam_ports;
  logic [31:0]                          dump_ports;
  logic [1:0][15:0]                     transient_source_port;
  logic [1:0][15:0]                     transient_destination_port;

  logic                                 record_valid;
  logic [RECORD_BITS-1:0]               record_data;
  logic [61:0]                          record_count;
  logic [CONVERTERS-1:0]                record_mask;
  logic                                 record_bank;

  logic [1:0]                           transient_able;
  logic [1:0]                           transient_free;
  logic [1:0]                           transient_start   = '0;
  logic [COUNT_WIDTH-1:0]               transient_count   = '0;
  logic [CONVERTERS-1:0]                transient_mask    = '0;
  logic                                 transient_bank    = 1'b0;
  logic [1:0]                           transient_valid   = '0;
  logic [1:0][31:0]                     transient_data    = '0;
  logic [1:0]                           transient_last    = '0;
  logic [1:0]                           transient_ready;
  logic [1:0]                           transient_dropped = '0;
  logic                                 transient_buffered;

  logic [BEAMS-1:0]                     saturation_pulse;
  logic [1:0][1:0]                      frame_dropped;
  logic                                 dump_sent;
  logic [1:0][31:0]                     frames_sent;
  logic [1:0][31:0]                     rx_frames;
  logic [1:0][3:0]                      link_status;

  logic [1:0]                           txc;
  logic [1:0]                           tx_ctl;
  logic [1:0][3:0]                      txd;
  logic [1:0]                           rx_ctl;
  logic [1:0][3:0]                      rxd;

  bfc_net #(.FIFO_DEPTH(FIFO_DEPTH), .DUMP_READY_LATENCY(DUMP_READY_LATENCY)) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .por_n                (por_n),
    .tx_rst_n             (tx_rst_n),
    .rx_rst_n             (rx_rst_n),
    .rx_clock_present     (rx_clock_present),
    .clk_tx               (clk_tx),
    .clk_tx90             (clk_tx90),
    .beam_strobe          (beam_strobe),
    .beam_first           (beam_first),
    .beam_count           (beam_count),
    .beam_re              (beam_re),
    .beam_im              (beam_im),
    .beam_mask            (beam_mask),
    .beam_bank            (beam_bank),
    .dump_valid           (dump_valid),
    .dump_ready           (dump_ready),
    .dump_index           (dump_index),
    .dump_re              (dump_re),
    .dump_im              (dump_im),
    .dump_first           (dump_first),
    .dump_info_count      (dump_info_count),
    .dump_info_frames     (dump_info_frames),
    .dump_info_length     (dump_info_length),
    .dump_info_pair_valid (dump_info_pair_valid),
    .dump_info_partial    (dump_info_partial),
    .requant_shift        (requant_shift),
    .station_id           (station_id),
    .dumps_enabled        (dumps_enabled),
    .net_enable           (net_enable),
    .src_mac              (src_mac),
    .dst_mac              (dst_mac),
    .src_ip               (src_ip),
    .dst_ip               (dst_ip),
    .beam_ports           (beam_ports),
    .dump_ports           (dump_ports),
    .transient_source_port      (transient_source_port),
    .transient_destination_port (transient_destination_port),
    .record_valid         (record_valid),
    .record_data          (record_data),
    .record_count         (record_count),
    .record_mask          (record_mask),
    .record_bank          (record_bank),
    .transient_able       (transient_able),
    .transient_free       (transient_free),
    .transient_start      (transient_start),
    .transient_count      (transient_count),
    .transient_mask       (transient_mask),
    .transient_bank       (transient_bank),
    .transient_valid      (transient_valid),
    .transient_data       (transient_data),
    .transient_last       (transient_last),
    .transient_ready      (transient_ready),
    .transient_dropped    (transient_dropped),
    .transient_buffered   (transient_buffered),
    .saturation_pulse     (saturation_pulse),
    .frame_dropped        (frame_dropped),
    .dump_sent            (dump_sent),
    .frames_sent          (frames_sent),
    .rx_frames            (rx_frames),
    .link_status          (link_status),
    .eth_a_txc            (txc[0]),
    .eth_a_tx_ctl         (tx_ctl[0]),
    .eth_a_txd            (txd[0]),
    .eth_a_rxc            (rxc[0]),
    .eth_a_rx_ctl         (rx_ctl[0]),
    .eth_a_rxd            (rxd[0]),
    .eth_b_txc            (txc[1]),
    .eth_b_tx_ctl         (tx_ctl[1]),
    .eth_b_txd            (txd[1]),
    .eth_b_rxc            (rxc[1]),
    .eth_b_rx_ctl         (rx_ctl[1]),
    .eth_b_rxd            (rxd[1])
  );

  // ==================================================================== files
  string stim;
  string out_path;
  int    out;

  logic [SAMPLE_BITS-1:0]      sample_memory [0:MAX_SAMPLES-1];
  logic [127:0]                dump_memory   [0:MAX_DUMPS*DUMP_WORDS-1];
  logic [INFO_BITS-1:0]        info_memory   [0:MAX_DUMPS-1];
  int                          sample_total;

  initial begin
    int fd;
    if (!$value$plusargs("stim=%s", stim))
      $fatal(1, "tb_net: +stim=DIRECTORY is required");
    if (!$value$plusargs("out=%s", out_path))
      $fatal(1, "tb_net: +out=FILE is required");
    out = $fopen(out_path, "w");
    if (out == 0)
      $fatal(1, "tb_net: cannot open %s", out_path);

    $readmemh({stim, "/samples.hex"}, sample_memory);
    $readmemh({stim, "/dumps.hex"}, dump_memory);
    $readmemh({stim, "/info.hex"}, info_memory);

    fd = $fopen({stim, "/config.txt"}, "r");
    if (fd == 0)
      $fatal(1, "tb_net: cannot open config.txt");
    if ($fscanf(fd, "%d %h %b %b %h\n", sample_total, station_id, dumps_enabled, net_enable, dump_ports) != 5)
      $fatal(1, "tb_net: config.txt line 1 unparsed");
    for (int p = 0; p < 2; p++) begin
      logic [47:0] source_mac;
      logic [47:0] destination_mac;
      logic [31:0] source_ip;
      logic [31:0] destination_ip;
      logic [31:0] ports;
      logic [31:0] other_ports;
      if ($fscanf(fd, "%h %h %h %h %h %h\n", source_mac, destination_mac, source_ip, destination_ip, ports,
                  other_ports) != 6)
        $fatal(1, "tb_net: config.txt port line unparsed");
      src_mac[p]    = source_mac;
      dst_mac[p]    = destination_mac;
      src_ip[p]     = source_ip;
      dst_ip[p]     = destination_ip;
      beam_ports[p] = ports;
      transient_source_port[p]      = other_ports[31:16];
      transient_destination_port[p] = other_ports[15:0];
    end
    for (int k = 0; k < BEAMS; k++) begin
      int value;
      if ($fscanf(fd, "%d", value) != 1)
        $fatal(1, "tb_net: config.txt shift unparsed");
      requant_shift[k] = 5'(value);
    end
    $fclose(fd);
  end

  // ==================================================================== receive side of the PHYs
  // In-band status is driven between frames and a short frame now and then,
  // with data changing a quarter period after each RXC edge (PHY receive delay).
  // Frames that start while the receiver is in reset are sent but not counted,
  // and the receive reset clears the count.
  // No frame starts once rx_stop is set, so the final counts can settle.
  logic link_up [2];
  int   rx_sent [2];
  int   rx_counted [2];
  logic rx_busy [2];
  logic rx_stop = 1'b0;

  initial begin
    link_up[0] = 1'b1;
    link_up[1] = 1'b1;
  end

  for (genvar p = 0; p < 2; p++) begin : g_phy
    logic       control = 1'b0;
    logic [3:0] data    = '0;
    int         sent    = 0;
    int         counted = 0;
    logic       counted_start;
    logic       busy    = 1'b0;

    assign rx_busy[p]    = busy;
    assign rx_ctl[p]     = control;
    assign rxd[p]        = data;
    assign rx_sent[p]    = sent;
    assign rx_counted[p] = counted;

    initial begin
      int gap;
      gap = 300 + 200 * p;
      forever begin
        logic [3:0] status;
        status = link_up[p] ? 4'b1101 : 4'b1100;
        if (!rx_rst_n[p])
          counted = 0;
        @(negedge rxc[p]);
        #(rx_half[p] / 2.0);
        control = 1'b0;
        data    = status;
        @(posedge rxc[p]);
        #(rx_half[p] / 2.0);
        control = 1'b0;
        data    = status;
        gap = gap - 1;
        if (gap == 0 && link_up[p] && !rx_stop) begin
          busy          = 1'b1;
          counted_start = rx_rst_n[p];
          for (int n = 0; n < 72; n++) begin
            @(negedge rxc[p]);
            #(rx_half[p] / 2.0);
            control = 1'b1;
            data    = 4'(n);
            @(posedge rxc[p]);
            #(rx_half[p] / 2.0);
            control = 1'b1;
            data    = 4'(n >> 4);
          end
          sent = sent + 1;
          if (counted_start)
            counted = counted + 1;
          busy = 1'b0;
          gap  = 2000 + 700 * p;
        end else if (gap == 0) begin
          gap = 2000;
        end
      end
    end
  end

  // ==================================================================== pin monitors
  // Bytes are rebuilt from TXD and TX_CTL at the TXC edges. Setup and hold
  // around every TXC edge are checked against 1.0 ns and 0.8 ns.
  int   timing_errors [2];
  logic in_frame [2];
  int   frame_bytes [2];

  for (genvar p = 0; p < 2; p++) begin : g_monitor
    realtime    data_change = 0;
    realtime    clock_edge  = 0;
    logic [3:0] low_nibble;
    logic       enable;
    logic [7:0] frame [$];
    logic       error_seen;
    logic       link_kept;
    realtime    frame_start;
    int         errors = 0;
    logic       active = 1'b0;
    int         size   = 0;

    assign timing_errors[p] = errors;
    assign in_frame[p]      = active;
    assign frame_bytes[p]   = size;

    always @(txd[p] or tx_ctl[p]) begin
      if ($realtime - clock_edge < 0.8 && $realtime > 100.0) begin
        errors++;
        $fwrite(out, "TIMING %0d hold %0.3f at %0.3f\n", p, $realtime - clock_edge, $realtime);
      end
      data_change = $realtime;
    end

    always @(posedge txc[p]) begin
      if ($realtime - data_change < 1.0 && $realtime > 100.0) begin
        errors++;
        $fwrite(out, "TIMING %0d setup %0.3f at %0.3f\n", p, $realtime - data_change, $realtime);
      end
      clock_edge = $realtime;
      low_nibble = txd[p];
      enable     = tx_ctl[p];
    end

    always @(negedge txc[p]) begin
      if ($realtime - data_change < 1.0 && $realtime > 100.0) begin
        errors++;
        $fwrite(out, "TIMING %0d setup %0.3f at %0.3f\n", p, $realtime - data_change, $realtime);
      end
      clock_edge = $realtime;
      if (enable) begin
        if (!active) begin
          active      = 1'b1;
          frame_start = $realtime;
          error_seen  = 1'b0;
          link_kept   = 1'b1;
          frame.delete();
        end
        frame.push_back({txd[p], low_nibble});
        if (!link_up[p])
          link_kept = 1'b0;
        if (tx_ctl[p] != enable)
          error_seen = 1'b1;
      end else if (active) begin
        active = 1'b0;
        $fwrite(out, "FRAME %0d %0.3f %0.3f %0d %0d ", p, frame_start, $realtime, error_seen, link_kept);
        foreach (frame[n])
          $fwrite(out, "%02x", frame[n]);
        $fwrite(out, "\n");
      end
      size = frame.size();
    end
  end

  // ==================================================================== status counters
  // FRAMES_DROPPED adds both pulses of a port. The losses (bit 1) are
  // also counted alone, to check when they arrive.
  int dropped_count [2];
  int lost_count [2];
  int dumps_sent_count;
  int dump_staged_count;
  int saturation_count [BEAMS];

  initial begin
    dropped_count     = '{0, 0};
    lost_count        = '{0, 0};
    dumps_sent_count  = 0;
    dump_staged_count = 0;
    for (int k = 0; k < BEAMS; k++)
      saturation_count[k] = 0;
  end

  always @(posedge clk) begin
    dropped_count[0] = dropped_count[0] + int'(frame_dropped[0][0]) + int'(frame_dropped[0][1]);
    dropped_count[1] = dropped_count[1] + int'(frame_dropped[1][0]) + int'(frame_dropped[1][1]);
    lost_count[0]    = lost_count[0] + int'(frame_dropped[0][1]);
    lost_count[1]    = lost_count[1] + int'(frame_dropped[1][1]);
    if (dump_sent)
      dumps_sent_count++;
    if (dut.dump_packetizer.stage_done && dut.dump_packetizer.rst_n)
      dump_staged_count++;
    for (int k = 0; k < BEAMS; k++)
      if (saturation_pulse[k])
        saturation_count[k]++;
  end

  // ==================================================================== dump stream
  // The sender acts on dump_ready after DUMP_READY_LATENCY registers of its
  // own, as the engine array does, so a word is taken when it is valid while
  // that delayed copy is high.
  logic [7:0] ready_line = '0;
  logic       ready_seen;

  always @(posedge clk)
    ready_line <= {ready_line[6:0], dump_ready};

  assign ready_seen = DUMP_READY_LATENCY == 0 ? dump_ready : ready_line[DUMP_READY_LATENCY - 1];

  // Info fields carry noise except beside the first word, and valid drops for
  // a few cycles now and then. With +single_offers a word that is not taken
  // is withdrawn for a cycle before it is offered again.
  logic single_offers;

  initial single_offers = $test$plusargs("single_offers");

  task automatic play_dump(input int number);
    int n;
    integer seed;
    logic [INFO_BITS-1:0] info;
    seed = 17 + number;
    info = info_memory[number];
    n = 0;
    @(negedge clk);
    while (n < DUMP_WORDS) begin
      if (!dump_valid && ($random(seed) & 3) == 0) begin
        @(negedge clk);
        continue;
      end
      dump_valid = 1'b1;
      dump_index = 10'(n);
      {dump_re, dump_im} = dump_memory[number * DUMP_WORDS + n];
      dump_first = n == 0;
      if (n == 0) begin
        {dump_info_partial, dump_info_count, dump_info_frames, dump_info_length, dump_info_pair_valid} = info[INFO_BITS-4:0];
      end else begin
        dump_info_count      = {$random(seed), $random(seed)};
        dump_info_frames     = $random(seed);
        dump_info_pair_valid = '1;
        dump_info_partial    = 1'($random(seed));
      end
      #1;
      if (ready_seen) begin
        n++;
        @(negedge clk);
        dump_valid = 1'b0;
      end else begin
        @(negedge clk);
        if (single_offers) begin
          dump_valid = 1'b0;
          @(negedge clk);
        end
      end
    end
    dump_valid = 1'b0;
    $fwrite(out, "EVENT dump %0d done %0.1f\n", number, $realtime);
  endtask

  // ==================================================================== transient readout
  // Stands in for the transient unit. Each port takes its frames in plan
  // order, each no earlier than its beam sample and only once free, seen two
  // registers late, has been seen. Outputs change at the falling edge, as
  // from a register at the source. The header bus is shared by both ports,
  // so a start waits a cycle while the other port starts, and it carries
  // its complement outside a start. Ready is seen one register late, as
  // through the arrival register of the core, and a word passes in a cycle
  // in which it is offered while that ready is high. Otherwise it is held.
  int                     transient_total;
  int                     plan_port     [0:MAX_TRANSIENT-1];
  int                     plan_earliest [0:MAX_TRANSIENT-1];
  int                     plan_spacing  [0:MAX_TRANSIENT-1];
  int                     plan_first    [0:MAX_TRANSIENT-1];
  logic [63:0]            plan_count    [0:MAX_TRANSIENT-1];
  logic [3:0]             plan_mask     [0:MAX_TRANSIENT-1];
  logic                   plan_bank     [0:MAX_TRANSIENT-1];
  logic [31:0]            plan_words    [0:MAX_TRANSIENT*FRAME_STRIDE-1];
  int                     frame_words   [2];
  int                     sample_index = -1;
  int                     drops_pending [2];
  int                     link_watch    [2];
  logic [1:0]             free_line [2];
  logic [1:0]             accept_line [2];
  logic                   transient_finished = 1'b0;

  initial begin
    int fd;
    transient_total = 0;
    fd = $fopen({stim, "/transient.txt"}, "r");
    if (fd == 0)
      $fatal(1, "tb_net: cannot open transient.txt");
    if ($fscanf(fd, "%d\n", transient_total) != 1 || transient_total > MAX_TRANSIENT)
      $fatal(1, "tb_net: transient.txt count unparsed");
    for (int f = 0; f < transient_total; f++) begin
      int          port;
      int          earliest;
      int          spacing;
      int          first;
      logic [63:0] count;
      int          mask;
      int          bank;
      if ($fscanf(fd, "%d %d %d %d %h %d %d\n", port, earliest, spacing, first, count, mask,
                  bank) != 7)
        $fatal(1, "tb_net: transient.txt line %0d unparsed", f);
      plan_port[f]     = port;
      plan_earliest[f] = earliest;
      plan_spacing[f]  = spacing;
      plan_first[f]    = first;
      plan_count[f]    = count;
      plan_mask[f]     = 4'(mask);
      plan_bank[f]     = 1'(bank);
    end
    $fclose(fd);
    if (transient_total > 0)
      $readmemh({stim, "/transient.hex"}, plan_words, 0, transient_total * FRAME_STRIDE - 1);
    frame_words   = '{256 * (PORT_A_BEAMS + BEAMS - 8), 256 * (8 - PORT_A_BEAMS)};
    drops_pending = '{0, 0};
    link_watch    = '{-1, -1};
  end

  // The buffered bit leaves one register after the buffers' free flags,
  // from the first cycle in which both buffers have shown free.
  int   buffered_mismatch = 0;
  int   buffered_high     = 0;
  logic free_seen         = 1'b0;

  always @(posedge clk) begin
    if (free_seen && transient_buffered !== !(free_line[0][0] && free_line[1][0]))
      buffered_mismatch++;
    if (free_seen && transient_buffered)
      buffered_high++;
    if (por_n && transient_free == 2'b11)
      free_seen <= 1'b1;
  end

  always @(posedge clk) begin
    free_line[0]  <= {free_line[0][0], transient_free[0]};
    free_line[1]  <= {free_line[1][0], transient_free[1]};
    accept_line[0] <= {accept_line[0][0], transient_ready[0]};
    accept_line[1] <= {accept_line[1][0], transient_ready[1]};
  end

  initial begin
    int   next  [2];
    int   frame [2];
    int   word  [2];
    int   pause [2];
    logic busy  [2];
    logic offered [2];
    logic dropped_before [2];

    next  = '{0, 0};
    frame = '{-1, -1};
    word  = '{0, 0};
    pause = '{0, 0};
    busy  = '{1'b0, 1'b0};
    offered = '{1'b0, 1'b0};
    dropped_before = '{1'b0, 1'b0};
    wait (por_n);
    forever begin
      logic header_taken;
      @(negedge clk);
      header_taken      = 1'b0;
      transient_start   = '0;
      transient_valid   = '0;
      transient_last    = '0;
      transient_dropped = '0;
      transient_data    = '1;
      for (int p = 0; p < 2; p++) begin
        while (next[p] < transient_total && plan_port[next[p]] != p)
          next[p]++;
        // word offered in the cycle before
        if (offered[p] && accept_line[p][1]) begin
          offered[p] = 1'b0;
          word[p]++;
          if (word[p] == frame_words[p]) begin
            busy[p] = 1'b0;
            $fwrite(out, "TRANSIENT filled %0d %0d %0.1f\n", p, frame[p], $realtime);
          end
        end else if (offered[p]) begin
          $fwrite(out, "TRANSIENT held %0d %0d %0d %0.1f\n", p, frame[p], word[p], $realtime);
        end

        if (!busy[p]) begin
          if (next[p] < transient_total && sample_index >= plan_earliest[next[p]] &&
              free_line[p][1] && !header_taken) begin
            frame[p]           = next[p];
            next[p]++;
            busy[p]            = 1'b1;
            word[p]            = 0;
            pause[p]           = plan_first[frame[p]];
            header_taken       = 1'b1;
            transient_start[p] = 1'b1;
            transient_count    = plan_count[frame[p]];
            transient_mask     = plan_mask[frame[p]];
            transient_bank     = plan_bank[frame[p]];
            $fwrite(out, "TRANSIENT start %0d %0d %0.1f\n", p, frame[p], $realtime);
          end
        end else if (!offered[p] && pause[p] > 0) begin
          pause[p]--;
        end else if (!offered[p]) begin
          offered[p] = 1'b1;
          pause[p]   = plan_spacing[frame[p]] - 1;
          if (word[p] == link_watch[p]) begin
            link_up[p]    = 1'b0;
            link_watch[p] = -1;
            $fwrite(out, "EVENT link_dropped_in_transient %0d %0d %0d %0.1f\n", p, frame[p], word[p], $realtime);
          end
        end

        if (offered[p]) begin
          transient_valid[p] = 1'b1;
          transient_data[p]  = plan_words[frame[p] * FRAME_STRIDE + word[p]];
          transient_last[p]  = word[p] == frame_words[p] - 1;
        end
        if (drops_pending[p] > 0 && !dropped_before[p]) begin
          transient_dropped[p] = 1'b1;
          drops_pending[p]--;
          $fwrite(out, "TRANSIENT dropped %0d -1 %0.1f\n", p, $realtime);
        end
        dropped_before[p] = transient_dropped[p];
      end
      if (!header_taken) begin
        transient_count = ~transient_count;
        transient_mask  = ~transient_mask;
        transient_bank  = ~transient_bank;
      end
      transient_finished = next[0] >= transient_total && next[1] >= transient_total &&
                           !busy[0] && !busy[1] && drops_pending[0] == 0 && drops_pending[1] == 0;
    end
  end

  // ==================================================================== transient take rule
  // At every frame boundary where a transient frame is the only one waiting
  // and the port can take frames, the queued words (the FIFO's words less
  // its free count) are logged against the writer's choice. The largest
  // queue at a take and the smallest at a refusal bound the threshold.
  int take_queued_max    [2];
  int refuse_queued_min  [2];
  int transient_takes    [2];
  int transient_refusals [2];

  initial begin
    take_queued_max    = '{-1, -1};
    refuse_queued_min  = '{1 << 30, 1 << 30};
    transient_takes    = '{0, 0};
    transient_refusals = '{0, 0};
  end

  for (genvar p = 0; p < 2; p++) begin : g_take
    logic considered = 1'b0;
    int   queued     = 0;

    always @(posedge clk) begin
      if (considered && dut.g_port[p].framer.state == 3'd1) begin
        transient_takes[p]++;
        if (queued > take_queued_max[p])
          take_queued_max[p] = queued;
      end else if (considered) begin
        transient_refusals[p]++;
        if (queued < refuse_queued_min[p])
          refuse_queued_min[p] = queued;
      end
      considered <= dut.framer_rst_n[p] && dut.g_port[p].framer.state == 3'd0 &&
                    dut.g_port[p].framer.port_ok && dut.g_port[p].transient_request &&
                    !dut.g_port[p].beam_request && !dut.g_port[p].framer_dump_request;
      queued     <= FIFO_DEPTH / 2 - int'(dut.g_port[p].fifo_free);
    end
  end

  // ==================================================================== records
  // With +records every record is written out for comparison with the
  // requantized beams.
  logic records_wanted;

  initial records_wanted = $test$plusargs("records");

  always @(posedge clk) begin
    if (records_wanted && por_n && record_valid)
      $fwrite(out, "RECORD %016x %0d %0d %036x\n", record_count, record_mask, record_bank, record_data);
  end

  // ==================================================================== scenario events
  task automatic wait_mid_frame(input int p, input int bytes);
    wait (in_frame[p] && frame_bytes[p] > bytes);
  endtask

  task automatic release_on_request(input int p);
    @(negedge clk);
    while (!(p == 0 ? dut.g_port[0].beam_request : dut.g_port[1].beam_request))
      @(negedge clk);
    if (p == 0)
      tx_rst_n = 1'b1;
    else
      rx_rst_n[p] = 1'b1;
    $fwrite(out, "EVENT reset_released_with_request %0d %0.1f\n", p, $realtime);
    if (p == 0)
      report_release("tx");
  endtask

  task automatic drop_link_mid_frame(input int p, input int bytes);
    wait_mid_frame(p, bytes);
    link_up[p] = 1'b0;
    $fwrite(out, "EVENT link_dropped %0d %0d %0.1f\n", p, frame_bytes[p], $realtime);
  endtask

  task automatic tx_reset_mid_frame(input int p, input int bytes);
    wait_mid_frame(p, bytes);
    @(negedge clk);
    tx_rst_n = 1'b0;
    $fwrite(out, "EVENT tx_reset_asserted %0d %0d %0.1f\n", p, frame_bytes[p], $realtime);
  endtask

  // The counts as a register read would see them in the first cycle after a
  // reset ends.
  task automatic report_release(input string kind);
    @(posedge clk);
    #1;
    $fwrite(out, "EVENT released %s %0d %0d %0d %0d %0.1f\n", kind, dropped_count[0], dropped_count[1],
            lost_count[0], lost_count[1], $realtime);
  endtask

  task automatic handle_event(input string action, input int a, input int b);
    $fwrite(out, "EVENT %s %0d %0d %0.1f\n", action, a, b, $realtime);
    if (action == "link")
      link_up[a] = 1'(b);
    else if (action == "enable")
      net_enable[a] = 1'(b);
    else if (action == "dumps")
      dumps_enabled = 1'(b);
    else if (action == "rxreset")
      rx_rst_n[a] = !1'(b);
    else if (action == "txreset") begin
      tx_rst_n = !1'(a);
      if (a == 0)
        fork report_release("tx"); join_none
    end
    else if (action == "dump")
      fork play_dump(a); join_none
    else if (action == "transient_drop")
      drops_pending[a] = drops_pending[a] + b;
    else if (action == "link_in_transient")
      link_watch[a] = b;
    else if (action == "link_busy")
      fork drop_link_mid_frame(a, b); join_none
    else if (action == "txreset_busy")
      fork tx_reset_mid_frame(a, b); join_none
    else if (action == "release_on_request")
      fork release_on_request(a); join_none
    else if (action == "arrayreset") begin
      $fwrite(out, "EVENT array_reset_writing %0d %0d %0.1f\n",
              dut.g_port[0].fifo_write, dut.g_port[1].fifo_write, $realtime);
      rst_n = 1'b0;
      repeat (a) @(negedge clk);
      rst_n = 1'b1;
      fork report_release("array"); join_none
    end else
      $fatal(1, "tb_net: unknown event %s", action);
  endtask

  // ==================================================================== beam driver
  // A strobe every 16 cycles, never held back by the unit. After an array
  // reset the next strobe comes in the first cycle after the release.
  initial begin
    int    events;
    int    event_sample;
    string action;
    int    a;
    int    b;
    int    status;

    events = $fopen({stim, "/events.txt"}, "r");
    if (events == 0)
      $fatal(1, "tb_net: cannot open events.txt");
    status = $fscanf(events, "%d %s %d %d\n", event_sample, action, a, b);
    if (status != 4)
      event_sample = -1;

    repeat (4) @(negedge clk);
    por_n    = 1'b1;
    rst_n    = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = 2'b11;
    repeat (400) @(negedge clk);

    for (int i = 0; i < sample_total; i++) begin
      logic [SAMPLE_BITS-1:0] word;
      while (event_sample == i) begin
        handle_event(action, a, b);
        status = $fscanf(events, "%d %s %d %d\n", event_sample, action, a, b);
        if (status != 4)
          event_sample = -1;
      end

      word = sample_memory[i];
      beam_count = word[SAMPLE_BITS-1 -: 64];
      beam_first = word[SAMPLE_BITS-67];
      beam_bank  = word[SAMPLE_BITS-68];
      beam_mask  = word[SAMPLE_BITS-69 -: 4];
      for (int k = 0; k < BEAMS; k++) begin
        beam_re[k] = word[2 * BEAMS * 40 - 3 - 40 * k -: BEAM_WIDTH];
        beam_im[k] = word[BEAMS * 40 - 3 - 40 * k -: BEAM_WIDTH];
      end
      beam_strobe  = 1'b1;
      sample_index = i;
      @(negedge clk);
      beam_strobe = 1'b0;
      beam_re     = '1;
      beam_im     = '1;
      repeat (15) @(negedge clk);
    end

    sample_index = sample_total;
    wait (transient_finished);
    repeat (DRAIN_CYCLES) @(negedge clk);
    wait (!in_frame[0] && !in_frame[1]);
    repeat (100) @(negedge clk);
    rx_stop = 1'b1;
    wait (!rx_busy[0] && !rx_busy[1]);
    repeat (200) @(negedge clk);

    for (int p = 0; p < 2; p++) begin
      $fwrite(out, "COUNT dropped %0d %0d\n", p, dropped_count[p]);
      $fwrite(out, "COUNT lost %0d %0d\n", p, lost_count[p]);
      $fwrite(out, "COUNT frames_sent %0d %0d\n", p, frames_sent[p]);
      $fwrite(out, "COUNT rx_frames %0d %0d\n", p, rx_frames[p]);
      $fwrite(out, "COUNT rx_sent %0d %0d\n", p, rx_sent[p]);
      $fwrite(out, "COUNT rx_counted %0d %0d\n", p, rx_counted[p]);
      $fwrite(out, "COUNT link_status %0d %0d\n", p, link_status[p]);
      $fwrite(out, "COUNT transient_free %0d %0d\n", p, transient_free[p]);
      $fwrite(out, "COUNT transient_able %0d %0d\n", p, transient_able[p]);
      $fwrite(out, "COUNT take_queued_max %0d %0d\n", p, take_queued_max[p]);
      $fwrite(out, "COUNT refuse_queued_min %0d %0d\n", p, refuse_queued_min[p]);
      $fwrite(out, "COUNT transient_takes %0d %0d\n", p, transient_takes[p]);
      $fwrite(out, "COUNT transient_refusals %0d %0d\n", p, transient_refusals[p]);
    end
    for (int k = 0; k < BEAMS; k++)
      $fwrite(out, "COUNT saturations %0d %0d\n", k, saturation_count[k]);
    $fwrite(out, "COUNT dumps_sent 0 %0d\n", dumps_sent_count);
    $fwrite(out, "COUNT dump_staged 0 %0d\n", dump_staged_count);
    $fwrite(out, "COUNT timing_errors 0 %0d\n", timing_errors[0] + timing_errors[1]);
    $fwrite(out, "COUNT buffered_mismatch 0 %0d\n", buffered_mismatch);
    $fwrite(out, "COUNT buffered_high 0 %0d\n", buffered_high);
    $fwrite(out, "END %0.1f\n", $realtime);
    $fclose(out);
    $finish;
  end

endmodule
