// ----------------------------------------------------------------------------
// bfc_core.sv  array-domain integration of the station beamformer
// ----------------------------------------------------------------------------
module bfc_core
  import bfc_pkg::*;
#(
  parameter int          STARTUP_CYCLES    = 65_536,
  parameter int unsigned CYCLES_PER_SECOND = 100_000_000,
  parameter int unsigned COUNT_PER_SECOND  = 25_000_000,
  parameter int          CLOCK_GATE_CYCLES = 100_000,
  parameter int          SPI_SETTLE        = 2000
) (
  input  logic                    clk,
  input  logic                    clk_tx,
  input  logic                    clk_tx90,
  input  logic                    clk_sdram_capture,
  input  logic                    pll_lock,
  input  logic                    pps_sample,
  input  logic                    ref_sample,
  input  logic                    trigger_sample,

  input  logic                    spi_sck,
  input  logic                    spi_cs_n,
  input  logic                    spi_mosi,
  output logic                    spi_miso,

  input  logic [CONVERTERS-1:0]   adc_dco,
  input  logic [CONVERTERS-1:0]   adc_fco,
  input  logic [ELEMENTS-1:0]     adc_data,
  output logic                    adc_spi_sclk,
  output logic                    adc_spi_sdio_out,
  output logic                    adc_spi_sdio_oe,
  input  logic                    adc_spi_sdio_in,
  output logic [CONVERTERS-1:0]   adc_spi_cs_n,
  output logic                    phy_a_reset_n,
  output logic                    phy_b_reset_n,

  output logic                    eth_a_txc,
  output logic                    eth_a_tx_ctl,
  output logic [3:0]              eth_a_txd,
  output logic                    eth_a_mdc,
  output logic                    eth_a_mdio_out,
  output logic                    eth_a_mdio_oe,
  input  logic                    eth_a_mdio_in,
  input  logic                    eth_a_rxc,
  input  logic                    eth_a_rx_ctl,
  input  logic [3:0]              eth_a_rxd,

  output logic                    eth_b_txc,
  output logic                    eth_b_tx_ctl,
  output logic [3:0]              eth_b_txd,
  output logic                    eth_b_mdc,
  output logic                    eth_b_mdio_out,
  output logic                    eth_b_mdio_oe,
  input  logic                    eth_b_mdio_in,
  input  logic                    eth_b_rxc,
  input  logic                    eth_b_rx_ctl,
  input  logic [3:0]              eth_b_rxd,

  output logic                    sdram_clk,
  output logic                    sdram_cke,
  output logic                    sdram_cs_n,
  output logic                    sdram_ras_n,
  output logic                    sdram_cas_n,
  output logic                    sdram_we_n,
  output logic [12:0]             sdram_a,
  output logic [1:0]              sdram_ba,
  output logic [3:0]              sdram_dqm,
  inout  wire  [31:0]             sdram_dq
);

  // The capture pipeline puts every arrival 30 to 60 ns before the end of
  // slot cycle 3, which fixes the read phase and the pin latency.
  localparam int PIN_LATENCY_SLOTS = 3;

  // ---------------------------------------------------------------- resets and timing
  logic                                   por_n;
  logic [CONVERTERS:0]                    capture_por_n;
  logic                                   engine_por_n;
  logic                                   net_por_n;
  logic                                   array_rst_n;
  logic                                   ddc_array_rst_n;
  logic                                   engine_array_rst_n;
  logic                                   net_array_rst_n;
  logic                                   transient_por_n;
  logic                                   sdram_por_n;
  logic                                   transient_array_rst_n;
  logic [CONVERTERS-1:0]                  capture_rst_n;
  logic [CONVERTERS-1:0]                  capture_array_rst_n;
  logic                                   tx_rst_n;
  logic                                   tx_array_rst_n;
  logic                                   rx_a_rst_n;
  logic                                   rx_a_array_rst_n;
  logic                                   rx_b_rst_n;
  logic                                   rx_b_array_rst_n;

  logic                                   slot_strobe;
  logic [CONVERTERS:0]                    capture_slot_strobe;
  logic [CONVERTERS:0]                    capture_running;
  logic                                   start_strobe;
  logic                                   start_pending;
  logic [COUNT_WIDTH-1:0]                 slot_count;
  logic                                   running;
  logic                                   frame_phase_valid;
  logic [INT_LENGTH_WIDTH-1:0]            integration_phase;
  logic [INT_LENGTH_WIDTH-1:0]            int_length;

  // ---------------------------------------------------------------- capture
  logic [CONVERTERS-1:0]                  geared_clock;
  logic                                   sample_strobe;
  logic [COUNT_WIDTH-1:0]                 sample_count;
  logic [ELEMENTS-1:0][SAMPLE_WIDTH-1:0]  element_sample;
  logic [CONVERTERS-1:0]                  converter_valid;
  logic [CONVERTERS-1:0]                  converter_aligned;
  logic [CONVERTERS-1:0]                  converter_lost;
  logic [CONVERTERS-1:0]                  converter_clock_present;
  logic [CONVERTERS-1:0]                  converter_in_window;
  logic [CONVERTERS-1:0][1:0]             converter_arrival_phase;
  logic [CONVERTERS-1:0][3:0]             converter_bitslip;
  logic [CONVERTERS-1:0][6:0]             converter_frame_delay;
  logic [CONVERTERS-1:0]                  converter_loss;
  logic [CONVERTERS-1:0][COUNT_WIDTH-1:0] converter_drop_count;
  logic [CONVERTERS-1:0][COUNT_WIDTH-1:0] converter_rejoin_count;

  bfc_capture_array #(
    .CLOCK_GATE_CYCLES (CLOCK_GATE_CYCLES),
    .SPI_SETTLE_CYCLES (SPI_SETTLE)
  ) u_capture (
    .clk                     (clk),
    .rst_n                   (capture_por_n),
    .capture_rst_n           (capture_array_rst_n),
    .adc_dco                 (adc_dco),
    .adc_fco                 (adc_fco),
    .adc_data                (adc_data),
    .adc_spi_sclk            (adc_spi_sclk),
    .adc_spi_sdio_out        (adc_spi_sdio_out),
    .adc_spi_sdio_oe         (adc_spi_sdio_oe),
    .adc_spi_cs_n            (adc_spi_cs_n),
    .geared_clock            (geared_clock),
    .slot_strobe             (capture_slot_strobe),
    .slot_running            (capture_running),
    .slot_count              (slot_count),
    .sample_strobe           (sample_strobe),
    .sample_count            (sample_count),
    .element_sample          (element_sample),
    .converter_valid         (converter_valid),
    .converter_aligned       (converter_aligned),
    .converter_lost          (converter_lost),
    .converter_clock_present (converter_clock_present),
    .converter_in_window     (converter_in_window),
    .converter_arrival_phase (converter_arrival_phase),
    .converter_bitslip       (converter_bitslip),
    .converter_frame_delay   (converter_frame_delay),
    .converter_loss          (converter_loss),
    .converter_drop_count    (converter_drop_count),
    .converter_rejoin_count  (converter_rejoin_count)
  );

  // ---------------------------------------------------------------- downconverters
  logic                                   ddc_strobe;
  logic [COUNT_WIDTH-1:0]                 ddc_count;
  logic [ELEMENTS-1:0][DDC_WIDTH-1:0]     ddc_re;
  logic [ELEMENTS-1:0][DDC_WIDTH-1:0]     ddc_im;
  logic [CONVERTERS-1:0]                  ddc_valid;

  bfc_ddc_array u_ddc (
    .clk             (clk),
    .rst_n           (ddc_array_rst_n),
    .sample_strobe   (sample_strobe),
    .sample_count    (sample_count),
    .element_sample  (element_sample),
    .converter_valid (converter_valid),
    .ddc_strobe      (ddc_strobe),
    .ddc_count       (ddc_count),
    .ddc_re          (ddc_re),
    .ddc_im          (ddc_im),
    .ddc_valid       (ddc_valid)
  );

  // ---------------------------------------------------------------- engine array
  logic                                   weight_valid;
  logic                                   weight_ready;
  logic                                   weight_refused;
  logic [3:0]                             weight_beam;
  logic [4:0]                             weight_element;
  logic [WEIGHT_WIDTH-1:0]                weight_re;
  logic [WEIGHT_WIDTH-1:0]                weight_im;
  logic                                   swap_request;
  logic [COUNT_WIDTH-1:0]                 swap_sample;
  logic                                   swap_refused;
  logic                                   active_bank;
  logic                                   swap_pending;

  logic                                   beam_strobe;
  logic                                   beam_first;
  logic [COUNT_WIDTH-1:0]                 beam_count;
  logic [BEAMS-1:0][BEAM_WIDTH-1:0]       beam_re;
  logic [BEAMS-1:0][BEAM_WIDTH-1:0]       beam_im;
  logic [CONVERTERS-1:0]                  beam_mask;
  logic                                   beam_bank;

  logic                                   dump_valid;
  logic                                   dump_ready;
  logic [9:0]                             dump_index;
  logic [DUMP_WIDTH-1:0]                  dump_re;
  logic [DUMP_WIDTH-1:0]                  dump_im;
  logic                                   dump_first;
  logic [COUNT_WIDTH-1:0]                 dump_info_count;
  logic [31:0]                            dump_info_frames;
  logic [31:0]                            dump_info_length;
  logic [CONVERTER_PAIRS-1:0][31:0]       dump_info_pair_valid;
  logic                                   dump_info_partial;
  logic                                   dump_dropped;

  bfc_engine_array u_engines (
    .clk                  (clk),
    .rst_n                (engine_array_rst_n),
    .por_n                (engine_por_n),
    .start_strobe         (start_strobe),
    .ddc_strobe           (ddc_strobe),
    .ddc_count            (ddc_count),
    .ddc_re               (ddc_re),
    .ddc_im               (ddc_im),
    .ddc_valid            (ddc_valid),
    .int_length           (int_length),
    .frame_phase_valid    (frame_phase_valid),
    .integration_phase    (integration_phase),
    .weight_valid         (weight_valid),
    .weight_ready         (weight_ready),
    .weight_beam          (weight_beam),
    .weight_element       (weight_element),
    .weight_re            (weight_re),
    .weight_im            (weight_im),
    .weight_refused       (weight_refused),
    .swap_request         (swap_request),
    .swap_sample          (swap_sample),
    .swap_refused         (swap_refused),
    .active_bank          (active_bank),
    .swap_pending         (swap_pending),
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
    .dump_dropped         (dump_dropped)
  );

  // ---------------------------------------------------------------- network
  logic [15:0]                            station_id;
  logic [BEAMS-1:0][4:0]                  requant_shift;
  logic [BEAMS-1:0]                       saturation_pulse;
  logic                                   dump_enable;
  logic                                   dump_sent;
  logic [1:0]                             net_enable;
  logic [1:0][47:0]                       source_mac;
  logic [1:0][47:0]                       destination_mac;
  logic [1:0][31:0]                       source_ip;
  logic [1:0][31:0]                       destination_ip;
  logic [1:0][15:0]                       beam_source_port;
  logic [1:0][15:0]                       beam_destination_port;
  logic [15:0]                            dump_source_port;
  logic [15:0]                            dump_destination_port;
  logic [1:0][15:0]                       transient_source_port;
  logic [1:0][15:0]                       transient_destination_port;
  logic [1:0][1:0]                        frame_dropped;
  logic [1:0][31:0]                       frames_sent;
  logic [1:0][31:0]                       rx_frames;
  logic [1:0][3:0]                        link_status;
  logic [1:0]                             receive_clock_present;

  logic                                   record_valid;
  logic [RECORD_BITS-1:0]                 record_data;
  logic [61:0]                            record_count;
  logic [CONVERTERS-1:0]                  record_mask;
  logic                                   record_bank;
  logic [1:0]                             transient_able;
  logic [1:0]                             transient_free;
  logic [1:0]                             transient_start;
  logic [63:0]                            transient_count;
  logic [CONVERTERS-1:0]                  transient_mask;
  logic                                   transient_bank;
  logic [1:0]                             transient_valid;
  logic [1:0][31:0]                       transient_data;
  logic [1:0]                             transient_last;
  logic [1:0]                             transient_ready;
  logic [1:0]                             transient_dropped;
  logic                                   transient_buffered;

  bfc_net u_net (
    .clk                  (clk),
    .rst_n                (net_array_rst_n),
    .por_n                (net_por_n),
    .tx_rst_n             (tx_array_rst_n),
    .rx_rst_n             ({rx_b_array_rst_n, rx_a_array_rst_n}),
    .rx_clock_present     (receive_clock_present),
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
    .dumps_enabled        (dump_enable),
    .net_enable           (net_enable),
    .src_mac              (source_mac),
    .dst_mac              (destination_mac),
    .src_ip               (source_ip),
    .dst_ip               (destination_ip),
    .beam_ports           ({beam_source_port[1], beam_destination_port[1],
                            beam_source_port[0], beam_destination_port[0]}),
    .dump_ports           ({dump_source_port, dump_destination_port}),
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
    .eth_a_txc            (eth_a_txc),
    .eth_a_tx_ctl         (eth_a_tx_ctl),
    .eth_a_txd            (eth_a_txd),
    .eth_a_rxc            (eth_a_rxc),
    .eth_a_rx_ctl         (eth_a_rx_ctl),
    .eth_a_rxd            (eth_a_rxd),
    .eth_b_txc            (eth_b_txc),
    .eth_b_tx_ctl         (eth_b_tx_ctl),
    .eth_b_txd            (eth_b_txd),
    .eth_b_rxc            (eth_b_rxc),
    .eth_b_rx_ctl         (eth_b_rx_ctl),
    .eth_b_rxd            (eth_b_rxd)
  );

  // ---------------------------------------------------------------- registers and timing
  logic                                   ring_trigger;
  logic                                   ring_abort;
  logic [12:0]                            ring_before;
  logic [12:0]                            ring_after;
  logic [4:0]                             ring_clear;
  logic                                   ring_open;
  logic                                   ring_clearing;
  logic                                   ring_drop_flag;
  logic [31:0]                            ring_dropped;
  logic [31:0]                            ring_omitted;
  logic [31:0]                            ring_ignored;
  logic [1:0][31:0]                       ring_packets_dropped;
  logic                                   arrival_buffered;
  logic [12:0]                            ring_slot0;
  logic [2:0]                             ring_epoch0;

  // The buffers sit with the network unit, so their status bit takes an
  // arrival register of its own before the register file.
  always_ff @(posedge clk)
    arrival_buffered <= transient_buffered;

  bfc_regs #(
    .READ_PHASE        (3),
    .PIN_LATENCY_SLOTS (PIN_LATENCY_SLOTS),
    .STARTUP_CYCLES    (STARTUP_CYCLES),
    .CYCLES_PER_SECOND (CYCLES_PER_SECOND),
    .COUNT_PER_SECOND  (COUNT_PER_SECOND)
  ) u_regs (
    .clk                        (clk),
    .pll_lock                   (pll_lock),
    .spi_sck                    (spi_sck),
    .spi_cs_n                   (spi_cs_n),
    .spi_mosi                   (spi_mosi),
    .spi_miso                   (spi_miso),
    .ref_sample                 (ref_sample),
    .start_strobe               (start_strobe),
    .start_pending              (start_pending),
    .ring_slot0                 (ring_slot0),
    .ring_epoch0                (ring_epoch0),
    .pps_sample                 (pps_sample),
    .geared_clock               (geared_clock),
    .rxc_a                      (eth_a_rxc),
    .rxc_b                      (eth_b_rxc),
    .clk_tx                     (clk_tx),
    .por_n                      (por_n),
    .capture_por_n              (capture_por_n),
    .engine_por_n               (engine_por_n),
    .net_por_n                  (net_por_n),
    .transient_por_n            (transient_por_n),
    .sdram_por_n                (sdram_por_n),
    .array_rst_n                (array_rst_n),
    .ddc_array_rst_n            (ddc_array_rst_n),
    .engine_array_rst_n         (engine_array_rst_n),
    .net_array_rst_n            (net_array_rst_n),
    .transient_array_rst_n      (transient_array_rst_n),
    .capture_rst_n              (capture_rst_n),
    .capture_array_rst_n        (capture_array_rst_n),
    .tx_rst_n                   (tx_rst_n),
    .tx_array_rst_n             (tx_array_rst_n),
    .rx_a_rst_n                 (rx_a_rst_n),
    .rx_a_array_rst_n           (rx_a_array_rst_n),
    .rx_b_rst_n                 (rx_b_rst_n),
    .rx_b_array_rst_n           (rx_b_array_rst_n),
    .slot_strobe                (slot_strobe),
    .slot_count                 (slot_count),
    .running                    (running),
    .capture_slot_strobe        (capture_slot_strobe),
    .capture_running            (capture_running),
    .frame_phase_valid          (frame_phase_valid),
    .integration_phase          (integration_phase),
    .int_length                 (int_length),
    .converter_clock_present    (),
    .receive_clock_present      (receive_clock_present),
    .weight_valid               (weight_valid),
    .weight_ready               (weight_ready),
    .weight_refused             (weight_refused),
    .weight_beam                (weight_beam),
    .weight_element             (weight_element),
    .weight_re                  (weight_re),
    .weight_im                  (weight_im),
    .swap_request               (swap_request),
    .swap_sample                (swap_sample),
    .swap_refused               (swap_refused),
    .active_bank                (active_bank),
    .swap_pending               (swap_pending),
    .station_id                 (station_id),
    .requant_shift              (requant_shift),
    .saturation_pulse           (saturation_pulse),
    .dump_enable                (dump_enable),
    .dump_sent                  (dump_sent),
    .dump_dropped               (dump_dropped),
    .converter_aligned          (converter_aligned),
    .converter_lost             (converter_lost),
    .converter_in_window        (converter_in_window),
    .converter_arrival_phase    (converter_arrival_phase),
    .converter_bitslip          (converter_bitslip),
    .converter_lane_delay       (converter_frame_delay),
    .converter_loss             (converter_loss),
    .converter_drop_count       (converter_drop_count),
    .converter_rejoin_count     (converter_rejoin_count),
    .net_enable                 (net_enable),
    .source_mac                 (source_mac),
    .destination_mac            (destination_mac),
    .source_ip                  (source_ip),
    .destination_ip             (destination_ip),
    .beam_source_port           (beam_source_port),
    .beam_destination_port      (beam_destination_port),
    .dump_source_port           (dump_source_port),
    .dump_destination_port      (dump_destination_port),
    .transient_source_port      (transient_source_port),
    .transient_destination_port (transient_destination_port),
    .frames_sent                (frames_sent),
    .frame_dropped              (frame_dropped),
    .rx_frames                  (rx_frames),
    .link_status                (link_status),
    .transient_trigger          (ring_trigger),
    .transient_abort            (ring_abort),
    .transient_before           (ring_before),
    .transient_after            (ring_after),
    .transient_clear            (ring_clear),
    .transient_open             (ring_open),
    .transient_clearing         (ring_clearing),
    .transient_drop_flag        (ring_drop_flag),
    .transient_buffered         (arrival_buffered),
    .transient_dropped          (ring_dropped),
    .transient_omitted          (ring_omitted),
    .transient_ignored          (ring_ignored),
    .transient_packets_dropped  (ring_packets_dropped),
    .mdc                        ({eth_b_mdc, eth_a_mdc}),
    .mdio_out                   ({eth_b_mdio_out, eth_a_mdio_out}),
    .mdio_oe                    ({eth_b_mdio_oe, eth_a_mdio_oe}),
    .mdio_in                    ({eth_b_mdio_in, eth_a_mdio_in})
  );

  // ---------------------------------------------------------------- transient ring
  // Every input from another unit arrives in a register of its own. The
  // timing signals and the records each take one register, so their order
  // is kept. The count at the pins leads the count read by the pin latency.
  logic                                   arrival_array_reset;
  logic                                   arrival_running;
  logic                                   arrival_start;
  logic                                   arrival_start_pending;
  logic [12:0]                            arrival_ring_slot0;
  logic [2:0]                             arrival_ring_epoch0;
  logic [COUNT_WIDTH-1:0]                 arrival_pin_count;
  logic                                   arrival_trigger_level;
  logic                                   arrival_trigger;
  logic                                   arrival_abort;
  logic [12:0]                            arrival_before;
  logic [12:0]                            arrival_after;
  logic [4:0]                             arrival_clear;
  logic                                   arrival_record_valid;
  logic [RECORD_BITS-1:0]                 arrival_record_data;
  logic [61:0]                            arrival_record_count;
  logic [CONVERTERS-1:0]                  arrival_record_mask;
  logic                                   arrival_record_bank;
  logic [1:0]                             arrival_able;
  logic [1:0]                             arrival_free;
  logic [1:0]                             arrival_ready;

  always_ff @(posedge clk) begin
    arrival_array_reset   <= !transient_array_rst_n;
    arrival_running       <= running;
    arrival_start         <= start_strobe;
    arrival_start_pending <= start_pending;
    arrival_ring_slot0    <= ring_slot0;
    arrival_ring_epoch0   <= ring_epoch0;
    arrival_pin_count     <= slot_count + COUNT_WIDTH'(PIN_LATENCY_SLOTS);
    arrival_trigger_level <= trigger_sample;
    arrival_trigger       <= ring_trigger;
    arrival_abort         <= ring_abort;
    arrival_before        <= ring_before;
    arrival_after         <= ring_after;
    arrival_clear         <= ring_clear;
    arrival_record_valid  <= record_valid;
    arrival_record_data   <= record_data;
    arrival_record_count  <= record_count;
    arrival_record_mask   <= record_mask;
    arrival_record_bank   <= record_bank;
    arrival_able          <= transient_able;
    arrival_free          <= transient_free;
    arrival_ready         <= transient_ready;
  end

  logic                                   sdram_init_done;
  logic                                   sdram_request_valid;
  logic                                   sdram_request_ready;
  logic                                   sdram_request_write;
  logic [15:0]                            sdram_request_burst;
  logic                                   sdram_write_fetch;
  logic [31:0]                            sdram_write_data;
  logic                                   sdram_read_valid;
  logic [31:0]                            sdram_read_data;

  // The start strobe comes with the first count read of the run, so the
  // count at the pins in that cycle is c0.
  bfc_transient u_transient (
    .clk              (clk),
    .rst_n            (transient_por_n),
    .array_reset      (arrival_array_reset),
    .running          (arrival_running),
    .start_strobe     (arrival_start),
    .start_pending    (arrival_start_pending),
    .start_count      (arrival_pin_count),
    .ring_slot0       (arrival_ring_slot0),
    .ring_epoch0      (arrival_ring_epoch0),
    .pin_count        (arrival_pin_count),
    .trigger_level    (arrival_trigger_level),
    .trigger_write    (arrival_trigger),
    .abort_write      (arrival_abort),
    .blocks_before    (arrival_before),
    .blocks_after     (arrival_after),
    .record_valid     (arrival_record_valid),
    .record_data      (arrival_record_data),
    .record_count     (arrival_record_count),
    .record_mask      (arrival_record_mask),
    .record_bank      (arrival_record_bank),
    .init_done        (sdram_init_done),
    .request_valid    (sdram_request_valid),
    .request_ready    (sdram_request_ready),
    .request_write    (sdram_request_write),
    .request_burst    (sdram_request_burst),
    .write_fetch      (sdram_write_fetch),
    .write_data       (sdram_write_data),
    .read_valid       (sdram_read_valid),
    .read_data        (sdram_read_data),
    .port_able        (arrival_able),
    .port_free        (arrival_free),
    .frame_start      (transient_start),
    .frame_count      (transient_count),
    .frame_mask       (transient_mask),
    .frame_bank       (transient_bank),
    .payload_valid    (transient_valid),
    .payload_data     (transient_data),
    .payload_last     (transient_last),
    .payload_ready    (arrival_ready),
    .packet_dropped   (transient_dropped),
    .window_open      (ring_open),
    .clearing         (ring_clearing),
    .drop_flag        (ring_drop_flag),
    .counter_clear    (arrival_clear),
    .blocks_dropped   (ring_dropped),
    .blocks_omitted   (ring_omitted),
    .triggers_ignored (ring_ignored),
    .packets_dropped  (ring_packets_dropped)
  );

  // ---------------------------------------------------------------- SDRAM
  // The controller is reset by power-on only and keeps refreshing through
  // an array reset.
  bfc_sdram u_sdram (
    .clk               (clk),
    .clk_sdram_capture (clk_sdram_capture),
    .rst_n             (sdram_por_n),
    .init_done         (sdram_init_done),
    .request_valid     (sdram_request_valid),
    .request_ready     (sdram_request_ready),
    .request_write     (sdram_request_write),
    .request_burst     (sdram_request_burst),
    .write_fetch       (sdram_write_fetch),
    .write_data        (sdram_write_data),
    .read_valid        (sdram_read_valid),
    .read_data         (sdram_read_data),
    .read_last         (),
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

  // ---------------------------------------------------------------- PHY resets
  assign phy_a_reset_n  = por_n;
  assign phy_b_reset_n  = por_n;

endmodule
