# ----------------------------------------------------------------------------
# tb_loopback.py  harness checks against the stand-in design
# ----------------------------------------------------------------------------
import zlib
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from tb_harness import (BITS, FLAG_BIT_SLIP, FLAG_CLOCK_STOP, FLAG_FRAME_BROKEN,
                        ConverterStream, Script, SimulationError,
                        link_faults, parse_capture, period_for_ppm)

TIME_TOLERANCE_PS = 1


# ---------------------------------------------------------------- stand-in log
def parse_loopback(path):
    records = {"adc": [], "pps": [], "spi": [], "rx": []}
    path = Path(path)
    if not path.exists():
        raise SimulationError(f"stand-in log {path} was not written")
    for number, line in enumerate(path.read_text().splitlines()):
        words = line.split()
        if not words or words[0] not in records:
            raise SimulationError(f"{path}:{number + 1}: unparsed line {line!r}")
        records[words[0]].append(words[1:])
    return records


# ---------------------------------------------------------------- converter lanes
def converter_stream(seed, frames, ppm=0.0, start_ps=1_000_000, lane_skew_ps=None,
                     dco_skew_ps=0, flag_ranges=()):
    generator = np.random.default_rng(seed)
    flags = np.zeros(frames, dtype=np.int64)
    for first, last, flag in flag_ranges:
        flags[first:last] |= flag
    return ConverterStream(start_ps=start_ps, frame_period_fs=period_for_ppm(ppm),
                           labels=list(range(1000 * seed, 1000 * seed + frames)),
                           flags=list(flags),
                           words=generator.integers(0, 1 << BITS, size=(frames, 8)).tolist(),
                           lane_skew_ps=tuple(lane_skew_ps or (0,) * 9),
                           dco_skew_ps=dco_skew_ps)


# ---------------------------------------------------------------- converter SPI
MODE_USER = 0x08
MODE_ALTERNATE = 0x40


def converter_writes(start_ns, converter, pattern, second=None):
    """Register writes that switch a converter to its user pattern (one
    word, or two alternating) and back to data later."""
    writes = [(0x019, pattern & 0xFF), (0x01A, pattern >> 8)]
    mode = MODE_USER
    if second is not None:
        writes += [(0x01B, second & 0xFF), (0x01C, second >> 8)]
        mode |= MODE_ALTERNATE
    writes += [(0x00D, mode), (0x0FF, 0x01)]
    return [(start_ns + 3000 * k, converter, address, value)
            for k, (address, value) in enumerate(writes)]


def save_converter_writes(path, writes):
    Path(path).write_text("".join(f"{at} {converter} {address:03x} {value:02x}\n"
                                  for at, converter, address, value in sorted(writes)))


def transfers(events, converter):
    """(time, mode, pattern 1, pattern 2) at every transfer write seen by a
    converter, from its own register writes."""
    registers = {}
    result = []
    for event in events:
        if event.kind != "adcspi" or int(event.fields[0]) != converter or event.fields[1] != "write":
            continue
        address, value = int(event.fields[2], 16), int(event.fields[3], 16)
        registers[address] = value
        if address == 0x0FF and value & 1:
            result.append((event.time_ps, registers.get(0x00D, 0),
                           registers.get(0x01A, 0) << 8 | registers.get(0x019, 0),
                           registers.get(0x01C, 0) << 8 | registers.get(0x01B, 0)))
    return result


def transmitted_words(stream, transfer_list=()):
    """Words on the lanes per frame: stimulus, or the user pattern while the
    test mode taken at the frame's load time (two frames ahead) is on."""
    words = [list(word) for word in stream.words]
    pattern_words = 0
    mode, first, second = 0, 0, 0
    pending = list(transfer_list)
    for n in range(len(words)):
        load_ps = 0 if n < 2 else stream.frame_start_fs(n - 2) / 1000
        while pending and pending[0][0] < load_ps:
            _, mode, first, second = pending.pop(0)
            pattern_words = 0
        if mode & 0x0F == MODE_USER:
            alternate = (mode >> 6) & 3 == 1
            value = (second if alternate and pattern_words % 2 else first) & 0xFFF
            words[n] = [value] * 8
            pattern_words += 1
    return words


def expected_words(stream, transfer_list=()):
    """Words a frame-pattern deserializer on both DCO edges recovers, with
    the time of the DCO edge in the centre of the last bit."""
    expected = []
    period = stream.frame_period_fs
    words = transmitted_words(stream, transfer_list)
    for n, (flag, word) in enumerate(zip(stream.flags, words)):
        if flag & (FLAG_CLOCK_STOP | FLAG_FRAME_BROKEN):
            continue
        if flag & FLAG_BIT_SLIP:
            previous = words[n - 1] if n > 0 else [0] * 8
            word = [((p & 1) << (BITS - 1)) | (w >> 1) for p, w in zip(previous, word)]
        edge_fs = stream.frame_start_fs(n) + period * (2 * BITS - 1) / (2 * BITS) \
            + stream.dco_skew_ps * 1000
        expected.append((edge_fs / 1000, word))
    return expected


def check_converter(records, converter, stream, transfer_list=()):
    received = [(int(words[1]), [int(value, 16) for value in words[2:]])
                for words in records["adc"] if int(words[0]) == converter]
    expected = expected_words(stream, transfer_list)
    faults = []
    if len(received) != len(expected):
        faults.append(f"converter {converter}: {len(received)} words, expected {len(expected)}")
    for number, ((time_ps, word), (want_ps, want)) in enumerate(zip(received, expected)):
        if word != want:
            lanes = [lane for lane in range(8) if word[lane] != want[lane]]
            faults.append(f"converter {converter} word {number}: lanes {lanes} differ")
        if abs(time_ps - want_ps) > TIME_TOLERANCE_PS:
            faults.append(f"converter {converter} word {number}: at {time_ps} ps, "
                          f"expected {want_ps:.1f} ps")
        if len(faults) > 20:
            break
    return faults


# ---------------------------------------------------------------- reference and PPS
def check_pps(records, schedule):
    faults = []
    received = [(int(words[0]), int(words[1])) for words in records["pps"]]
    if len(received) != len(schedule.edges):
        faults.append(f"{len(received)} PPS edges, expected {len(schedule.edges)}")
    for (time_ps, reference_ps), (index, offset, _) in zip(received, schedule.edges):
        want = schedule.edge_time_ps(index) + offset
        want_reference = schedule.edge_time_ps(index if offset > 0 else index - 1)
        if abs(time_ps - want) > TIME_TOLERANCE_PS:
            faults.append(f"PPS at {time_ps} ps, expected {want} ps")
        if abs(reference_ps - want_reference) > TIME_TOLERANCE_PS:
            faults.append(f"reference edge before PPS at {reference_ps} ps, expected {want_reference} ps")
    return faults


# ---------------------------------------------------------------- station SPI
def echo_initial(address):
    k = address & 0x7FF
    return (0x15 << 27) | (k << 16) | ((~0x15 & 0x1F) << 11) | (~k & 0x7FF)


@dataclass
class SpiPlan:
    script: Script
    accesses: list          # ("write", address, value) / ("read", address) / ("abort", address, value, bits)


def spi_plan(seed, start_ps=2_000_000):
    generator = np.random.default_rng(seed)
    script = Script()
    accesses = []
    script.at(start_ps)
    addresses = [int(a) for a in generator.integers(0, 0x500, size=12)]
    for address in addresses[:6]:
        value = int(generator.integers(0, 1 << 32))
        script.write(address, value)
        accesses.append(("write", address, value))
    script.spi_timing(20_000, 20_000)
    for address in addresses[:6] + addresses[6:9]:
        script.read(address)
        accesses.append(("read", address))
    for bits in (5, 30, 55):
        value = int(generator.integers(0, 1 << 32))
        script.abort(addresses[0], value, bits)
        accesses.append(("abort", addresses[0], value, bits))
    script.read(addresses[0])
    accesses.append(("read", addresses[0]))
    script.spi_timing(20_000, 40_000)
    return SpiPlan(script, accesses)


def check_spi(events, records, plan):
    faults = []
    memory = {}
    wanted_reads = []
    wanted_frames = []
    for access in plan.accesses:
        if access[0] == "write":
            memory[access[1] & 0x7FF] = access[2]
            wanted_frames.append(("write", access[1], access[2]))
        elif access[0] == "read":
            value = memory.get(access[1] & 0x7FF, echo_initial(access[1]))
            wanted_reads.append((access[1], value))
            wanted_frames.append(("read", access[1], value))
        else:
            wanted_frames.append(("partial", access[3]))

    got_reads = [(int(event.fields[0], 16), int(event.fields[1], 16))
                 for event in events if event.kind == "read"]
    if got_reads != wanted_reads:
        for number, (got, want) in enumerate(zip(got_reads, wanted_reads)):
            if got != want:
                faults.append(f"read {number} of {want[0]:#06x}: {got[1]:#010x}, expected {want[1]:#010x}")
        if len(got_reads) != len(wanted_reads):
            faults.append(f"{len(got_reads)} reads, expected {len(wanted_reads)}")

    got_frames = []
    for words in records["spi"]:
        if words[1] == "partial":
            got_frames.append(("partial", int(words[2])))
        else:
            got_frames.append((words[1], int(words[2], 16), int(words[3], 16)))
    if len(got_frames) != len(wanted_frames):
        faults.append(f"slave saw {len(got_frames)} frames, expected {len(wanted_frames)}")
    for number, (got, want) in enumerate(zip(got_frames, wanted_frames)):
        if got != want:
            faults.append(f"slave frame {number}: {got}, expected {want}")

    commands = [event for event in events if event.kind in ("write", "read", "abort")]
    for event, words in zip(commands, records["spi"]):
        delay = int(words[0]) - event.time_ps
        if not 0 <= delay <= 100_000:
            faults.append(f"{event.kind} at {event.time_ps} ps selected the slave at {words[0]} ps")
    return faults


# ---------------------------------------------------------------- RGMII transmit
def ethernet_frame(generator, size):
    body = bytes([0x02, 0, 0, 0, 0, 0xF0, 0x02, 0, 0, 0, 0, 0x01, 0x88, 0xB5]) \
        + bytes(generator.integers(0, 256, size=size - 18).astype(np.uint8))
    return body + zlib.crc32(body).to_bytes(4, "little")


def sender_plan(seed, sizes_and_gaps):
    generator = np.random.default_rng(seed)
    return [(gap, ethernet_frame(generator, size)) for size, gap in sizes_and_gaps]


def save_sender(path, plan):
    Path(path).write_text("".join(f"{gap} {frame.hex()}\n" for gap, frame in plan))


def check_rgmii_capture(path, plan):
    frames = parse_capture(path)
    faults = link_faults(frames)
    if len(frames) != len(plan):
        faults.append(f"{len(frames)} frames, expected {len(plan)}")
    for number, (frame, (gap, data)) in enumerate(zip(frames, plan)):
        if frame.data != data:
            faults.append(f"frame {number}: data differs")
        if zlib.crc32(frame.data[:-4]).to_bytes(4, "little") != frame.data[-4:]:
            faults.append(f"frame {number}: bad FCS")
        if frame.idle_cycles != gap:
            faults.append(f"frame {number}: gap {frame.idle_cycles}, expected {gap}")
    return faults


# ---------------------------------------------------------------- RGMII receive
IDLE_STATUS_DOWN = 0xC
IDLE_STATUS_UP = 0xD


def check_receive(records, port, statuses, frames):
    faults = []
    got_statuses = [int(words[3], 16) for words in records["rx"]
                    if words[0] == port and words[2] == "status"]
    if got_statuses != statuses:
        faults.append(f"port {port}: status sequence {[hex(s) for s in got_statuses]}, "
                      f"expected {[hex(s) for s in statuses]}")
    got_frames = [(int(words[3]), int(words[4])) for words in records["rx"]
                  if words[0] == port and words[2] == "frame"]
    if got_frames != frames:
        faults.append(f"port {port}: frames {got_frames}, expected {frames}")
    return faults
