# ----------------------------------------------------------------------------
# tb_expect.py  expected frames from the model and port comparison
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field

import numpy as np

from tb_harness import link_faults, parse_capture
from tb_station import (BANK, BEAMS, CONV_DROP_HI, CONV_DROP_LO, CONV_LOSSES, CONV_REJOIN_HI,
                        CONV_REJOIN_LO, DUMPS_SENT, FRAMES_DROPPED, FRAMES_SENT,
                        PIN_LATENCY_SLOTS, SATURATIONS, SLOT_PS, START_JOIN_READS, STATUS,
                        STATUS_PLL_LOCK, STATUS_RUNNING, SWAP_REFUSED,
                        WEIGHT_REFUSED,
                        array_resets, conv_register, model, net_register, port_configs, us)

# Frames whose last sample reached the pins within this time of the end of
# their epoch (a reset, a restart or the end of the run) may be missing,
# because the pipeline or the wire had not finished with them. A beam frame
# is written into its FIFO at one byte per array cycle (41.6 us) and then
# takes 33.3 us on the wire. A dump leaves one packet per beam period.
BEAM_LATENCY_PS = 100_000_000
DUMP_LATENCY_PS = 400_000_000

# ---------------------------------------------------------------- frame sizes
# Sizes of each frame kind on each port, typed in from the packet format
# (format version 2) rather than taken from the model: UDP payload, UDP
# length, IPv4 total length and frame from destination MAC to FCS, then
# header bytes 10 and 11. Dump frames leave on port A only.
TYPE_BEAM, TYPE_DUMP, TYPE_TRANSIENT = 1, 2, 3
FORMAT_VERSION = 0x02
FRAME_SIZES = {
    (TYPE_BEAM, 0):      (4_112, 4_120, 4_140, 4_158, 0, 4),
    (TYPE_BEAM, 1):      (5_136, 5_144, 5_164, 5_182, 4, 5),
    (TYPE_DUMP, 0):      (2_880, 2_888, 2_908, 2_926, None, 176),
    (TYPE_TRANSIENT, 0): (5_136, 5_144, 5_164, 5_182, 0, 5),
    (TYPE_TRANSIENT, 1): (4_112, 4_120, 4_140, 4_158, 4, 4),
}


def length_faults(data, port):
    """Every length field of a captured frame (destination MAC to FCS)
    against the size of its kind on its port, with the version byte and
    the beam fields of the common header."""
    data = bytes(data)
    if len(data) < 42 + 16 + 4:
        return [f"frame of {len(data)} bytes"]
    payload = data[42:-4]
    kind = payload[8]
    sizes = FRAME_SIZES.get((kind, port))
    if sizes is None:
        return [f"frame kind {kind} on port {port}"]
    udp_payload, udp_length, ip_length, frame_length, first, count = sizes
    faults = []
    found = {"frame length": len(data), "IPv4 total length": int.from_bytes(data[16:18], "big"),
             "UDP length": int.from_bytes(data[38:40], "big"), "UDP payload": len(payload)}
    for name, want in (("frame length", frame_length), ("IPv4 total length", ip_length),
                       ("UDP length", udp_length), ("UDP payload", udp_payload)):
        if found[name] != want:
            faults.append(f"kind {kind}: {name} {found[name]}, expected {want}")
    if payload[9] != FORMAT_VERSION:
        faults.append(f"kind {kind}: format version {payload[9]:#04x}")
    if first is not None and payload[10] != first:
        faults.append(f"kind {kind}: first beam {payload[10]}, expected {first}")
    if first is None and payload[10] > 2:
        faults.append(f"kind {kind}: packet index {payload[10]}")
    if payload[11] != count:
        faults.append(f"kind {kind}: byte 11 is {payload[11]}, expected {count}")
    return faults



@dataclass
class Expected:
    kind: int
    count: int
    index: int
    payload: bytes
    ready_ps: int
    required: bool
    in_window: bool = False


@dataclass
class ModelRun:
    frames: list                       # per port, list of Expected
    saturations: np.ndarray
    dumps: int
    saturation_ps: list = field(default_factory=list)   # per beam, pin times of saturated samples


# ---------------------------------------------------------------- validity
def planned_validity(plan):
    """Invalid counts per converter from the planned faults: from the first
    corrupt frame to the last, before any design latency."""
    spans = []
    for frames in plan.frames:
        bad = np.nonzero(frames.flags)[0]
        spans.append([] if bad.size == 0 else [(int(frames.labels[bad[0]]),
                                                int(frames.labels[bad[-1]]) + 1)])
    return spans


def measured_validity(registers):
    """Invalid counts per converter from CONV_DROP and CONV_REJOIN. A
    rejoin below the drop means the converter had not rejoined."""
    spans = []
    for converter in range(4):
        if registers.get(conv_register(converter, CONV_LOSSES), 0) == 0:
            spans.append([])
            continue
        drop = registers[conv_register(converter, CONV_DROP_HI)] << 32 | \
            registers[conv_register(converter, CONV_DROP_LO)]
        rejoin = registers[conv_register(converter, CONV_REJOIN_HI)] << 32 | \
            registers[conv_register(converter, CONV_REJOIN_LO)]
        spans.append([(drop, rejoin if rejoin > drop else 2 ** 64)])
    return spans


def valid_matrix(first_count, samples, spans):
    count = first_count + np.arange(samples, dtype=np.int64)
    valid = np.ones((samples, 4), dtype=bool)
    for converter, converter_spans in enumerate(spans):
        for low, high in converter_spans:
            valid[(count >= low) & (count < high), converter] = False
    return valid


# ---------------------------------------------------------------- model run
def optional_windows(case):
    """Per port, (from, to) in ps where frames may be dropped by design."""
    windows = ([], [])
    for port, name in enumerate(("a", "b")):
        for low, high in case.get("optional_windows", {}).get(name, []):
            windows[port].append((us(low), us(high)))
    return windows


def expected_frames(plan, scenes, spans):
    """Expected frames of every epoch, each marked required unless it was
    ready near its epoch's end or inside an optional window of its port."""
    packets, _, _, station = model()
    case = plan.case
    ports = port_configs(case)
    frames = ([], [])
    saturations = np.zeros(BEAMS, dtype=np.int64)
    saturation_ps = [[] for _ in range(BEAMS)]
    dumps = 0
    for number, (epoch, epoch_scene) in enumerate(zip(plan.epochs, scenes)):
        first = epoch.first_read
        last = epoch.count + (epoch.end_ps - epoch.start_ps) // SLOT_PS - 1 - PIN_LATENCY_SLOTS
        rows = slice(first - epoch_scene.first_count, last - epoch_scene.first_count + 1)
        samples = epoch_scene.samples[rows]
        if samples.shape[0] < 64:
            continue
        valid = valid_matrix(first, samples.shape[0], spans)
        if epoch.cold:
            valid[:START_JOIN_READS] = False
        phase_frames = []
        for phase, (first_b, weight_re, weight_im) in enumerate(plan.weight_phases):
            next_b = plan.weight_phases[phase + 1][0] if phase + 1 < len(plan.weight_phases) else 2 ** 62
            config = station.RunConfig(first_count=first, weight_re=weight_re,
                                       weight_im=weight_im, swap_at=plan.swap_at,
                                       int_length=case["int_length"],
                                       shifts=(case["shift"],) * BEAMS,
                                       station_id=case["station_id"],
                                       dumps_enabled=case.get("dumps_enabled", True),
                                       ports=tuple(ports))
            result = station.run_station(samples, valid, config)
            inside = (result.beam_sample >= first_b) & (result.beam_sample < next_b)
            saturations += result.saturated[inside].sum(axis=0)
            sample_ps = epoch.start_ps + case["pin_offset_ps"] + \
                (result.beam_sample * 4 - epoch.count) * SLOT_PS
            for beam in range(BEAMS):
                saturation_ps[beam].extend(sample_ps[inside & result.saturated[:, beam]].tolist())
            stream = [frame for frame in result.frames[0] if frame.kind == packets.TYPE_DUMP]
            if phase == 0:
                dumps += len(stream) // 3
                phase_frames.extend((0, frame) for frame in stream)
            for port in range(2):
                phase_frames.extend(
                    (port, frame) for frame in result.frames[port]
                    if frame.kind == packets.TYPE_BEAM and 4 * first_b <= frame.count < 4 * next_b)
        for port, frame in phase_frames:
            ready_ps = epoch.start_ps + case["pin_offset_ps"] + \
                (frame.ready_sample * 4 - epoch.count) * SLOT_PS
            latency = BEAM_LATENCY_PS if frame.kind == packets.TYPE_BEAM else DUMP_LATENCY_PS
            in_window = any(low - latency <= ready_ps <= high + latency
                            for low, high in optional_windows(case)[port])
            required = ready_ps + latency < epoch.end_ps and not in_window
            if frame.kind == packets.TYPE_DUMP and not case.get("dumps_required", False):
                required = False
            frames[port].append(Expected(frame.kind, frame.count, frame.index, frame.payload,
                                         ready_ps, required, in_window))
    return ModelRun(list(frames), saturations, dumps,
                    [np.sort(np.array(times, dtype=np.int64)) for times in saturation_ps])


# ---------------------------------------------------------------- port comparison
@dataclass
class PortResult:
    faults: list = field(default_factory=list)
    captured: int = 0
    beam_frames: int = 0
    dump_frames: int = 0
    complete_dumps: int = 0
    missing_optional: int = 0
    missing_required: int = 0
    missing_in_windows: int = 0
    missing_beams: int = 0
    before_reads: int = 0
    window_frames: int = 0


def payload_difference(packets, got, want):
    if got[:16] != want[:16]:
        return f"header {got[:16].hex()} against {want[:16].hex()}"
    if len(got) != len(want):
        return f"payload of {len(got)} bytes against {len(want)}"
    if got[8] == packets.TYPE_BEAM:
        body_got = np.frombuffer(got[16:], dtype=np.int8).reshape(512, got[11], 2)
        body_want = np.frombuffer(want[16:], dtype=np.int8).reshape(512, got[11], 2)
        bad = np.argwhere(body_got != body_want)
        return (f"{len(bad)} beam values differ, first at sample {bad[0][0]} "
                f"beam {got[10] + bad[0][1]}")
    return "dump body differs"


def compare_port(capture_path, expected, port_number, case, reads_at_ps, transient=None):
    """Frames captured on one port against the model. A transmit reset may
    cut one frame on the wire and restart the identification sequence.
    Transient frames are handed to the caller in the list transient."""
    packets, _, _, _ = model()
    port = port_configs(case)[port_number]
    result = PortResult()
    captured = parse_capture(capture_path)
    result.captured = len(captured)
    cut_windows = [(us(low), us(high)) for low, high in case.get("cut_windows", [])]

    # The framer restarts the IPv4 identification at a transmit reset and
    # at an array reset, which the specification leaves open
    identification_breaks = len(cut_windows) + len(array_resets(case))
    def broken(frame):
        return len(frame.data) < 64 or \
            packets.crc32(frame.data[:-4]).to_bytes(4, "little") != frame.data[-4:]

    cut = [frame for frame in captured
           if any(low <= frame.start_ps <= high for low, high in cut_windows) and broken(frame)]
    if len(cut) > len(cut_windows):
        result.faults.append(f"{len(cut)} short frames in the cut windows")
    captured = [frame for frame in captured if frame not in cut[:len(cut_windows)]]
    result.before_reads = sum(1 for frame in captured if frame.start_ps < reads_at_ps)
    # A frame on the pins while the link is down is lost in the PHY and is
    # counted as dropped, so frames that touch an optional window of the port
    # may be missing from FRAMES_SENT.
    windows = optional_windows(case)[port_number]
    result.window_frames = sum(
        1 for frame in captured if frame.start_ps < reads_at_ps and any(
            frame.start_ps <= high and frame.start_ps + (8 + len(frame.data)) * 8000 >= low
            for low, high in windows))
    result.faults += link_faults(captured)
    for number, frame in enumerate(captured):
        result.faults += [f"frame {number}: {fault}" for fault in length_faults(frame.data,
                                                                               port_number)]

    wanted = {(item.kind, item.count, item.index): item for item in expected}
    seen = set()
    previous_identification = None
    breaks = 0
    last_beam_count = -1
    dump_parts = {}
    for number, frame in enumerate(captured):
        try:
            parsed = packets.parse_frame(frame.data)
            header = packets.parse_header(parsed.payload)
        except packets.PacketError as error:
            result.faults.append(f"frame {number}: {error}")
            continue
        if (parsed.dst_mac, parsed.src_mac, parsed.src_ip, parsed.dst_ip) != \
                (port.dst_mac, port.src_mac, port.src_ip, port.dst_ip):
            result.faults.append(f"frame {number}: addresses")
        udp = port.beam_ports if header.kind == packets.TYPE_BEAM else port.dump_ports
        if (header.kind != packets.TYPE_TRANSIENT or transient is None) and \
                (parsed.src_port, parsed.dst_port) != tuple(udp):
            result.faults.append(f"frame {number}: UDP ports {parsed.src_port}, {parsed.dst_port}")
        if previous_identification is not None and \
                parsed.identification != (previous_identification + 1) & 0xFFFF:
            breaks += 1
            if breaks > identification_breaks:
                result.faults.append(f"frame {number}: identification {parsed.identification} "
                                     f"after {previous_identification}")
        previous_identification = parsed.identification

        if header.kind == packets.TYPE_TRANSIENT and transient is not None:
            transient.append((frame, parsed, header))
            continue
        key = (header.kind, header.count, header.index)
        if header.kind == packets.TYPE_BEAM:
            result.beam_frames += 1
            if header.count <= last_beam_count:
                result.faults.append(f"frame {number}: beam count {header.count} out of order")
            last_beam_count = header.count
        else:
            result.dump_frames += 1
            dump_parts.setdefault(header.count, set()).add(header.index)
        if key in seen:
            result.faults.append(f"frame {number}: {key} sent twice")
        seen.add(key)
        reference = wanted.get(key)
        if reference is None:
            result.faults.append(f"frame {number}: no expected frame of kind {header.kind}, "
                                 f"count {header.count}, index {header.index}")
        elif parsed.payload != reference.payload:
            result.faults.append(f"frame {number} (count {header.count}): "
                                 + payload_difference(packets, parsed.payload, reference.payload))

    for item in expected:
        if (item.kind, item.count, item.index) not in seen:
            result.missing_beams += item.kind == packets.TYPE_BEAM
            if item.required:
                result.missing_required += 1
                if result.missing_required <= 5:
                    result.faults.append(f"missing frame of kind {item.kind}, count {item.count}, "
                                         f"index {item.index}")
            else:
                result.missing_optional += 1
                result.missing_in_windows += item.in_window
    result.complete_dumps = sum(1 for parts in dump_parts.values() if parts == {0, 1, 2})
    return result


# ---------------------------------------------------------------- registers
# A saturated sample reaches SATURATIONS within SATURATION_LATE of its
# count at the pins (downconverter, engine array and requantizer), and the
# read frame samples the counter somewhere inside its 2.64 us.
SATURATION_LATE = 5_000_000
SATURATION_READ = 2_640_000


def saturation_faults(registers, model_run, read_times):
    """SATURATIONS of every beam against the model's saturated samples that
    reached the pins before its read. Without read times only a run whose
    model saturates nowhere is checked, and every count must then be 0."""
    faults = []
    for beam in range(BEAMS):
        address = SATURATIONS + beam
        value = registers.get(address, 0)
        times = model_run.saturation_ps[beam] if model_run.saturation_ps else np.zeros(0)
        if read_times is None:
            if value and not model_run.saturations.any():
                faults.append(f"SATURATIONS[{beam}] is {value}, the model has none")
            continue
        if address in read_times:
            low = int(np.searchsorted(times, read_times[address] - SATURATION_LATE))
            high = int(np.searchsorted(times, read_times[address] + SATURATION_READ))
        else:
            low = high = int(model_run.saturations[beam])
        if not low <= value <= high:
            faults.append(f"SATURATIONS[{beam}] is {value}, the model gives "
                          + (f"{low}" if low == high else f"{low} to {high}"))
    return faults


def final_read_times(events, reads_at_ps):
    times = {}
    for event in events:
        if event.kind == "read" and event.time_ps >= reads_at_ps:
            times[int(event.fields[0], 16)] = event.time_ps
    return times


def final_registers(events, reads_at_ps):
    values = {}
    for event in events:
        if event.kind == "read" and event.time_ps >= reads_at_ps:
            values[int(event.fields[0], 16)] = int(event.fields[1], 16)
    return values


def register_faults(registers, case, model_run, ports, read_times=None):
    """Counters and status at the end of the run against the scenario."""
    faults = []
    expect = case.get("expect", {})
    status = registers.get(STATUS, 0)
    if not status & STATUS_PLL_LOCK:
        faults.append("STATUS.pll_lock is 0")
    if bool(status & STATUS_RUNNING) != expect.get("running", True):
        faults.append(f"STATUS.running is {int(bool(status & STATUS_RUNNING))}")
    aligned = (status >> 4) & 0xF
    if aligned != expect.get("aligned", 0xF):
        faults.append(f"STATUS.converter_aligned is {aligned:#x}")
    if registers.get(BANK, 0) != expect.get("bank", 1):
        faults.append(f"BANK is {registers.get(BANK, 0):#x}")
    for address, name in ((WEIGHT_REFUSED, "weight_refused"), (SWAP_REFUSED, "swap_refused")):
        if registers.get(address, 0) != expect.get(name, 0):
            faults.append(f"{name.upper()} is {registers.get(address, 0)}, "
                          f"expected {expect.get(name, 0)}")
    faults += saturation_faults(registers, model_run, read_times)
    for converter in range(4):
        losses = registers.get(conv_register(converter, CONV_LOSSES), 0)
        want = expect.get("losses", [0, 0, 0, 0])[converter]
        if losses != want:
            faults.append(f"CONV_LOSSES[{converter}] is {losses}, expected {want}")
    for number, port in enumerate(ports):
        sent = registers.get(net_register(number, FRAMES_SENT), 0)
        if not port.before_reads - port.window_frames <= sent <= port.captured:
            faults.append(f"FRAMES_SENT[{number}] is {sent}, frames seen {port.before_reads} "
                          f"before the reads and {port.captured} in all")
        # An array reset drops the beam block waiting for the port and, on
        # port A, a staged dump packet, and counts them
        pending = len(array_resets(case)) * (2 if number == 0 else 1)
        dropped = registers.get(net_register(number, FRAMES_DROPPED), 0)
        if "frames_dropped" in expect:
            low, high = expect["frames_dropped"][number]
            if not low <= dropped <= high:
                faults.append(f"FRAMES_DROPPED[{number}] is {dropped}, expected {low} to {high}")
        elif dropped > pending:
            faults.append(f"FRAMES_DROPPED[{number}] is {dropped}, at most {pending} expected")
    if registers.get(DUMPS_SENT, 0) > ports[0].complete_dumps:
        faults.append(f"DUMPS_SENT is {registers.get(DUMPS_SENT, 0)}, "
                      f"complete dumps seen {ports[0].complete_dumps}")
    return faults
