# ----------------------------------------------------------------------------
# test_top_checks.py  frame and register checks on made-up captures
# ----------------------------------------------------------------------------
import pytest

from tb_expect import (FRAME_SIZES, compare_port, expected_frames, length_faults,
                       planned_validity, register_faults)
from tb_station import (BANK, CONV_LOSSES, FRAMES_DROPPED, FRAMES_SENT, STATUS, conv_register,
                        load_case, model, net_register, plan, port_configs, render_scenes)

READS_AT_PS = 10**15


@pytest.fixture(scope="module")
def reference():
    case = load_case("link_drop")
    case["optional_windows"] = {}
    built = plan(case)
    scenes = render_scenes(case, built.frames, built.epochs)
    return case, built, expected_frames(built, scenes, planned_validity(built))


def capture_lines(case, items, port_number, identification=0, gap=12, edit=None):
    """A capture file as the RGMII monitor writes it, for the given frames."""
    packets, _, _, _ = model()
    port = port_configs(case)[port_number]
    lines = []
    for number, item in enumerate(items):
        udp = port.beam_ports if item.kind == packets.TYPE_BEAM else port.dump_ports
        frame = packets.build_frame(item.payload, port, udp, identification + number)
        if edit:
            frame = edit(number, frame)
        lines.append(f"{1_000_000 * (number + 1)} {gap} 7 0 {len(frame)} {frame.hex()}")
    return "\n".join(lines) + "\n"


def write_capture(tmp_path, text):
    path = tmp_path / "capture.txt"
    path.write_text(text)
    return path


def refcs(frame):
    packets, _, _, _ = model()
    body = bytearray(frame[:-4])
    return bytes(body) + packets.crc32(body).to_bytes(4, "little")


def test_perfect_capture_passes(reference, tmp_path):
    case, _, model_run = reference
    for port in range(2):
        items = [item for item in model_run.frames[port] if item.required]
        path = write_capture(tmp_path, capture_lines(case, items, port))
        assert compare_port(path, model_run.frames[port], port, case, READS_AT_PS).faults == []


# Each fault below must be reported: a changed beam value under a good FCS,
# a bad FCS, a missing required frame, a broken identification sequence,
# a short gap and a frame twice
def flip_beam_value(number, frame):
    if number != 1:
        return frame
    data = bytearray(frame)
    data[42 + 16 + 100] ^= 0x01
    return refcs(bytes(data))


def bad_fcs(number, frame):
    return frame[:-1] + bytes([frame[-1] ^ 0xFF]) if number == 0 else frame


def four_beams(number, frame):
    """Frame 0 cut to a four-beam payload, every length field and the FCS
    consistent with the cut, as a framer with four-beam constants sends it."""
    if number != 0:
        return frame
    data = bytearray(frame[:42 + 16 + 512 * 8])
    data[16:18] = (len(data) - 14).to_bytes(2, "big")
    data[38:40] = (len(data) - 34).to_bytes(2, "big")
    data[24:26] = bytes(2)
    packets, _, _, _ = model()
    data[24:26] = packets.ipv4_checksum(data[14:34]).to_bytes(2, "big")
    data[42 + 11] = 4
    return refcs(bytes(data) + bytes(4))


def old_version(number, frame):
    if number != 0:
        return frame
    data = bytearray(frame)
    data[42 + 9] = 0x01
    return refcs(bytes(data))


@pytest.mark.parametrize("fault,phrase", [
    ("value", "beam values differ"),
    ("fcs", "bad FCS"),
    ("missing", "missing frame"),
    ("identification", "identification"),
    ("gap", "gap of 11 bytes"),
    ("twice", "sent twice"),
    ("four_beams", "frame length 4158, expected 5182"),
    ("version", "format version"),
])
def test_port_check_catches(reference, tmp_path, fault, phrase):
    case, _, model_run = reference
    items = [item for item in model_run.frames[1] if item.required]
    if fault == "value":
        text = capture_lines(case, items, 1, edit=flip_beam_value)
    elif fault == "fcs":
        text = capture_lines(case, items, 1, edit=bad_fcs)
    elif fault == "missing":
        text = capture_lines(case, items[:1] + items[2:], 1)
    elif fault == "identification":
        text = capture_lines(case, items[:2], 1) + capture_lines(case, items[2:], 1, identification=7)
    elif fault == "gap":
        text = capture_lines(case, items, 1, gap=11)
    elif fault == "four_beams":
        text = capture_lines(case, items, 1, edit=four_beams)
    elif fault == "version":
        text = capture_lines(case, items, 1, edit=old_version)
    else:
        text = capture_lines(case, items + items[-1:], 1)
    faults = compare_port(write_capture(tmp_path, text), model_run.frames[1], 1, case,
                          READS_AT_PS).faults
    assert any(phrase in found for found in faults), faults


def test_register_check_catches(reference, tmp_path):
    case, _, model_run = reference
    ports = []
    for port in range(2):
        items = [item for item in model_run.frames[port] if item.required]
        path = write_capture(tmp_path, capture_lines(case, items, port))
        ports.append(compare_port(path, model_run.frames[port], port, case, READS_AT_PS))
    case = dict(case, expect={})
    good = {STATUS: 0xF3, BANK: 1, net_register(0, FRAMES_SENT): ports[0].captured,
            net_register(1, FRAMES_SENT): ports[1].captured}
    assert register_faults(good, case, model_run, ports) == []
    for address, value in ((STATUS, 0x73), (conv_register(2, CONV_LOSSES), 1),
                           (net_register(1, FRAMES_SENT), 0)):
        assert register_faults({**good, address: value}, case, model_run, ports) != []


def test_register_check_allows_counted_losses(reference, tmp_path):
    """Losses that the design counts by rule pass and one more fails: frames
    sent on a link that is down inside an optional window are missing from
    FRAMES_SENT, and an array reset drops a beam block on each port and a
    staged dump packet on port A."""
    case, _, model_run = reference
    windowed = dict(case, optional_windows={"b": [[1.5, 2.5]]}, expect={})
    ports = []
    for port in range(2):
        items = [item for item in model_run.frames[port] if item.required]
        path = write_capture(tmp_path, capture_lines(windowed, items, port))
        ports.append(compare_port(path, model_run.frames[port], port, windowed, READS_AT_PS))
    assert ports[0].window_frames == 0 and ports[1].window_frames > 0
    sent_b = ports[1].captured - ports[1].window_frames
    good = {STATUS: 0xF3, BANK: 1, net_register(0, FRAMES_SENT): ports[0].captured,
            net_register(1, FRAMES_SENT): sent_b}
    assert register_faults(good, windowed, model_run, ports) == []
    fewer = {**good, net_register(1, FRAMES_SENT): sent_b - 1}
    assert register_faults(fewer, windowed, model_run, ports) != []
    assert register_faults({**good, net_register(0, FRAMES_DROPPED): 1},
                           windowed, model_run, ports) != []
    reset = dict(windowed, events=[{"at_us": 100, "reset": "array", "hold_us": 10}])
    for port, limit in ((0, 2), (1, 1)):
        at_limit = {**good, net_register(port, FRAMES_DROPPED): limit}
        assert register_faults(at_limit, reset, model_run, ports) == []
        over = {**good, net_register(port, FRAMES_DROPPED): limit + 1}
        assert register_faults(over, reset, model_run, ports) != []


def sized_frame(kind, port):
    """A frame of the size of its kind on its port, every length field and
    header byte as the packet format gives them."""
    payload_bytes, udp_length, ip_length, frame_length, first, count = FRAME_SIZES[(kind, port)]
    data = bytearray(frame_length)
    data[16:18] = ip_length.to_bytes(2, "big")
    data[38:40] = udp_length.to_bytes(2, "big")
    data[42 + 8:42 + 12] = bytes([kind, 0x02, first or 0, count])
    return data


@pytest.mark.parametrize("kind,port", sorted(FRAME_SIZES))
def test_length_fields_of_every_frame_kind(kind, port):
    """Each frame kind on each port passes with its own sizes, and a wrong
    IPv4 total length, UDP length, frame length or beam count is reported."""
    assert length_faults(sized_frame(kind, port), port) == []
    for offset, phrase in ((16, "IPv4 total length"), (38, "UDP length")):
        data = sized_frame(kind, port)
        data[offset + 1] ^= 0x02
        assert any(phrase in fault for fault in length_faults(data, port))
    data = sized_frame(kind, port)
    assert any("frame length" in fault for fault in length_faults(data + bytes(20), port))
    data[42 + 11] ^= 1
    assert any("byte 11" in fault for fault in length_faults(data, port))
