// ----------------------------------------------------------------------------
// bfc_net.sv  beam, dump and transient output over two RGMII ports
// ----------------------------------------------------------------------------
module bfc_net
  import bfc_pkg::*;
#(
  parameter int FIFO_DEPTH         = 12288,
  parameter int DUMP_READY_LATENCY = 0
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  por_n,
  input  logic                                  tx_rst_n,
  input  logic [1:0]                            rx_rst_n,
  input  logic [1:0]                            rx_clock_present,
  input  logic                                  clk_tx,
  input  logic                                  clk_tx90,

  // beams
  input  logic                                  beam_strobe,
  input  logic                                  beam_first,
  input  logic [COUNT_WIDTH-1:0]                beam_count,
  input  logic [BEAMS-1:0][BEAM_WIDTH-1:0]      beam_re,
  input  logic [BEAMS-1:0][BEAM_WIDTH-1:0]      beam_im,
  input  logic [CONVERTERS-1:0]                 beam_mask,
  input  logic                                  beam_bank,

  // covariance dump stream
  input  logic                                  dump_valid,
  output logic                                  dump_ready,
  input  logic [9:0]                            dump_index,
  input  logic [DUMP_WIDTH-1:0]                 dump_re,
  input  logic [DUMP_WIDTH-1:0]                 dump_im,
  input  logic                                  dump_first,
  input  logic [COUNT_WIDTH-1:0]                dump_info_count,
  input  logic [31:0]                           dump_info_frames,
  input  logic [31:0]                           dump_info_length,
  input  logic [CONVERTER_PAIRS-1:0][31:0]      dump_info_pair_valid,
  input  logic                                  dump_info_partial,

  // configuration
  input  logic [BEAMS-1:0][4:0]                 requant_shift,
  input  logic [15:0]                           station_id,
  input  logic                                  dumps_enabled,
  input  logic [1:0]                            net_enable,
  input  logic [1:0][47:0]                      src_mac,
  input  logic [1:0][47:0]                      dst_mac,
  input  logic [1:0][31:0]                      src_ip,
  input  logic [1:0][31:0]                      dst_ip,
  input  logic [1:0][31:0]                      beam_ports,
  input  logic [31:0]                           dump_ports,
  input  logic [1:0][15:0]                      transient_source_port,
  input  logic [1:0][15:0]                      transient_destination_port,

  // records to the transient unit
  output logic                                  record_valid,
  output wire  [RECORD_BITS-1:0]                record_data,
  output logic [61:0]                           record_count,
  output logic [CONVERTERS-1:0]                 record_mask,
  output logic                                  record_bank,

  // transient frames, A = 0 and B = 1
  output wire  [1:0]                            transient_able,
  output wire  [1:0]                            transient_free,
  input  logic [1:0]                            transient_start,
  input  logic [COUNT_WIDTH-1:0]                transient_count,
  input  logic [CONVERTERS-1:0]                 transient_mask,
  input  logic                                  transient_bank,
  input  logic [1:0]                            transient_valid,
  input  logic [1:0][31:0]                      transient_data,
  input  logic [1:0]                            transient_last,
  output wire  [1:0]                            transient_ready,
  input  logic [1:0]                            transient_dropped,
  output logic                                  transient_buffered,

  // status
  output wire  [BEAMS-1:0]                      saturation_pulse,
  output wire  [1:0][1:0]                       frame_dropped,
  output logic                                  dump_sent,
  output wire  [1:0][31:0]                      frames_sent,
  output wire  [1:0][31:0]                      rx_frames,
  output wire  [1:0][3:0]                       link_status,

  // port A
  output logic                                  eth_a_txc,
  output logic                                  eth_a_tx_ctl,
  output logic [3:0]                            eth_a_txd,
  input  logic                                  eth_a_rxc,
  input  logic                                  eth_a_rx_ctl,
  input  logic [3:0]                            eth_a_rxd,

  // port B
  output logic                                  eth_b_txc,
  output logic                                  eth_b_tx_ctl,
  output logic [3:0]                            eth_b_txd,
  input  logic                                  eth_b_rxc,
  input  logic                                  eth_b_rx_ctl,
  input  logic [3:0]                            eth_b_rxd
);

  localparam int FREE_WIDTH = $clog2(FIFO_DEPTH / 2) + 1;

  // ------------------------------------------------------------------ beams of each port
  // Beam frames carry beams 0-3 on port A and 4-8 on port B. Transient frames
  // carry beams 0-3 and 8 on port A and 4-7 on port B, the record halfwords
  // as the readout splits them, so each port sends one four-beam and one
  // five-beam stream.
  localparam int SLOT_BEAMS = PORT_A_BEAMS > PORT_B_BEAMS ? PORT_A_BEAMS : PORT_B_BEAMS;

  // ------------------------------------------------------------------ resets on arrival
  // Every reset arrives in registers of its own for each block that uses
  // it, kept apart in synthesis so that no one net spans both ports. The
  // copies start asserted, as configuration leaves them, so that no block
  // acts on its start values in the cycles before the resets arrive.
  // verilator lint_off PROCASSINIT
  logic       dump_rst_n          = 1'b0;
  logic [1:0] requant_rst_n       = '0;
  logic [1:0] packet_rst_n        = '0;
  logic [1:0] framer_rst_n        = '0;
  logic [1:0] fifo_rst_n          = '0;
  logic [1:0] loss_tx_rst_n       = '0;
  logic [1:0] loss_por_n          = '0;
  logic [1:0] transient_por_n     = '0;
  logic [1:0] fifo_reset_source_n = '0;
  logic [1:0] mac_reset_source_n  = '0;
  logic [1:0] por_source_n        = '0;
  // verilator lint_on PROCASSINIT

  (* keep *)
  always_ff @(posedge clk)
    dump_rst_n <= rst_n;

  for (genvar n = 0; n < 2; n++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      requant_rst_n[n]       <= rst_n;
      packet_rst_n[n]        <= rst_n;
      framer_rst_n[n]        <= rst_n;
      fifo_rst_n[n]          <= tx_rst_n;
      loss_tx_rst_n[n]       <= tx_rst_n;
      loss_por_n[n]          <= por_n;
      transient_por_n[n]     <= por_n;
      fifo_reset_source_n[n] <= tx_rst_n;
      mac_reset_source_n[n]  <= tx_rst_n;
      por_source_n[n]        <= por_n;
    end
  end

  // ------------------------------------------------------------------ pin groups
  logic [1:0]       rgmii_rxc;
  logic [1:0]       rgmii_rx_ctl;
  logic [1:0][3:0]  rgmii_rxd;
  // Each port drives its own slice, so these are nets rather than variables.
  wire  [1:0]       rgmii_txc;
  wire  [1:0]       rgmii_tx_ctl;
  wire  [1:0][3:0]  rgmii_txd;

  assign rgmii_rxc    = {eth_b_rxc, eth_a_rxc};
  assign rgmii_rx_ctl = {eth_b_rx_ctl, eth_a_rx_ctl};
  assign rgmii_rxd    = {eth_b_rxd, eth_a_rxd};
  assign eth_a_txc    = rgmii_txc[0];
  assign eth_a_tx_ctl = rgmii_tx_ctl[0];
  assign eth_a_txd    = rgmii_txd[0];
  assign eth_b_txc    = rgmii_txc[1];
  assign eth_b_tx_ctl = rgmii_tx_ctl[1];
  assign eth_b_txd    = rgmii_txd[1];

  // ------------------------------------------------------------------ dump source, port A only
  logic        dump_request;
  logic        dump_release;
  logic        dump_frame_sent;
  logic        dump_pace;
  logic [12:0] dump_offset;
  logic [15:0] dump_payload;
  logic        dump_frame_lost;
  logic        dumps_enabled_held;
  logic [15:0] dump_station_id;

  (* keep *)
  always_ff @(posedge clk) begin
    dumps_enabled_held <= dumps_enabled;
    dump_station_id    <= station_id;
  end

  bfc_dump_packetizer #(.READY_LATENCY(DUMP_READY_LATENCY)) dump_packetizer (
    .clk                  (clk),
    .rst_n                (dump_rst_n),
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
    .dumps_enabled        (dumps_enabled_held),
    .station_id           (dump_station_id),
    .dump_pace            (dump_pace),
    .frame_request        (dump_request),
    .frame_release        (dump_release),
    .frame_sent           (dump_frame_sent),
    .payload_offset       (dump_offset),
    .payload_data         (dump_payload),
    .dump_sent            (dump_sent),
    .frame_lost           (dump_frame_lost)
  );

  // ------------------------------------------------------------------ two ports
  wire [1:0] transient_busy;

  for (genvar p = 0; p < 2; p++) begin : g_port
    localparam int FIRST           = p == 0 ? 0 : PORT_A_BEAMS;
    localparam int COUNT           = p == 0 ? PORT_A_BEAMS : PORT_B_BEAMS;
    localparam int TRANSIENT_COUNT = p == 0 ? PORT_A_BEAMS + BEAMS - 8 : 8 - PORT_A_BEAMS;

    logic                                beam_strobe_held;
    logic                                beam_first_held;
    logic [COUNT_WIDTH-1:0]              beam_count_held;
    logic [COUNT-1:0][BEAM_WIDTH-1:0]    beam_re_held;
    logic [COUNT-1:0][BEAM_WIDTH-1:0]    beam_im_held;
    logic [CONVERTERS-1:0]               beam_mask_held;
    logic                                beam_bank_held;
    logic [COUNT-1:0][4:0]               shift_held;
    logic [15:0]                         station_id_held;
    logic                                enable_held;
    logic [47:0]                         src_mac_held;
    logic [47:0]                         dst_mac_held;
    logic [31:0]                         src_ip_held;
    logic [31:0]                         dst_ip_held;
    logic [31:0]                         beam_ports_held;
    logic [31:0]                         dump_ports_held;
    logic                                quant_strobe;
    logic                                quant_first;
    logic [COUNT_WIDTH-1:0]              quant_count;
    logic [COUNT-1:0][2*QUANT_WIDTH-1:0] quant_data;
    logic [CONVERTERS-1:0]               quant_mask;
    logic                                quant_bank;
    logic                                beam_request;
    logic                                beam_release;
    logic [12:0]                         beam_offset;
    logic [12:0]                         framer_dump_offset;
    logic [15:0]                         beam_payload;
    logic [1:0]                          beams_lost;
    logic                                link_ready;
    logic                                fifo_write;
    logic                                fifo_first;
    logic                                fifo_last;
    logic [15:0]                         fifo_data;
    logic                                fifo_alive;
    logic [FREE_WIDTH-1:0]               fifo_free;
    logic                                fifo_commit;
    logic                                fifo_read_rst_n;
    logic                                mac_rst_n;
    logic                                tx_clk_por_n;
    logic                                link_up_tx;
    logic                                read_valid;
    logic [7:0]                          read_data;
    logic                                read_last;
    logic                                read_pop;
    logic [7:0]                          tx_data;
    logic                                tx_en;
    logic                                tx_er;
    logic                                mac_frame_sent;
    logic                                mac_frame_lost;
    logic [7:0]                          link_lost_count;
    logic [31:0]                         sent_total;
    logic [1:0]                          dropped_pulses;
    logic [3:0]                          status;
    logic [31:0]                         received;
    logic                                framer_dump_request;
    logic                                framer_dump_release;
    logic                                framer_frame_sent;
    logic                                framer_dump_pace;
    logic                                framer_dropped;
    logic                                dump_lost;
    logic                                transient_start_held;
    logic [COUNT_WIDTH-1:0]              transient_count_held;
    logic [CONVERTERS-1:0]               transient_mask_held;
    logic                                transient_bank_held;
    logic                                transient_valid_held;
    logic [31:0]                         transient_data_held;
    logic                                transient_last_held;
    logic                                transient_dropped_held;
    logic [31:0]                         transient_ports_held;
    logic                                transient_request;
    logic                                transient_release;
    logic [12:0]                         transient_offset;
    logic [15:0]                         transient_payload;
    logic                                buffer_free;
    logic                                buffer_filling;
    logic                                buffer_busy;
    logic                                able;
    logic [COUNT-1:0][2*QUANT_WIDTH-1:0] record_part;

    // beam sums and settings on arrival
    // Each port takes its own copy of the beam word and of its settings.
    (* keep *)
    always_ff @(posedge clk) begin
      beam_strobe_held <= beam_strobe;
      beam_first_held  <= beam_first;
      beam_count_held  <= beam_count;
      beam_re_held     <= beam_re[FIRST +: COUNT];
      beam_im_held     <= beam_im[FIRST +: COUNT];
      beam_mask_held   <= beam_mask;
      beam_bank_held   <= beam_bank;
      shift_held       <= requant_shift[FIRST +: COUNT];
      station_id_held  <= station_id;
      enable_held      <= net_enable[p];
      src_mac_held     <= src_mac[p];
      dst_mac_held     <= dst_mac[p];
      src_ip_held      <= src_ip[p];
      dst_ip_held      <= dst_ip[p];
      beam_ports_held  <= beam_ports[p];
      dump_ports_held  <= dump_ports;
    end

    // transient readout on arrival
    (* keep *)
    always_ff @(posedge clk) begin
      transient_start_held   <= transient_start[p];
      transient_count_held   <= transient_count;
      transient_mask_held    <= transient_mask;
      transient_bank_held    <= transient_bank;
      transient_valid_held   <= transient_valid[p];
      transient_data_held    <= transient_data[p];
      transient_last_held    <= transient_last[p];
      transient_dropped_held <= transient_dropped[p];
      transient_ports_held   <= {transient_source_port[p], transient_destination_port[p]};
    end

    // requantizer
    bfc_requant #(.BEAM_COUNT(COUNT), .SLOT_BEAMS(SLOT_BEAMS)) requant (
      .clk              (clk),
      .rst_n            (requant_rst_n[p]),
      .beam_strobe      (beam_strobe_held),
      .beam_first       (beam_first_held),
      .beam_count       (beam_count_held),
      .beam_re          (beam_re_held),
      .beam_im          (beam_im_held),
      .beam_mask        (beam_mask_held),
      .beam_bank        (beam_bank_held),
      .shift            (shift_held),
      .quant_strobe     (quant_strobe),
      .quant_first      (quant_first),
      .quant_count      (quant_count),
      .quant_data       (quant_data),
      .quant_mask       (quant_mask),
      .quant_bank       (quant_bank),
      .saturation_pulse (saturation_pulse[FIRST +: COUNT])
    );

    // records, port A carries the labels
    // Both requantizers run the same number of phases, so the two halves of
    // a record leave in the same cycle.
    always_ff @(posedge clk)
      record_part <= quant_data;

    assign record_data[16*FIRST +: 16*COUNT] = record_part;

    if (p == 0) begin : g_record
      always_ff @(posedge clk) begin
        if (!requant_rst_n[0])
          record_valid <= 1'b0;
        else
          record_valid <= quant_strobe;
      end

      always_ff @(posedge clk) begin
        record_count <= quant_count[COUNT_WIDTH-1:2];
        record_mask  <= quant_mask;
        record_bank  <= quant_bank;
      end
    end

    // beam packets
    bfc_beam_packetizer #(.FIRST_BEAM(8'(FIRST)), .BEAM_COUNT(COUNT)) beam_packetizer (
      .clk            (clk),
      .rst_n          (packet_rst_n[p]),
      .quant_strobe   (quant_strobe),
      .quant_first    (quant_first),
      .quant_count    (quant_count),
      .quant_data     (quant_data),
      .quant_mask     (quant_mask),
      .quant_bank     (quant_bank),
      .station_id     (station_id_held),
      .frame_request  (beam_request),
      .frame_release  (beam_release),
      .payload_offset (beam_offset),
      .payload_data   (beam_payload),
      .frames_lost    (beams_lost)
    );

    // transient frames
    bfc_transient_buffer #(.FIRST_BEAM(8'(FIRST)), .BEAM_COUNT(TRANSIENT_COUNT)) transient_buffer (
      .clk            (clk),
      .rst_n          (transient_por_n[p]),
      .frame_start    (transient_start_held),
      .frame_count    (transient_count_held),
      .frame_mask     (transient_mask_held),
      .frame_bank     (transient_bank_held),
      .word_valid     (transient_valid_held),
      .word_data      (transient_data_held),
      .word_last      (transient_last_held),
      .station_id     (station_id_held),
      .buffer_free    (buffer_free),
      .buffer_filling (buffer_filling),
      .buffer_busy    (buffer_busy),
      .frame_request  (transient_request),
      .frame_release  (transient_release),
      .payload_offset (transient_offset),
      .payload_data   (transient_payload)
    );

    always_ff @(posedge clk)
      able <= enable_held && link_ready && fifo_alive;

    assign transient_able[p]  = able;
    assign transient_free[p]  = buffer_free;
    assign transient_ready[p] = buffer_filling;
    assign transient_busy[p]  = buffer_busy;

    // framing
    bfc_udp_framer #(
      .FIFO_WORDS      (FIFO_DEPTH / 2),
      .FREE_WIDTH      (FREE_WIDTH),
      .BEAM_COUNT      (COUNT),
      .TRANSIENT_COUNT (TRANSIENT_COUNT)
    ) framer (
      .clk               (clk),
      .rst_n             (framer_rst_n[p]),
      .port_enable       (enable_held),
      .link_ready        (link_ready),
      .src_mac           (src_mac_held),
      .dst_mac           (dst_mac_held),
      .src_ip            (src_ip_held),
      .dst_ip            (dst_ip_held),
      .beam_ports        (beam_ports_held),
      .dump_ports        (dump_ports_held),
      .transient_ports   (transient_ports_held),
      .beam_request      (beam_request),
      .beam_release      (beam_release),
      .dump_request      (framer_dump_request),
      .dump_release      (framer_dump_release),
      .transient_request (transient_request),
      .transient_release (transient_release),
      .frame_sent        (framer_frame_sent),
      .dump_pace         (framer_dump_pace),
      .beam_offset       (beam_offset),
      .dump_offset       (framer_dump_offset),
      .transient_offset  (transient_offset),
      .beam_payload      (beam_payload),
      .dump_payload      (dump_payload),
      .transient_payload (transient_payload),
      .fifo_write        (fifo_write),
      .fifo_first        (fifo_first),
      .fifo_last         (fifo_last),
      .fifo_data         (fifo_data),
      .fifo_alive        (fifo_alive),
      .fifo_free         (fifo_free),
      .frame_dropped     (framer_dropped)
    );

    if (p == 0) begin : g_dump_port
      assign framer_dump_request = dump_request;
      assign dump_release        = framer_dump_release;
      assign dump_frame_sent     = framer_frame_sent;
      assign dump_pace           = framer_dump_pace;
      assign dump_offset         = framer_dump_offset;
      assign dump_lost           = dump_frame_lost;
    end else begin : g_beam_port
      assign framer_dump_request = 1'b0;
      assign dump_lost           = 1'b0;
    end

    // transmit clock resets
    // The FIFO read side and the MAC each have their own synchronizer.
    bfc_reset_sync fifo_reset_sync (
      .clk         (clk_tx),
      .async_rst_n (fifo_reset_source_n[p]),
      .rst_n       (fifo_read_rst_n)
    );

    bfc_reset_sync mac_reset_sync (
      .clk         (clk_tx),
      .async_rst_n (mac_reset_source_n[p]),
      .rst_n       (mac_rst_n)
    );

    bfc_reset_sync por_sync (
      .clk         (clk_tx),
      .async_rst_n (por_source_n[p]),
      .rst_n       (tx_clk_por_n)
    );

    // clock crossing
    bfc_tx_fifo #(.DEPTH(FIFO_DEPTH)) fifo (
      .clk          (clk),
      .rst_n        (fifo_rst_n[p]),
      .write        (fifo_write),
      .write_first  (fifo_first),
      .write_last   (fifo_last),
      .write_data   (fifo_data),
      .write_alive  (fifo_alive),
      .write_free   (fifo_free),
      .write_commit (fifo_commit),
      .clk_tx       (clk_tx),
      .tx_rst_n     (fifo_read_rst_n),
      .read_valid   (read_valid),
      .read_data    (read_data),
      .read_last    (read_last),
      .read_pop     (read_pop)
    );

    // transmit MAC and pins
    bfc_sync_bit link_sync (
      .clk   (clk_tx),
      .rst_n (tx_clk_por_n),
      .d     (link_ready),
      .q     (link_up_tx)
    );

    bfc_mac_tx mac (
      .clk_tx     (clk_tx),
      .rst_n      (mac_rst_n),
      .link_up    (link_up_tx),
      .read_valid (read_valid),
      .read_data  (read_data),
      .read_last  (read_last),
      .read_pop   (read_pop),
      .tx_data    (tx_data),
      .tx_en      (tx_en),
      .tx_er      (tx_er),
      .frame_sent (mac_frame_sent),
      .frame_lost (mac_frame_lost)
    );

    bfc_gray_counter_sync #(.WIDTH(32)) sent_counter (
      .source_clk        (clk_tx),
      .source_rst_n      (tx_clk_por_n),
      .source_increment  (mac_frame_sent),
      .destination_clk   (clk),
      .destination_rst_n (loss_por_n[p]),
      .destination_count (sent_total)
    );

    assign frames_sent[p] = sent_total;

    bfc_gray_counter_sync #(.WIDTH(8)) link_lost_counter (
      .source_clk        (clk_tx),
      .source_rst_n      (tx_clk_por_n),
      .source_increment  (mac_frame_lost),
      .destination_clk   (clk),
      .destination_rst_n (loss_por_n[p]),
      .destination_count (link_lost_count)
    );

    bfc_rgmii_tx rgmii_tx (
      .clk_tx       (clk_tx),
      .clk_tx90     (clk_tx90),
      .tx_data      (tx_data),
      .tx_en        (tx_en),
      .tx_er        (tx_er),
      .rgmii_txc    (rgmii_txc[p]),
      .rgmii_tx_ctl (rgmii_tx_ctl[p]),
      .rgmii_txd    (rgmii_txd[p])
    );

    // losses
    bfc_frame_losses losses (
      .clk             (clk),
      .por_n           (loss_por_n[p]),
      .tx_rst_n        (loss_tx_rst_n[p]),
      .framer_dropped  (framer_dropped),
      .beams_lost      (beams_lost),
      .dump_lost       (dump_lost),
      .transient_lost  (transient_dropped_held),
      .committed       (fifo_commit),
      .sent_count      (sent_total[7:0]),
      .link_lost_count (link_lost_count),
      .dropped         (dropped_pulses)
    );

    assign frame_dropped[p] = dropped_pulses;

    // receive status
    bfc_rgmii_rx_status rx_status (
      .clk           (clk),
      .por_n         (loss_por_n[p]),
      .rx_rst_n      (rx_rst_n[p]),
      .clock_present (rx_clock_present[p]),
      .rgmii_rxc     (rgmii_rxc[p]),
      .rgmii_rx_ctl  (rgmii_rx_ctl[p]),
      .rgmii_rxd     (rgmii_rxd[p]),
      .link_status   (status),
      .link_ready    (link_ready),
      .rx_frames     (received)
    );

    assign link_status[p] = status;
    assign rx_frames[p]   = received;
  end

  // ------------------------------------------------------------------ transient frames held
  // A port's buffer holds a frame from its start until its frame writer has
  // read the frame out or dropped it.
  always_ff @(posedge clk)
    transient_buffered <= |transient_busy;

endmodule
