// ----------------------------------------------------------------------------
// bfc_register_file.sv  station register map on the array clock
// ----------------------------------------------------------------------------
module bfc_register_file
  import bfc_pkg::*;
#(
  parameter int WEIGHT_WAIT_CYCLES = 64
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // ---------------------------------------------------------------- register bus
  input  logic                                bus_request,
  input  logic                                bus_write,
  input  logic [15:0]                         bus_address,
  input  logic [31:0]                         bus_write_data,
  output logic                                bus_done,
  output logic [31:0]                         bus_read_data,

  // ---------------------------------------------------------------- control and timing
  output logic                                array_reset,
  output logic [CONVERTERS-1:0]               capture_reset,
  output logic                                tx_reset,
  output logic                                rx_reset_a,
  output logic                                rx_reset_b,
  output logic                                pps_arm,
  output logic                                pps_acquire,
  output logic [COUNT_WIDTH-1:0]              time_load,
  output logic [INT_LENGTH_WIDTH-1:0]         int_length,

  input  logic                                pll_lock,
  input  logic                                running,
  input  logic                                pps_armed,
  input  logic                                pps_locked,
  input  logic                                pps_missing,
  input  logic [1:0]                          pps_error_pulse,
  input  logic [COUNT_WIDTH-1:0]              pps_count,
  input  logic [COUNT_WIDTH-1:0]              sample_count,
  input  logic [31:0]                         pps_period,
  input  logic [6:0][31:0]                    clock_rate,

  // ---------------------------------------------------------------- weights and swap
  output logic                                weight_valid,
  input  logic                                weight_ready,
  input  logic                                weight_refused,
  output logic [3:0]                          weight_beam,
  output logic [4:0]                          weight_element,
  output logic [WEIGHT_WIDTH-1:0]             weight_re,
  output logic [WEIGHT_WIDTH-1:0]             weight_im,
  output logic                                swap_request,
  output logic [COUNT_WIDTH-1:0]              swap_sample,
  input  logic                                swap_refused,
  input  logic                                active_bank,
  input  logic                                swap_pending,

  // ---------------------------------------------------------------- beams and dumps
  output logic [15:0]                         station_id,
  output logic [BEAMS-1:0][4:0]               requant_shift,
  input  logic [BEAMS-1:0]                    saturation_pulse,
  output logic                                dump_enable,
  input  logic                                dump_sent,
  input  logic                                dump_dropped,

  // ---------------------------------------------------------------- converters
  input  logic [CONVERTERS-1:0]               converter_aligned,
  input  logic [CONVERTERS-1:0]               converter_lost,
  input  logic [CONVERTERS-1:0]               converter_clock_present,
  input  logic [CONVERTERS-1:0]               converter_in_window,
  input  logic [CONVERTERS-1:0][1:0]          converter_arrival_phase,
  input  logic [CONVERTERS-1:0][3:0]          converter_bitslip,
  input  logic [CONVERTERS-1:0][6:0]          converter_lane_delay,
  input  logic [CONVERTERS-1:0]               converter_loss,
  input  logic [CONVERTERS-1:0][COUNT_WIDTH-1:0] converter_drop_count,
  input  logic [CONVERTERS-1:0][COUNT_WIDTH-1:0] converter_rejoin_count,

  // ---------------------------------------------------------------- network ports A and B
  output logic [1:0]                          net_enable,
  output logic [1:0][47:0]                    source_mac,
  output logic [1:0][47:0]                    destination_mac,
  output logic [1:0][31:0]                    source_ip,
  output logic [1:0][31:0]                    destination_ip,
  output logic [1:0][15:0]                    beam_source_port,
  output logic [1:0][15:0]                    beam_destination_port,
  output logic [15:0]                         dump_source_port,
  output logic [15:0]                         dump_destination_port,
  output logic [1:0][15:0]                    transient_source_port,
  output logic [1:0][15:0]                    transient_destination_port,
  input  logic [1:0][31:0]                    frames_sent,
  input  logic [1:0][1:0]                     frame_dropped,
  input  logic [1:0][31:0]                    rx_frames,
  input  logic [1:0][3:0]                     link_status,
  input  logic [1:0]                          receive_clock_present,

  // ---------------------------------------------------------------- transient ring
  output logic                                transient_trigger,
  output logic                                transient_abort,
  output logic [12:0]                         transient_before,
  output logic [12:0]                         transient_after,
  output logic [4:0]                          transient_clear,
  input  logic                                transient_open,
  input  logic                                transient_clearing,
  input  logic                                transient_drop_flag,
  input  logic                                transient_buffered,
  input  logic [31:0]                         transient_dropped,
  input  logic [31:0]                         transient_omitted,
  input  logic [31:0]                         transient_ignored,
  input  logic [1:0][31:0]                    transient_packets_dropped,

  // ---------------------------------------------------------------- PHY management
  output logic [1:0]                          mdio_start_read,
  output logic [1:0]                          mdio_start_write,
  output logic [1:0][4:0]                     mdio_phy_address,
  output logic [1:0][4:0]                     mdio_register,
  output logic [1:0][15:0]                    mdio_write_data,
  input  logic [1:0]                          mdio_busy,
  input  logic [1:0]                          mdio_ignored,
  input  logic [1:0][15:0]                    mdio_read_data
);

  // ---------------------------------------------------------------- address map
  localparam logic [15:0] ADDRESS_ID               = 16'h000;
  localparam logic [15:0] ADDRESS_VERSION          = 16'h001;
  localparam logic [15:0] ADDRESS_CONTROL          = 16'h002;
  localparam logic [15:0] ADDRESS_STATUS           = 16'h003;
  localparam logic [15:0] ADDRESS_TIME_LOAD_LO     = 16'h004;
  localparam logic [15:0] ADDRESS_TIME_LOAD_HI     = 16'h005;
  localparam logic [15:0] ADDRESS_PPS_COUNT_LO     = 16'h006;
  localparam logic [15:0] ADDRESS_PPS_COUNT_HI     = 16'h007;
  localparam logic [15:0] ADDRESS_SAMPLE_COUNT_LO  = 16'h008;
  localparam logic [15:0] ADDRESS_SAMPLE_COUNT_HI  = 16'h009;
  localparam logic [15:0] ADDRESS_PPS_PERIOD       = 16'h00A;
  localparam logic [15:0] ADDRESS_PPS_ERRORS       = 16'h00B;
  localparam logic [15:0] ADDRESS_CLOCK_RATE       = 16'h010;
  localparam logic [15:0] ADDRESS_INT_LENGTH       = 16'h020;
  localparam logic [15:0] ADDRESS_SWAP_AT_LO       = 16'h021;
  localparam logic [15:0] ADDRESS_SWAP_AT_HI       = 16'h022;
  localparam logic [15:0] ADDRESS_BANK             = 16'h023;
  localparam logic [15:0] ADDRESS_WEIGHT_REFUSED   = 16'h024;
  localparam logic [15:0] ADDRESS_SWAP_REFUSED     = 16'h025;
  localparam logic [15:0] ADDRESS_STATION_ID       = 16'h026;
  localparam logic [15:0] ADDRESS_REQUANT_SHIFT    = 16'h0C0;
  localparam logic [15:0] ADDRESS_SATURATIONS      = 16'h0D0;
  localparam logic [15:0] ADDRESS_DUMP_CONTROL     = 16'h038;
  localparam logic [15:0] ADDRESS_DUMPS_SENT       = 16'h039;
  localparam logic [15:0] ADDRESS_DUMPS_DROPPED    = 16'h03A;
  localparam logic [15:0] ADDRESS_CONVERTER        = 16'h040;
  localparam logic [15:0] ADDRESS_TRANSIENT_CONTROL = 16'h060;
  localparam logic [15:0] ADDRESS_TRANSIENT_WINDOW  = 16'h061;
  localparam logic [15:0] ADDRESS_TRANSIENT_STATUS  = 16'h062;
  localparam logic [15:0] ADDRESS_TRANSIENT_DROPPED = 16'h063;
  localparam logic [15:0] ADDRESS_TRANSIENT_OMITTED = 16'h064;
  localparam logic [15:0] ADDRESS_TRIGGERS_IGNORED  = 16'h065;
  localparam logic [15:0] ADDRESS_TRANSIENT_PACKETS = 16'h066;
  localparam logic [15:0] ADDRESS_NET              = 16'h080;
  localparam logic [15:0] ADDRESS_WEIGHT           = 16'h400;

  localparam logic [4:0]  NET_CONTROL              = 5'h00;
  localparam logic [4:0]  NET_SOURCE_MAC_HI        = 5'h01;
  localparam logic [4:0]  NET_SOURCE_MAC_LO        = 5'h02;
  localparam logic [4:0]  NET_DESTINATION_MAC_HI   = 5'h03;
  localparam logic [4:0]  NET_DESTINATION_MAC_LO   = 5'h04;
  localparam logic [4:0]  NET_SOURCE_IP            = 5'h05;
  localparam logic [4:0]  NET_DESTINATION_IP       = 5'h06;
  localparam logic [4:0]  NET_BEAM_PORTS           = 5'h07;
  localparam logic [4:0]  NET_DUMP_PORTS           = 5'h08;
  localparam logic [4:0]  NET_TRANSIENT_PORTS      = 5'h09;
  localparam logic [4:0]  NET_FRAMES_SENT          = 5'h0A;
  localparam logic [4:0]  NET_FRAMES_DROPPED       = 5'h0B;
  localparam logic [4:0]  NET_RX_FRAMES            = 5'h0C;
  localparam logic [4:0]  NET_LINK_STATUS          = 5'h0D;
  localparam logic [4:0]  NET_MDIO_ADDRESS         = 5'h0E;
  localparam logic [4:0]  NET_MDIO_WRITE_DATA      = 5'h0F;
  localparam logic [4:0]  NET_MDIO_CONTROL         = 5'h10;
  localparam logic [4:0]  NET_MDIO_READ_DATA       = 5'h11;

  localparam logic [2:0]  CONVERTER_STATUS         = 3'h0;
  localparam logic [2:0]  CONVERTER_LOSSES         = 3'h1;
  localparam logic [2:0]  CONVERTER_DROP_LO        = 3'h2;
  localparam logic [2:0]  CONVERTER_DROP_HI        = 3'h3;
  localparam logic [2:0]  CONVERTER_REJOIN_LO      = 3'h4;
  localparam logic [2:0]  CONVERTER_REJOIN_HI      = 3'h5;

  localparam logic [31:0] ID_VALUE                 = 32'h4246_4331;
  localparam logic [31:0] VERSION_VALUE            = 32'h0002_0000;
  localparam int          INT_LENGTH_RESET         = 104_167;
  localparam int          REQUANT_SHIFT_RESET      = 16;
  localparam int          WINDOW_LIMIT             = RING_BLOCKS / 2;

  // ---------------------------------------------------------------- address blocks
  // Every decoded block with its base and size in words, one row each. The
  // beam arrays and the decoders below take their sizes from this table.
  localparam int BEAM_BLOCK_WORDS = 16;
  localparam int BEAM_BLOCK_BITS  = $clog2(BEAM_BLOCK_WORDS);

  localparam ADDRESS_MAP = {
    ADDRESS_ID,                16'd1,
    ADDRESS_VERSION,           16'd1,
    ADDRESS_CONTROL,           16'd1,
    ADDRESS_STATUS,            16'd1,
    ADDRESS_TIME_LOAD_LO,      16'd2,
    ADDRESS_PPS_COUNT_LO,      16'd2,
    ADDRESS_SAMPLE_COUNT_LO,   16'd2,
    ADDRESS_PPS_PERIOD,        16'd1,
    ADDRESS_PPS_ERRORS,        16'd1,
    ADDRESS_CLOCK_RATE,        16'd7,
    ADDRESS_INT_LENGTH,        16'd1,
    ADDRESS_SWAP_AT_LO,        16'd2,
    ADDRESS_BANK,              16'd1,
    ADDRESS_WEIGHT_REFUSED,    16'd1,
    ADDRESS_SWAP_REFUSED,      16'd1,
    ADDRESS_STATION_ID,        16'd1,
    ADDRESS_DUMP_CONTROL,      16'd1,
    ADDRESS_DUMPS_SENT,        16'd1,
    ADDRESS_DUMPS_DROPPED,     16'd1,
    ADDRESS_CONVERTER,         16'(8 * CONVERTERS),
    ADDRESS_TRANSIENT_CONTROL, 16'd1,
    ADDRESS_TRANSIENT_WINDOW,  16'd1,
    ADDRESS_TRANSIENT_STATUS,  16'd1,
    ADDRESS_TRANSIENT_DROPPED, 16'd1,
    ADDRESS_TRANSIENT_OMITTED, 16'd1,
    ADDRESS_TRIGGERS_IGNORED,  16'd1,
    ADDRESS_TRANSIENT_PACKETS, 16'd2,
    ADDRESS_NET,               16'd64,
    ADDRESS_REQUANT_SHIFT,     16'(BEAM_BLOCK_WORDS),
    ADDRESS_SATURATIONS,       16'(BEAM_BLOCK_WORDS),
    ADDRESS_WEIGHT,            16'(32 * BEAMS)
  };

  localparam int MAP_BLOCKS = $bits(ADDRESS_MAP) / 32;

  function automatic int block_base(input int i);
    return int'(ADDRESS_MAP[32 * (MAP_BLOCKS - 1 - i) + 16 +: 16]);
  endfunction

  function automatic int block_size(input int i);
    return int'(ADDRESS_MAP[32 * (MAP_BLOCKS - 1 - i) +: 16]);
  endfunction

  for (genvar i = 0; i < MAP_BLOCKS; i++) begin : map_check
    for (genvar j = i + 1; j < MAP_BLOCKS; j++) begin : against
      localparam int FIRST  = block_base(i);
      localparam int SECOND = block_base(j);
      if (FIRST < SECOND + block_size(j) && SECOND < FIRST + block_size(i)) begin : overlap
        $error("two address blocks of the register map overlap");
      end
    end
  end

  if (BEAMS > BEAM_BLOCK_WORDS) begin : beam_block_check
    $error("the beam register blocks have no room for every beam");
  end

  // ---------------------------------------------------------------- status inputs
  // Status and events from the other units are registered where they
  // arrive, so the read multiplexer and the counters start from local flops.
  // Every value read is then one cycle older than the read.
  logic [CONVERTERS-1:0]                  aligned_in;
  logic [CONVERTERS-1:0]                  lost_in;
  logic [CONVERTERS-1:0]                  in_window_in;
  logic [CONVERTERS-1:0][1:0]             arrival_phase_in;
  logic [CONVERTERS-1:0][3:0]             bitslip_in;
  logic [CONVERTERS-1:0][6:0]             lane_delay_in;
  logic [CONVERTERS-1:0][COUNT_WIDTH-1:0] drop_count_in;
  logic [CONVERTERS-1:0][COUNT_WIDTH-1:0] rejoin_count_in;
  logic [1:0][31:0]                       frames_sent_in;
  logic [1:0][31:0]                       rx_frames_in;
  logic [1:0][3:0]                        link_status_in;
  logic                                   active_bank_in;
  logic                                   swap_pending_in;
  logic                                   pps_locked_in;
  logic                                   pps_missing_in;
  logic [3:0]                             transient_status_in;
  logic [31:0]                            transient_dropped_in;
  logic [31:0]                            transient_omitted_in;
  logic [31:0]                            transient_ignored_in;
  logic [1:0][31:0]                       transient_packets_in;
  logic [CONVERTERS-1:0]                  loss_in;
  logic [BEAMS-1:0]                       saturation_in;
  logic [1:0][1:0]                        frame_dropped_in;
  logic                                   dump_sent_in;
  logic                                   dump_dropped_in;
  logic                                   swap_refused_in;

  // A converter whose clock is absent reads not aligned. Its alignment flag
  // sits in the stopped clock domain and keeps whatever value it last had,
  // or its start value if the clock never ran.
  always_ff @(posedge clk) begin
    aligned_in       <= converter_aligned & converter_clock_present;
    lost_in          <= converter_lost;
    in_window_in     <= converter_in_window;
    arrival_phase_in <= converter_arrival_phase;
    bitslip_in       <= converter_bitslip;
    lane_delay_in    <= converter_lane_delay;
    drop_count_in    <= converter_drop_count;
    rejoin_count_in  <= converter_rejoin_count;
    frames_sent_in   <= frames_sent;
    rx_frames_in     <= rx_frames;
    link_status_in   <= link_status;
    active_bank_in   <= active_bank;
    swap_pending_in  <= swap_pending;
    pps_locked_in    <= pps_locked;
    pps_missing_in   <= pps_missing;
    transient_status_in  <= {transient_buffered, transient_drop_flag, transient_clearing,
                             transient_open};
    transient_dropped_in <= transient_dropped;
    transient_omitted_in <= transient_omitted;
    transient_ignored_in <= transient_ignored;
    transient_packets_in <= transient_packets_dropped;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      loss_in          <= '0;
      saturation_in    <= '0;
      frame_dropped_in <= '0;
      dump_sent_in     <= 1'b0;
      dump_dropped_in  <= 1'b0;
      swap_refused_in  <= 1'b0;
    end else begin
      loss_in          <= converter_loss;
      saturation_in    <= saturation_pulse;
      frame_dropped_in <= frame_dropped;
      dump_sent_in     <= dump_sent;
      dump_dropped_in  <= dump_dropped;
      swap_refused_in  <= swap_refused;
    end

  // A port is ready for frames at 1,000 Mb/s, full duplex, with its receive
  // clock counted by the clock monitor.
  logic [1:0] link_ready;

  for (genvar p = 0; p < 2; p++) begin : link_words
    assign link_ready[p] = link_status_in[p] == 4'b1101 && receive_clock_present[p];
  end

  // ---------------------------------------------------------------- address decode
  logic                    read_access;
  logic                    write_access;
  logic [31:0]             data;
  logic [15:0]             address;

  logic                    in_requant;
  logic                    in_converter;
  logic                    in_net;
  logic                    in_weight;
  logic [1:0]              converter;
  logic [2:0]              converter_field;
  logic                    port;
  logic [4:0]              net_field;

  assign address         = bus_address;
  assign data            = bus_write_data;
  assign read_access     = bus_request && !bus_write;
  assign write_access    = bus_request &&  bus_write;

  assign in_requant      = address[15:BEAM_BLOCK_BITS] == ADDRESS_REQUANT_SHIFT[15:BEAM_BLOCK_BITS]
                        && {1'b0, address[BEAM_BLOCK_BITS-1:0]} < (BEAM_BLOCK_BITS+1)'(BEAMS);
  assign converter       = address[4:3];
  assign converter_field = address[2:0];
  assign in_converter    = address[15:5] == ADDRESS_CONVERTER[15:5];
  assign port            = address[5];
  assign net_field       = address[4:0];
  assign in_net          = address[15:6] == ADDRESS_NET[15:6];
  assign in_weight       = address >= ADDRESS_WEIGHT && address < ADDRESS_WEIGHT + 16'(32 * BEAMS);

  function automatic logic write_to(input logic [15:0] target);
    return write_access && address == target;
  endfunction

  // ---------------------------------------------------------------- write decode
  // Writes are decoded into one flop per target and applied a cycle later.
  // Every register enable then comes straight from a flop.
  logic        hit_control;
  logic        hit_time_load_lo;
  logic        hit_time_load_hi;
  logic        hit_int_length;
  logic        hit_swap_at_lo;
  logic        hit_swap_at_hi;
  logic        hit_station_id;
  logic        hit_requant;
  logic        hit_dump_control;
  logic        hit_dump_ports;
  logic        hit_ring_control;
  logic        hit_ring_window;
  logic        hit_weight;
  logic [1:0]  hit_net_port;
  logic [4:0]  hit_net_field;
  logic        write_done;
  logic [31:0] write_data;
  logic [9:0]  write_address;

  logic                  clear_pps_errors;
  logic                  clear_weight_refused;
  logic                  clear_swap_refused;
  logic [BEAMS-1:0]      clear_saturations;
  logic                  clear_dumps_dropped;
  logic [CONVERTERS-1:0] clear_losses;
  logic [1:0]            clear_frames_dropped;
  logic [4:0]            clear_transient;

  always_ff @(posedge clk)
    if (!rst_n) begin
      hit_control          <= 1'b0;
      hit_time_load_lo     <= 1'b0;
      hit_time_load_hi     <= 1'b0;
      hit_int_length       <= 1'b0;
      hit_swap_at_lo       <= 1'b0;
      hit_swap_at_hi       <= 1'b0;
      hit_station_id       <= 1'b0;
      hit_requant          <= 1'b0;
      hit_dump_control     <= 1'b0;
      hit_dump_ports       <= 1'b0;
      hit_ring_control     <= 1'b0;
      hit_ring_window      <= 1'b0;
      hit_weight           <= 1'b0;
      hit_net_port         <= '0;
      hit_net_field        <= '0;
      write_done           <= 1'b0;
      write_data           <= '0;
      write_address        <= '0;
      clear_pps_errors     <= 1'b0;
      clear_weight_refused <= 1'b0;
      clear_swap_refused   <= 1'b0;
      clear_saturations    <= '0;
      clear_dumps_dropped  <= 1'b0;
      clear_losses         <= '0;
      clear_frames_dropped <= '0;
      clear_transient      <= '0;
    end else begin
      hit_control      <= write_to(ADDRESS_CONTROL);
      hit_time_load_lo <= write_to(ADDRESS_TIME_LOAD_LO);
      hit_time_load_hi <= write_to(ADDRESS_TIME_LOAD_HI);
      hit_swap_at_lo   <= write_to(ADDRESS_SWAP_AT_LO);
      hit_swap_at_hi   <= write_to(ADDRESS_SWAP_AT_HI);
      hit_station_id   <= write_to(ADDRESS_STATION_ID);
      hit_requant      <= write_access && in_requant;
      hit_dump_control <= write_to(ADDRESS_DUMP_CONTROL);
      hit_dump_ports   <= write_to(ADDRESS_NET + 16'(NET_DUMP_PORTS));
      hit_ring_control <= write_to(ADDRESS_TRANSIENT_CONTROL);
      hit_ring_window  <= write_to(ADDRESS_TRANSIENT_WINDOW);
      hit_weight       <= write_access && in_weight;
      hit_net_port[0]  <= write_access && in_net && !port;
      hit_net_port[1]  <= write_access && in_net &&  port;
      hit_net_field    <= net_field;
      write_done       <= write_access && !in_weight;
      write_data       <= data;
      write_address    <= address[9:0];

      // An integration length outside 1..INT_LENGTH_MAX is ignored and the
      // register keeps a length the accumulators can take.
      hit_int_length   <= write_to(ADDRESS_INT_LENGTH) && data != 0 && data <= INT_LENGTH_MAX;

      clear_pps_errors     <= write_to(ADDRESS_PPS_ERRORS);
      clear_weight_refused <= write_to(ADDRESS_WEIGHT_REFUSED);
      clear_swap_refused   <= write_to(ADDRESS_SWAP_REFUSED);
      clear_dumps_dropped  <= write_to(ADDRESS_DUMPS_DROPPED);
      for (int k = 0; k < BEAMS; k++)
        clear_saturations[k] <= write_to(ADDRESS_SATURATIONS + 16'(k));
      for (int n = 0; n < CONVERTERS; n++)
        clear_losses[n] <= write_to(ADDRESS_CONVERTER + 16'(8 * n) + 16'(CONVERTER_LOSSES));
      for (int p = 0; p < 2; p++)
        clear_frames_dropped[p] <= write_to(ADDRESS_NET + 16'(32 * p) + 16'(NET_FRAMES_DROPPED));
      clear_transient[0]   <= write_to(ADDRESS_TRANSIENT_DROPPED);
      clear_transient[1]   <= write_to(ADDRESS_TRANSIENT_OMITTED);
      clear_transient[2]   <= write_to(ADDRESS_TRIGGERS_IGNORED);
      for (int p = 0; p < 2; p++)
        clear_transient[3 + p] <= write_to(ADDRESS_TRANSIENT_PACKETS + 16'(p));
    end

  assign transient_clear = clear_transient;

  // ---------------------------------------------------------------- configuration registers
  logic [31:0] time_load_lo, time_load_hi;
  logic [31:0] swap_at_lo, swap_at_hi;
  logic [15:0] dump_port_source, dump_port_destination;
  logic [12:0] window_before, window_after;

  // The window is cut to half the ring as it is written, so the register
  // reads back the sizes in use. P is cut in the cycle of the write and Q a
  // cycle later against the cut P, because the limit is no power of two and
  // both compares in one cycle missed 133 MHz. Both sizes change together.
  logic        window_pending;
  logic [12:0] window_before_cut;
  logic [12:0] window_after_written;
  logic [12:0] window_after_room;

  assign window_before = write_data[12:0] > 13'(WINDOW_LIMIT) ? 13'(WINDOW_LIMIT) : write_data[12:0];
  assign window_after  = window_after_written > window_after_room ? window_after_room : window_after_written;

  always_ff @(posedge clk)
    if (!rst_n) begin
      window_pending       <= 1'b0;
      window_before_cut    <= '0;
      window_after_written <= '0;
      window_after_room    <= '0;
    end else begin
      window_pending <= hit_ring_window;
      if (hit_ring_window) begin
        window_before_cut    <= window_before;
        window_after_written <= write_data[28:16];
        window_after_room    <= write_data[12:0] > 13'(WINDOW_LIMIT) ? '0 : 13'(WINDOW_LIMIT) - write_data[12:0];
      end
    end

  assign time_load   = {time_load_hi, time_load_lo};
  assign swap_sample = {swap_at_hi, swap_at_lo};
  assign dump_source_port      = dump_port_source;
  assign dump_destination_port = dump_port_destination;

  always_ff @(posedge clk)
    if (!rst_n) begin
      array_reset           <= 1'b0;
      capture_reset         <= '0;
      tx_reset              <= 1'b0;
      rx_reset_a            <= 1'b0;
      rx_reset_b            <= 1'b0;
      pps_arm               <= 1'b0;
      pps_acquire           <= 1'b0;
      time_load_lo          <= '0;
      time_load_hi          <= '0;
      int_length            <= INT_LENGTH_WIDTH'(INT_LENGTH_RESET);
      swap_at_lo            <= '0;
      swap_at_hi            <= '0;
      swap_request          <= 1'b0;
      station_id            <= '0;
      requant_shift         <= {BEAMS{5'(REQUANT_SHIFT_RESET)}};
      dump_enable           <= 1'b1;
      dump_port_source      <= '0;
      dump_port_destination <= '0;
      transient_trigger     <= 1'b0;
      transient_abort       <= 1'b0;
      transient_before      <= '0;
      transient_after       <= '0;
    end else begin
      pps_arm           <= 1'b0;
      pps_acquire       <= 1'b0;
      swap_request      <= 1'b0;
      transient_trigger <= hit_ring_control && write_data[0];
      transient_abort   <= hit_ring_control && write_data[1];

      if (hit_control) begin
        array_reset   <= write_data[0];
        capture_reset <= write_data[7:4];
        tx_reset      <= write_data[8];
        rx_reset_a    <= write_data[9];
        rx_reset_b    <= write_data[10];
        pps_arm       <= write_data[16];
        pps_acquire   <= write_data[17] && write_data[0];
      end

      if (hit_time_load_lo) time_load_lo <= write_data;
      if (hit_time_load_hi) time_load_hi <= write_data;
      if (hit_int_length)   int_length   <= write_data[INT_LENGTH_WIDTH-1:0];

      if (hit_swap_at_lo) swap_at_lo <= write_data;
      if (hit_swap_at_hi) begin
        swap_at_hi   <= write_data;
        swap_request <= 1'b1;
      end

      if (hit_station_id)   station_id <= write_data[15:0];
      if (hit_requant)      requant_shift[write_address[BEAM_BLOCK_BITS-1:0]] <= write_data[4:0];
      if (hit_dump_control) dump_enable <= write_data[0];
      if (hit_dump_ports) begin
        dump_port_source      <= write_data[31:16];
        dump_port_destination <= write_data[15:0];
      end
      if (window_pending) begin
        transient_before <= window_before_cut;
        transient_after  <= window_after;
      end
    end

  for (genvar p = 0; p < 2; p++) begin : net_registers
    always_ff @(posedge clk)
      if (!rst_n) begin
        net_enable[p]                 <= 1'b0;
        source_mac[p]                 <= '0;
        destination_mac[p]            <= '0;
        source_ip[p]                  <= '0;
        destination_ip[p]             <= '0;
        beam_source_port[p]           <= '0;
        beam_destination_port[p]      <= '0;
        transient_source_port[p]      <= '0;
        transient_destination_port[p] <= '0;
      end else if (hit_net_port[p]) begin
        case (hit_net_field)
          NET_CONTROL:            net_enable[p]             <= write_data[0];
          NET_SOURCE_MAC_HI:      source_mac[p][47:32]      <= write_data[15:0];
          NET_SOURCE_MAC_LO:      source_mac[p][31:0]       <= write_data;
          NET_DESTINATION_MAC_HI: destination_mac[p][47:32] <= write_data[15:0];
          NET_DESTINATION_MAC_LO: destination_mac[p][31:0]  <= write_data;
          NET_SOURCE_IP:          source_ip[p]              <= write_data;
          NET_DESTINATION_IP:     destination_ip[p]         <= write_data;
          NET_BEAM_PORTS: begin
            beam_source_port[p]      <= write_data[31:16];
            beam_destination_port[p] <= write_data[15:0];
          end
          NET_TRANSIENT_PORTS: begin
            transient_source_port[p]      <= write_data[31:16];
            transient_destination_port[p] <= write_data[15:0];
          end
          default: ;
        endcase
      end

    // A command with both start bits set starts nothing.
    always_ff @(posedge clk)
      if (!rst_n) begin
        mdio_phy_address[p] <= '0;
        mdio_register[p]    <= '0;
        mdio_write_data[p]  <= '0;
        mdio_start_read[p]  <= 1'b0;
        mdio_start_write[p] <= 1'b0;
      end else begin
        mdio_start_read[p]  <= 1'b0;
        mdio_start_write[p] <= 1'b0;
        if (hit_net_port[p]) begin
          case (hit_net_field)
            NET_MDIO_ADDRESS: begin
              mdio_phy_address[p] <= write_data[4:0];
              mdio_register[p]    <= write_data[12:8];
            end
            NET_MDIO_WRITE_DATA: mdio_write_data[p] <= write_data[15:0];
            NET_MDIO_CONTROL: begin
              mdio_start_read[p]  <= write_data[1:0] == 2'b01;
              mdio_start_write[p] <= write_data[1:0] == 2'b10;
            end
            default: ;
          endcase
        end
      end
  end

  // ---------------------------------------------------------------- weight handshake
  // A weight write holds the bus until the engine array takes or refuses
  // it, also during an array reset. The wait is cut at WEIGHT_WAIT_CYCLES
  // and counted as a refusal, which frees the bus before the next SPI
  // request can arrive.
  logic                                  weight_waiting;
  logic [$clog2(WEIGHT_WAIT_CYCLES)-1:0] weight_wait;
  logic                                  weight_done;
  logic                                  weight_local_refusal;

  always_ff @(posedge clk)
    if (!rst_n) begin
      weight_valid         <= 1'b0;
      weight_waiting       <= 1'b0;
      weight_wait          <= '0;
      weight_done          <= 1'b0;
      weight_local_refusal <= 1'b0;
      weight_beam          <= '0;
      weight_element       <= '0;
      weight_re            <= '0;
      weight_im            <= '0;
    end else begin
      weight_done          <= 1'b0;
      weight_local_refusal <= 1'b0;

      if (hit_weight) begin
        weight_beam    <= 4'(write_address[9:5]);
        weight_element <= write_address[4:0];
        weight_re      <= write_data[31:16];
        weight_im      <= write_data[15:0];
        weight_wait    <= '0;
        weight_valid   <= 1'b1;
        weight_waiting <= 1'b1;
      end else if (weight_waiting) begin
        weight_wait <= weight_wait + 1'b1;
        if (weight_ready || weight_refused) begin
          weight_valid   <= 1'b0;
          weight_waiting <= 1'b0;
          weight_done    <= 1'b1;
        end else if (weight_wait == ($clog2(WEIGHT_WAIT_CYCLES))'(WEIGHT_WAIT_CYCLES - 1)) begin
          weight_valid         <= 1'b0;
          weight_waiting       <= 1'b0;
          weight_done          <= 1'b1;
          weight_local_refusal <= 1'b1;
        end
      end
    end

  // ---------------------------------------------------------------- event counters
  logic [31:0]                 pps_errors_count;
  logic [31:0]                 weight_refused_count;
  logic [31:0]                 swap_refused_count;
  logic [BEAMS-1:0][31:0]      saturation_count;
  logic [31:0]                 dumps_sent_count;
  logic [31:0]                 dumps_dropped_count;
  logic [CONVERTERS-1:0][31:0] converter_loss_count;
  logic [1:0][31:0]            frames_dropped_count;

  // PPS error pulses are registered first, because pulse 0 comes from the
  // PPS edge through logic, and the counter's enable is its adder's carry.
  logic [1:0] pps_error_late;

  always_ff @(posedge clk)
    if (!rst_n) pps_error_late <= '0;
    else        pps_error_late <= pps_error_pulse;

  bfc_event_counter #(.EVENTS(2)) pps_errors_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear_pps_errors),
    .event_pulse (pps_error_late),
    .count       (pps_errors_count)
  );

  bfc_event_counter #(.EVENTS(2)) weight_refused_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear_weight_refused),
    .event_pulse ({weight_local_refusal, weight_refused}),
    .count       (weight_refused_count)
  );

  bfc_event_counter swap_refused_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear_swap_refused),
    .event_pulse (swap_refused_in),
    .count       (swap_refused_count)
  );

  for (genvar k = 0; k < BEAMS; k++) begin : saturations
    bfc_event_counter saturation_counter (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (clear_saturations[k]),
      .event_pulse (saturation_in[k]),
      .count       (saturation_count[k])
    );
  end

  bfc_event_counter #(.SATURATE(1'b0)) dumps_sent_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (1'b0),
    .event_pulse (dump_sent_in),
    .count       (dumps_sent_count)
  );

  bfc_event_counter dumps_dropped_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear_dumps_dropped),
    .event_pulse (dump_dropped_in),
    .count       (dumps_dropped_count)
  );

  for (genvar n = 0; n < CONVERTERS; n++) begin : losses
    bfc_event_counter loss_counter (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (clear_losses[n]),
      .event_pulse (loss_in[n]),
      .count       (converter_loss_count[n])
    );
  end

  for (genvar p = 0; p < 2; p++) begin : drops
    bfc_event_counter #(.EVENTS(2)) frames_dropped_counter (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (clear_frames_dropped[p]),
      .event_pulse (frame_dropped_in[p]),
      .count       (frames_dropped_count[p])
    );
  end

  // ---------------------------------------------------------------- high word latches
  // Reading a LO word latches its HI word in the same cycle, and a LO then
  // HI read pair returns one consistent 64-bit value.
  logic [31:0]                 pps_count_hi;
  logic [31:0]                 sample_count_hi;
  logic [CONVERTERS-1:0][31:0] drop_count_hi;
  logic [CONVERTERS-1:0][31:0] rejoin_count_hi;
  logic [CONVERTERS-1:0][31:0] drop_count_hi_input;
  logic [CONVERTERS-1:0][31:0] rejoin_count_hi_input;

  for (genvar n = 0; n < CONVERTERS; n++) begin : high_words
    assign drop_count_hi_input[n]   = drop_count_in[n][63:32];
    assign rejoin_count_hi_input[n] = rejoin_count_in[n][63:32];
  end

  // The LO word is taken a cycle after the request reaches the register
  // file, so the HI word is latched in that same cycle.
  logic                  latch_pps_hi;
  logic                  latch_sample_hi;
  logic [CONVERTERS-1:0] latch_drop_hi;
  logic [CONVERTERS-1:0] latch_rejoin_hi;

  always_ff @(posedge clk)
    if (!rst_n) begin
      latch_pps_hi    <= 1'b0;
      latch_sample_hi <= 1'b0;
      latch_drop_hi   <= '0;
      latch_rejoin_hi <= '0;
    end else begin
      latch_pps_hi    <= read_access && address == ADDRESS_PPS_COUNT_LO;
      latch_sample_hi <= read_access && address == ADDRESS_SAMPLE_COUNT_LO;
      for (int n = 0; n < CONVERTERS; n++) begin
        latch_drop_hi[n]   <= read_access && in_converter && converter == 2'(n)
                              && converter_field == CONVERTER_DROP_LO;
        latch_rejoin_hi[n] <= read_access && in_converter && converter == 2'(n)
                              && converter_field == CONVERTER_REJOIN_LO;
      end
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      pps_count_hi    <= '0;
      sample_count_hi <= '0;
      drop_count_hi   <= '0;
      rejoin_count_hi <= '0;
    end else begin
      if (latch_pps_hi)    pps_count_hi    <= pps_count[63:32];
      if (latch_sample_hi) sample_count_hi <= sample_count[63:32];
      for (int n = 0; n < CONVERTERS; n++) begin
        if (latch_drop_hi[n])   drop_count_hi[n]   <= drop_count_hi_input[n];
        if (latch_rejoin_hi[n]) rejoin_count_hi[n] <= rejoin_count_hi_input[n];
      end
    end

  // ---------------------------------------------------------------- read multiplexer
  // Every readable word sits in one 256-word page indexed by the low address
  // byte. Unmapped words are constant zero and drop out of the multiplexer,
  // which is split into two registered stages of 32 and 8 words.
  logic [31:0] page [256];
  logic        page_hit;
  logic [31:0] read_value;

  function automatic logic [7:0] slot(input logic [15:0] base, input int offset);
    return 8'(int'(base) + offset);
  endfunction

  logic [CONVERTERS-1:0][31:0] converter_status_word;
  logic [CONVERTERS-1:0][31:0] drop_count_lo;
  logic [CONVERTERS-1:0][31:0] rejoin_count_lo;
  logic [1:0][31:0]            source_mac_hi_word;
  logic [1:0][31:0]            source_mac_lo_word;
  logic [1:0][31:0]            destination_mac_hi_word;
  logic [1:0][31:0]            destination_mac_lo_word;

  for (genvar n = 0; n < CONVERTERS; n++) begin : converter_words
    assign converter_status_word[n] = {9'b0, lane_delay_in[n], 4'b0, bitslip_in[n],
                                       2'b0, arrival_phase_in[n], in_window_in[n],
                                       converter_clock_present[n], lost_in[n],
                                       aligned_in[n]};
    assign drop_count_lo[n]   = drop_count_in[n][31:0];
    assign rejoin_count_lo[n] = rejoin_count_in[n][31:0];
  end

  for (genvar p = 0; p < 2; p++) begin : net_words
    assign source_mac_hi_word[p]      = {16'b0, source_mac[p][47:32]};
    assign source_mac_lo_word[p]      = source_mac[p][31:0];
    assign destination_mac_hi_word[p] = {16'b0, destination_mac[p][47:32]};
    assign destination_mac_lo_word[p] = destination_mac[p][31:0];
  end

  always_comb begin
    for (int a = 0; a < 256; a++) page[a] = '0;

    page[slot(ADDRESS_ID, 0)]              = ID_VALUE;
    page[slot(ADDRESS_VERSION, 0)]         = VERSION_VALUE;
    page[slot(ADDRESS_CONTROL, 0)]         = {21'b0, rx_reset_b, rx_reset_a, tx_reset, capture_reset,
                                              3'b0, array_reset};
    page[slot(ADDRESS_STATUS, 0)]          = {17'b0, pps_locked_in, pps_errors_count != '0, pps_missing_in,
                                              active_bank_in, swap_pending_in,
                                              link_ready[1], link_ready[0], aligned_in,
                                              1'b0, pps_armed, running, pll_lock};
    page[slot(ADDRESS_TIME_LOAD_LO, 0)]    = time_load_lo;
    page[slot(ADDRESS_TIME_LOAD_HI, 0)]    = time_load_hi;
    page[slot(ADDRESS_PPS_COUNT_LO, 0)]    = pps_count[31:0];
    page[slot(ADDRESS_PPS_COUNT_HI, 0)]    = pps_count_hi;
    page[slot(ADDRESS_SAMPLE_COUNT_LO, 0)] = sample_count[31:0];
    page[slot(ADDRESS_SAMPLE_COUNT_HI, 0)] = sample_count_hi;
    page[slot(ADDRESS_PPS_PERIOD, 0)]      = pps_period;
    page[slot(ADDRESS_PPS_ERRORS, 0)]      = pps_errors_count;
    for (int i = 0; i < 7; i++)
      page[slot(ADDRESS_CLOCK_RATE, i)]    = clock_rate[i];

    page[slot(ADDRESS_INT_LENGTH, 0)]      = 32'(int_length);
    page[slot(ADDRESS_SWAP_AT_LO, 0)]      = swap_at_lo;
    page[slot(ADDRESS_SWAP_AT_HI, 0)]      = swap_at_hi;
    page[slot(ADDRESS_BANK, 0)]            = {30'b0, swap_pending_in, active_bank_in};
    page[slot(ADDRESS_WEIGHT_REFUSED, 0)]  = weight_refused_count;
    page[slot(ADDRESS_SWAP_REFUSED, 0)]    = swap_refused_count;
    page[slot(ADDRESS_STATION_ID, 0)]      = {16'b0, station_id};
    for (int k = 0; k < BEAMS; k++) begin
      page[slot(ADDRESS_REQUANT_SHIFT, k)] = {27'b0, requant_shift[k]};
      page[slot(ADDRESS_SATURATIONS, k)]   = saturation_count[k];
    end
    page[slot(ADDRESS_DUMP_CONTROL, 0)]    = {31'b0, dump_enable};
    page[slot(ADDRESS_DUMPS_SENT, 0)]      = dumps_sent_count;
    page[slot(ADDRESS_DUMPS_DROPPED, 0)]   = dumps_dropped_count;

    page[slot(ADDRESS_TRANSIENT_WINDOW, 0)]  = {3'b0, transient_after, 3'b0, transient_before};
    page[slot(ADDRESS_TRANSIENT_STATUS, 0)]  = {28'b0, transient_status_in};
    page[slot(ADDRESS_TRANSIENT_DROPPED, 0)] = transient_dropped_in;
    page[slot(ADDRESS_TRANSIENT_OMITTED, 0)] = transient_omitted_in;
    page[slot(ADDRESS_TRIGGERS_IGNORED, 0)]  = transient_ignored_in;
    for (int p = 0; p < 2; p++)
      page[slot(ADDRESS_TRANSIENT_PACKETS, p)] = transient_packets_in[p];

    for (int n = 0; n < CONVERTERS; n++) begin
      page[slot(ADDRESS_CONVERTER, 8*n + int'(CONVERTER_STATUS))]    = converter_status_word[n];
      page[slot(ADDRESS_CONVERTER, 8*n + int'(CONVERTER_LOSSES))]    = converter_loss_count[n];
      page[slot(ADDRESS_CONVERTER, 8*n + int'(CONVERTER_DROP_LO))]   = drop_count_lo[n];
      page[slot(ADDRESS_CONVERTER, 8*n + int'(CONVERTER_DROP_HI))]   = drop_count_hi[n];
      page[slot(ADDRESS_CONVERTER, 8*n + int'(CONVERTER_REJOIN_LO))] = rejoin_count_lo[n];
      page[slot(ADDRESS_CONVERTER, 8*n + int'(CONVERTER_REJOIN_HI))] = rejoin_count_hi[n];
    end

    for (int p = 0; p < 2; p++) begin
      page[slot(ADDRESS_NET, 32*p + int'(NET_CONTROL))]            = {31'b0, net_enable[p]};
      page[slot(ADDRESS_NET, 32*p + int'(NET_SOURCE_MAC_HI))]      = source_mac_hi_word[p];
      page[slot(ADDRESS_NET, 32*p + int'(NET_SOURCE_MAC_LO))]      = source_mac_lo_word[p];
      page[slot(ADDRESS_NET, 32*p + int'(NET_DESTINATION_MAC_HI))] = destination_mac_hi_word[p];
      page[slot(ADDRESS_NET, 32*p + int'(NET_DESTINATION_MAC_LO))] = destination_mac_lo_word[p];
      page[slot(ADDRESS_NET, 32*p + int'(NET_SOURCE_IP))]          = source_ip[p];
      page[slot(ADDRESS_NET, 32*p + int'(NET_DESTINATION_IP))]     = destination_ip[p];
      page[slot(ADDRESS_NET, 32*p + int'(NET_BEAM_PORTS))]         = {beam_source_port[p],
                                                                beam_destination_port[p]};
      page[slot(ADDRESS_NET, 32*p + int'(NET_TRANSIENT_PORTS))]    = {transient_source_port[p],
                                                                transient_destination_port[p]};
      page[slot(ADDRESS_NET, 32*p + int'(NET_FRAMES_SENT))]        = frames_sent_in[p];
      page[slot(ADDRESS_NET, 32*p + int'(NET_FRAMES_DROPPED))]     = frames_dropped_count[p];
      page[slot(ADDRESS_NET, 32*p + int'(NET_RX_FRAMES))]          = rx_frames_in[p];
      page[slot(ADDRESS_NET, 32*p + int'(NET_LINK_STATUS))]        = {28'b0, link_status_in[p]};
      page[slot(ADDRESS_NET, 32*p + int'(NET_MDIO_ADDRESS))]       = {19'b0, mdio_register[p],
                                                                3'b0, mdio_phy_address[p]};
      page[slot(ADDRESS_NET, 32*p + int'(NET_MDIO_WRITE_DATA))]    = {16'b0, mdio_write_data[p]};
      page[slot(ADDRESS_NET, 32*p + int'(NET_MDIO_CONTROL))]       = {30'b0, mdio_ignored[p], mdio_busy[p]};
      page[slot(ADDRESS_NET, 32*p + int'(NET_MDIO_READ_DATA))]     = {16'b0, mdio_read_data[p]};
    end
    page[slot(ADDRESS_NET, int'(NET_DUMP_PORTS))] = {dump_port_source, dump_port_destination};
  end

  assign page_hit = address[15:8] == 8'h00;

  // The read address is registered once per block of 32 words, so every
  // block multiplexer has its own select lines.
  localparam int BLOCKS = 8;

  logic [BLOCKS-1:0][4:0] block_address;
  logic [2:0]             address_block;
  logic                   address_page_hit;
  logic                   read_addressed;

  (* keep *)
  always_ff @(posedge clk)
    if (read_access) block_address <= {BLOCKS{address[4:0]}};

  always_ff @(posedge clk)
    if (!rst_n) begin
      address_block    <= '0;
      address_page_hit <= 1'b0;
      read_addressed   <= 1'b0;
    end else begin
      read_addressed <= read_access;
      if (read_access) begin
        address_block    <= address[7:5];
        address_page_hit <= page_hit;
      end
    end

  logic [BLOCKS-1:0][31:0] block_word;
  logic [2:0]              read_block;
  logic                    read_page_hit;
  logic                    read_pending;

  always_ff @(posedge clk)
    if (!rst_n) begin
      block_word    <= '0;
      read_block    <= '0;
      read_page_hit <= 1'b0;
      read_pending  <= 1'b0;
    end else begin
      read_pending <= read_addressed;
      if (read_addressed) begin
        for (int b = 0; b < BLOCKS; b++) block_word[b] <= page[{3'(b), block_address[b]}];
        read_block    <= address_block;
        read_page_hit <= address_page_hit;
      end
    end

  assign read_value = read_page_hit ? block_word[read_block] : '0;

  // ---------------------------------------------------------------- bus response
  always_ff @(posedge clk)
    if (!rst_n) begin
      bus_done      <= 1'b0;
      bus_read_data <= '0;
    end else begin
      bus_done <= read_pending || write_done || weight_done;
      if (read_pending) bus_read_data <= read_value;
    end

endmodule
