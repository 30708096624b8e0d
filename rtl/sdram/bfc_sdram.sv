// ----------------------------------------------------------------------------
// bfc_sdram.sv  SDRAM controller with its pin cells
// ----------------------------------------------------------------------------
module bfc_sdram #(
  parameter int INIT_CYCLES   = 20_100,
  parameter int REFRESH_LIMIT = 770
) (
  input  logic        clk,
  input  logic        clk_sdram_capture,
  input  logic        rst_n,

  output logic        init_done,
  input  logic        request_valid,
  output logic        request_ready,
  input  logic        request_write,
  input  logic [15:0] request_burst,
  output logic        write_fetch,
  input  logic [31:0] write_data,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic        read_last,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // The source answers a fetch two cycles later and the word is registered
  // once more, so every command is held back by the same three cycles.
  localparam int COMMAND_DELAY = 3;

  // From the read command on the pins (one cycle after the command register)
  // to the word in read_word: CAS latency 3, then the capture at the next
  // clk_sdram_capture edge and the next clk edge.
  localparam int READ_DELAY = COMMAND_DELAY + 5;

  // ---------------------------------------------------------------- scheduler
  logic        cke;
  logic [3:0]  command;
  logic [1:0]  bank;
  logic [12:0] address;
  logic        mask;
  logic        read_expect;

  bfc_sdram_controller #(
    .INIT_CYCLES   (INIT_CYCLES),
    .REFRESH_LIMIT (REFRESH_LIMIT)
  ) u_controller (
    .clk           (clk),
    .rst_n         (rst_n),
    .init_done     (init_done),
    .request_valid (request_valid),
    .request_ready (request_ready),
    .request_write (request_write),
    .request_burst (request_burst),
    .write_fetch   (write_fetch),
    .read_expect   (read_expect),
    .cke           (cke),
    .command       (command),
    .bank          (bank),
    .address       (address),
    .mask          (mask)
  );

  // ---------------------------------------------------------------- command delay
  typedef struct packed {
    logic        cke;
    logic [3:0]  command;
    logic [1:0]  bank;
    logic [12:0] address;
    logic        mask;
    logic        drive;
  } pins_t;

  // {cke, command, bank, address, mask, drive}
  localparam pins_t IDLE = {1'b0, 4'b1111, 2'b00, 13'd0, 1'b1, 1'b0};

  // The line and the bus release start idle, their configuration values,
  // so the pins are legal before the power-on reset reaches them.
  pins_t                   scheduled;
  // verilator lint_off PROCASSINIT
  pins_t [COMMAND_DELAY:1] delayed = {COMMAND_DELAY{IDLE}};
  // verilator lint_on PROCASSINIT

  assign scheduled = {cke, command, bank, address, mask, write_fetch};

  always_ff @(posedge clk)
    if (!rst_n)
      delayed <= {COMMAND_DELAY{IDLE}};
    else
      delayed <= {delayed[COMMAND_DELAY-1:1], scheduled};

  // ---------------------------------------------------------------- write word and bus release
  // One release flop per pin keeps each enable register's source local.
  logic [31:0] write_word;
  // verilator lint_off PROCASSINIT
  logic [31:0] release_bus = '1;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    write_word  <= write_data;
    release_bus <= {32{!delayed[COMMAND_DELAY-1].drive}};
  end

  // ---------------------------------------------------------------- pins
  logic [31:0] read_word;

  bfc_sdram_io u_io (
    .clk               (clk),
    .clk_sdram_capture (clk_sdram_capture),
    .rst_n             (rst_n),
    .cke               (delayed[COMMAND_DELAY].cke),
    .command           (delayed[COMMAND_DELAY].command),
    .bank              (delayed[COMMAND_DELAY].bank),
    .address           (delayed[COMMAND_DELAY].address),
    .mask              (delayed[COMMAND_DELAY].mask),
    .write_word        (write_word),
    .release_bus       (release_bus),
    .read_word         (read_word),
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

  // ---------------------------------------------------------------- read words
  logic [READ_DELAY:1] expect_line;
  logic [7:0]          read_index;

  always_ff @(posedge clk)
    if (!rst_n)
      expect_line <= '0;
    else
      expect_line <= {expect_line[READ_DELAY-1:1], read_expect};

  always_ff @(posedge clk)
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_last  <= 1'b0;
      read_index <= '0;
    end else begin
      read_valid <= expect_line[READ_DELAY];
      read_last  <= expect_line[READ_DELAY] && read_index == 8'd255;
      if (expect_line[READ_DELAY])
        read_index <= read_index + 1'b1;
    end

  always_ff @(posedge clk)
    read_data <= read_word;

endmodule
