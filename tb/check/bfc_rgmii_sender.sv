// ----------------------------------------------------------------------------
// bfc_rgmii_sender.sv  RGMII transmit source for harness checks
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bfc_rgmii_sender #(
  parameter string NAME = "a"
) (
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);

  localparam int MAXIMUM_BYTES = 16384;

  logic [7:0] frame_byte [MAXIMUM_BYTES];

  task automatic wait_until(input real target);
    real now;
    now = $realtime;
    if (target > now)
      #(target - now);
  endtask

  // Each line holds the idle bytes before the frame and the frame from the
  // destination address to the FCS, the preamble and SFD are added here
  initial begin
    string  name;
    string  text;
    string  pair;
    int     file;
    int     count;
    int     gap;
    int     length;
    int     fault_byte;
    longint h;
    logic [7:0] current;
    txc = 0;
    tx_ctl = 0;
    txd = '0;
    fault_byte = -1;
    void'($value$plusargs({"sender_fault_", NAME, "=%d"}, fault_byte));
    if ($value$plusargs({"send_", NAME, "=%s"}, name)) begin
      file = $fopen(name, "r");
      h = 0;
      forever begin
        count = $fscanf(file, "%d %s", gap, text);
        if (count != 2)
          break;
        length = text.len() / 2;
        for (int k = 0; k < 7; k++)
          frame_byte[k] = 8'h55;
        frame_byte[7] = 8'hD5;
        for (int k = 0; k < length; k++) begin
          pair = text.substr(2 * k, 2 * k + 1);
          frame_byte[8 + k] = pair.atohex();
        end
        if (fault_byte >= 0 && fault_byte < length) begin
          frame_byte[8 + fault_byte] = frame_byte[8 + fault_byte] ^ 8'h01;
          fault_byte = -1;
        end
        for (int k = 0; k < gap + 8 + length; k++) begin
          current = (k < gap) ? 8'h00 : frame_byte[k - gap];
          wait_until(1000.0 + real'(h) * 8.0);
          txd = current[3:0];
          tx_ctl = (k >= gap);
          wait_until(1000.0 + real'(h) * 8.0 + 2.0);
          txc = 1;
          wait_until(1000.0 + real'(h) * 8.0 + 4.0);
          txd = current[7:4];
          wait_until(1000.0 + real'(h) * 8.0 + 6.0);
          txc = 0;
          h++;
        end
      end
      for (int k = 0; k < 16; k++) begin
        wait_until(1000.0 + real'(h) * 8.0);
        tx_ctl = 0;
        txd = '0;
        wait_until(1000.0 + real'(h) * 8.0 + 2.0);
        txc = 1;
        wait_until(1000.0 + real'(h) * 8.0 + 6.0);
        txc = 0;
        h++;
      end
    end
  end

endmodule
