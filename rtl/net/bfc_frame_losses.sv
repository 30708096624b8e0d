// ----------------------------------------------------------------------------
// bfc_frame_losses.sv  lost frames of one port as drop pulses
// ----------------------------------------------------------------------------
module bfc_frame_losses #(
  parameter int SETTLE = 12
) (
  input  logic        clk,
  input  logic        por_n,
  input  logic        tx_rst_n,

  input  logic        framer_dropped,
  input  logic [1:0]  beams_lost,
  input  logic        dump_lost,
  input  logic        transient_lost,
  input  logic        committed,
  input  logic [7:0]  sent_count,
  input  logic [7:0]  link_lost_count,

  output logic [1:0]  dropped
);

  // ------------------------------------------------------------------ steps
  // Every input is registered, and the sums are spread over three stages,
  // since a count that arrives a few cycles later costs nothing.
  logic [7:0] sent_seen;
  logic [7:0] link_lost_seen;
  logic [1:0] sent_step;
  logic [1:0] link_lost_step;
  logic       committed_held;
  logic [1:0] beams_lost_held;
  logic       dump_lost_held;
  logic       transient_lost_held;

  always_ff @(posedge clk) begin
    if (!por_n) begin
      sent_seen           <= '0;
      link_lost_seen      <= '0;
      sent_step           <= '0;
      link_lost_step      <= '0;
      committed_held      <= 1'b0;
      beams_lost_held     <= '0;
      dump_lost_held      <= 1'b0;
      transient_lost_held <= 1'b0;
    end else begin
      sent_seen           <= sent_count;
      link_lost_seen      <= link_lost_count;
      sent_step           <= 2'(sent_count - sent_seen);
      link_lost_step      <= 2'(link_lost_count - link_lost_seen);
      committed_held      <= committed;
      beams_lost_held     <= beams_lost;
      dump_lost_held      <= dump_lost;
      transient_lost_held <= transient_lost;
    end
  end

  // ------------------------------------------------------------------ transmit reset
  // The FIFO contents are counted once the reset has been seen for SETTLE
  // cycles. By then a frame that the MAC finished just before the reset has
  // crossed into this clock, and no new frame can commit before the FIFO
  // reports itself alive again, several cycles after release.
  logic [$clog2(SETTLE+1)-1:0] settle;
  logic                        flush;

  assign flush = settle == 1;

  always_ff @(posedge clk) begin
    if (!por_n)
      settle <= '0;
    else if (settle > 1)
      settle <= settle - 1'b1;
    else if (settle == 1)
      settle <= '0;
    else if (!tx_rst_n)
      settle <= ($clog2(SETTLE+1))'(SETTLE);
  end

  // ------------------------------------------------------------------ frames in the FIFO
  // Frames committed to the FIFO and not yet finished by the MAC, either
  // sent or lost on a link that is down. A transmit reset discards them.
  logic [5:0] in_fifo;
  logic [5:0] in_fifo_next;
  logic [5:0] flushed;
  logic [2:0] new_losses;

  assign in_fifo_next = in_fifo + 6'(committed_held) - 6'(sent_step) - 6'(link_lost_step);

  always_ff @(posedge clk) begin
    if (!por_n) begin
      in_fifo    <= '0;
      flushed    <= '0;
      new_losses <= '0;
    end else begin
      in_fifo    <= flush ? 6'd0 : in_fifo_next;
      flushed    <= flush ? in_fifo_next : 6'd0;
      new_losses <= 3'(beams_lost_held) + 3'(dump_lost_held) + 3'(transient_lost_held) +
                    3'(link_lost_step);
    end
  end

  // ------------------------------------------------------------------ pulse out
  // Bit 0 carries the framer's drops, bit 1 every other loss, one per cycle.
  logic [5:0] waiting;

  always_ff @(posedge clk) begin
    if (!por_n) begin
      waiting <= '0;
      dropped <= '0;
    end else begin
      dropped[0] <= framer_dropped;
      dropped[1] <= waiting != '0;
      waiting    <= waiting + 6'(new_losses) + flushed - 6'(waiting != '0);
    end
  end

`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!por_n)
      reset_seen <= 1'b1;
    if (reset_seen && por_n && in_fifo_next > 6'd32)
      $error("bfc_frame_losses: frame balance out of range");
  end
`endif

endmodule
