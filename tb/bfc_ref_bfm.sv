// ----------------------------------------------------------------------------
// bfc_ref_bfm.sv  station 10 MHz reference and PPS source
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module bfc_ref_bfm (
  output logic ref_clk,
  output logic pps
);

  // ---------------------------------------------------------------- settings
  int     file;
  bit     scheduled;
  longint ref_start_ps;
  longint ref_period_fs;
  real    start_time;
  real    period;

  task automatic wait_until(input real target);
    real now;
    now = $realtime;
    if (target > now)
      #(target - now);
  endtask

  initial begin
    string name;
    string key;
    int    count;
    ref_clk = 0;
    pps = 0;
    scheduled = 0;
    ref_start_ps = 100_000;
    ref_period_fs = 100_000_000;

    if ($value$plusargs("pps=%s", name)) begin
      file = $fopen(name, "r");
      if (file == 0) begin
        $display("bfc_ref_bfm: cannot open %s", name);
        $finish;
      end
      forever begin
        count = $fscanf(file, "%s", key);
        if (count != 1) begin
          $display("bfc_ref_bfm: %s ends inside its header", name);
          $finish;
        end
        if (key == "edges")
          break;
        if (key == "ref_start_ps")
          count = $fscanf(file, "%d", ref_start_ps);
        else if (key == "ref_period_fs")
          count = $fscanf(file, "%d", ref_period_fs);
        else begin
          $display("bfc_ref_bfm: unknown key %s", key);
          $finish;
        end
      end
      scheduled = 1;
    end
    start_time = real'(ref_start_ps) / 1.0e3;
    period = real'(ref_period_fs) / 1.0e6;
  end

  // ---------------------------------------------------------------- reference
  // Rising edges inside an outage are left out, as when the station
  // reference is lost, and the PLL then drops lock.
  real outage_from = 0.0;
  real outage_to   = 0.0;

  task automatic stop_reference(input real duration);
    outage_from = $realtime;
    outage_to   = $realtime + duration;
  endtask

  initial begin
    #0;
    for (longint k = 0; ; k++) begin
      wait_until(start_time + real'(k) * period);
      if ($realtime < outage_from || $realtime >= outage_to)
        ref_clk = 1;
      wait_until(start_time + (real'(k) + 0.5) * period);
      ref_clk = 0;
    end
  end

  // ---------------------------------------------------------------- PPS
  // Each edge is placed at a signed offset from a numbered reference rising
  // edge, so edges on both sides of the capture window can be set up
  initial begin
    longint edge_index;
    longint offset_ps;
    longint width_ns;
    int     count;
    real    rise;
    #0;
    if (scheduled) begin
      forever begin
        count = $fscanf(file, "%d %d %d", edge_index, offset_ps, width_ns);
        if (count != 3)
          break;
        rise = start_time + real'(edge_index) * period + real'(offset_ps) / 1.0e3;
        if (rise < $realtime) begin
          $display("bfc_ref_bfm: PPS edge at reference edge %0d is out of order", edge_index);
          $finish;
        end
        wait_until(rise);
        pps = 1;
        wait_until(rise + real'(width_ns));
        pps = 0;
      end
    end
  end

endmodule
