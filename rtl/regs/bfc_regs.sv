// ----------------------------------------------------------------------------
// bfc_regs.sv  register bus, station timing, clock monitors and resets
// ----------------------------------------------------------------------------
module bfc_regs
  import bfc_pkg::*;
#(
  parameter int          READ_PHASE         = 2,
  parameter int          PIN_LATENCY_SLOTS  = 4,
  parameter int          STARTUP_CYCLES     = 65_536,
  parameter int          GATE_CYCLES        = 100_000,
  parameter int unsigned CYCLES_PER_SECOND  = 100_000_000,
  parameter int unsigned COUNT_PER_SECOND   = 25_000_000,
  parameter int          WEIGHT_WAIT_CYCLES = 64,
  parameter int          MDC_DIVIDE         = 40
) (
  input  logic                                  clk,
  input  logic                                  pll_lock,

  // ---------------------------------------------------------------- pins
  input  logic                                  spi_sck,
  input  logic                                  spi_cs_n,
  input  logic                                  spi_mosi,
  output logic                                  spi_miso,
  input  logic                                  ref_sample,
  input  logic                                  pps_sample,

  // ---------------------------------------------------------------- monitored clocks
  input  logic [CONVERTERS-1:0]                 geared_clock,
  input  logic                                  rxc_a,
  input  logic                                  rxc_b,
  input  logic                                  clk_tx,

  // ---------------------------------------------------------------- resets
  output logic                                  por_n,
  output logic [CONVERTERS:0]                   capture_por_n,
  output logic                                  engine_por_n,
  output logic                                  net_por_n,
  output logic                                  transient_por_n,
  output logic                                  sdram_por_n,
  output logic                                  array_rst_n,
  output logic                                  ddc_array_rst_n,
  output logic                                  engine_array_rst_n,
  output logic                                  net_array_rst_n,
  output logic                                  transient_array_rst_n,
  output logic [CONVERTERS-1:0]                 capture_rst_n,
  output logic [CONVERTERS-1:0]                 capture_array_rst_n,
  output logic                                  tx_rst_n,
  output logic                                  tx_array_rst_n,
  output logic                                  rx_a_rst_n,
  output logic                                  rx_a_array_rst_n,
  output logic                                  rx_b_rst_n,
  output logic                                  rx_b_array_rst_n,

  // ---------------------------------------------------------------- station timing
  output logic                                  slot_strobe,
  output logic [COUNT_WIDTH-1:0]                slot_count,
  output logic                                  start_strobe,
  output logic                                  start_pending,
  output logic                                  running,
  output logic [CONVERTERS:0]                   capture_slot_strobe,
  output logic [CONVERTERS:0]                   capture_running,
  output logic                                  frame_phase_valid,
  output logic [INT_LENGTH_WIDTH-1:0]           integration_phase,
  output logic [INT_LENGTH_WIDTH-1:0]           int_length,
  output logic [12:0]                           ring_slot0,
  output logic [2:0]                            ring_epoch0,
  output logic [CONVERTERS-1:0]                 converter_clock_present,
  output logic [1:0]                            receive_clock_present,

  // ---------------------------------------------------------------- engine array
  output logic                                  weight_valid,
  input  logic                                  weight_ready,
  input  logic                                  weight_refused,
  output logic [3:0]                            weight_beam,
  output logic [4:0]                            weight_element,
  output logic [WEIGHT_WIDTH-1:0]               weight_re,
  output logic [WEIGHT_WIDTH-1:0]               weight_im,
  output logic                                  swap_request,
  output logic [COUNT_WIDTH-1:0]                swap_sample,
  input  logic                                  swap_refused,
  input  logic                                  active_bank,
  input  logic                                  swap_pending,

  // ---------------------------------------------------------------- beams and dumps
  output logic [15:0]                           station_id,
  output logic [BEAMS-1:0][4:0]                 requant_shift,
  input  logic [BEAMS-1:0]                      saturation_pulse,
  output logic                                  dump_enable,
  input  logic                                  dump_sent,
  input  logic                                  dump_dropped,

  // ---------------------------------------------------------------- converters
  input  logic [CONVERTERS-1:0]                 converter_aligned,
  input  logic [CONVERTERS-1:0]                 converter_lost,
  input  logic [CONVERTERS-1:0]                 converter_in_window,
  input  logic [CONVERTERS-1:0][1:0]            converter_arrival_phase,
  input  logic [CONVERTERS-1:0][3:0]            converter_bitslip,
  input  logic [CONVERTERS-1:0][6:0]            converter_lane_delay,
  input  logic [CONVERTERS-1:0]                 converter_loss,
  input  logic [CONVERTERS-1:0][COUNT_WIDTH-1:0] converter_drop_count,
  input  logic [CONVERTERS-1:0][COUNT_WIDTH-1:0] converter_rejoin_count,

  // ---------------------------------------------------------------- network
  output logic [1:0]                            net_enable,
  output logic [1:0][47:0]                      source_mac,
  output logic [1:0][47:0]                      destination_mac,
  output logic [1:0][31:0]                      source_ip,
  output logic [1:0][31:0]                      destination_ip,
  output logic [1:0][15:0]                      beam_source_port,
  output logic [1:0][15:0]                      beam_destination_port,
  output logic [15:0]                           dump_source_port,
  output logic [15:0]                           dump_destination_port,
  output logic [1:0][15:0]                      transient_source_port,
  output logic [1:0][15:0]                      transient_destination_port,
  input  logic [1:0][31:0]                      frames_sent,
  input  logic [1:0][1:0]                       frame_dropped,
  input  logic [1:0][31:0]                      rx_frames,
  input  logic [1:0][3:0]                       link_status,

  // ---------------------------------------------------------------- transient ring
  output logic                                  transient_trigger,
  output logic                                  transient_abort,
  output logic [12:0]                           transient_before,
  output logic [12:0]                           transient_after,
  output logic [4:0]                            transient_clear,
  input  logic                                  transient_open,
  input  logic                                  transient_clearing,
  input  logic                                  transient_drop_flag,
  input  logic                                  transient_buffered,
  input  logic [31:0]                           transient_dropped,
  input  logic [31:0]                           transient_omitted,
  input  logic [31:0]                           transient_ignored,
  input  logic [1:0][31:0]                      transient_packets_dropped,

  // ---------------------------------------------------------------- PHY management pins
  output logic [1:0]                            mdc,
  output logic [1:0]                            mdio_out,
  output logic [1:0]                            mdio_oe,
  input  logic [1:0]                            mdio_in
);

  // ---------------------------------------------------------------- resets
  (* keep *)
  logic                  register_por_n;
  logic                  pll_locked;
  logic                  array_reset;
  logic [CONVERTERS-1:0] capture_reset;
  logic                  tx_reset;
  logic                  rx_reset_a;
  logic                  rx_reset_b;

  bfc_reset_control #(.STARTUP_CYCLES(STARTUP_CYCLES)) reset_control (
    .clk                 (clk),
    .pll_lock            (pll_lock),
    .array_reset         (array_reset),
    .capture_reset       (capture_reset),
    .tx_reset            (tx_reset),
    .rx_reset_a          (rx_reset_a),
    .rx_reset_b          (rx_reset_b),
    .geared_clock        (geared_clock),
    .clk_tx              (clk_tx),
    .rxc_a               (rxc_a),
    .rxc_b               (rxc_b),
    .pll_locked          (pll_locked),
    .por_n               (por_n),
    .capture_por_n       (capture_por_n),
    .engine_por_n        (engine_por_n),
    .net_por_n           (net_por_n),
    .transient_por_n     (transient_por_n),
    .sdram_por_n         (sdram_por_n),
    .register_por_n      (register_por_n),
    .array_rst_n         (array_rst_n),
    .ddc_array_rst_n     (ddc_array_rst_n),
    .engine_array_rst_n  (engine_array_rst_n),
    .net_array_rst_n     (net_array_rst_n),
    .transient_array_rst_n (transient_array_rst_n),
    .capture_rst_n       (capture_rst_n),
    .capture_array_rst_n (capture_array_rst_n),
    .tx_rst_n            (tx_rst_n),
    .tx_array_rst_n      (tx_array_rst_n),
    .rx_a_rst_n          (rx_a_rst_n),
    .rx_a_array_rst_n    (rx_a_array_rst_n),
    .rx_b_rst_n          (rx_b_rst_n),
    .rx_b_array_rst_n    (rx_b_array_rst_n)
  );

  // ---------------------------------------------------------------- SPI and register bus
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] read_data;
  logic        bus_request;
  logic        bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_done;
  logic [31:0] bus_read_data;

  bfc_spi_slave spi_slave (
    .spi_sck         (spi_sck),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .read_data       (read_data)
  );

  bfc_register_bus register_bus (
    .clk             (clk),
    .rst_n           (por_n),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .read_data       (read_data),
    .bus_request     (bus_request),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data),
    .bus_done        (bus_done),
    .bus_read_data   (bus_read_data)
  );

  // ---------------------------------------------------------------- station timing
  logic                        pps_arm;
  logic                        pps_acquire;
  logic [COUNT_WIDTH-1:0]      time_load;
  logic [COUNT_WIDTH-1:0]      pps_count;
  logic                        pps_armed;
  logic                        pps_locked;
  logic                        pps_missing;
  logic [1:0]                  pps_error_pulse;
  logic [31:0]                 pps_period;
  logic [INT_LENGTH_WIDTH-1:0] int_length_register;

  bfc_timing #(
    .READ_PHASE        (READ_PHASE),
    .PIN_LATENCY_SLOTS (PIN_LATENCY_SLOTS),
    .CYCLES_PER_SECOND (CYCLES_PER_SECOND),
    .COUNT_PER_SECOND  (COUNT_PER_SECOND),
    .STROBE_COPIES     (CONVERTERS + 1)
  ) timing (
    .clk               (clk),
    .rst_n             (por_n),
    .array_rst_n       (array_rst_n),
    .ref_sample        (ref_sample),
    .pps_sample        (pps_sample),
    .pps_arm           (pps_arm),
    .pps_acquire       (pps_acquire),
    .time_load         (time_load),
    .int_length        (int_length_register),
    .slot_strobe       (slot_strobe),
    .slot_count        (slot_count),
    .start_strobe      (start_strobe),
    .start_pending     (start_pending),
    .running           (running),
    .slot_strobe_copy  (capture_slot_strobe),
    .running_copy      (capture_running),
    .frame_phase_valid (frame_phase_valid),
    .integration_phase (integration_phase),
    .active_int_length (int_length),
    .ring_slot0        (ring_slot0),
    .ring_epoch0       (ring_epoch0),
    .pps_count         (pps_count),
    .pps_armed         (pps_armed),
    .pps_locked        (pps_locked),
    .pps_missing       (pps_missing),
    .pps_error_pulse   (pps_error_pulse),
    .pps_period        (pps_period)
  );

  // count of the latest sample read, for SAMPLE_COUNT
  logic [COUNT_WIDTH-1:0] read_count;

  always_ff @(posedge clk)
    if (!por_n)           read_count <= '0;
    else if (slot_strobe) read_count <= slot_count;

  // ---------------------------------------------------------------- clock monitors
  logic [6:0][31:0] clock_rate;

  bfc_clock_monitor #(
    .GATE_CYCLES    (GATE_CYCLES),
    .PRESENT_CLOCKS (CONVERTERS + 2)
  ) clock_monitor (
    .clk             (clk),
    .rst_n           (por_n),
    .monitored_clock ({clk_tx, rxc_b, rxc_a, geared_clock}),
    .clock_rate      (clock_rate),
    .clock_present   ({receive_clock_present, converter_clock_present})
  );

  // ---------------------------------------------------------------- PHY management
  logic [1:0]       mdio_start_read;
  logic [1:0]       mdio_start_write;
  logic [1:0][4:0]  mdio_phy_address;
  logic [1:0][4:0]  mdio_register;
  logic [1:0][15:0] mdio_write_data;
  logic [1:0]       mdio_busy;
  logic [1:0]       mdio_ignored;
  logic [1:0][15:0] mdio_read_data;

  for (genvar p = 0; p < 2; p++) begin : management
    bfc_mdio_master #(.CLOCK_DIVIDE(MDC_DIVIDE)) master (
      .clk              (clk),
      .rst_n            (por_n),
      .start_read       (mdio_start_read[p]),
      .start_write      (mdio_start_write[p]),
      .phy_address      (mdio_phy_address[p]),
      .register_address (mdio_register[p]),
      .write_data       (mdio_write_data[p]),
      .busy             (mdio_busy[p]),
      .ignored          (mdio_ignored[p]),
      .read_data        (mdio_read_data[p]),
      .mdc              (mdc[p]),
      .mdio_out         (mdio_out[p]),
      .mdio_oe          (mdio_oe[p]),
      .mdio_in          (mdio_in[p])
    );
  end

  // ---------------------------------------------------------------- register file
  // The register file resets some 3,000 flops over a wide area, so it takes a
  // power-on reset copy of its own.
  bfc_register_file #(.WEIGHT_WAIT_CYCLES(WEIGHT_WAIT_CYCLES)) register_file (
    .clk                        (clk),
    .rst_n                      (register_por_n),
    .bus_request                (bus_request),
    .bus_write                  (bus_write),
    .bus_address                (bus_address),
    .bus_write_data             (bus_write_data),
    .bus_done                   (bus_done),
    .bus_read_data              (bus_read_data),
    .array_reset                (array_reset),
    .capture_reset              (capture_reset),
    .tx_reset                   (tx_reset),
    .rx_reset_a                 (rx_reset_a),
    .rx_reset_b                 (rx_reset_b),
    .pps_arm                    (pps_arm),
    .pps_acquire                (pps_acquire),
    .time_load                  (time_load),
    .int_length                 (int_length_register),
    .pll_lock                   (pll_locked),
    .running                    (running),
    .pps_armed                  (pps_armed),
    .pps_locked                 (pps_locked),
    .pps_missing                (pps_missing),
    .pps_error_pulse            (pps_error_pulse),
    .pps_count                  (pps_count),
    .sample_count               (read_count),
    .pps_period                 (pps_period),
    .clock_rate                 (clock_rate),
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
    .converter_clock_present    (converter_clock_present),
    .converter_in_window        (converter_in_window),
    .converter_arrival_phase    (converter_arrival_phase),
    .converter_bitslip          (converter_bitslip),
    .converter_lane_delay       (converter_lane_delay),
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
    .receive_clock_present      (receive_clock_present),
    .transient_trigger          (transient_trigger),
    .transient_abort            (transient_abort),
    .transient_before           (transient_before),
    .transient_after            (transient_after),
    .transient_clear            (transient_clear),
    .transient_open             (transient_open),
    .transient_clearing         (transient_clearing),
    .transient_drop_flag        (transient_drop_flag),
    .transient_buffered         (transient_buffered),
    .transient_dropped          (transient_dropped),
    .transient_omitted          (transient_omitted),
    .transient_ignored          (transient_ignored),
    .transient_packets_dropped  (transient_packets_dropped),
    .mdio_start_read            (mdio_start_read),
    .mdio_start_write           (mdio_start_write),
    .mdio_phy_address           (mdio_phy_address),
    .mdio_register              (mdio_register),
    .mdio_write_data            (mdio_write_data),
    .mdio_busy                  (mdio_busy),
    .mdio_ignored               (mdio_ignored),
    .mdio_read_data             (mdio_read_data)
  );

endmodule
