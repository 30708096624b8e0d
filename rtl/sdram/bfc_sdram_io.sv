// ----------------------------------------------------------------------------
// bfc_sdram_io.sv  SDRAM pin registers and read capture
// ----------------------------------------------------------------------------
module bfc_sdram_io (
  input  logic        clk,
  input  logic        clk_sdram_capture,
  input  logic        rst_n,

  input  logic        cke,
  input  logic [3:0]  command,
  input  logic [1:0]  bank,
  input  logic [12:0] address,
  input  logic        mask,
  input  logic [31:0] write_word,
  input  logic [31:0] release_bus,
  output logic [31:0] read_word,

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

  // ---------------------------------------------------------------- clock forward
  ODDRX1F u_clock (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (sdram_clk)
  );

  // ---------------------------------------------------------------- command, address and masks
  // Falling-edge registers packed into the output cells, half a cycle ahead
  // of the SDRAM clock edge that takes them. The initial values are their
  // configuration values: CKE low and the device deselected, which the SDRAM
  // must see until the clock is stable and before any reset can act.
  /* verilator lint_off PROCASSINIT */
  (* syn_useioff *) logic        cke_q     = 1'b0;
  (* syn_useioff *) logic [3:0]  command_q = 4'b1111;
  (* syn_useioff *) logic [1:0]  bank_q;
  (* syn_useioff *) logic [12:0] address_q;
  (* syn_useioff *) logic [3:0]  mask_q    = 4'b1111;
  /* verilator lint_on PROCASSINIT */

  // CKE, the command lines and DQM are cleared or preset by the power-on
  // reset without a clock edge, because loss of PLL lock stops clk with the
  // pins mid-burst. The local copy releases one cycle after rst_n and is
  // placed beside the pins by the floorplan, so the half-cycle path into the
  // cells stays short. It is active high, so no inverter lies in that path
  // and the I/O cells take its polarity as it is.
  /* verilator lint_off PROCASSINIT */
  logic pin_reset = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) pin_reset <= 1'b1;
    else        pin_reset <= 1'b0;

  always_ff @(negedge clk or posedge pin_reset)
    if (pin_reset) cke_q <= 1'b0;
    else           cke_q <= cke;

  // Every pin's flop is kept apart, or synthesis merges flops of equal input
  // (the masks always, address bits while the request port is idle) into one
  // that no output cell can take.
  for (genvar i = 0; i < 4; i++) begin : g_command
    (* keep *)
    always_ff @(negedge clk or posedge pin_reset)
      if (pin_reset) command_q[i] <= 1'b1;
      else           command_q[i] <= command[i];
  end

  for (genvar i = 0; i < 2; i++) begin : g_bank
    (* keep *)
    always_ff @(negedge clk)
      bank_q[i] <= bank[i];
  end

  for (genvar i = 0; i < 13; i++) begin : g_address
    (* keep *)
    always_ff @(negedge clk)
      address_q[i] <= address[i];
  end

  for (genvar i = 0; i < 4; i++) begin : g_mask
    (* keep *)
    always_ff @(negedge clk or posedge pin_reset)
      if (pin_reset) mask_q[i] <= 1'b1;
      else           mask_q[i] <= mask;
  end

  assign sdram_cke   = cke_q;
  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command_q;
  assign sdram_ba    = bank_q;
  assign sdram_a     = address_q;
  assign sdram_dqm   = mask_q;

  // ---------------------------------------------------------------- data pins
  // An I/O cell has one clock, and the input register must run on
  // clk_sdram_capture, so the output and enable registers of DQ run on it
  // too. They take write_word and release_bus from clk at the capture phase.
  logic [31:0] capture;

  for (genvar i = 0; i < 32; i++) begin : g_data
    logic pad_out;
    logic pad_release;
    logic pad_in;

    OFS1P3DX u_out (
      .D    (write_word[i]),
      .SP   (1'b1),
      .SCLK (clk_sdram_capture),
      .CD   (1'b0),
      .Q    (pad_out)
    );

    OFS1P3BX u_release (
      .D    (release_bus[i]),
      .SP   (1'b1),
      .SCLK (clk_sdram_capture),
      .PD   (1'b0),
      .Q    (pad_release)
    );

    BB u_pad (
      .I (pad_out),
      .T (pad_release),
      .O (pad_in),
      .B (sdram_dq[i])
    );

    IFS1P3DX u_in (
      .D    (pad_in),
      .SP   (1'b1),
      .SCLK (clk_sdram_capture),
      .CD   (1'b0),
      .Q    (capture[i])
    );
  end

  // ---------------------------------------------------------------- capture to clk
  // Same frequency, fixed phase. The bounds of this path are checked on the
  // routed design by check_crossings.py.
  always_ff @(posedge clk)
    read_word <= capture;

endmodule
