// ----------------------------------------------------------------------------
// bfc_tx_fifo.sv  asynchronous frame FIFO, array clock to transmit clock
// ----------------------------------------------------------------------------
module bfc_tx_fifo #(
  parameter int DEPTH = 10240
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       write,
  input  logic                       write_first,
  input  logic                       write_last,
  input  logic [15:0]                write_data,
  output logic                       write_alive,
  output logic [$clog2(DEPTH/2):0]   write_free,
  output logic                       write_commit,

  input  logic                       clk_tx,
  input  logic                       tx_rst_n,
  output logic                       read_valid,
  output logic [7:0]                 read_data,
  output logic                       read_last,
  input  logic                       read_pop
);

  // ------------------------------------------------------------------ pointer code
  // The store holds WORDS words of two bytes, and every frame has an even
  // length. Pointers run over 2 x WORDS values placed symmetrically about the
  // middle of a power-of-two range, [HALF - WORDS, HALF + WORDS). The
  // reflected Gray codes of the two ends differ in the top bit only, so the
  // wrap is a single bit change although WORDS (five 1024 x 18 block RAMs)
  // is not a power of two.
  localparam int WORDS         = DEPTH / 2;
  localparam int ADDRESS_WIDTH = $clog2(WORDS);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;
  localparam int HALF          = 1 << ADDRESS_WIDTH;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;
  typedef logic [ADDRESS_WIDTH-1:0] address_t;

  localparam pointer_t POINTER_FIRST = pointer_t'(HALF - WORDS);
  localparam pointer_t POINTER_FINAL = pointer_t'(HALF + WORDS - 1);
  localparam address_t ADDRESS_FINAL = address_t'(WORDS - 1);

  function automatic pointer_t pointer_step(input pointer_t pointer);
    return pointer == POINTER_FINAL ? POINTER_FIRST : pointer + 1'b1;
  endfunction

  function automatic address_t address_step(input address_t address);
    return address == ADDRESS_FINAL ? '0 : address + 1'b1;
  endfunction

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t value;
    for (int i = 0; i < POINTER_WIDTH; i++)
      value[i] = ^(gray >> i);
    return value;
  endfunction

  pointer_t   read_gray;
  logic       read_alive;

  // ------------------------------------------------------------------ frame lengths
  // The length of each committed frame sits in a small LUT RAM slot written
  // in the same cycle as the frame count that publishes it. The read side
  // reads a slot only after that count has crossed, so the slot is stable.
  // Lengths let the read side fetch ahead without waiting for a last flag.
  localparam int SLOTS             = 16;
  localparam int SLOT_WIDTH        = $clog2(SLOTS);
  localparam int FRAME_COUNT_WIDTH = SLOT_WIDTH + 1;
  localparam int LENGTH_WIDTH      = ADDRESS_WIDTH + 1;

  typedef logic [FRAME_COUNT_WIDTH-1:0] frame_count_t;
  typedef logic [LENGTH_WIDTH-1:0]      length_t;

  function automatic frame_count_t count_to_gray(input frame_count_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic frame_count_t count_from_gray(input frame_count_t gray);
    frame_count_t value;
    for (int i = 0; i < FRAME_COUNT_WIDTH; i++)
      value[i] = ^(gray >> i);
    return value;
  endfunction

  length_t      frame_length [0:SLOTS-1];
  frame_count_t frames_started_gray;
  logic         fetch;
  address_t     read_address;

  // ==================================================================== write side
  // Frames are committed whole. The read side learns of a frame only through
  // a Gray-coded count of completed frames, and a frame left open by its
  // writer is discarded when the next frame starts at the last commit. A
  // word offered while write_alive is high is taken, so the writer knows in
  // the same cycle whether its last word commits the frame.
  pointer_t     write_pointer;
  pointer_t     commit_pointer;
  address_t     write_address;
  address_t     commit_address;
  length_t      write_length;
  logic         frame_open;
  frame_count_t frames_written;
  frame_count_t frames_written_gray;
  logic         accept;
  address_t     store_address;
  pointer_t     store_pointer;
  length_t      store_length;

  logic         alive_held;

  assign write_alive   = alive_held && rst_n;
  assign accept        = write && write_alive && (write_first || frame_open);
  assign store_address = write_first ? commit_address : write_address;
  assign store_pointer = write_first ? commit_pointer : write_pointer;
  assign store_length  = write_first ? length_t'(1) : write_length + 1'b1;

  always_ff @(posedge clk) begin
    if (accept && write_last)
      frame_length[frames_written[SLOT_WIDTH-1:0]] <= store_length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer       <= POINTER_FIRST;
      commit_pointer      <= POINTER_FIRST;
      write_address       <= '0;
      commit_address      <= '0;
      write_length        <= '0;
      frame_open          <= 1'b0;
      frames_written      <= '0;
      frames_written_gray <= '0;
      write_commit        <= 1'b0;
    end else if (accept) begin
      write_commit  <= write_last;
      write_pointer <= pointer_step(store_pointer);
      write_address <= address_step(store_address);
      write_length  <= store_length;
      frame_open    <= !write_last;
      if (write_last) begin
        commit_pointer      <= pointer_step(store_pointer);
        commit_address      <= address_step(store_address);
        frames_written      <= frames_written + 1'b1;
        frames_written_gray <= count_to_gray(frames_written + 1'b1);
      end
    end else begin
      write_commit <= 1'b0;
      if (!write_alive)
        frame_open <= 1'b0;
    end
  end

  // read pointer, frames started and read-side state into the array clock
  (* async_reg = "true" *) pointer_t     read_gray_meta;
  (* async_reg = "true" *) pointer_t     read_gray_stable;
  (* async_reg = "true" *) frame_count_t started_gray_meta;
  (* async_reg = "true" *) frame_count_t started_gray_stable;
  (* async_reg = "true" *) logic [1:0]   alive_sync;
  pointer_t                        read_pointer_seen;
  frame_count_t                    frames_started_seen;
  logic signed [POINTER_WIDTH+1:0] used_raw;
  logic signed [POINTER_WIDTH+1:0] used_wrapped;
  logic [POINTER_WIDTH-1:0]        used;
  frame_count_t                    slots_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_gray_meta      <= to_gray(POINTER_FIRST);
      read_gray_stable    <= to_gray(POINTER_FIRST);
      read_pointer_seen   <= POINTER_FIRST;
      started_gray_meta   <= '0;
      started_gray_stable <= '0;
      frames_started_seen <= '0;
      alive_sync          <= '0;
      alive_held          <= 1'b0;
    end else begin
      read_gray_meta      <= read_gray;
      read_gray_stable    <= read_gray_meta;
      read_pointer_seen   <= from_gray(read_gray_stable);
      started_gray_meta   <= frames_started_gray;
      started_gray_stable <= started_gray_meta;
      frames_started_seen <= count_from_gray(started_gray_stable);
      alive_sync          <= {alive_sync[0], read_alive};
      alive_held          <= alive_sync[1];
    end
  end

  assign used_raw     = signed'({2'b00, commit_pointer}) - signed'({2'b00, read_pointer_seen});
  assign used_wrapped = used_raw + (POINTER_WIDTH+2)'(2 * WORDS);
  assign used         = POINTER_WIDTH'(used_raw < 0 ? used_wrapped : used_raw);
  assign slots_used   = frames_written - frames_started_seen;

  // A full set of length slots shows as no room, so a frame never overwrites
  // the length of one that has not started.
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_free <= '0;
    else if (slots_used >= frame_count_t'(SLOTS - 1))
      write_free <= '0;
    else
      write_free <= POINTER_WIDTH'(WORDS) - used;
  end

  // ------------------------------------------------------------------ frame store
  // One 1024 x 18 block RAM per bank, each read into a fabric register before
  // the bank select, so the slow block RAM output drives no logic.
  localparam int BANK_DEPTH   = 1024;
  localparam int BANKS        = WORDS / BANK_DEPTH;
  localparam int OFFSET_WIDTH = $clog2(BANK_DEPTH);

  typedef logic [ADDRESS_WIDTH-OFFSET_WIDTH-1:0] bank_t;

  logic [BANKS-1:0][16:0] bank_q;
  logic [BANKS-1:0][16:0] bank_held;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [16:0] bank_store [0:BANK_DEPTH-1];

    always_ff @(posedge clk) begin
      if (accept && store_address[ADDRESS_WIDTH-1:OFFSET_WIDTH] == bank_t'(b))
        bank_store[store_address[OFFSET_WIDTH-1:0]] <= {write_last, write_data};
    end

    always_ff @(posedge clk_tx) begin
      if (fetch)
        bank_q[b] <= bank_store[read_address[OFFSET_WIDTH-1:0]];
      bank_held[b] <= bank_q[b];
    end
  end

`ifndef SYNTHESIS
  initial begin
    if (WORDS % BANK_DEPTH != 0 || BANKS < 2)
      $fatal(1, "bfc_tx_fifo: DEPTH must be a multiple of %0d, at least two banks", 2 * BANK_DEPTH);
  end
`endif

  // ===================================================================== read side
  // Words are fetched by length, two cycles ahead of a four-entry word
  // buffer, so the MAC's pop never reaches the block RAM enable. The MAC
  // reads from a byte register filled from the head word, high byte first.
  localparam int BUFFER = 4;

  pointer_t     read_pointer;
  (* async_reg = "true" *) frame_count_t frames_gray_meta;
  (* async_reg = "true" *) frame_count_t frames_gray_stable;
  frame_count_t frames_committed;
  frame_count_t frames_started;
  length_t      fetch_remaining;
  logic         fetching;
  logic         fetch_last;
  logic         fetched;
  logic         fetched_last;
  bank_t        fetched_bank;
  logic         staged;
  logic         staged_last;
  bank_t        staged_bank;
  logic [16:0]  staged_data;
  logic [BUFFER-1:0][16:0] buffer;
  logic [$clog2(BUFFER)-1:0] buffer_write;
  logic [$clog2(BUFFER)-1:0] buffer_read;
  logic [$clog2(BUFFER):0]   buffer_count;
  logic [$clog2(BUFFER):0]   occupancy;
  logic [16:0]  head;
  logic         low_byte;
  logic         pop;
  logic         load_byte;
  logic         word_ready;
  logic         pop_word;

  assign pop        = read_pop && read_valid;
  assign load_byte  = !read_valid || pop;
  assign word_ready = buffer_count != '0;
  assign pop_word   = load_byte && word_ready && low_byte;
  // occupancy counts the words fetched and not yet popped, which is
  // buffer_count + fetched + staged, so the fetch needs no adder (the
  // worst clk_tx path of R42 seeds 3, 4 and 6 ran through that sum).
  assign fetch      = fetching && occupancy < ($clog2(BUFFER) + 1)'(BUFFER);
  assign fetch_last = fetch_remaining == length_t'(1);

  always_ff @(posedge clk_tx or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      read_alive          <= 1'b0;
      frames_gray_meta    <= '0;
      frames_gray_stable  <= '0;
      frames_committed    <= '0;
    end else begin
      read_alive          <= 1'b1;
      frames_gray_meta    <= frames_written_gray;
      frames_gray_stable  <= frames_gray_meta;
      frames_committed    <= count_from_gray(frames_gray_stable);
    end
  end

  // fetch by length
  always_ff @(posedge clk_tx or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      read_pointer        <= POINTER_FIRST;
      read_gray           <= to_gray(POINTER_FIRST);
      read_address        <= '0;
      frames_started      <= '0;
      frames_started_gray <= '0;
      fetching            <= 1'b0;
      fetch_remaining     <= '0;
    end else begin
      if (!fetching && frames_started != frames_committed) begin
        fetching            <= 1'b1;
        fetch_remaining     <= frame_length[frames_started[SLOT_WIDTH-1:0]];
        frames_started      <= frames_started + 1'b1;
        frames_started_gray <= count_to_gray(frames_started + 1'b1);
      end else if (fetch) begin
        fetch_remaining <= fetch_remaining - 1'b1;
        if (fetch_last)
          fetching <= 1'b0;
      end
      if (fetch) begin
        read_pointer <= pointer_step(read_pointer);
        read_gray    <= to_gray(pointer_step(read_pointer));
        read_address <= address_step(read_address);
      end
    end
  end

  // stage and output buffer
  always_ff @(posedge clk_tx or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      fetched      <= 1'b0;
      fetched_last <= 1'b0;
      staged       <= 1'b0;
      staged_last  <= 1'b0;
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
      occupancy    <= '0;
      low_byte     <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      fetched      <= fetch;
      fetched_last <= fetch && fetch_last;
      staged       <= fetched;
      staged_last  <= fetched_last;
      if (staged)
        buffer_write <= buffer_write + 1'b1;
      if (load_byte) begin
        read_valid <= word_ready;
        if (word_ready)
          low_byte <= !low_byte;
      end
      if (pop_word)
        buffer_read <= buffer_read + 1'b1;
      buffer_count <= buffer_count + staged - pop_word;
      occupancy    <= occupancy + fetch - pop_word;
    end
  end

  assign staged_data = bank_held[staged_bank];

  always_ff @(posedge clk_tx) begin
    fetched_bank <= read_address[ADDRESS_WIDTH-1:OFFSET_WIDTH];
    staged_bank  <= fetched_bank;
    if (staged)
      buffer[buffer_write] <= {staged_last, staged_data[15:0]};
  end

  assign head = buffer[buffer_read];

  always_ff @(posedge clk_tx) begin
    if (load_byte) begin
      read_data <= low_byte ? head[7:0] : head[15:8];
      read_last <= low_byte && head[16];
    end
  end

`ifndef SYNTHESIS
  // The last-byte mark stored with the data must agree with the length. The
  // check waits for the first reset, because flops start random before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk_tx) begin
    if (!tx_rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && tx_rst_n && staged && staged_data[16] != staged_last)
      $error("bfc_tx_fifo: frame length and last-byte mark disagree");
    if (reset_seen && tx_rst_n && int'(occupancy) != int'(buffer_count) + int'(fetched) + int'(staged))
      $error("bfc_tx_fifo: occupancy differs from the words in flight");
  end
`endif

endmodule
