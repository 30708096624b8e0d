# ----------------------------------------------------------------------------
# test_full_length_check.py  full-length checker against planted captures
# ----------------------------------------------------------------------------
import numpy as np
import pytest

import full_length
import tb_expect
import tb_station
from bfc_model import packets
from tb_harness import parse_capture

FRAME_SPACING_PS = 81_920_000
INT_LENGTH       = 8


# ---------------------------------------------------------------- model frames
@pytest.fixture(scope="module")
def short_run():
    """The full-length case cut to 700 us of traffic with integrations of
    eight frames, through the model only."""
    case = full_length.load_case()
    case["int_length"] = INT_LENGTH
    case = full_length.set_duration(case, tb_station.expected_ps(case, 1) / 1e6 + 700)
    built, scenes = full_length.prepare(case)
    model_run = tb_expect.expected_frames(built, scenes, tb_expect.planned_validity(built))
    return built, model_run


def capture_lines(items, port_number, case, spacing_ps=FRAME_SPACING_PS):
    """Capture file lines of the monitor for the given expected frames, beam
    frames at the given spacing and dump frames between them."""
    port = tb_station.port_configs(case)[port_number]
    lines = []
    beam_time = 100_000_000
    identification = 0
    for item in items:
        udp = port.beam_ports if item.kind == packets.TYPE_BEAM else port.dump_ports
        frame = packets.build_frame(item.payload, port, udp, identification)
        identification += 1
        if item.kind == packets.TYPE_BEAM:
            start = beam_time
            beam_time += spacing_ps
        else:
            start = beam_time - spacing_ps // 2
        lines.append([start, 12, 7, 0, frame])
    return lines


def save(path, lines):
    with open(path, "w") as handle:
        for start, idle, preamble, flags, frame in sorted(lines, key=lambda line: line[0]):
            handle.write(f"{start} {idle} {preamble} {flags} {len(frame)} {frame.hex()}\n")


def write_ports(folder, built, model_run, change=None, spacing_ps=FRAME_SPACING_PS):
    paths = []
    for number in range(2):
        lines = capture_lines(model_run.frames[number], number, built.case, spacing_ps)
        if change and number == 0:
            change(lines)
        path = folder / f"eth_{'ab'[number]}.txt"
        save(path, lines)
        paths.append(path)
    return paths


def faults_of(paths, built, model_run, window_ps=None):
    """Port faults over the span of the capture's frames."""
    if window_ps is None:
        starts = [frame.start_ps for frame in parse_capture(paths[0])]
        window_ps = (min(starts), max(starts) + 1)
    faults = []
    for number, path in enumerate(paths):
        faults += tb_expect.compare_port(path, model_run.frames[number], number, built.case,
                                         10 ** 15).faults
        faults += full_length.port_figures(path, number, window_ps).faults
    return faults


def whole_dump(model_run):
    counts = [item.count for item in model_run.frames[0]
              if item.kind == packets.TYPE_DUMP and item.payload[13] & 2 == 0]
    return counts[0]


def refit(frame, offset, value):
    """The frame with one byte changed and its FCS made good again."""
    body = bytearray(frame[:-4])
    body[offset] ^= value
    return bytes(body) + packets.crc32(bytes(body)).to_bytes(4, "little")


# ---------------------------------------------------------------- tests
def test_model_capture_passes(short_run, tmp_path):
    built, model_run = short_run
    paths = write_ports(tmp_path, built, model_run)
    assert faults_of(paths, built, model_run) == []
    faults, largest = full_length.integration_faults(paths[0], model_run, whole_dump(model_run),
                                                     INT_LENGTH)
    assert faults == [] and largest > 0


def test_changed_beam_byte_fails(short_run, tmp_path):
    built, model_run = short_run

    def change(lines):
        beam = next(line for line in lines if line[4][42 + 8] == packets.TYPE_BEAM)
        beam[4] = refit(beam[4], 42 + 16 + 8 * 100, 0x01)

    paths = write_ports(tmp_path, built, model_run, change)
    assert any("beam values differ" in fault for fault in faults_of(paths, built, model_run))


def test_changed_dump_sum_fails(short_run, tmp_path):
    built, model_run = short_run
    count = whole_dump(model_run)

    def change(lines):
        dump = next(line for line in lines if line[4][42 + 8] == packets.TYPE_DUMP
                    and int.from_bytes(line[4][42:50], "big") == count)
        dump[4] = refit(dump[4], 42 + 64 + 7, 0x80)

    paths = write_ports(tmp_path, built, model_run, change)
    assert any("dump body differs" in fault for fault in faults_of(paths, built, model_run))


def test_missing_beam_frame_fails(short_run, tmp_path):
    built, model_run = short_run

    def change(lines):
        beams = [line for line in lines if line[4][42 + 8] == packets.TYPE_BEAM]
        lines.remove(beams[len(beams) // 2])

    paths = write_ports(tmp_path, built, model_run, change)
    assert any("2,048 counts" in fault for fault in faults_of(paths, built, model_run))


def test_slow_beam_rate_fails(short_run, tmp_path):
    built, model_run = short_run
    paths = write_ports(tmp_path, built, model_run, spacing_ps=FRAME_SPACING_PS + 200_000)
    assert any("beam rate" in fault for fault in faults_of(paths, built, model_run))


def test_wrapped_sum_fails(short_run, tmp_path):
    """A sum at the accumulator's limit is refused even where the model
    agrees, so a wrap that the model shared would still be seen."""
    built, model_run = short_run
    count = whole_dump(model_run)
    limit = 1 << (full_length.ACCUMULATOR_BITS - 1)
    for item in model_run.frames[0]:
        if item.kind == packets.TYPE_DUMP and item.count == count and item.index == 0:
            body = bytearray(item.payload)
            body[64:72] = limit.to_bytes(8, "big", signed=True)
            item.payload = bytes(body)
    paths = write_ports(tmp_path, built, model_run)
    faults, largest = full_length.integration_faults(paths[0], model_run, count, INT_LENGTH)
    assert largest == limit and any("accumulator" in fault for fault in faults)


def test_rate_target_is_the_link_budget():
    assert np.allclose(full_length.BEAM_PORT_MBPS, (408.0, 508.0), atol=0.05)
    assert np.allclose(full_length.TRANSIENT_PORT_MBPS, (508.0, 408.0), atol=0.05)
    assert np.isclose(full_length.SDRAM_WRITE_MBPS, 900.0)


def test_readout_rates():
    """Transient frames at their port's rate beside the beams pass, a
    readout 0.2% slow or a port total 2% short fails."""
    transient = list(full_length.TRANSIENT_PORT_MBPS)
    totals = [917.0, 916.5]
    assert full_length.readout_faults(transient, totals) == []
    assert any("transient rate" in fault for fault in
               full_length.readout_faults([transient[0] * 0.998, transient[1]], totals))
    assert any("during the readout" in fault for fault in
               full_length.readout_faults(transient, [totals[0], totals[1] * 0.98]))


# ---------------------------------------------------------------- SDRAM bursts
BLOCK_PS      = 81_920_000
WRITE_PS      = BLOCK_PS / 9
READ_SPACE_PS = 2_600_000
FIRST_WRITE   = 65_520
WINDOW        = list(range(7_279, 7_285))
RING_BURSTS   = 65_529


def burst_line(time_ps, kind, number, words=256):
    bank, row, column = (number >> 1) & 3, number >> 3, (number & 1) * 256
    return [time_ps, kind, bank, row, column, words, words]


def sdram_lines(blocks=WINDOW, start_ps=1_000_000_000):
    """Monitor lines of a design that writes a burst every 9.10 us across
    the ring's end and reads each window block's nine bursts in one block
    period, with a refresh every 7.7 us."""
    lines = []
    for step in range(len(blocks) * 9 + 24):
        lines.append(burst_line(start_ps + round(step * WRITE_PS), "W",
                                (FIRST_WRITE + step) % RING_BURSTS))
    for index, block in enumerate(blocks):
        for step in range(9):
            lines.append(burst_line(start_ps + 5_000_000 + index * BLOCK_PS + step * READ_SPACE_PS,
                                    "R", 9 * (block % 7_281) + step))
    for step in range(int(len(blocks) * BLOCK_PS / 7_700_000)):
        lines.append([start_ps + 3_000_000 + step * 7_700_000, "F"])
    return lines


def save_sdram(path, lines):
    with open(path, "w") as handle:
        for line in sorted(lines, key=lambda line: line[0]):
            handle.write(" ".join(str(word) for word in line) + "\n")
    return path


def totals_of(lines):
    return (sum(line[6] for line in lines if line[1] == "R"),
            sum(line[6] for line in lines if line[1] == "W"))


def test_sdram_log_passes(tmp_path):
    lines = sdram_lines()
    figures = full_length.sdram_figures(save_sdram(tmp_path / "sdram.txt", lines), WINDOW,
                                        totals_of(lines))
    assert figures.faults == []
    assert figures.blocks == len(WINDOW) and figures.refreshes > 0
    assert np.isclose(figures.write_mbps, 900.0, rtol=1e-3)
    assert np.isclose(figures.read_mbps, 900.0, rtol=1e-3)
    assert np.isclose(figures.data_share, 0.5625, rtol=1e-2)


def test_missing_write_burst_fails(tmp_path):
    lines = sdram_lines()
    totals = totals_of(lines)
    writes = [line for line in lines if line[1] == "W"]
    lines.remove(writes[len(writes) // 2])
    figures = full_length.sdram_figures(save_sdram(tmp_path / "sdram.txt", lines), WINDOW, totals)
    assert any("breaks in the write bursts" in fault for fault in figures.faults)
    assert any("device model" in fault for fault in figures.faults)


def test_missing_read_burst_fails(tmp_path):
    lines = sdram_lines()
    reads = [line for line in lines if line[1] == "R"]
    lines.remove(reads[13])
    figures = full_length.sdram_figures(save_sdram(tmp_path / "sdram.txt", lines), WINDOW,
                                        totals_of(lines))
    assert any("read bursts against" in fault for fault in figures.faults)


def test_short_burst_fails(tmp_path):
    lines = sdram_lines()
    reads = [line for line in lines if line[1] == "R"]
    reads[3][6] = 255
    figures = full_length.sdram_figures(save_sdram(tmp_path / "sdram.txt", lines), WINDOW,
                                        totals_of(lines))
    assert any("255 words" in fault for fault in figures.faults)


@pytest.mark.parametrize("stretch", [1.002, 0.998])
def test_rates_off_fail(tmp_path, stretch):
    """Every time stretched or shrunk by 0.2%: the write rate is off both
    ways, the read rate only when it is low."""
    lines = [[int(line[0] * stretch)] + line[1:] for line in sdram_lines()]
    faults = full_length.sdram_figures(save_sdram(tmp_path / "sdram.txt", lines), WINDOW,
                                       totals_of(lines)).faults
    assert any("write rate" in fault for fault in faults)
    assert any("read rate" in fault for fault in faults) == (stretch > 1)


def test_missing_figures_fail(tmp_path):
    lines = sdram_lines()
    path = save_sdram(tmp_path / "sdram.txt", lines)
    assert any("not written" in fault for fault in
               full_length.sdram_figures(tmp_path / "none.txt", WINDOW, totals_of(lines)).faults)
    assert any("no read and write totals" in fault for fault in
               full_length.sdram_figures(path, WINDOW, None).faults)
    no_reads = save_sdram(tmp_path / "writes.txt", [line for line in lines if line[1] != "R"])
    faults = full_length.sdram_figures(no_reads, WINDOW, totals_of(lines)).faults
    assert any("no read rate" in fault for fault in faults)


def test_model_totals_from_simulator_output(tmp_path):
    output = tmp_path / "simulator.txt"
    output.write_text("- V e r i l a t i o n\nbfc_tb_top.sdram: 0 errors, 10240 reads, "
                      "26624 writes\n")
    assert full_length.model_totals(output) == (10_240, 26_624)
    output.write_text("bfc_tb_top.management_a: 0 errors, 3 reads, 1 writes\n")
    assert full_length.model_totals(output) is None


def test_wrong_beams_in_frame_fail(short_run, tmp_path):
    built, model_run = short_run

    def change(lines):
        beam = next(line for line in lines if line[4][42 + 8] == packets.TYPE_BEAM)
        beam[4] = refit(beam[4], 42 + 10, 0x04)

    paths = write_ports(tmp_path, built, model_run, change)
    assert any("carries beams 4 to 7" in fault for fault in faults_of(paths, built, model_run))


def test_frames_missing_at_window_end_fail(short_run, tmp_path):
    """Beam frames that stop three packet periods before the end of the
    window leave samples without beams."""
    built, model_run = short_run
    paths = write_ports(tmp_path, built, model_run)
    starts = [frame.start_ps for frame in parse_capture(paths[0])]
    window_ps = (min(starts), max(starts) + 3 * FRAME_SPACING_PS)
    assert any("packet periods" in fault for fault in faults_of(paths, built, model_run, window_ps))
