// ----------------------------------------------------------------------------
// bfc_tb_top.sv  station beamformer top-level testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

`ifndef BFC_DUT
`define BFC_DUT bfc_top
`endif

module bfc_tb_top #(
  parameter int          STARTUP_CYCLES    = 65_536,
  parameter int unsigned CYCLES_PER_SECOND = 100_000_000,
  parameter int unsigned COUNT_PER_SECOND  = 25_000_000,
  parameter int          CLOCK_GATE_CYCLES = 100_000,
  parameter int          SPI_SETTLE        = 2000
);

  int log_file;

  // ---------------------------------------------------------------- pins
  logic        ref_clk_10m;
  logic        pps_in;
  logic        trigger_in;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         adc_spi_sclk;
  wire         adc_spi_sdio;
  wire  [3:0]  adc_spi_cs_n;
  wire         phy_a_reset_n;
  wire         phy_b_reset_n;

  logic [3:0]  adc_dco;
  logic [3:0]  adc_fco;
  logic [31:0] adc_data;

  wire         eth_a_txc;
  wire         eth_a_tx_ctl;
  wire  [3:0]  eth_a_txd;
  wire         eth_a_mdc;
  logic        eth_a_rxc;
  logic        eth_a_rx_ctl;
  logic [3:0]  eth_a_rxd;
  wire         eth_a_mdio;
  wire         eth_b_txc;
  wire         eth_b_tx_ctl;
  wire  [3:0]  eth_b_txd;
  wire         eth_b_mdc;
  logic        eth_b_rxc;
  logic        eth_b_rx_ctl;
  logic [3:0]  eth_b_rxd;
  wire         eth_b_mdio;

  wire         sdram_clk;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [12:0] sdram_a;
  wire  [1:0]  sdram_ba;
  wire  [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;

  // ---------------------------------------------------------------- design under test
  // A stand-in or a netlist has no parameters, and its build defines
  // BFC_DUT_FIXED.
`ifdef BFC_DUT_FIXED
  `BFC_DUT dut (
`else
  `BFC_DUT #(
    .STARTUP_CYCLES    (STARTUP_CYCLES),
    .CYCLES_PER_SECOND (CYCLES_PER_SECOND),
    .COUNT_PER_SECOND  (COUNT_PER_SECOND),
    .CLOCK_GATE_CYCLES (CLOCK_GATE_CYCLES),
    .SPI_SETTLE        (SPI_SETTLE)
  ) dut (
`endif
    .ref_clk_10m   (ref_clk_10m),
    .pps_in        (pps_in),
    .trigger_in    (trigger_in),
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .adc_spi_sclk  (adc_spi_sclk),
    .adc_spi_sdio  (adc_spi_sdio),
    .adc_spi_cs_n  (adc_spi_cs_n),
    .phy_a_reset_n (phy_a_reset_n),
    .phy_b_reset_n (phy_b_reset_n),
    .adc_dco       (adc_dco),
    .adc_fco       (adc_fco),
    .adc_data      (adc_data),
    .eth_a_txc     (eth_a_txc),
    .eth_a_tx_ctl  (eth_a_tx_ctl),
    .eth_a_txd     (eth_a_txd),
    .eth_a_mdc     (eth_a_mdc),
    .eth_a_rxc     (eth_a_rxc),
    .eth_a_rx_ctl  (eth_a_rx_ctl),
    .eth_a_rxd     (eth_a_rxd),
    .eth_a_mdio    (eth_a_mdio),
    .eth_b_txc     (eth_b_txc),
    .eth_b_tx_ctl  (eth_b_tx_ctl),
    .eth_b_txd     (eth_b_txd),
    .eth_b_mdc     (eth_b_mdc),
    .eth_b_rxc     (eth_b_rxc),
    .eth_b_rx_ctl  (eth_b_rx_ctl),
    .eth_b_rxd     (eth_b_rxd),
    .eth_b_mdio    (eth_b_mdio),
    .sdram_clk     (sdram_clk),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_a       (sdram_a),
    .sdram_ba      (sdram_ba),
    .sdram_dq      (sdram_dq),
    .sdram_dqm     (sdram_dqm)
  );

  // ---------------------------------------------------------------- SDRAM
  // Icarus does not parse the model, so its four-state runs leave the SDRAM
  // pins unchecked. They can put a plain responder there instead.
`ifdef VERILATOR
  bfc_sdram_model sdram (.*);

  // Burst log for rate figures, written only with +sdram_log=FILE
  bfc_sdram_monitor sdram_monitor (.*);
`elsif BFC_SDRAM_RESPONDER
  bfc_sdram_responder sdram (.*);
`endif

  // ---------------------------------------------------------------- SDRAM bursts at the pins
  // A burst runs from its READ or WRITE to the BURST TERMINATE or PRECHARGE
  // that ends it, counted in SDRAM clock cycles from its column command.
  localparam int BURST_NONE  = 0;
  localparam int BURST_READ  = 1;
  localparam int BURST_WRITE = 2;

  int burst_kind  = BURST_NONE;
  int burst_cycle = 0;

  // Every AUTO REFRESH must follow the one before within 770 cycles
  // (specification, section 10.3), and a longer gap is logged.
  localparam int REFRESH_LIMIT = 770;

  longint sdram_edge   = 0;
  longint refresh_edge = -1;

  always @(posedge sdram_clk) begin
    sdram_edge++;
    if (burst_kind != BURST_NONE)
      burst_cycle++;
    if (!sdram_cke) begin
      burst_kind   = BURST_NONE;
      refresh_edge = -1;
    end else if (!sdram_cs_n && {sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b001) begin
      if (refresh_edge >= 0 && sdram_edge - refresh_edge > REFRESH_LIMIT)
        $fwrite(log_file, "%0d refresh_gap %0d\n", now_ps(), sdram_edge - refresh_edge);
      refresh_edge = sdram_edge;
    end else if (!sdram_cs_n)
      case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
        3'b101: begin
          burst_kind  = BURST_READ;
          burst_cycle = 0;
        end
        3'b100: begin
          burst_kind  = BURST_WRITE;
          burst_cycle = 0;
        end
        3'b110, 3'b010:
          burst_kind = BURST_NONE;
        default: ;
      endcase
  end

  function automatic string burst_name(input int kind);
    return kind == BURST_READ ? "read" : kind == BURST_WRITE ? "write" : "none";
  endfunction

`ifndef BFC_DUT_FIXED
  // ---------------------------------------------------------------- reset probes
  // The resets and the trigger as the units take them, logged at each change
  // together with the burst on the SDRAM pins. Only the RTL has these nets.
  localparam int PROBES = 12;

  function automatic string probe_name(input int index);
    case (index)
      0:       return "por";
      1:       return "init_done";
      2:       return "array_reset";
      3:       return "capture1";
      4:       return "tx";
      5:       return "rx_a";
      6:       return "rx_b";
      7:       return "trigger";
      8:       return "capture1_own";
      9:       return "tx_own";
      10:      return "rx_a_own";
      default: return "rx_b_own";
    endcase
  endfunction

  logic [PROBES-1:0] probe_now;
  logic [PROBES-1:0] probe_before = '0;
  int                reset_pin_faults = 0;

  assign probe_now = {dut.u_core.rx_b_rst_n, dut.u_core.rx_a_rst_n, dut.u_core.tx_rst_n,
                      dut.u_core.capture_rst_n[1], dut.u_core.arrival_trigger_level,
                      dut.u_core.rx_b_array_rst_n, dut.u_core.rx_a_array_rst_n,
                      dut.u_core.tx_array_rst_n, dut.u_core.capture_array_rst_n[1],
                      dut.u_core.arrival_array_reset, dut.u_core.sdram_init_done,
                      dut.u_core.sdram_por_n};

  // Sampled mid-cycle, so a value is the one the units take at the next edge
  always @(negedge dut.u_core.clk or negedge dut.u_core.sdram_por_n) begin
    for (int i = 0; i < PROBES; i++)
      if (probe_now[i] !== probe_before[i])
        $fwrite(log_file, "%0d probe %s %0d %s %0d\n", now_ps(), probe_name(i), probe_now[i],
                burst_name(burst_kind), burst_cycle);
    probe_before = probe_now;
  end

  // Every SDRAM clock edge of a power-on reset after the first must see CKE
  // low and the device deselected (interface, pin behaviour). The first one
  // starts from the configured values, which the simulator draws at random.
  logic powered = 1'b0;

  always @(posedge dut.u_core.sdram_por_n)
    powered = 1'b1;

  always @(posedge sdram_clk)
    if (!dut.u_core.sdram_por_n && powered &&
        !(!sdram_cke && sdram_cs_n && sdram_ras_n && sdram_cas_n && sdram_we_n &&
          sdram_dqm == 4'hf) && reset_pin_faults < 4) begin
      reset_pin_faults++;
      $fwrite(log_file, "%0d reset_pins cke %0d command %b dqm %h\n", now_ps(), sdram_cke,
              {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n}, sdram_dqm);
    end
`endif

  // ---------------------------------------------------------------- board pull-ups
  pullup (adc_spi_sdio);
  pullup (eth_a_mdio);
  pullup (eth_b_mdio);

  // ---------------------------------------------------------------- converters
  for (genvar n = 0; n < 4; n++) begin : converter
    bfc_adc_bfm #(.CONVERTER(n)) adc (
      .dco      (adc_dco[n]),
      .fco      (adc_fco[n]),
      .data     (adc_data[8*n +: 8]),
      .spi_sclk (adc_spi_sclk),
      .spi_sdio (adc_spi_sdio),
      .spi_cs_n (adc_spi_cs_n[n]),
      .log_file (log_file)
    );
  end

  // ---------------------------------------------------------------- station timing
  bfc_ref_bfm reference (
    .ref_clk (ref_clk_10m),
    .pps     (pps_in)
  );

  // ---------------------------------------------------------------- station controller
  bfc_spi_master spi (
    .sck  (spi_sck),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  // ---------------------------------------------------------------- Ethernet PHYs
  bfc_rgmii_monitor #(.NAME("a")) monitor_a (
    .phy_reset_n (phy_a_reset_n),
    .txc         (eth_a_txc),
    .tx_ctl      (eth_a_tx_ctl),
    .txd         (eth_a_txd)
  );

  bfc_rgmii_monitor #(.NAME("b")) monitor_b (
    .phy_reset_n (phy_b_reset_n),
    .txc         (eth_b_txc),
    .tx_ctl      (eth_b_tx_ctl),
    .txd         (eth_b_txd)
  );

  bfc_rgmii_source #(.NAME("a")) phy_a (
    .rxc    (eth_a_rxc),
    .rx_ctl (eth_a_rx_ctl),
    .rxd    (eth_a_rxd)
  );

  bfc_rgmii_source #(.NAME("b")) phy_b (
    .rxc    (eth_b_rxc),
    .rx_ctl (eth_b_rx_ctl),
    .rxd    (eth_b_rxd)
  );

  // ---------------------------------------------------------------- PHY management
  // Each PHY reports the link state of its in-band status source
  bfc_mdio_phy #(.NAME("a"), .PHY_ADDRESS(5'd1)) management_a (
    .phy_reset_n      (phy_a_reset_n),
    .mdc              (eth_a_mdc),
    .mdio             (eth_a_mdio),
    .link_up          (phy_a.link_up),
    .link_speed       (phy_a.speed),
    .link_full_duplex (phy_a.full_duplex),
    .log_file         (log_file)
  );

  bfc_mdio_phy #(.NAME("b"), .PHY_ADDRESS(5'd3)) management_b (
    .phy_reset_n      (phy_b_reset_n),
    .mdc              (eth_b_mdc),
    .mdio             (eth_b_mdio),
    .link_up          (phy_b.link_up),
    .link_speed       (phy_b.speed),
    .link_full_duplex (phy_b.full_duplex),
    .log_file         (log_file)
  );

  // ---------------------------------------------------------------- scenario script

  // $realtime is read into a variable before scaling, because Verilator
  // 5.046 scales the integer time when $realtime sits inside an expression
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1.0e3);
  endfunction

  task automatic wait_until_ps(input longint target);
    if (target > now_ps())
      #(real'(target - now_ps()) / 1.0e3);
  endtask

  // Held actions wait for a burst of the given kind on the SDRAM pins whose
  // cycle lies in the given range, then act 2 ns after that SDRAM clock edge.
  // The kind por instead waits for the release of the power-on reset, so the
  // action lands in the first array cycle after it.
  localparam int HOLD_POWER_ON = 3;

  int hold_kind = BURST_WRITE;
  int hold_from = 96;
  int hold_to   = 160;

`ifndef BFC_DUT_FIXED
  wire power_on_n = dut.u_core.por_n;
`else
  wire power_on_n = 1'b1;
`endif

  task automatic wait_for_burst;
    if (hold_kind == HOLD_POWER_ON) begin
      if (power_on_n)
        $fwrite(log_file, "%0d error power-on reset not asserted at a held action\n", now_ps());
      @(posedge power_on_n);
      #2;
      return;
    end
    begin
      longint give_up = now_ps() + 100_000_000;
      forever begin
        @(posedge sdram_clk);
        #1;
        if (burst_kind == hold_kind && burst_cycle >= hold_from && burst_cycle <= hold_to)
          break;
        if (now_ps() > give_up) begin
          $fwrite(log_file, "%0d error no %s burst for a held action within 100 us\n", now_ps(),
                  burst_name(hold_kind));
          break;
        end
      end
    end
    #1;
  endtask

  function automatic string held_burst();
    return $sformatf("%s %0d", burst_name(burst_kind), burst_cycle);
  endfunction

  task automatic run_script(input int file);
    string       command;
    string       text;
    int          count;
    longint      time_ps;
    longint      interval_ps;
    longint      deadline;
    int          port;
    int          level;
    int          size;
    int          bits;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] expected;
    logic [1:0]  speed;
    logic        duplex;
    forever begin
      count = $fscanf(file, "%s", command);
      if (count != 1) begin
        $fwrite(log_file, "%0d error script ends without finish\n", now_ps());
        return;
      end
      if (command == "at") begin
        count = $fscanf(file, "%d", time_ps);
        wait_until_ps(time_ps);
      end else if (command == "wait") begin
        count = $fscanf(file, "%d", time_ps);
        wait_until_ps(now_ps() + time_ps);
      end else if (command == "spi") begin
        count = $fscanf(file, "%d %d", time_ps, interval_ps);
        spi.set_timing(real'(time_ps) / 1.0e3, real'(interval_ps) / 1.0e3);
      end else if (command == "write") begin
        count = $fscanf(file, "%h %h", address, value);
        $fwrite(log_file, "%0d write %04x %08x\n", now_ps(), address, value);
        spi.write_word(address, value);
      end else if (command == "read") begin
        count = $fscanf(file, "%h", address);
        time_ps = now_ps();
        spi.read_word(address, value);
        $fwrite(log_file, "%0d read %04x %08x\n", time_ps, address, value);
      end else if (command == "poll") begin
        count = $fscanf(file, "%h %h %h %d %d", address, mask, expected, interval_ps, deadline);
        deadline += now_ps();
        forever begin
          time_ps = now_ps();
          spi.read_word(address, value);
          if ((value & mask) == expected) begin
            $fwrite(log_file, "%0d poll %04x %08x done\n", time_ps, address, value);
            break;
          end
          if (now_ps() + interval_ps > deadline) begin
            $fwrite(log_file, "%0d poll %04x %08x timeout\n", time_ps, address, value);
            break;
          end
          wait_until_ps(now_ps() + interval_ps);
        end
      end else if (command == "abort") begin
        count = $fscanf(file, "%h %h %d", address, value, bits);
        $fwrite(log_file, "%0d abort %04x %08x %0d\n", now_ps(), address, value, bits);
        spi.abort_write(address, value, bits);
      end else if (command == "link") begin
        count = $fscanf(file, "%d %d %d %d", port, level, speed, duplex);
        $fwrite(log_file, "%0d link %0d %0d %0d %0d\n", now_ps(), port, level, speed, duplex);
        if (port == 0)
          phy_a.set_link(level[0], speed, duplex);
        else
          phy_b.set_link(level[0], speed, duplex);
      end else if (command == "rxclock") begin
        count = $fscanf(file, "%d %d", port, level);
        $fwrite(log_file, "%0d rxclock %0d %0d\n", now_ps(), port, level);
        if (port == 0)
          phy_a.set_clock(level[0]);
        else
          phy_b.set_clock(level[0]);
      end else if (command == "rxframes") begin
        count = $fscanf(file, "%d %d %d", port, level, size);
        $fwrite(log_file, "%0d rxframes %0d %0d %0d\n", now_ps(), port, level, size);
        if (port == 0)
          phy_a.queue_frames(level, size);
        else
          phy_b.queue_frames(level, size);
      end else if (command == "hold") begin
        count = $fscanf(file, "%s %d %d", text, hold_from, hold_to);
        hold_kind = text == "read" ? BURST_READ : text == "por" ? HOLD_POWER_ON : BURST_WRITE;
      end else if (command == "hwrite") begin
        count = $fscanf(file, "%h %h", address, value);
        $fwrite(log_file, "%0d write %04x %08x\n", now_ps(), address, value);
        spi.start_write(address, value);
        wait_for_burst();
        time_ps = now_ps();
        text = held_burst();
        spi.finish_write();
        $fwrite(log_file, "%0d held write %04x %08x %s\n", time_ps, address, value, text);
      end else if (command == "habort") begin
        count = $fscanf(file, "%h %h %d", address, value, bits);
        $fwrite(log_file, "%0d abort %04x %08x %0d\n", now_ps(), address, value, bits);
        spi.start_abort(address, value, bits);
        wait_for_burst();
        spi.finish_abort();
        $fwrite(log_file, "%0d held abort %04x %08x %s\n", now_ps(), address, value,
                held_burst());
      end else if (command == "hrefstop") begin
        count = $fscanf(file, "%d", time_ps);
        wait_for_burst();
        reference.stop_reference(real'(time_ps - now_ps()) / 1.0e3);
        $fwrite(log_file, "%0d held refstop %0d %s\n", now_ps(), time_ps, held_burst());
      end else if (command == "pulse") begin
        count = $fscanf(file, "%d %d", level, time_ps);
        repeat (level) @(posedge sdram_clk);
        if (level > 0)
          #2;
        trigger_in = 1'b1;
        $fwrite(log_file, "%0d pulse %s\n", now_ps(), held_burst());
        wait_until_ps(now_ps() + time_ps);
        trigger_in = 1'b0;
      end else if (command == "trigger") begin
        count = $fscanf(file, "%d", level);
        $fwrite(log_file, "%0d trigger %0d\n", now_ps(), level);
        trigger_in = level[0];
      end else if (command == "mark") begin
        count = $fscanf(file, "%s", text);
        $fwrite(log_file, "%0d mark %s\n", now_ps(), text);
      end else if (command == "finish") begin
        $fwrite(log_file, "%0d finish\n", now_ps());
        return;
      end else begin
        $fwrite(log_file, "%0d error unknown command %s\n", now_ps(), command);
        return;
      end
      $fflush(log_file);
    end
  endtask

  initial begin
    string  name;
    int     script;
    trigger_in = 0;
    log_file = 0;
    if ($value$plusargs("log=%s", name))
      log_file = $fopen(name, "w");
    if (log_file == 0)
      log_file = 32'h8000_0001;
    if ($value$plusargs("script=%s", name)) begin
      script = $fopen(name, "r");
      if (script == 0) begin
        $fwrite(log_file, "0 error cannot open %s\n", name);
        $finish;
      end
      run_script(script);
      $fflush(log_file);
      $finish;
    end
  end

  // A run never outlives its stop time, so a hung script ends as a timeout
  initial begin
    longint stop_ns;
    if ($value$plusargs("stop_ns=%d", stop_ns)) begin
      #(real'(stop_ns));
      $fwrite(log_file, "%0d timeout\n", now_ps());
      $fflush(log_file);
      $finish;
    end
  end

endmodule
