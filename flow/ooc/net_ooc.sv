// ----------------------------------------------------------------------------
// net_ooc.sv  port A transmit path for out-of-context timing
// ----------------------------------------------------------------------------
module net_ooc
  import bfc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               tx_rst_n,
  input  logic                               clk_tx,
  input  logic                               clk_tx_rst_n,

  input  logic                               beam_strobe,
  input  logic                               beam_first,
  input  logic [COUNT_WIDTH-1:0]             beam_count,
  input  logic [3:0][BEAM_WIDTH-1:0]         beam_re,
  input  logic [3:0][BEAM_WIDTH-1:0]         beam_im,
  input  logic [CONVERTERS-1:0]              beam_mask,
  input  logic                               beam_bank,
  input  logic [3:0][4:0]                    shift,

  input  logic                               dump_valid,
  output logic                               dump_ready,
  input  logic [9:0]                         dump_index,
  input  logic [DUMP_WIDTH-1:0]              dump_re,
  input  logic [DUMP_WIDTH-1:0]              dump_im,
  input  logic                               dump_first,
  input  logic [COUNT_WIDTH-1:0]             dump_info_count,
  input  logic [31:0]                        dump_info_frames,
  input  logic [31:0]                        dump_info_length,
  input  logic [CONVERTER_PAIRS-1:0][31:0]   dump_info_pair_valid,
  input  logic                               dump_info_partial,

  input  logic [15:0]                        station_id,
  input  logic                               dumps_enabled,
  input  logic                               port_enable,
  input  logic                               link_ready,
  input  logic [47:0]                        src_mac,
  input  logic [47:0]                        dst_mac,
  input  logic [31:0]                        src_ip,
  input  logic [31:0]                        dst_ip,
  input  logic [31:0]                        beam_ports,
  input  logic [31:0]                        dump_ports,

  output logic [3:0]                         saturation_pulse,
  output logic                               frame_dropped,
  output logic                               dump_sent,
  output logic [7:0]                         tx_data,
  output logic                               tx_en,
  output logic                               tx_er,
  output logic                               frame_sent
);

  logic                           quant_strobe;
  logic                           quant_first;
  logic [COUNT_WIDTH-1:0]         quant_count;
  logic [3:0][2*QUANT_WIDTH-1:0]  quant_data;
  logic [CONVERTERS-1:0]          quant_mask;
  logic                           quant_bank;
  logic                           beam_request;
  logic                           beam_release;
  logic                           dump_request;
  logic                           dump_release;
  logic                           dump_frame_sent;
  logic                           dump_pace;
  logic [12:0]                    payload_offset;
  logic [7:0]                     beam_payload;
  logic [7:0]                     dump_payload;
  logic                           fifo_write;
  logic                           fifo_first;
  logic                           fifo_last;
  logic [7:0]                     fifo_data;
  logic                           fifo_alive;
  logic [14:0]                    fifo_free;
  logic                           read_valid;
  logic [7:0]                     read_data;
  logic                           read_last;
  logic                           read_pop;

  bfc_requant requant (
    .clk (clk), .rst_n (rst_n),
    .beam_strobe (beam_strobe), .beam_first (beam_first), .beam_count (beam_count),
    .beam_re (beam_re), .beam_im (beam_im), .beam_mask (beam_mask), .beam_bank (beam_bank),
    .shift (shift),
    .quant_strobe (quant_strobe), .quant_first (quant_first), .quant_count (quant_count),
    .quant_data (quant_data),
    .quant_mask (quant_mask), .quant_bank (quant_bank), .saturation_pulse (saturation_pulse)
  );

  bfc_beam_packetizer beam_packetizer (
    .clk (clk), .rst_n (rst_n),
    .quant_strobe (quant_strobe), .quant_first (quant_first), .quant_count (quant_count),
    .quant_data (quant_data), .quant_mask (quant_mask), .quant_bank (quant_bank),
    .station_id (station_id),
    .frame_request (beam_request), .frame_release (beam_release),
    .payload_offset (payload_offset), .payload_data (beam_payload)
  );

  bfc_dump_packetizer dump_packetizer (
    .clk (clk), .rst_n (rst_n),
    .dump_valid (dump_valid), .dump_ready (dump_ready), .dump_index (dump_index),
    .dump_re (dump_re), .dump_im (dump_im), .dump_first (dump_first),
    .dump_info_count (dump_info_count), .dump_info_frames (dump_info_frames),
    .dump_info_length (dump_info_length), .dump_info_pair_valid (dump_info_pair_valid),
    .dump_info_partial (dump_info_partial), .dumps_enabled (dumps_enabled),
    .station_id (station_id), .dump_pace (dump_pace),
    .frame_request (dump_request), .frame_release (dump_release), .frame_sent (dump_frame_sent),
    .payload_offset (payload_offset), .payload_data (dump_payload), .dump_sent (dump_sent)
  );

  bfc_udp_framer framer (
    .clk (clk), .rst_n (rst_n),
    .port_enable (port_enable), .link_ready (link_ready),
    .src_mac (src_mac), .dst_mac (dst_mac), .src_ip (src_ip), .dst_ip (dst_ip),
    .beam_ports (beam_ports), .dump_ports (dump_ports),
    .beam_request (beam_request), .beam_release (beam_release),
    .dump_request (dump_request), .dump_release (dump_release),
    .frame_sent (dump_frame_sent), .dump_pace (dump_pace),
    .payload_offset (payload_offset), .beam_payload (beam_payload), .dump_payload (dump_payload),
    .fifo_write (fifo_write), .fifo_first (fifo_first), .fifo_last (fifo_last),
    .fifo_data (fifo_data), .fifo_alive (fifo_alive), .fifo_free (fifo_free),
    .frame_dropped (frame_dropped)
  );

  bfc_tx_fifo fifo (
    .clk (clk), .rst_n (tx_rst_n),
    .write (fifo_write), .write_first (fifo_first), .write_last (fifo_last),
    .write_data (fifo_data), .write_alive (fifo_alive), .write_free (fifo_free),
    .clk_tx (clk_tx), .tx_rst_n (clk_tx_rst_n),
    .read_valid (read_valid), .read_data (read_data), .read_last (read_last), .read_pop (read_pop)
  );

  bfc_mac_tx mac (
    .clk_tx (clk_tx), .rst_n (clk_tx_rst_n),
    .read_valid (read_valid), .read_data (read_data), .read_last (read_last), .read_pop (read_pop),
    .tx_data (tx_data), .tx_en (tx_en), .tx_er (tx_er), .frame_sent (frame_sent)
  );

endmodule
