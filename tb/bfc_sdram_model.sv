// ----------------------------------------------------------------------------
// bfc_sdram_model.sv  checking model of the 512 Mbit x32 SDRAM
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bfc_sdram_model #(
  // ---------------------------------------------------------------- part (assumed)
  parameter real CLOCK_PERIOD_NS      = 10.0,
  parameter real CLOCK_TOLERANCE_NS   = 0.5,
  parameter real T_RCD_NS             = 18.0,
  parameter real T_RP_NS              = 18.0,
  parameter real T_RAS_MIN_NS         = 42.0,
  parameter real T_RAS_MAX_NS         = 100_000.0,
  parameter real T_RC_NS              = 60.0,
  parameter real T_RRD_NS             = 12.0,
  parameter real T_WR_NS              = 12.0,
  parameter real T_RFC_NS             = 66.0,
  parameter int  T_MRD_CYCLES         = 2,
  parameter real REFRESH_INTERVAL_NS  = 7_812.5,
  parameter int  REFRESH_POSTPONE_MAX = 8,
  parameter real POWER_UP_NS          = 100_000.0,
  parameter int  INIT_REFRESHES       = 2,
  parameter real T_AC_NS              = 5.4,
  parameter real T_OH_NS              = 2.7,
  parameter real T_LZ_NS              = 1.0,
  parameter real T_HZ_NS              = 5.4,
  parameter real T_IS_NS              = 1.5,
  parameter real T_IH_NS              = 0.8,
  parameter real T_DS_NS              = 1.5,
  parameter real T_DH_NS              = 0.8,

  // ---------------------------------------------------------------- board (assumed)
  parameter real CLOCK_DELAY_MIN_NS   = 4.3,
  parameter real CLOCK_DELAY_MAX_NS   = 6.6,
  parameter real OUTPUT_DELAY_MIN_NS  = 4.3,
  parameter real OUTPUT_DELAY_MAX_NS  = 6.6,
  parameter real TRACE_BACK_MIN_NS    = 1.1,
  parameter real TRACE_BACK_MAX_NS    = 2.1
) (
  input  logic        sdram_clk,
  input  logic        sdram_cke,
  input  logic        sdram_cs_n,
  input  logic        sdram_ras_n,
  input  logic        sdram_cas_n,
  input  logic        sdram_we_n,
  input  logic [1:0]  sdram_ba,
  input  logic [12:0] sdram_a,
  inout  wire  [31:0] sdram_dq,
  input  logic [3:0]  sdram_dqm
);

  localparam int  COLUMNS  = 512;
  localparam int  HISTORY  = 16;
  localparam real EPSILON  = 0.001;

  // Pin-side windows. A change at the FPGA pins inside the window around a
  // rising edge of sdram_clk at the pins can reach the device inside its
  // setup or hold time for some pair of board delays.
  localparam real COMMAND_SETUP_SPAN = OUTPUT_DELAY_MAX_NS - CLOCK_DELAY_MIN_NS + T_IS_NS;
  localparam real COMMAND_HOLD_SPAN  = CLOCK_DELAY_MAX_NS - OUTPUT_DELAY_MIN_NS + T_IH_NS;
  localparam real DATA_SETUP_SPAN    = OUTPUT_DELAY_MAX_NS - CLOCK_DELAY_MIN_NS + T_DS_NS;
  localparam real DATA_HOLD_SPAN     = CLOCK_DELAY_MAX_NS - OUTPUT_DELAY_MIN_NS + T_DH_NS;

  // Read data at the FPGA pins, from the device edge that launches it. The
  // device edge is taken at the latest clock arrival, so the data is valid
  // only in the eye that every pair of board delays leaves.
  localparam real CLOCK_SPREAD       = CLOCK_DELAY_MAX_NS - CLOCK_DELAY_MIN_NS;
  localparam real DRIVE_ON_RAW       = T_LZ_NS + TRACE_BACK_MIN_NS - CLOCK_SPREAD;
  localparam real DRIVE_ON_OFFSET    = DRIVE_ON_RAW > 0.0 ? DRIVE_ON_RAW : 0.0;
  localparam real DATA_HOLD_OFFSET   = T_OH_NS + TRACE_BACK_MIN_NS - CLOCK_SPREAD;
  localparam real DATA_VALID_OFFSET  = T_AC_NS + TRACE_BACK_MAX_NS;
  localparam real DRIVE_OFF_OFFSET   = T_HZ_NS + TRACE_BACK_MAX_NS;

  typedef enum logic [3:0] {
    INHIBIT, NOP, ACTIVE, READ, WRITE, BURST_TERMINATE, PRECHARGE, AUTO_REFRESH, LOAD_MODE
  } command_t;

  typedef struct packed {
    logic        valid;
    logic [3:0]  lanes;
    logic [3:0]  written;
    logic [31:0] data;
    logic [1:0]  bank;
    logic [12:0] row;
    logic [8:0]  column;
  } beat_t;

  // ==================================================================== results
  int error_count = 0;
  int read_count  = 0;
  int write_count = 0;

  function automatic string time_text(real value);
    return $sformatf("%0.2f ns", value);
  endfunction

  function automatic void violation(string rule, string text);
    error_count++;
    $error("sdram %s: %s (device edge at %s)", rule, text, time_text($realtime));
  endfunction

  final
    $display("%m: %0d errors, %0d reads, %0d writes", error_count, read_count, write_count);

  // ==================================================================== parameter checks
  initial begin
    if (COMMAND_HOLD_SPAN > CLOCK_DELAY_MAX_NS || DATA_HOLD_SPAN > CLOCK_DELAY_MAX_NS)
      $fatal(1, "sdram model: hold window ends after the device edge, the checks cannot run");
    if (DATA_HOLD_OFFSET < DRIVE_ON_OFFSET || DATA_HOLD_OFFSET >= DATA_VALID_OFFSET ||
        DRIVE_OFF_OFFSET < DATA_HOLD_OFFSET || DATA_VALID_OFFSET >= CLOCK_PERIOD_NS + DATA_HOLD_OFFSET)
      $fatal(1, "sdram model: the read data timing leaves no eye at the FPGA pins");
  end

  // A clock that stops is taken as the loss of the board clock when the run
  // allows it (+sdram_restart), and the model then needs a new power-up.
  initial
    restart_allowed = $test$plusargs("sdram_restart");

  // ==================================================================== device-side copies
  // Each change is forked with its own copy of the value, which gives a
  // transport delay. Verilator evaluates the right-hand side of a delayed
  // nonblocking assignment only when it matures, so that form is not used.
  localparam int COMMAND_BITS = 20;

  logic                    device_clock = 1'b0;
  logic [COMMAND_BITS-1:0] command_device;
  logic [3:0]              dqm_device;
  logic [31:0]             dq_device;
  wire  [COMMAND_BITS-1:0] command_pins = {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                                           sdram_we_n, sdram_ba, sdram_a};

  // Copies start from the value at time 0, so a pin that never changes is
  // still seen at the device.
  initial forever begin
    fork
      automatic logic level = sdram_clk;
      #(CLOCK_DELAY_MAX_NS) device_clock = level;
    join_none
    @(sdram_clk);
  end

  initial forever begin
    fork
      automatic logic [COMMAND_BITS-1:0] value = command_pins;
      #(OUTPUT_DELAY_MAX_NS) command_device = value;
    join_none
    @(command_pins);
  end

  initial forever begin
    fork
      automatic logic [3:0] value = sdram_dqm;
      #(OUTPUT_DELAY_MAX_NS) dqm_device = value;
    join_none
    @(sdram_dqm);
  end

  initial forever begin
    fork
      automatic logic [31:0] value = sdram_dq;
      #(OUTPUT_DELAY_MAX_NS) dq_device = value;
    join_none
    @(sdram_dq);
  end

  // ==================================================================== pin change history
  logic [3:0]  drive_enable = 4'b0000;
  logic [31:0] drive_value  = '0;

  typedef enum int {CONTROL_PINS, COMMAND_PINS, MASK_PINS, DATA_PINS} group_t;

  real change_time [4][HISTORY];
  int  change_next [4] = '{default: 0};
  real drive_change_time = -1.0;

  initial
    foreach (change_time[g, i])
      change_time[g][i] = -1.0e9;

  function automatic void note_change(group_t group);
    if ($realtime == 0.0)
      return;
    change_time[group][change_next[group]] = $realtime;
    change_next[group] = (change_next[group] + 1) % HISTORY;
  endfunction

  always @(sdram_cke, sdram_cs_n)
    note_change(CONTROL_PINS);

  always @(sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a)
    note_change(COMMAND_PINS);

  always @(sdram_dqm)
    note_change(MASK_PINS);

  // Changes made by the model's own drivers are left out. Read data on the
  // bus at a write edge is caught by the contention check instead.
  always @(sdram_dq)
    if (drive_enable == 4'b0000 && $realtime != drive_change_time)
      note_change(DATA_PINS);

  // Latest change inside the window around a pin edge, or a large negative
  // value when there is none.
  function automatic real change_near(group_t group, real pin_edge, real setup_span, real hold_span);
    real found = -1.0e9;
    for (int i = 0; i < HISTORY; i++)
      if (change_time[group][i] > pin_edge - setup_span + EPSILON &&
          change_time[group][i] < pin_edge + hold_span - EPSILON)
        found = change_time[group][i];
    return found;
  endfunction

  function automatic void check_window(group_t group, real pin_edge, real setup_span, real hold_span,
                                      string setup_rule, string hold_rule, string pins);
    real found = change_near(group, pin_edge, setup_span, hold_span);
    if (found < -1.0e8)
      return;
    if (found <= pin_edge)
      violation(setup_rule, $sformatf("%s changed %s before sdram_clk at the FPGA pins, needs more than %s",
                pins, time_text(pin_edge - found), time_text(setup_span)));
    else
      violation(hold_rule, $sformatf("%s changed %s after sdram_clk at the FPGA pins, needs at least %s",
                pins, time_text(found - pin_edge), time_text(hold_span)));
  endfunction

  // ==================================================================== state
  for (genvar lane = 0; lane < 4; lane++) begin : dq_lane
    assign sdram_dq[8*lane +: 8] = drive_enable[lane] ? drive_value[8*lane +: 8] : 8'bz;
  end

  logic [31:0] memory  [int unsigned];
  logic [3:0]  written [int unsigned];

  // banks
  logic        bank_active     [4] = '{default: 1'b0};
  logic [12:0] bank_row        [4];
  real         activate_time   [4] = '{default: -1.0e9};
  real         precharge_time  [4] = '{default: -1.0e9};
  real         write_data_time [4] = '{default: -1.0e9};
  logic        ras_max_flagged [4] = '{default: 1'b0};
  real         last_activate_time  = -1.0e9;
  int          last_activate_bank  = -1;

  // power-up and initialisation
  logic        restart_allowed   = 1'b0;
  int          restart_count     = 0;
  logic        clock_started     = 1'b0;
  real         clock_start_time  = 0.0;
  real         last_edge_time    = 0.0;
  longint      edge_index        = 0;
  logic        first_command     = 1'b1;
  logic        precharged_all    = 1'b0;
  int          init_refreshes    = 0;
  logic        mode_loaded       = 1'b0;
  logic        cke_previous      = 1'b0;

  // refresh and mode register
  real         refresh_time      = -1.0e9;
  logic        refresh_started   = 1'b0;
  real         refresh_due_time  = 0.0;
  int          refresh_owed      = 0;
  longint      mode_edge         = -1000;
  int          cas_latency       = 3;
  int          burst_length      = 1;
  logic        full_page         = 1'b0;
  logic        interleaved       = 1'b0;
  logic        single_write      = 1'b0;

  // bursts
  logic        read_burst        = 1'b0;
  logic [1:0]  read_bank;
  logic [12:0] read_row;
  logic [8:0]  read_start;
  int          read_beat;
  logic        write_burst       = 1'b0;
  logic [1:0]  write_bank;
  logic [12:0] write_row;
  logic [8:0]  write_start;
  int          write_beat;
  int          write_length;

  beat_t       read_pipe [4]     = '{default: '0};
  beat_t       launched_previous = '0;
  beat_t       launched_earlier  = '0;

  // ==================================================================== helpers
  function automatic int unsigned word_address(logic [1:0] bank, logic [12:0] row, logic [8:0] column);
    return {8'd0, bank, row, column};
  endfunction

  function automatic logic [8:0] burst_column(logic [8:0] start, int beat, int length, logic full, logic swap);
    logic [8:0] low_mask;
    if (full)
      return 9'(start + beat);
    low_mask = 9'(length - 1);
    if (swap)
      return (start & ~low_mask) | ((start ^ 9'(beat)) & low_mask);
    return (start & ~low_mask) | (9'(start + beat) & low_mask);
  endfunction

  function automatic string command_name(command_t command);
    case (command)
      INHIBIT:         return "COMMAND INHIBIT";
      NOP:             return "NOP";
      ACTIVE:          return "ACTIVE";
      READ:            return "READ";
      WRITE:           return "WRITE";
      BURST_TERMINATE: return "BURST TERMINATE";
      PRECHARGE:       return "PRECHARGE";
      AUTO_REFRESH:    return "AUTO REFRESH";
      LOAD_MODE:       return "LOAD MODE REGISTER";
      default:         return "unknown command";
    endcase
  endfunction

  function automatic command_t decode(logic cs_n, logic ras_n, logic cas_n, logic we_n);
    if (cs_n)
      return INHIBIT;
    case ({ras_n, cas_n, we_n})
      3'b111:  return NOP;
      3'b011:  return ACTIVE;
      3'b101:  return READ;
      3'b100:  return WRITE;
      3'b110:  return BURST_TERMINATE;
      3'b010:  return PRECHARGE;
      3'b001:  return AUTO_REFRESH;
      default: return LOAD_MODE;
    endcase
  endfunction

  function automatic void check_since(string rule, real since, real needed, string text, string earlier);
    if ($realtime - since < needed - EPSILON)
      violation(rule, $sformatf("%s %s after %s, needs %s", text, time_text($realtime - since),
                earlier, time_text(needed)));
  endfunction

  // ==================================================================== device edge
  always @(posedge device_clock) begin : device_edge
    real      now;
    real      pin_edge;
    logic     cke;
    logic     cs_n, ras_n, cas_n, we_n;
    logic [1:0]  ba;
    logic [12:0] a;
    logic [3:0]  dqm;
    logic [31:0] dq;
    command_t command;
    logic     registered;
    logic     write_taken;
    logic [3:0] write_lanes;
    logic     mask_needed;
    beat_t    launch;

    now      = $realtime;
    pin_edge = now - CLOCK_DELAY_MAX_NS;
    {cke, cs_n, ras_n, cas_n, we_n, ba, a} = command_device;
    dqm      = dqm_device;
    dq       = dq_device;
    command  = decode(cs_n, ras_n, cas_n, we_n);

    // ---------------------------------------------------------------- clock
    if (!clock_started) begin
      clock_started    = 1'b1;
      clock_start_time = now;
    end else if (restart_allowed && now - last_edge_time > CLOCK_PERIOD_NS + CLOCK_TOLERANCE_NS) begin
      restart_after_stop(now);
    end else if (now - last_edge_time > CLOCK_PERIOD_NS + CLOCK_TOLERANCE_NS ||
                 now - last_edge_time < CLOCK_PERIOD_NS - CLOCK_TOLERANCE_NS) begin
      violation("clock", $sformatf("sdram_clk period %s, needs %s within %s",
                time_text(now - last_edge_time), time_text(CLOCK_PERIOD_NS),
                time_text(CLOCK_TOLERANCE_NS)));
    end
    last_edge_time = now;
    edge_index++;

    // ---------------------------------------------------------------- clock enable
    // A command is registered only when CKE was high at the previous edge.
    registered = cke_previous && command != INHIBIT && command != NOP;
    if (!cke_previous && command != INHIBIT && command != NOP)
      violation("CKE", $sformatf("%s with CKE low at the previous edge is ignored by the device",
                command_name(command)));
    if (mode_loaded && !cke)
      violation("CKE", "CKE low after initialisation, power-down, self refresh and clock suspend are not modelled");
    cke_previous = cke;

    // ---------------------------------------------------------------- power-up
    if (registered && now - clock_start_time < POWER_UP_NS - EPSILON)
      violation("power-up", $sformatf("%s %s after sdram_clk started, before the power-up wait of %s",
                command_name(command), time_text(now - clock_start_time), time_text(POWER_UP_NS)));
    if (registered && first_command) begin
      first_command    = 1'b0;
      refresh_started  = 1'b1;
      refresh_due_time = now + REFRESH_INTERVAL_NS;
      if (!(command == PRECHARGE && a[10]))
        violation("power-up", $sformatf("first command is %s, must be PRECHARGE of all banks",
                  command_name(command)));
    end
    if (registered && (command == ACTIVE || command == READ || command == WRITE) &&
        !(precharged_all && init_refreshes >= INIT_REFRESHES && mode_loaded))
      violation("power-up", $sformatf("%s before initialisation: PRECHARGE ALL %0s, %0d of %0d AUTO REFRESH, mode register %0s",
                command_name(command), precharged_all ? "done" : "missing", init_refreshes,
                INIT_REFRESHES, mode_loaded ? "loaded" : "not loaded"));

    // ---------------------------------------------------------------- command spacing
    if (registered && edge_index - mode_edge < longint'(T_MRD_CYCLES))
      violation("tMRD", $sformatf("%s %0d cycle(s) after LOAD MODE REGISTER, needs %0d",
                command_name(command), edge_index - mode_edge, T_MRD_CYCLES));
    if (registered && command != BURST_TERMINATE)
      check_since("tRFC", refresh_time, T_RFC_NS, command_name(command), "AUTO REFRESH");

    // ---------------------------------------------------------------- write data
    // READ, WRITE and BURST TERMINATE end a write burst without taking the
    // data at their edge. A PRECHARGE takes it, so unmasked data there fails tWR.
    write_taken = 1'b0;
    write_lanes = 4'b0000;
    if (write_burst && registered && (command == READ || command == WRITE || command == BURST_TERMINATE))
      write_burst = 1'b0;
    if (write_burst) begin
      take_write(dq, dqm, now);
      write_taken = 1'b1;
      write_lanes = ~dqm;
    end

    // ---------------------------------------------------------------- commands
    if (registered)
      case (command)
        ACTIVE:          do_active(ba, a);
        READ:            do_read(ba, a);
        WRITE: begin
          do_write(ba, a);
          if (write_burst) begin
            take_write(dq, dqm, now);
            write_taken = 1'b1;
            write_lanes = ~dqm;
          end
        end
        BURST_TERMINATE: begin
          read_burst  = 1'b0;
          write_burst = 1'b0;
        end
        PRECHARGE:       do_precharge(ba, a[10]);
        AUTO_REFRESH:    do_refresh();
        LOAD_MODE:       do_load_mode(ba, a);
        default: ;
      endcase

    // ---------------------------------------------------------------- read fetch
    if (read_burst) begin
      beat_t fetched;
      logic [8:0] column;
      int unsigned address;
      column  = burst_column(read_start, read_beat, burst_length, full_page, interleaved);
      address = word_address(read_bank, read_row, column);
      fetched.valid   = 1'b1;
      fetched.lanes   = 4'b1111;
      fetched.written = written.exists(address) ? written[address] : 4'b0000;
      fetched.data    = memory.exists(address) ? memory[address] : 32'hdead_beef;
      fetched.bank    = read_bank;
      fetched.row     = read_row;
      fetched.column  = column;
      read_pipe[cas_latency - 1] = fetched;
      read_beat++;
      if (!full_page && read_beat >= burst_length)
        read_burst = 1'b0;
    end

    // ---------------------------------------------------------------- read mask, latency 2
    mask_needed = read_pipe[1].valid;
    read_pipe[1].lanes &= ~dqm;
    launch = read_pipe[0];
    for (int i = 0; i < 3; i++)
      read_pipe[i] = read_pipe[i + 1];
    read_pipe[3] = '0;

    if (launch.valid && launch.lanes != 4'b0000) begin
      read_count++;
      if ((launch.lanes & ~launch.written) != 4'b0000)
        violation("unwritten", $sformatf("read of bank %0d row %0d column %0d, byte lanes %b never written",
                  launch.bank, launch.row, launch.column, launch.lanes & ~launch.written));
    end
    if (!launch.valid)
      launch.lanes = 4'b0000;

    // ---------------------------------------------------------------- contention
    // Read data taken at this edge or the one before is still on the bus
    // when the controller's drivers turn on for write data.
    if (write_taken && ((launched_previous.lanes | launched_earlier.lanes) & write_lanes) != 4'b0000)
      violation("contention", $sformatf("write data on DQ lanes %b taken within one cycle of read data on lanes %b",
                write_lanes, launched_previous.lanes | launched_earlier.lanes));

    schedule_output(launched_previous, launch);
    launched_earlier  = launched_previous;
    launched_previous = launch;

    // ---------------------------------------------------------------- pin windows
    check_window(CONTROL_PINS, pin_edge, COMMAND_SETUP_SPAN, COMMAND_HOLD_SPAN, "tIS", "tIH", "CKE or CS_n");
    if (!cs_n)
      check_window(COMMAND_PINS, pin_edge, COMMAND_SETUP_SPAN, COMMAND_HOLD_SPAN, "tIS", "tIH",
                   "RAS_n, CAS_n, WE_n, BA or A");
    if (write_taken || mask_needed)
      check_window(MASK_PINS, pin_edge, COMMAND_SETUP_SPAN, COMMAND_HOLD_SPAN, "tIS", "tIH", "DQM");
    if (write_taken && write_lanes != 4'b0000)
      check_window(DATA_PINS, pin_edge, DATA_SETUP_SPAN, DATA_HOLD_SPAN, "tDS", "tDH", "DQ");

    // ---------------------------------------------------------------- row open time
    for (int b = 0; b < 4; b++)
      if (bank_active[b] && !ras_max_flagged[b] && now - activate_time[b] > T_RAS_MAX_NS + EPSILON) begin
        ras_max_flagged[b] = 1'b1;
        violation("tRAS", $sformatf("bank %0d open for %s, more than %s", b,
                  time_text(now - activate_time[b]), time_text(T_RAS_MAX_NS)));
      end

    // ---------------------------------------------------------------- refresh rate
    // The schedule starts at the first command. Refreshes may be postponed
    // or pulled in by up to REFRESH_POSTPONE_MAX intervals.
    while (refresh_started && now >= refresh_due_time) begin
      refresh_owed++;
      refresh_due_time += REFRESH_INTERVAL_NS;
      if (refresh_owed > REFRESH_POSTPONE_MAX)
        violation("refresh", $sformatf("%0d refreshes owed, more than the %0d that may be postponed (interval %s)",
                  refresh_owed, REFRESH_POSTPONE_MAX, time_text(REFRESH_INTERVAL_NS)));
    end
  end

  // ==================================================================== restart
  // After a clock stop the device state is unknown: the power-up wait counts
  // from this edge, the whole initialisation must follow before any access,
  // the refresh schedule starts again at the first command and every stored
  // word is taken as lost. Open rows are taken as closed, because the
  // PRECHARGE ALL that the power-up needs comes before any other command.
  task automatic restart_after_stop(real now);
    restart_count++;
    $display("%m: clock stopped for %s, new power-up from %s", time_text(now - last_edge_time),
             time_text(now));
    clock_start_time = now;
    first_command    = 1'b1;
    precharged_all   = 1'b0;
    init_refreshes   = 0;
    mode_loaded      = 1'b0;
    refresh_started  = 1'b0;
    refresh_owed     = 0;
    read_burst       = 1'b0;
    write_burst      = 1'b0;
    read_pipe        = '{default: '0};
    bank_active      = '{default: 1'b0};
    written.delete();
    memory.delete();
  endtask

  // ==================================================================== commands
  task automatic do_active(logic [1:0] bank, logic [12:0] row);
    if (bank_active[bank])
      violation("bank", $sformatf("ACTIVE to bank %0d, which has row %0d open", bank, bank_row[bank]));
    check_since("tRP", precharge_time[bank], T_RP_NS, $sformatf("ACTIVE to bank %0d", bank), "its PRECHARGE");
    check_since("tRC", activate_time[bank], T_RC_NS, $sformatf("ACTIVE to bank %0d", bank), "its last ACTIVE");
    if (last_activate_bank >= 0 && last_activate_bank != int'(bank))
      check_since("tRRD", last_activate_time, T_RRD_NS, $sformatf("ACTIVE to bank %0d", bank),
                  $sformatf("ACTIVE to bank %0d", last_activate_bank));
    bank_active[bank]     = 1'b1;
    bank_row[bank]        = row;
    activate_time[bank]   = $realtime;
    ras_max_flagged[bank] = 1'b0;
    last_activate_time    = $realtime;
    last_activate_bank    = int'(bank);
  endtask

  function automatic logic access_allowed(string name, logic [1:0] bank, logic [12:0] a);
    if (!bank_active[bank]) begin
      violation("bank", $sformatf("%s to bank %0d, which is not active", name, bank));
      return 1'b0;
    end
    check_since("tRCD", activate_time[bank], T_RCD_NS, $sformatf("%s to bank %0d", name, bank), "its ACTIVE");
    if (a[10])
      violation("unsupported", $sformatf("%s with auto precharge is not modelled", name));
    return 1'b1;
  endfunction

  task automatic do_read(logic [1:0] bank, logic [12:0] a);
    read_burst = 1'b0;
    if (!access_allowed("READ", bank, a))
      return;
    read_burst = 1'b1;
    read_bank  = bank;
    read_row   = bank_row[bank];
    read_start = a[8:0];
    read_beat  = 0;
  endtask

  task automatic do_write(logic [1:0] bank, logic [12:0] a);
    read_burst  = 1'b0;
    write_burst = 1'b0;
    if (!access_allowed("WRITE", bank, a))
      return;
    write_burst  = 1'b1;
    write_bank   = bank;
    write_row    = bank_row[bank];
    write_start  = a[8:0];
    write_beat   = 0;
    write_length = single_write ? 1 : burst_length;
  endtask

  task automatic take_write(logic [31:0] dq, logic [3:0] dqm, real now);
    logic [8:0]  column;
    int unsigned address;
    logic [31:0] word;
    logic [3:0]  lanes;
    column  = burst_column(write_start, write_beat, write_length, full_page && !single_write, interleaved);
    address = word_address(write_bank, write_row, column);
    word    = memory.exists(address) ? memory[address] : 32'h0;
    lanes   = written.exists(address) ? written[address] : 4'b0000;
    for (int lane = 0; lane < 4; lane++)
      if (!dqm[lane]) begin
        word[8*lane +: 8] = dq[8*lane +: 8];
        lanes[lane] = 1'b1;
      end
    if (dqm != 4'b1111) begin
      memory[address]             = word;
      written[address]            = lanes;
      write_data_time[write_bank] = now;
      write_count++;
    end
    write_beat++;
    if (!(full_page && !single_write) && write_beat >= write_length)
      write_burst = 1'b0;
  endtask

  task automatic do_precharge(logic [1:0] bank, logic all);
    for (int b = 0; b < 4; b++)
      if ((all || b == int'(bank)) && bank_active[b]) begin
        check_since("tRAS", activate_time[b], T_RAS_MIN_NS, $sformatf("PRECHARGE of bank %0d", b), "its ACTIVE");
        check_since("tWR", write_data_time[b], T_WR_NS, $sformatf("PRECHARGE of bank %0d", b),
                    "its last write data");
        bank_active[b]    = 1'b0;
        precharge_time[b] = $realtime;
        if (read_burst && int'(read_bank) == b)
          read_burst = 1'b0;
        if (write_burst && int'(write_bank) == b)
          write_burst = 1'b0;
      end
    if (all)
      precharged_all = 1'b1;
  endtask

  task automatic do_refresh();
    for (int b = 0; b < 4; b++) begin
      if (bank_active[b])
        violation("bank", $sformatf("AUTO REFRESH with bank %0d active", b));
      check_since("tRP", precharge_time[b], T_RP_NS, "AUTO REFRESH", $sformatf("PRECHARGE of bank %0d", b));
    end
    if (precharged_all)
      init_refreshes++;
    else
      violation("power-up", "AUTO REFRESH before the first PRECHARGE ALL");
    refresh_time = $realtime;
    if (refresh_owed > -REFRESH_POSTPONE_MAX)
      refresh_owed--;
  endtask

  task automatic do_load_mode(logic [1:0] ba, logic [12:0] a);
    for (int b = 0; b < 4; b++) begin
      if (bank_active[b])
        violation("bank", $sformatf("LOAD MODE REGISTER with bank %0d active", b));
      check_since("tRP", precharge_time[b], T_RP_NS, "LOAD MODE REGISTER", $sformatf("PRECHARGE of bank %0d", b));
    end
    if (read_burst || write_burst || read_pipe[0].valid || read_pipe[1].valid || read_pipe[2].valid)
      violation("mode", "LOAD MODE REGISTER during a burst");
    if (!precharged_all)
      violation("power-up", "LOAD MODE REGISTER before the first PRECHARGE ALL");
    if (ba != 2'b00 || a[12:10] != 3'b000 || a[8:7] != 2'b00)
      violation("mode", $sformatf("reserved mode register bits set, BA %b A %b", ba, a));
    case (a[6:4])
      3'b010:  cas_latency = 2;
      3'b011:  cas_latency = 3;
      default: violation("mode", $sformatf("CAS latency code %b is reserved", a[6:4]));
    endcase
    full_page = 1'b0;
    case (a[2:0])
      3'b000:  burst_length = 1;
      3'b001:  burst_length = 2;
      3'b010:  burst_length = 4;
      3'b011:  burst_length = 8;
      3'b111: begin
        burst_length = COLUMNS;
        full_page    = 1'b1;
      end
      default: violation("mode", $sformatf("burst length code %b is reserved", a[2:0]));
    endcase
    interleaved  = a[3];
    single_write = a[9];
    if (full_page && interleaved)
      violation("mode", "full-page bursts must be sequential");
    mode_loaded = precharged_all;
    mode_edge   = edge_index;
  endtask

  // ==================================================================== read data output
  // Each lane carries a launched word from the valid offset of its own edge
  // to the hold offset of the next edge, and the complement of the word in
  // between, so a capture outside the eye reads wrong data.
  task automatic schedule_output(beat_t previous, beat_t current);
    logic [3:0]  enable_on, enable_off;
    logic [31:0] value_on, value_hold, value_off;
    logic [3:0]  both = previous.lanes | current.lanes;
    if (both == 4'b0000)
      return;
    for (int lane = 0; lane < 4; lane++) begin
      value_on[8*lane +: 8]   = previous.lanes[lane] ? previous.data[8*lane +: 8] : ~current.data[8*lane +: 8];
      value_hold[8*lane +: 8] = current.lanes[lane] ? ~current.data[8*lane +: 8] : ~previous.data[8*lane +: 8];
    end
    value_off  = ~current.data;
    enable_on  = both;
    enable_off = current.lanes;

    drive_at(DRIVE_ON_OFFSET, enable_on, value_on);
    drive_at(DATA_HOLD_OFFSET, enable_on, value_hold);
    if (DRIVE_OFF_OFFSET < DATA_VALID_OFFSET - EPSILON)
      drive_at(DRIVE_OFF_OFFSET, enable_off, value_off);
    drive_at(DATA_VALID_OFFSET, enable_off, current.data);
  endtask

  task automatic drive_at(real delay, logic [3:0] enable, logic [31:0] value);
    fork
      automatic real         wait_time = delay;
      automatic logic [3:0]  lanes     = enable;
      automatic logic [31:0] word      = value;
      begin
        #(wait_time);
        if (lanes != drive_enable)
          drive_change_time = $realtime;
        drive_enable = lanes;
        drive_value  = word;
      end
    join_none
  endtask

  // Contents at the end of the run, written only with +sdram_dump=FILE
  final begin
    string dump_name;
    int    dump_file;
    if ($value$plusargs("sdram_dump=%s", dump_name)) begin
      dump_file = $fopen(dump_name, "w");
      foreach (memory[address])
        $fwrite(dump_file, "%06x %08x %01x\n", address, memory[address], written[address]);
      $fclose(dump_file);
    end
  end

endmodule
