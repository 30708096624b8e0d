// ----------------------------------------------------------------------------
// dp16kd_memories.sv  inferred memories for the DP16KD model check
// ----------------------------------------------------------------------------
// Synthesized by Yosys into the block RAM modes of the design's netlist:
// a 4-bit ROM with INITVAL contents, an 18-bit RAM with byte enables read
// before write, a 9-bit RAM with two read ports and a 36-bit
// pseudo-dual-port RAM with byte enables.
module dp16kd_memories (
  input  logic        clk,
  input  logic [9:0]  read_address,
  input  logic [9:0]  write_address,
  input  logic [17:0] write_data,
  input  logic [1:0]  byte_enable,
  input  logic        write_enable,
  input  logic [10:0] narrow_address,
  input  logic [10:0] narrow_other,
  input  logic [8:0]  narrow_data,
  input  logic        narrow_enable,
  input  logic [8:0]  wide_read_address,
  input  logic [8:0]  wide_write_address,
  input  logic [35:0] wide_data,
  input  logic [3:0]  wide_enable,
  output logic [3:0]  table_word,
  output logic [17:0] word,
  output logic [8:0]  narrow_word,
  output logic [8:0]  narrow_other_word,
  output logic [35:0] wide_word
);

  function automatic logic [4*600-1:0] table_contents();
    for (int entry = 0; entry < 600; entry++)
      table_contents[4*entry +: 4] = 4'((entry * 7 + entry / 3) % 16);
  endfunction

  localparam logic [4*600-1:0] TABLE = table_contents();

  logic [17:0] words [1024];
  logic [8:0]  narrow [2048];
  logic [35:0] wide [512];

  // ---------------------------------------------------------------- 4-bit ROM
  always_ff @(posedge clk)
    table_word <= TABLE[4*read_address +: 4];

  // ---------------------------------------------------------------- 18-bit RAM
  always_ff @(posedge clk) begin
    if (write_enable) begin
      if (byte_enable[0]) words[write_address][8:0]  <= write_data[8:0];
      if (byte_enable[1]) words[write_address][17:9] <= write_data[17:9];
    end
    word <= words[read_address];
  end

  // ---------------------------------------------------------------- 9-bit RAM
  always_ff @(posedge clk) begin
    if (narrow_enable)
      narrow[narrow_address] <= narrow_data;
    narrow_word       <= narrow[narrow_address];
    narrow_other_word <= narrow[narrow_other];
  end

  // ---------------------------------------------------------------- 36-bit RAM
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++)
      if (wide_enable[part])
        wide[wide_write_address][9*part +: 9] <= wide_data[9*part +: 9];
    wide_word <= wide[wide_read_address];
  end

endmodule
