# ----------------------------------------------------------------------------
# test_transient_buffer_review.py  cases of the transient buffer design review
# ----------------------------------------------------------------------------
import hashlib
import pathlib
import shutil
import subprocess

import pytest

import test_net as net

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "net_review"
PACKET_PERIOD_NS = 8192 * 10.0
DUMP_SAMPLES_240 = 240 * 5


@pytest.fixture(scope="module")
def binaries():
    return {}


def port_frames(record, port):
    """Frames of one port on the pins as (start in us, kind)."""
    frames = []
    for frame_port, start, _error, raw, _link in record["frames"]:
        if frame_port == port:
            frames.append((start / 1000.0, net.nf.decode_frame(raw)["kind"]))
    return frames


# ==================================================================== network unit
def test_array_reset_cuts_transient_write(binaries):
    """An array reset while port A's framer writes a transient frame into the
    FIFO: the buffer keeps the frame, which is written again whole after the
    release, and it is counted once."""
    scenario = net.Scenario("review_array_cut", 97)
    scenario.segment(3 * 6_250_000 + 440, 850)
    scenario.transient(0, 556)
    scenario.event(850, "arrayreset", 20, 0)
    scenario.segment(4 * 6_250_000 + 416, 32 + 512 * 2 + 60)
    record = net.run(binaries, scenario)
    writing = [e for e in record["events"] if e[0] == "array_reset_writing"]
    assert writing and writing[0][1:3] == ["1", "0"], writing
    filled = [t for kind, p, _n, t in record["transient"] if kind == "filled" and p == 0]
    assert filled and filled[0] < float(writing[0][-1]), "frame not full before the reset"
    summary = net.check(scenario, record, identification_restarts=True)
    assert summary[0]["transients"] == [0]
    assert summary[0]["dropped"] == 0 and summary[1]["dropped"] == 0


def test_tx_reset_cuts_transient_write(binaries):
    """A transmit reset while port A's framer writes a transient frame: the
    frame is dropped and counted once, the buffer is free again, and the next
    frame goes after the release."""
    scenario = net.base_scenario("review_tx_cut", 97, blocks=4)
    scenario.transient(0, 556)
    scenario.transient(0, 1200)
    scenario.event(850, "txreset", 1, 0)
    scenario.event(852, "txreset", 0, 0)
    record = net.run(binaries, scenario)
    summary = net.check(scenario, record, truncated_allowed=(1, 1))
    assert summary[0]["transients"] == [1]
    assert record["counts"][("transient_free", 0)] == 1


TAKE_THRESHOLD = 1478


def beam_rate_run(binaries, name, spacing):
    """Transient frames on both ports as fast as the buffers free, a word
    every `spacing` cycles, beside beam frames and without dumps. Returns per
    port the transient frames that start on the pins within each packet
    period between consecutive beam frames, from the third beam frame on,
    and the checked take rule."""
    scenario = net.base_scenario(name, 99, blocks=13)
    for _number in range(17):
        for port in (0, 1):
            scenario.transient(port, 0, spacing=spacing)
    record = net.run(binaries, scenario)
    summary = net.check(scenario, record)
    periods = []
    for port in (0, 1):
        assert summary[port]["dropped"] == 0
        check_take_rule(record, port)
        beams = [t for t, kind in port_frames(record, port) if kind == net.nf.TYPE_BEAM]
        transients = [t for t, kind in port_frames(record, port) if kind == net.nf.TYPE_TRANSIENT]
        periods.append([len([t for t in transients if start < t < end])
                        for start, end in zip(beams[2:], beams[3:])])
    return periods


def check_take_rule(record, port):
    """The frame writer took a transient frame at no more than 1,478 queued
    words (6,144 less a five-beam and a four-beam frame) and refused it at
    every larger queue, and it refused at least once, so the bound was met."""
    counts = record["counts"]
    assert counts[("transient_takes", port)] > 0
    assert counts[("transient_refusals", port)] > 0
    assert 0 <= counts[("take_queued_max", port)] <= TAKE_THRESHOLD, \
        f"port {port}: transient frame taken at {counts[('take_queued_max', port)]} queued words"
    assert counts[("refuse_queued_min", port)] > TAKE_THRESHOLD, \
        f"port {port}: transient frame refused at {counts[('refuse_queued_min', port)]} queued words"


def test_take_rule_check_rejects_late_take():
    """The take-rule check fails on a take at 1,479 queued words."""
    counts = {("transient_takes", 0): 5, ("transient_refusals", 0): 3,
              ("take_queued_max", 0): 1478, ("refuse_queued_min", 0): 1479}
    check_take_rule({"counts": counts}, 0)
    counts[("take_queued_max", 0)] = 1479
    with pytest.raises(AssertionError, match="taken at 1479"):
        check_take_rule({"counts": counts}, 0)


def test_readout_keeps_beam_rate_beside_beams(binaries):
    """A word every three cycles, the readout's own rate: each port sends
    exactly one transient frame in each of ten packet periods beside its beam
    frames, the beam rate of the link budget, with the five-beam transient
    frames of port A beside four-beam beam frames and the four-beam ones of
    port B beside five-beam beam frames."""
    for port, counts in enumerate(beam_rate_run(binaries, "review_beam_rate", 3)):
        assert len(counts) >= 8
        assert counts == [1] * len(counts), f"port {port}: transient frames per period {counts}"


def test_beam_rate_check_rejects_slower_words(binaries):
    """A word every eight cycles fills port A's buffer in more than a packet
    period and port B's in one, and the buffer is free again only after the
    frame writer has read it, so the rate check above must fail."""
    for port, counts in enumerate(beam_rate_run(binaries, "review_beam_rate_slow", 8)):
        assert counts != [1] * len(counts), f"port {port}: transient frames per period {counts}"


def dump_beside_readout(binaries, name, phase):
    """One dump beside beams and transient frames as fast as the buffers
    free. Returns the time in ns from the dump's start to its last word."""
    scenario = net.base_scenario(name, 85, blocks=8)
    for _number in range(16):
        for port in (0, 1):
            scenario.transient(port, 0)
    scenario.dump(1000 + phase)
    record = net.run(binaries, scenario, single_offers=True)
    summary = net.check(scenario, record, dump_frames_expected=3)
    assert summary[0]["dropped"] == 0 and summary[1]["dropped"] == 0
    times = {e[2]: float(e[-1]) for e in record["events"] if e[0] == "dump"}
    return times["done"] - times["0"]


@pytest.mark.parametrize("phase", range(0, 512, 64))
def test_dump_leaves_beside_saturated_readout(binaries, phase):
    """The dump at eight phases of the packet grid is read out within one
    240-frame integration (192 us), and no frame is dropped."""
    took = dump_beside_readout(binaries, f"review_dump_phase_{phase}", phase)
    assert took < DUMP_SAMPLES_240 * 160.0, f"dump read out in {took / 1000.0:.1f} us"


def test_dump_check_rejects_transient_first(binaries, monkeypatch):
    """A copy of the network unit whose frame writer takes a waiting
    transient frame ahead of a dump frame: the same dump then takes longer
    than in the unit by more than the writer time of a five-beam transient
    frame (26.0 us). With 12,288-byte FIFOs the copy still reads the dump
    out within one 240-frame integration, so that bound alone would not
    catch it."""
    took_unit = dump_beside_readout(binaries, "review_dump_phase_0", 0)
    copy = BUILD / "rtl_net_transient_first"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl" / "net", copy)
    framer = copy / "bfc_udp_framer.sv"
    text = framer.read_text()
    assert text.count("end else if (dump_request) begin") == 1
    framer.write_text(text.replace("end else if (dump_request) begin",
                                   "end else if (dump_request && !transient_request) begin"))
    monkeypatch.setattr(net, "RTL_NET", copy)
    monkeypatch.setattr(net, "RTL", [ROOT / "rtl" / "bfc_pkg.sv"] + net.COMMON + sorted(copy.glob("*.sv")))
    took = dump_beside_readout({}, "review_dump_transient_first", 0)
    assert took > took_unit + 26000.0, \
        f"dump read out in {took / 1000.0:.1f} us against {took_unit / 1000.0:.1f} us"


def dump_rate(binaries, name, frames):
    """Transient frames of port A against beam frames between the first and
    the last of four dumps of `frames`-frame integrations, with transient
    frames offered as fast as the buffers free."""
    scenario = net.base_scenario(name, 85, blocks=16)
    for _number in range(28 if frames == 240 else 32):
        for port in (0, 1):
            scenario.transient(port, 0)
    for number in range(4):
        scenario.dump(1000 + frames * 5 * number)
    record = net.run(binaries, scenario, single_offers=True)
    net.check(scenario, record, dump_frames_expected=12)
    starts = [float(e[-1]) / 1000.0 for e in record["events"] if e[0] == "dump" and e[2] != "done"]
    transients = [t for t, kind in port_frames(record, 0)
                  if kind == net.nf.TYPE_TRANSIENT and starts[0] <= t < starts[-1]]
    return len(transients), (starts[-1] - starts[0]) / (PACKET_PERIOD_NS / 1000.0)


def test_readout_rate_beside_320_frame_dumps(binaries):
    """Beside dumps of 320-frame integrations (256 us) port A sends transient
    frames at more than half the beam rate, so a window of half the ring is
    read before the writer returns to it (specification section 9.3)."""
    transients, beam_frames = dump_rate(binaries, "review_dump_rate_320", 320)
    assert transients > 0.5 * beam_frames, \
        f"{transients} transient frames against {beam_frames:.1f} beam frames"


@pytest.mark.xfail(strict=True, reason="beside dumps of 240-frame integrations port A sends "
                   "one transient frame per integration, 43% of the beam rate, and the "
                   "readout waits for port A")
def test_readout_rate_beside_shortest_dumps(binaries):
    """Transient frames as fast as the buffers free beside beams and dumps of
    240-frame integrations, the shortest the interface document allows beside
    transient frames. A window of half the ring is read before the writer
    returns to it only at more than half the beam rate."""
    scenario = net.base_scenario("review_dump_rate", 85, blocks=16)
    for _number in range(28):
        for port in (0, 1):
            scenario.transient(port, 0)
    for number in range(4):
        scenario.dump(1000 + DUMP_SAMPLES_240 * number)
    record = net.run(binaries, scenario, single_offers=True)
    net.check(scenario, record, dump_frames_expected=12)
    starts = [float(e[-1]) / 1000.0 for e in record["events"] if e[0] == "dump" and e[2] != "done"]
    transients = [t for t, kind in port_frames(record, 0)
                  if kind == net.nf.TYPE_TRANSIENT and starts[0] <= t < starts[-1]]
    beam_frames = (starts[-1] - starts[0]) / (PACKET_PERIOD_NS / 1000.0)
    assert len(transients) > 0.5 * beam_frames, \
        f"{len(transients)} transient frames against {beam_frames:.1f} beam frames"


# ==================================================================== readout and buffers
# The readout of the transient unit with the network unit's two buffers, each
# signal registered once at its source and once on arrival as in bfc_core. A
# stand-in SDRAM returns each burst eight cycles after its request, and a
# stand-in frame writer releases a full buffer after a set number of cycles.
BENCH = r"""
module tb_transient_review;
  import bfc_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                rst_n       = 1'b0;
  logic                stop        = 1'b0;
  logic                open        = 1'b0;
  logic signed [54:0]  open_first  = '0;
  logic [12:0]         open_blocks = '0;
  logic                window_open;
  logic signed [54:0]  window_next;
  logic [12:0]         window_remaining;
  logic                frame_active;
  logic [12:0]         frame_slot;
  logic                entry_read;
  logic                entry_clear;
  logic [12:0]         entry_address;
  logic [8:0]          entry_data;
  logic                request_valid;
  logic [15:0]         request_burst;
  logic                read_valid  = 1'b0;
  logic [31:0]         read_data   = '0;
  logic [1:0]          able_arrival;
  logic [1:0]          free_arrival;
  logic [1:0]          ready_arrival;
  logic [1:0]          frame_start;
  logic [63:0]         frame_count;
  logic [3:0]          frame_mask;
  logic                frame_bank;
  logic [1:0]          payload_valid;
  logic [1:0][31:0]    payload_data;
  logic [1:0]          payload_last;
  logic                block_sent;
  logic                block_omitted;
  logic [1:0]          packet_dropped;
  int                  hold [2];

  bfc_transient_readout #(.RING_BLOCKS(8), .TAG_BITS(3)) readout (
    .clk              (clk),
    .rst_n            (rst_n),
    .stop             (stop),
    .abort            (1'b0),
    .open             (open),
    .open_first       (open_first),
    .open_slot        (13'(open_first & 55'sd7)),
    .open_epoch       (3'(open_first >>> 3)),
    .open_blocks      (open_blocks),
    .restart_block    (55'sd0),
    .complete_block   (55'sd100000),
    .window_open      (window_open),
    .window_next      (window_next),
    .window_slot      (),
    .window_remaining (window_remaining),
    .frame_active     (frame_active),
    .frame_slot       (frame_slot),
    .entry_read       (entry_read),
    .entry_clear      (entry_clear),
    .entry_address    (entry_address),
    .entry_data       (entry_data),
    .request_valid    (request_valid),
    .request_grant    (request_valid),
    .request_burst    (request_burst),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .port_able        (able_arrival),
    .port_free        (free_arrival),
    .frame_start      (frame_start),
    .frame_count      (frame_count),
    .frame_mask       (frame_mask),
    .frame_bank       (frame_bank),
    .payload_valid    (payload_valid),
    .payload_data     (payload_data),
    .payload_last     (payload_last),
    .payload_ready    (ready_arrival),
    .block_sent       (block_sent),
    .block_omitted    (block_omitted),
    .packet_dropped   (packet_dropped)
  );

  // every entry valid with the tag of its block
  assign entry_data = {1'b1, 3'(window_next >>> 3), 4'b0101, 1'b1};

  // SDRAM stand-in
  int pending    = 0;
  int wait_count = 0;
  int words_left = 0;

  always @(posedge clk) begin
    read_valid <= 1'b0;
    if (words_left > 0) begin
      read_valid <= 1'b1;
      read_data  <= read_data + 1;
      words_left = words_left - 1;
    end else if (pending > 0) begin
      if (wait_count == 8) begin
        pending    = pending - 1;
        wait_count = 0;
        words_left = 256;
      end else
        wait_count = wait_count + 1;
    end
    if (request_valid)
      pending = pending + 1;
  end

  // network side, one buffer per port
  for (genvar p = 0; p < 2; p++) begin : port
    logic        start_held;
    logic        valid_held;
    logic        last_held;
    logic [31:0] data_held;
    logic [63:0] count_held;
    logic [3:0]  mask_held;
    logic        bank_held;
    logic        buffer_free;
    logic        buffer_filling;
    logic        buffer_busy;
    logic        frame_request;
    logic        frame_release = 1'b0;
    logic [15:0] payload;
    logic        free_q;
    logic        ready_q;
    int          held = 0;

    always_ff @(posedge clk) begin
      start_held <= frame_start[p];
      valid_held <= payload_valid[p];
      last_held  <= payload_last[p];
      data_held  <= payload_data[p];
      count_held <= frame_count;
      mask_held  <= frame_mask;
      bank_held  <= frame_bank;
      free_q     <= buffer_free;
      ready_q    <= buffer_filling;
    end

    bfc_transient_buffer #(.FIRST_BEAM(8'(4 * p)), .BEAM_COUNT(p == 0 ? 5 : 4)) buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .frame_start    (start_held),
      .frame_count    (count_held),
      .frame_mask     (mask_held),
      .frame_bank     (bank_held),
      .word_valid     (valid_held),
      .word_data      (data_held),
      .word_last      (last_held),
      .station_id     (16'h5A3C),
      .buffer_free    (buffer_free),
      .buffer_filling (buffer_filling),
      .buffer_busy    (buffer_busy),
      .frame_request  (frame_request),
      .frame_release  (frame_release),
      .payload_offset (13'd0),
      .payload_data   (payload)
    );

    // frame writer stand-in
    always @(posedge clk) begin
      frame_release <= 1'b0;
      if (frame_request && !frame_release) begin
        held = held + 1;
        if (held >= hold[p]) begin
          frame_release <= 1'b1;
          held = 0;
        end
      end
    end
  end

  assign able_arrival  = 2'b11;
  assign free_arrival  = {port[1].free_q, port[0].free_q};
  assign ready_arrival = {port[1].ready_q, port[0].ready_q};

  // TRANSIENT_STATUS as the host sees it: the buffered bit leaves the
  // network unit from a register and takes one arrival register in the
  // core, and the register file registers both bits on arrival.
  logic buffered_net    = 1'b0;
  logic buffered_core   = 1'b0;
  logic status_open     = 1'b0;
  logic status_buffered = 1'b0;

  always_ff @(posedge clk) begin
    buffered_net    <= port[0].buffer_busy || port[1].buffer_busy;
    buffered_core   <= buffered_net;
    status_open     <= window_open;
    status_buffered <= buffered_core;
  end

  // A frame is held from the start that the buffer takes until its frame
  // writer releases it. The bit may follow the buffers four cycles late.
  logic [1:0] held;
  logic [4:0] held_line = '0;
  int         unreported = 0;
  int         stale      = 0;

  assign held = {port[1].buffer.filling || port[1].buffer.full,
                 port[0].buffer.filling || port[0].buffer.full};

  always @(negedge clk) begin
    held_line = {held_line[3:0], held != 2'b00};
    if (rst_n && held != 2'b00 && !status_open && !status_buffered)
      unreported++;
    if (rst_n && held_line == 5'b11111 && !status_buffered)
      unreported++;
    if (rst_n && held_line == 5'b00000 && status_buffered)
      stale++;
  end

  // stop (array reset or armed restart) at a chosen frame start
  int stop_mode;
  int stop_at;
  int stop_length;
  int starts    = 0;
  int stop_left = 0;
  logic stop_done = 1'b0;
  logic open_before = 1'b0;

  always @(negedge clk) begin
    if (stop_left > 0) begin
      stop_left--;
      if (stop_left == 0)
        stop = 1'b0;
    end else if (!stop_done && starts == stop_at &&
                 ((stop_mode == 0 && readout.state == 3'd4 && (free_arrival | ~able_arrival) == 2'b11) ||
                  (stop_mode == 1 && frame_start != 2'b00))) begin
      stop      = 1'b1;
      stop_left = stop_length;
      stop_done = 1'b1;
      $display("RESULT stop_at_ns %0t", $time);
    end
    if (frame_start != 2'b00)
      starts++;
    if (open_before && !window_open) begin
      $display("RESULT held_at_close %0d", {port[1].frame_request, port[0].frame_request});
      $display("RESULT buffered_at_close %0d", status_buffered);
    end
    open_before = window_open;
  end

  task automatic open_window(input int first, input int blocks);
    @(negedge clk);
    open_first  = 55'(first);
    open_blocks = 13'(blocks);
    open        = 1'b1;
    @(negedge clk);
    open        = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("stop_mode=%d", stop_mode))
      stop_mode = -1;
    if (!$value$plusargs("stop_at=%d", stop_at))
      stop_at = 1;
    if (!$value$plusargs("stop_length=%d", stop_length))
      stop_length = 1;
    if (!$value$plusargs("hold_a=%d", hold[0]))
      hold[0] = 100;
    if (!$value$plusargs("hold_b=%d", hold[1]))
      hold[1] = 100;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    open_window(16, 4);
    wait (!window_open);
    wait (readout.state == 3'd0 && !frame_active);
    repeat (500) @(negedge clk);
    $display("RESULT free_after %0d", {port[1].buffer_free, port[0].buffer_free});
    $display("RESULT filling_after %0d", {port[1].buffer_filling, port[0].buffer_filling});

    open_window(40, 2);
    fork
      wait (!window_open);
      repeat (40000) @(negedge clk);
    join_any
    $display("RESULT second_window_closed %0d", !window_open);
    fork
      begin
        wait (!window_open);
        wait (held == 2'b00);
      end
      repeat (100000) @(negedge clk);
    join_any
    repeat (10) @(negedge clk);
    $display("RESULT buffered_after %0d", status_buffered);
    $display("RESULT unreported_cycles %0d", unreported);
    $display("RESULT stale_cycles %0d", stale);
    $display("RESULT END");
    $finish;
  end
endmodule
"""


def build_bench(buffer=None, name="obj"):
    buffer = buffer or ROOT / "rtl" / "net" / "bfc_transient_buffer.sv"
    sources = [ROOT / "rtl" / "bfc_pkg.sv", buffer,
               ROOT / "rtl" / "transient" / "bfc_transient_readout.sv"]
    target = BUILD / name
    bench = BUILD / "tb_transient_review.sv"
    binary = target / "Vtb_transient_review"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-O2", "-j", "2",
               "--top-module", "tb_transient_review", "-Mdir", str(target)] \
        + [str(p) for p in sources] + [str(bench)]
    key = " ".join(command) + "\n" + hashlib.sha256(
        ("".join(p.read_text() for p in sources) + BENCH).encode()).hexdigest()
    stamp = target / "command.txt"
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        return binary
    target.mkdir(parents=True, exist_ok=True)
    bench.write_text(BENCH)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        pytest.fail(f"verilator failed:\n{result.stdout[-4000:]}\n{result.stderr[-4000:]}")
    stamp.write_text(key)
    return binary


@pytest.fixture(scope="module")
def bench():
    return build_bench()


def run_bench(binary, *arguments):
    result = subprocess.run([str(binary)] + list(arguments), cwd=BUILD, capture_output=True,
                            text=True, timeout=300)
    log = result.stdout + result.stderr
    if result.returncode != 0 or "%Error" in log or "RESULT END" not in log:
        pytest.fail(f"bench failed ({result.returncode}):\n{log[-3000:]}")
    results = {}
    for line in log.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "RESULT":
            results.setdefault(words[1], int(words[2]))
    return results


@pytest.mark.parametrize("stop_length", [1, 20])
def test_stop_after_frame_start(bench, stop_length):
    """A restart (one cycle) or an array reset (20 cycles) in the first cycle
    after a frame start: the frame in progress is finished, both buffers are
    free again, and a later window is sent whole."""
    results = run_bench(bench, "+stop_mode=1", "+stop_at=1", f"+stop_length={stop_length}")
    assert "stop_at_ns" in results
    assert results["free_after"] == 0b11 and results["filling_after"] == 0
    assert results["second_window_closed"] == 1


@pytest.mark.parametrize("stop_length", [1, 20])
def test_stop_in_frame_start_cycle(bench, stop_length):
    """The same with the stop in the cycle in which the readout decides to
    start the frame: no frame is in progress, so none may begin, and the
    buffers and a later window must behave as above."""
    results = run_bench(bench, "+stop_mode=0", "+stop_at=1", f"+stop_length={stop_length}")
    assert "stop_at_ns" in results
    assert results["free_after"] == 0b11 and results["filling_after"] == 0
    assert results["second_window_closed"] == 1


def check_frames_left(results):
    assert results["held_at_close"] != 0, "no buffer held a frame when the window closed"
    assert results["buffered_at_close"] == 1
    assert results["unreported_cycles"] == 0, \
        f"{results['unreported_cycles']} cycles with a frame held and the buffered bit 0"
    assert results["stale_cycles"] == 0, \
        f"{results['stale_cycles']} cycles with the buffers free and the buffered bit 1"
    assert results["buffered_after"] == 0


def test_window_frames_left_when_status_clear(bench):
    """Port A's frame writer holds each full buffer for 20,000 cycles.
    window_open falls once the last block's words are in both buffers, while
    port A still holds the frame. TRANSIENT_STATUS.buffered must read 1 in
    every cycle in which a buffer holds a frame, so that the host sees the
    window's frames all gone only when both bits read 0, and 0 once the
    buffers are free."""
    check_frames_left(run_bench(bench, "+hold_a=20000"))


def test_frames_left_check_rejects_fill_only_bit(tmp_path):
    """A copy of the buffer whose busy output follows the fill alone: the
    bit drops while a full frame waits for its frame writer, and the check
    above must fail."""
    buffer = ROOT / "rtl" / "net" / "bfc_transient_buffer.sv"
    text = buffer.read_text()
    original = "buffer_busy    <= filling_next || full_next;"
    assert text.count(original) == 1
    copy = tmp_path / "bfc_transient_buffer.sv"
    copy.write_text(text.replace(original, "buffer_busy    <= filling_next;"))
    results = run_bench(build_bench(buffer=copy, name="obj_fill_only"), "+hold_a=20000")
    with pytest.raises(AssertionError):
        check_frames_left(results)
