// ----------------------------------------------------------------------------
// bfc_sdram_responder.sv  plain SDRAM responder for Icarus runs
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bfc_sdram_responder #(
  parameter int  CAS_LATENCY = 3,
  parameter real SAMPLE_NS   = 1.0,
  parameter int  INDEX_BITS  = 20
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

  localparam int SLOTS = 8;

  // Storage folds the rows onto INDEX_BITS address bits. A word never
  // written reads as its own index, so every read returns known data.
  logic [31:0] memory  [0:(1 << INDEX_BITS) - 1];
  bit          written [0:(1 << INDEX_BITS) - 1];

  logic [12:0] open_row [4];

  // ---------------------------------------------------------------- burst state
  bit          reading;
  bit          writing;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_column;

  // Read data slots, indexed by device edge
  bit          slot_valid [SLOTS];
  logic [31:0] slot_word  [SLOTS];
  bit [3:0]    slot_mask  [SLOTS];
  longint      edge_count;
  logic [3:0]  dqm_before;

  logic [31:0] drive_word;
  logic [3:0]  drive_enable;

  // ---------------------------------------------------------------- counts
  int read_bursts    = 0;
  int write_bursts   = 0;
  int words_out      = 0;
  int unknown_out    = 0;

  final
    $display("bfc_sdram_responder: %0d read bursts, %0d write bursts, %0d words read, %0d unknown",
             read_bursts, write_bursts, words_out, unknown_out);

  for (genvar b = 0; b < 4; b++) begin : g_byte
    assign sdram_dq[8*b +: 8] = drive_enable[b] ? drive_word[8*b +: 8] : 8'bz;
  end

  function automatic int index_of(input logic [1:0] bank, input logic [12:0] row,
                                  input logic [8:0] column);
    return int'({bank, row, column}) & ((1 << INDEX_BITS) - 1);
  endfunction

  function automatic logic [31:0] read_word(input int index);
    return written[index] ? memory[index] : 32'(index);
  endfunction

  initial begin
    reading      = 0;
    writing      = 0;
    edge_count   = 0;
    dqm_before   = 4'hf;
    drive_word   = '0;
    drive_enable = '0;
    for (int s = 0; s < SLOTS; s++)
      slot_valid[s] = 0;
    for (int b = 0; b < 4; b++)
      open_row[b] = '0;
  end

  // ---------------------------------------------------------------- device edge
  // The pins are sampled just after each rising SDRAM clock edge. Commands
  // change on the falling edge and write data at the capture phase, so both
  // are stable there. A word read out at one edge is put on DQ at the next,
  // where the capture phase of the following cycle takes it, as it takes the
  // device's word behind the board delays.
  always @(posedge sdram_clk) begin
    #(SAMPLE_NS);
    device_edge();
  end

  task automatic device_edge;
    int          index;
    int          slot;
    logic [2:0]  command;
    bit          selected;
    bit          cut;

    // word of the edge before, masked by the DQM of two edges before
    slot = int'((edge_count + SLOTS - 1) % SLOTS);
    if (slot_valid[slot]) begin
      drive_word       = slot_word[slot];
      drive_enable     = ~slot_mask[slot];
      slot_valid[slot] = 0;
      words_out++;
      if ($isunknown(drive_word)) unknown_out++;
    end else begin
      drive_enable = '0;
    end
    slot = int'(edge_count % SLOTS);
    slot_mask[slot] = dqm_before;
    dqm_before      = sdram_dqm;

    selected = sdram_cke === 1'b1 && sdram_cs_n === 1'b0;
    command  = {sdram_ras_n, sdram_cas_n, sdram_we_n};

    // Only a column command, a terminate or a precharge ends a burst. An
    // activate of another bank lets it run on.
    cut = selected && (command == 3'b101 || command == 3'b100 || command == 3'b110 ||
                       command == 3'b010);

    // write data of the burst in progress
    if (writing && !cut) begin
      index = index_of(burst_bank, open_row[burst_bank], burst_column);
      for (int b = 0; b < 4; b++)
        if (!sdram_dqm[b]) memory[index][8*b +: 8] = sdram_dq[8*b +: 8];
      written[index] = 1;
      burst_column++;
    end

    // read burst, one slot per edge
    if (reading && !cut) begin
      slot = int'((edge_count + CAS_LATENCY - 1) % SLOTS);
      slot_valid[slot] = 1;
      slot_word[slot]  = read_word(index_of(burst_bank, open_row[burst_bank], burst_column));
      burst_column++;
    end

    if (selected)
      case (command)
        3'b011: open_row[sdram_ba] = sdram_a;
        3'b101, 3'b100: begin
          reading      = command == 3'b101;
          writing      = command == 3'b100;
          burst_bank   = sdram_ba;
          burst_column = sdram_a[8:0];
          read_bursts  += reading;
          write_bursts += writing;
          if (writing) begin
            index = index_of(burst_bank, open_row[burst_bank], burst_column);
            for (int b = 0; b < 4; b++)
              if (!sdram_dqm[b]) memory[index][8*b +: 8] = sdram_dq[8*b +: 8];
            written[index] = 1;
            burst_column++;
          end else begin
            slot = int'((edge_count + CAS_LATENCY - 1) % SLOTS);
            slot_valid[slot] = 1;
            slot_word[slot]  = read_word(index_of(burst_bank, open_row[burst_bank], burst_column));
            burst_column++;
          end
        end
        // burst terminate or precharge ends a burst
        3'b110, 3'b010: begin
          reading = 0;
          writing = 0;
        end
        default: ;
      endcase

    edge_count++;
  endtask

endmodule
