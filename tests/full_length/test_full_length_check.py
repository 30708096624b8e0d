# ----------------------------------------------------------------------------
# test_full_length_check.py  full-length checker against planted captures
# ----------------------------------------------------------------------------
import numpy as np
import pytest

import full_length
import tb_expect
import tb_station
from bfc_model import packets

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


def faults_of(paths, built, model_run, window_ps=(0, 10 ** 15)):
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
    assert np.isclose(full_length.BEAM_PORT_MBPS, 408.0, atol=0.05)
