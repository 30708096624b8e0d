# ----------------------------------------------------------------------------
# test_top_link_and_reads.py  receive status, link loss and reads in reset
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field

import pytest

import tb_harness
from tb_expect import (compare_port, expected_frames, final_read_times, final_registers,
                       measured_validity, planned_validity, register_faults)
from tb_harness import (Event, Script, check_script_finished, parse_capture, run_directory,
                        simulate)
from tb_station import (CONTROL, FRAMES_DROPPED, FRAMES_SENT, LINK_STATUS, REF_PERIOD_PS,
                        REF_START_PS, RESET_BITS, RX_FRAMES, SPI_READ_PS, STATUS, STATUS_ALIGNED,
                        STATUS_PLL_LOCK, STATUS_RUNNING, load_case, model, net_register, plan,
                        render_scenes, us, write_stimulus)

SIMULATION_TIMEOUT = 1800
US = 1_000_000

STATUS_LINK = (1 << 8, 1 << 9)
RX_RESET = (RESET_BITS["rx_a"], RESET_BITS["rx_b"])
LINK_UP_1000_FULL = 0xD
PORT_NAMES = ("A", "B")

# The register bus takes a read when SCK falls after bit 24, about 1 us
# into the frame at 25 MHz (interface document, section 3)
READ_TAKEN_PS = 1_000_000


# ---------------------------------------------------------------- planned reads
@dataclass
class PlannedRead:
    address: int
    value: int
    mask: int
    what: str


class ReadPlan:
    def __init__(self):
        self.script = Script()
        self.reads = []

    def read(self, address, value, what, mask=0xFFFFFFFF):
        self.script.read(address)
        self.reads.append(PlannedRead(address, value, mask, what))


def read_list_faults(planned, events, after_ps=0):
    """Every read from after_ps on, in order, against the planned address
    and value under its mask."""
    found = [event for event in events if event.kind == "read" and event.time_ps >= after_ps]
    faults = []
    if len(found) != len(planned):
        faults.append(f"{len(found)} reads logged, {len(planned)} planned")
    for event, read in zip(found, planned):
        address, value = int(event.fields[0], 16), int(event.fields[1], 16)
        if address != read.address:
            faults.append(f"{event.time_ps} ps: read of {address:#05x}, "
                          f"planned {read.address:#05x}")
        elif value & read.mask != read.value & read.mask:
            faults.append(f"{event.time_ps} ps: {read.what} read {value:#010x}, expected "
                          f"{read.value:#010x} under mask {read.mask:#010x}")
    return faults


def ideal_read_events(planned, start_ps=0):
    """Read lines of a design that returns exactly the planned values."""
    return [Event(start_ps + number * SPI_READ_PS, "read", [f"{read.address:04x}",
                                                            f"{read.value:08x}"])
            for number, read in enumerate(planned)]


# ---------------------------------------------------------------- receive reset
# A receive reset clears the port's link status and RX frame count, both
# read 0 while it is asserted, and the count starts again from 0 after the
# release (specification, section 13, interface document, section 6.2).
# Three frames of 100 B and their gaps take 2.9 us on the receive pins.
RX_FRAME_BYTES = 100
RX_SETTLE_PS = 10 * US
LOCK_POLL_PS = 3 * US
IN_RESET_READS_PS = (2 * US, 22 * US)


def receive_reset_plan(port, clock_stopped):
    other = 1 - port
    name = PORT_NAMES[port]
    rx_frames = net_register(port, RX_FRAMES)
    link_status = net_register(port, LINK_STATUS)
    other_frames = net_register(other, RX_FRAMES)
    reads = ReadPlan()
    script = reads.script

    # Both links up at 1,000 Mb/s full duplex, then counted frames
    script.link(0, True)
    script.link(1, True)
    script.at(LOCK_POLL_PS)
    script.poll(STATUS, STATUS_PLL_LOCK | sum(STATUS_LINK), STATUS_PLL_LOCK | sum(STATUS_LINK),
                2 * US, 60 * US)
    script.rx_frames(port, 3, RX_FRAME_BYTES)
    script.rx_frames(other, 1, RX_FRAME_BYTES)
    script.wait(RX_SETTLE_PS)
    reads.read(rx_frames, 3, f"RX_FRAMES[{name}] before the reset")
    reads.read(other_frames, 1, f"RX_FRAMES[{PORT_NAMES[other]}] before the reset")
    reads.read(link_status, LINK_UP_1000_FULL, f"LINK_STATUS[{name}] before the reset")
    if clock_stopped:
        script.rx_clock(port, False)
        script.wait(2 * US)
        reads.read(rx_frames, 3, f"RX_FRAMES[{name}] with its receive clock stopped")

    # Reads taken about 2 us and 22 us after the reset is asserted, which
    # happens as the CONTROL write frame ends
    script.mark("receive_reset")
    script.write(CONTROL, RX_RESET[port])
    script.wait(IN_RESET_READS_PS[0] - READ_TAKEN_PS)
    reads.read(rx_frames, 0, f"RX_FRAMES[{name}] 2 us into the reset")
    reads.read(link_status, 0, f"LINK_STATUS[{name}] in the reset")
    reads.read(other_frames, 1, f"RX_FRAMES[{PORT_NAMES[other]}] in the reset of port {name}")
    if not clock_stopped:
        script.rx_frames(port, 2, RX_FRAME_BYTES)
    script.wait(IN_RESET_READS_PS[1] - IN_RESET_READS_PS[0] - 3 * SPI_READ_PS)
    reads.read(rx_frames, 0, f"RX_FRAMES[{name}] 22 us into the reset")

    script.write(CONTROL, 0)
    reads.read(rx_frames, 0, f"RX_FRAMES[{name}] after the release")
    if clock_stopped:
        script.wait(10 * US)
        reads.read(rx_frames, 0, f"RX_FRAMES[{name}] 10 us after the release, clock stopped")
        script.rx_clock(port, True)
        script.wait(5 * US)
        reads.read(rx_frames, 0, f"RX_FRAMES[{name}] with its clock back, before new frames")
    reads.read(link_status, LINK_UP_1000_FULL, f"LINK_STATUS[{name}] after the release")

    script.rx_frames(port, 2, RX_FRAME_BYTES)
    script.wait(RX_SETTLE_PS)
    reads.read(rx_frames, 2, f"RX_FRAMES[{name}] after two new frames")
    reads.read(other_frames, 1, f"RX_FRAMES[{PORT_NAMES[other]}] at the end")
    script.finish()
    return reads


def run_receive_reset(port, clock_stopped):
    reads = receive_reset_plan(port, clock_stopped)
    clock = "stopped" if clock_stopped else "running"
    directory = run_directory(f"receive_reset_{'ab'[port]}_{clock}")
    reads.script.save(directory / "script.txt")
    binary = tb_harness.build("top")
    run = simulate(binary, directory, {"script": "script.txt", "log": "events.txt",
                                       "stop_ns": 200_000}, timeout=SIMULATION_TIMEOUT)
    events = run.log()
    return check_script_finished(events) + read_list_faults(reads.reads, events)


# ---------------------------------------------------------------- receive clock stop
# A port takes a frame only while its receive clock is present and STATUS
# shows its link (specification, section 12.4, interface document, section
# 4.3), and a frame that meets the link down on the pins counts in
# FRAMES_DROPPED, not FRAMES_SENT (interface document, section 6.1).
CLOCK_CASE = "link_and_reads/receive_clock_stop"

# A packet's last beam sample is formed about 0.9 us after its newest
# converter sample is at the pins: read three slots later (tb/README.md,
# section 4.3), 23 cycles in the downconverter (specification, section 4.3)
# and 54 in the engine array (section 11), with a few cycles of
# requantizer. The framer decides on the packet then.
FORMED_AFTER_PINS_PS = 900_000

# Writer time before a frame leaves the FIFO whole, and its time on the
# wire with preamble and SFD (specification, section 8.1)
WRITER_PS = (20_900_000, 26_000_000)
FRAME_BYTES = (4_158, 5_182)
BYTE_PS = 8_000

LINK_FALL_PS = 5 * US
LINK_RISE_PS = 10 * US
LINK_CHECK_BEFORE_RETURN_PS = 3 * US
# Counters are read this long after the FCS of the first frame sent after
# the clock returns, where the port has no frame in flight
COUNT_READ_AFTER_PS = 3 * US
COUNT_READ_CLEARANCE_PS = 1 * US
# The clock returns this long before the packet decision of the first
# frame that must be sent again
RETURN_LEAD_PS = 10 * US


def wire_ps(port):
    return (FRAME_BYTES[port] + 8) * BYTE_PS


@dataclass
class WireFrame:
    start_ps: int
    end_ps: int
    key: tuple


@dataclass
class ClockStop:
    variant: str
    port: int
    case: dict
    built: object
    scenes: list
    stop_ps: int
    return_ps: int
    count_read_ps: int
    target: tuple
    formed: list = field(default_factory=list)      # (key, formed ps) of the port's beam frames


def clock_stop_case(variant):
    case = load_case(CLOCK_CASE)
    setting = case.pop("variants")[variant]
    return case, setting


def clock_stop_plan(variant):
    """The stop is placed against the planned packet of the variant, the
    return outage_us later, and the counter reads in the port's first
    quiet time after the first frame sent after the return."""
    case, setting = clock_stop_case(variant)
    port = setting["port"]
    base = plan(dict(case, events=[]))
    scenes = render_scenes(case, base.frames, base.epochs)
    planned = expected_frames(base, scenes, planned_validity(base))
    beams = sorted((item for item in planned.frames[port] if item.kind == 1),
                   key=lambda item: item.count)
    formed = [((item.kind, item.count, item.index), item.ready_ps + FORMED_AFTER_PINS_PS)
              for item in beams]
    target, target_formed = formed[setting["packet"]]
    if "stop_before_formed_us" in setting:
        stop = target_formed - us(setting["stop_before_formed_us"])
    else:
        wire_end = target_formed + WRITER_PS[port] + wire_ps(port)
        stop = wire_end - us(setting["stop_before_wire_end_us"])
    back = stop + us(setting["outage_us"])
    resumed = next(time for _, time in formed if time >= back + RETURN_LEAD_PS)
    count_read = resumed + WRITER_PS[port] + wire_ps(port) + COUNT_READ_AFTER_PS

    events = [{"at_us": stop / 1e6, "mark": "rx_clock_stop"},
              {"at_us": (back - LINK_CHECK_BEFORE_RETURN_PS) / 1e6, "mark": "link_check"},
              {"at_us": back / 1e6, "mark": "rx_clock_return"},
              {"at_us": count_read / 1e6, "mark": "count_reads"}]
    case = dict(case, events=events)
    built = plan(case)
    bit = STATUS_LINK[port]
    commands = {
        "mark rx_clock_stop": [f"rxclock {port} 0",
                               f"poll {STATUS:04x} {bit:08x} 00000000 0 {LINK_FALL_PS}"],
        "mark link_check": [f"read {STATUS:04x}"],
        "mark rx_clock_return": [f"rxclock {port} 1",
                                 f"poll {STATUS:04x} {bit:08x} {bit:08x} 0 {LINK_RISE_PS}"],
        "mark count_reads": [f"read {net_register(port, FRAMES_SENT):04x}",
                             f"read {net_register(port, FRAMES_DROPPED):04x}"],
    }
    lines = []
    for line in built.script.lines:
        lines.append(line)
        lines += commands.get(line, [])
    built.script.lines = lines
    return ClockStop(variant, port, case, built, scenes, stop, back, count_read, target, formed)


def wire_frames(path):
    packets, _, _, _ = model()
    frames = []
    for frame in parse_capture(path):
        header = packets.parse_header(packets.parse_frame(frame.data).payload)
        frames.append(WireFrame(frame.start_ps, frame.start_ps + (8 + len(frame.data)) * BYTE_PS,
                                (header.kind, header.count, header.index)))
    return frames


def first_event(events, kind, after_ps, address=None):
    for event in events:
        if event.kind == kind and event.time_ps >= after_ps and \
                (address is None or int(event.fields[0], 16) == address):
            return event
    return None


def clock_stop_faults(setup, events, frames):
    """The port's receive clock, STATUS link bit, frames on its pins and
    counters around the stop, with frames as WireFrame of that port."""
    faults = []
    port, name = setup.port, PORT_NAMES[setup.port]
    bit = STATUS_LINK[port]
    stop, back = setup.stop_ps, setup.return_ps

    changes = [(event.time_ps, int(event.fields[1])) for event in events
               if event.kind == "rxclock" and int(event.fields[0]) == port]
    if changes != [(stop, 0), (back, 1)]:
        faults.append(f"receive clock changes {changes}, planned {[(stop, 0), (back, 1)]}")

    # STATUS.link falls at the stop, stays 0 and rises after the return
    fall = first_event(events, "poll", stop, STATUS)
    if fall is None or fall.fields[-1] != "done" or int(fall.fields[1], 16) & bit:
        faults.append(f"STATUS.link_{name.lower()} did not read 0 within "
                      f"{LINK_FALL_PS / US:.0f} us of the stop")
    check = first_event(events, "read", back - LINK_CHECK_BEFORE_RETURN_PS, STATUS)
    if check is None or check.time_ps >= back or int(check.fields[1], 16) & bit:
        faults.append(f"STATUS.link_{name.lower()} not 0 "
                      f"{LINK_CHECK_BEFORE_RETURN_PS / US:.0f} us before the clock returned")
    rise = first_event(events, "poll", back, STATUS)
    if rise is None or rise.fields[-1] != "done":
        faults.append(f"STATUS.link_{name.lower()} not 1 within {LINK_RISE_PS / US:.0f} us "
                      "of the return")
    link_up = rise.time_ps + READ_TAKEN_PS if rise is not None else back

    # Frames on the pins while the link is down
    sent = {frame.key for frame in frames}
    for frame in frames:
        if stop <= frame.start_ps < link_up:
            faults.append(f"port {name}: frame of count {frame.key[1]} started on the wire "
                          f"{(frame.start_ps - stop) / US:.2f} us after the receive clock stopped")
    for key, formed in setup.formed:
        if stop <= formed < back and key in sent:
            faults.append(f"port {name}: packet of count {key[1]}, formed "
                          f"{(formed - stop) / US:.2f} us after the receive clock stopped, "
                          "was sent")
    down = [frame for frame in frames if frame.start_ps < link_up and frame.end_ps > stop]

    # The instants that the variant needs
    target_formed = dict(setup.formed)[setup.target]
    if setup.variant == "packet_after_stop":
        if not 3 * US <= target_formed - stop <= 8 * US:
            faults.append(f"packet formed {(target_formed - stop) / US:.2f} us after the stop")
        earlier = [frame for frame in frames if frame.start_ps < stop]
        if earlier and earlier[-1].end_ps > stop:
            faults.append(f"port {name}: a frame was still on the wire at the stop")
    else:
        spanning = [frame for frame in frames if frame.start_ps < stop < frame.end_ps]
        if not spanning or not 2 * US <= spanning[0].end_ps - stop <= 8 * US:
            faults.append(f"port {name}: no frame on the wire with 2 to 8 us left at the stop")

    # Counters where the port has no frame in flight: every frame offered is
    # sent whole with the link up or counted dropped
    reads = {}
    for offset, label in ((FRAMES_SENT, "FRAMES_SENT"), (FRAMES_DROPPED, "FRAMES_DROPPED")):
        event = first_event(events, "read", setup.count_read_ps, net_register(port, offset))
        if event is None:
            faults.append(f"{label}[{name}] not read")
            continue
        taken = event.time_ps + READ_TAKEN_PS
        edges = [frame.end_ps for frame in frames] + [formed for _, formed in setup.formed]
        if any(abs(taken - edge) < COUNT_READ_CLEARANCE_PS for edge in edges):
            faults.append(f"{label}[{name}] read within "
                          f"{COUNT_READ_CLEARANCE_PS / US:.0f} us of a frame's decision or FCS")
        offered = sum(1 for _, formed in setup.formed if formed < taken)
        whole = sum(1 for frame in frames if frame.end_ps < taken and frame not in down)
        reads[label] = (int(event.fields[1], 16), offered, whole)
    if len(reads) == 2:
        sent_count, offered, whole = reads["FRAMES_SENT"]
        dropped_count = reads["FRAMES_DROPPED"][0]
        if sent_count != whole:
            faults.append(f"FRAMES_SENT[{name}] reads {sent_count}, {whole} frames left whole "
                          "while the link was up")
        if dropped_count != offered - whole:
            faults.append(f"FRAMES_DROPPED[{name}] reads {dropped_count}, "
                          f"{offered - whole} of {offered} frames offered were not sent whole "
                          "with the link up")
        if sent_count + dropped_count != offered:
            faults.append(f"port {name}: {sent_count} sent and {dropped_count} dropped, "
                          f"{offered} frames offered")
    return faults


def expected_drops(setup, frames):
    """Frames of the port that the link loss takes: the packets formed while
    the clock is stopped and the frames on the pins then."""
    formed = sum(1 for _, time in setup.formed if setup.stop_ps <= time < setup.return_ps)
    on_wire = sum(1 for frame in frames if frame.start_ps < setup.stop_ps < frame.end_ps)
    return formed + on_wire


def ideal_clock_stop(setup):
    """Frames and log of a design that does exactly what the documents say."""
    port = setup.port
    bit = STATUS_LINK[port]
    frames = [WireFrame(formed + WRITER_PS[port], formed + WRITER_PS[port] + wire_ps(port), key)
              for key, formed in setup.formed
              if not setup.stop_ps <= formed < setup.return_ps]
    sent_read = setup.count_read_ps + READ_TAKEN_PS
    dropped_read = sent_read + SPI_READ_PS
    down = [frame for frame in frames if frame.start_ps < setup.stop_ps < frame.end_ps]
    whole = sum(1 for frame in frames if frame.end_ps < sent_read and frame not in down)
    offered = sum(1 for _, formed in setup.formed if formed < dropped_read)
    events = [Event(setup.stop_ps, "rxclock", [str(port), "0"]),
              Event(setup.stop_ps, "poll", [f"{STATUS:04x}", "000040f7", "done"]),
              Event(setup.return_ps - LINK_CHECK_BEFORE_RETURN_PS, "read",
                    [f"{STATUS:04x}", "000040f7"]),
              Event(setup.return_ps, "rxclock", [str(port), "1"]),
              Event(setup.return_ps, "poll", [f"{STATUS:04x}", f"{0x40F7 | bit:08x}", "done"]),
              Event(setup.count_read_ps, "read",
                    [f"{net_register(port, FRAMES_SENT):04x}", f"{whole:08x}"]),
              Event(setup.count_read_ps + SPI_READ_PS, "read",
                    [f"{net_register(port, FRAMES_DROPPED):04x}", f"{offered - whole:08x}"])]
    return frames, events


def run_clock_stop(variant):
    setup = clock_stop_plan(variant)
    built, scenes = setup.built, setup.scenes
    directory = run_directory(f"rx_clock_stop_{variant}")
    plusargs = write_stimulus(directory, built, scenes)
    binary = tb_harness.build("top")
    run = simulate(binary, directory, plusargs, timeout=SIMULATION_TIMEOUT)

    events = run.log()
    faults = check_script_finished(events)
    frames = wire_frames(run.path(f"eth_{'ab'[setup.port]}.txt"))
    faults += clock_stop_faults(setup, events, frames)

    # Every frame against the model. The packets formed while the clock is
    # stopped are dropped, and every later one is required.
    registers = final_registers(events, built.reads_at_ps)
    model_run = expected_frames(built, scenes, measured_validity(registers))
    for item in model_run.frames[setup.port]:
        formed = item.ready_ps + FORMED_AFTER_PINS_PS
        if item.kind == 1 and setup.stop_ps <= formed < setup.return_ps:
            item.required = False
    ports = [compare_port(run.path(f"eth_{letter}.txt"), model_run.frames[number], number,
                          setup.case, built.reads_at_ps)
             for number, letter in enumerate("ab")]
    for letter, port in zip("ab", ports):
        faults += [f"port {letter}: {fault}" for fault in port.faults]

    # Final registers by the scenario checks, with the frames that met the
    # link down on the pins left out of FRAMES_SENT
    ports[setup.port].window_frames = sum(
        1 for frame in frames if frame.start_ps < setup.return_ps and frame.end_ps > setup.stop_ps
        and frame.start_ps < built.reads_at_ps)
    drops = [[0, 0], [0, 0]]
    drops[setup.port] = [expected_drops(setup, frames)] * 2
    faults += register_faults(registers, dict(setup.case, expect={"frames_dropped": drops}),
                              model_run, ports, final_read_times(events, built.reads_at_ps))
    return faults


# ---------------------------------------------------------------- PLL outage
# While the power-on reset is asserted SPI frames have no effect and reads
# return 0 (interface document, section 6.2), and a loss of lock asserts it
# (release document, start-up sequence, step 2). The PLL model drops LOCK
# 200 ns after the last reference edge and locks again on the 17th edge
# after the return, and the power-on reset then lasts 2,000 array cycles
# (tb/README.md, section 4.1).
OUTAGE_CASE = "link_and_reads/pll_outage"
READS_AFTER_STOP_PS = 2 * US


@dataclass
class Outage:
    case: dict
    built: object
    scenes: list
    return_ps: int
    before: PlannedRead
    in_reset: list
    start_up: PlannedRead
    reset_values: list


def outage_plan():
    case = load_case(OUTAGE_CASE)
    outage = case["outage"]
    mark = us(outage["at_us"])
    built = plan(dict(case, events=[{"at_us": outage["at_us"], "mark": "outage"}]))
    scenes = render_scenes(case, built.frames, built.epochs)

    # The reference returns in the middle of a reference period, so that its
    # edges go on on the grid of the run
    periods = -(-(mark + us(outage["length_us"]) - REF_START_PS) // REF_PERIOD_PS)
    back = REF_START_PS + periods * REF_PERIOD_PS + REF_PERIOD_PS // 2

    before = PlannedRead(STATUS, STATUS_PLL_LOCK | STATUS_RUNNING | STATUS_ALIGNED,
                         STATUS_PLL_LOCK | STATUS_RUNNING | STATUS_ALIGNED,
                         "STATUS, the last read before the stop")
    in_reset = [PlannedRead(int(address, 16), 0, 0xFFFFFFFF,
                            f"{address} {READS_AFTER_STOP_PS / US:.0f} us after the stop")
                for address in case["reads_in_reset"]]
    start_up = PlannedRead(int(case["start_up_read"]["address"], 16), 0, 0xFFFFFFFF,
                           f"{case['start_up_read']['address']} in the start-up count")
    reset_values = [PlannedRead(int(address, 16), int(value, 16), int(mask, 16),
                                f"{address} after the power-on reset")
                    for address, value, mask in case["reset_values"]["reads"]]

    lines = built.script.lines[:built.script.lines.index("mark outage") + 1]
    lines += ["spi 20000 40000", f"read {before.address:04x}",
              "hold {} {} {}".format(*outage["burst"]), f"hrefstop {back}",
              f"wait {READS_AFTER_STOP_PS}"]
    lines += [f"read {read.address:04x}" for read in in_reset]
    lines += [f"at {back + us(case['start_up_read']['after_return_us'])}",
              f"read {start_up.address:04x}",
              f"at {back + us(case['reset_values']['after_return_us'])}"]
    lines += [f"read {read.address:04x}" for read in reset_values]
    lines.append("finish")
    built.script.lines = lines
    return Outage(case, built, scenes, back, before, in_reset, start_up, reset_values)


def outage_faults(outage, events):
    """Reads before, in and after the power-on reset that the lost
    reference asserts. Each must fall where the plan puts it."""
    faults = check_script_finished(events)
    stops = [event for event in events if event.kind == "held" and event.fields[0] == "refstop"]
    if len(stops) != 1:
        return faults + [f"{len(stops)} reference stops logged"]
    stop = stops[0].time_ps
    marks = [event.time_ps for event in events
             if event.kind == "mark" and event.fields == ["outage"]]
    if not marks:
        return faults + ["the outage mark is not logged"]
    start = marks[0]
    faults += read_list_faults([outage.before] + outage.in_reset + [outage.start_up]
                               + outage.reset_values, events, start)

    reads = [event for event in events if event.kind == "read" and event.time_ps >= start]
    if len(reads) < 2 + len(outage.in_reset) + len(outage.reset_values):
        return faults
    if reads[0].time_ps >= stop:
        faults.append("the STATUS read was not the last before the stop")
    changes = [(event.time_ps, int(event.fields[1])) for event in events
               if event.kind == "probe" and event.fields[0] == "por" and event.time_ps > stop]
    if [value for _, value in changes] != [0, 1]:
        return faults + [f"power-on reset changes after the stop: {changes}"]
    asserted, released = changes[0][0], changes[1][0]
    in_reset = reads[1:1 + len(outage.in_reset)]
    if asserted > in_reset[0].time_ps:
        faults.append(f"power-on reset asserted {(asserted - stop) / US:.2f} us after the stop, "
                      "after the first read")
    if in_reset[-1].time_ps + SPI_READ_PS > outage.return_ps:
        faults.append("the reads of the outage ended after the reference returned")
    start_up = reads[1 + len(outage.in_reset)]
    if not (outage.return_ps < start_up.time_ps and start_up.time_ps + SPI_READ_PS < released):
        faults.append("the start-up read is not between the return and the release")
    if reads[2 + len(outage.in_reset)].time_ps < released:
        faults.append("the reset values were read before the power-on reset ended")
    return faults


def ideal_outage_events(outage, stop_ps):
    """Log of a design that does what the documents say, with the power-on
    reset asserted 200 ns after the stop and released 22 us after the
    return."""
    mark = stop_ps - 5 * US
    events = [Event(mark, "mark", ["outage"])]
    events += ideal_read_events([outage.before], mark)
    events += [Event(stop_ps, "held", ["refstop", str(outage.return_ps), "write", "120"]),
               Event(stop_ps + 200_000, "probe", ["por", "0", "write", "120"])]
    events += ideal_read_events(outage.in_reset, stop_ps + READS_AFTER_STOP_PS)
    start_up = outage.return_ps + us(outage.case["start_up_read"]["after_return_us"])
    events += ideal_read_events([outage.start_up], start_up)
    events.append(Event(outage.return_ps + 22 * US, "probe", ["por", "1", "none", "0"]))
    late = outage.return_ps + us(outage.case["reset_values"]["after_return_us"])
    events += ideal_read_events(outage.reset_values, late)
    events.append(Event(late + len(outage.reset_values) * SPI_READ_PS, "finish", []))
    return events


def run_outage():
    outage = outage_plan()
    directory = run_directory("pll_outage_reads")
    plusargs = write_stimulus(directory, outage.built, outage.scenes)
    plusargs["sdram_restart"] = None
    binary = tb_harness.build("top")
    run = simulate(binary, directory, plusargs, timeout=SIMULATION_TIMEOUT)
    return outage_faults(outage, run.log())


# ---------------------------------------------------------------- checks without the design
def test_read_list_check_catches_faults():
    """The receive reset plans read 3, then 0 in the reset and after the
    release, then 2, and a count left at 3, a missing read and a script
    that timed out are reported."""
    for port in range(2):
        for stopped in (False, True):
            reads = receive_reset_plan(port, stopped).reads
            values = [read.value for read in reads if read.address == net_register(port, RX_FRAMES)]
            assert values[0] == 3 and values[-1] == 2 and set(values[1 + stopped:-1]) == {0}
            events = ideal_read_events(reads)
            assert read_list_faults(reads, events) == []

    reads = receive_reset_plan(1, False).reads
    events = ideal_read_events(reads)
    stale = list(events)
    index = next(number for number, read in enumerate(reads) if "22 us into" in read.what)
    stale[index] = Event(stale[index].time_ps, "read", [stale[index].fields[0], "00000003"])
    assert any("RX_FRAMES[B] 22 us into the reset read 0x00000003" in fault
               for fault in read_list_faults(reads, stale))
    assert any("reads logged" in fault for fault in read_list_faults(reads, events[:-1]))
    assert check_script_finished(events + [Event(10**9, "timeout", [])])


@pytest.mark.parametrize("variant", ["packet_after_stop", "frame_on_wire"])
def test_clock_stop_check_catches_faults(variant):
    """The plan puts the stop where the variant needs it. The frames and
    log of a design that follows the documents pass, and a packet sent
    after the stop, a frame on the wire counted as sent, and STATUS.link
    that stays 1 are each reported."""
    setup = clock_stop_plan(variant)
    frames, events = ideal_clock_stop(setup)
    assert clock_stop_faults(setup, events, frames) == []
    assert expected_drops(setup, frames) == (1 if variant == "packet_after_stop" else 2)

    port = setup.port
    formed = dict(setup.formed)[setup.target]
    if variant == "packet_after_stop":
        leaked = sorted(frames + [WireFrame(formed + WRITER_PS[port],
                                            formed + WRITER_PS[port] + wire_ps(port),
                                            setup.target)], key=lambda frame: frame.start_ps)
        faults = clock_stop_faults(setup, events, leaked)
        assert any("was sent" in fault for fault in faults), faults
        assert any("started on the wire" in fault for fault in faults), faults
    else:
        # the frame on the wire at the stop counted as sent
        steps = {net_register(port, FRAMES_SENT): 1, net_register(port, FRAMES_DROPPED): -1}
        counted = []
        for event in events:
            step = steps.get(int(event.fields[0], 16), 0) if event.kind == "read" else 0
            if step:
                event = Event(event.time_ps, "read",
                              [event.fields[0], f"{int(event.fields[1], 16) + step:08x}"])
            counted.append(event)
        faults = clock_stop_faults(setup, counted, frames)
        assert any(fault.startswith("FRAMES_SENT[A] reads") for fault in faults), faults
        assert any(fault.startswith("FRAMES_DROPPED[A] reads") for fault in faults), faults

    held = [Event(event.time_ps, event.kind, [event.fields[0], f"{0x40F7 | STATUS_LINK[port]:08x}",
                                              "timeout"])
            if event.kind == "poll" and event.time_ps == setup.stop_ps else event
            for event in events]
    assert any("did not read 0" in fault for fault in clock_stop_faults(setup, held, frames))


def test_outage_check_catches_faults():
    """The log of a design that returns 0 in the power-on reset passes, and
    a read that returns the last word, a reset asserted after the first
    read and reset values read too early are each reported."""
    outage = outage_plan()
    stop = us(outage.case["outage"]["at_us"]) + 5 * US
    events = ideal_outage_events(outage, stop)
    assert outage_faults(outage, events) == []

    stale = [Event(event.time_ps, "read", [event.fields[0], "000047f5"])
             if event.kind == "read" and stop < event.time_ps < outage.return_ps else event
             for event in events]
    faults = outage_faults(outage, stale)
    assert sum("us after the stop read 0x000047f5" in fault for fault in faults) == 3, faults

    late = [Event(stop + 3 * US, event.kind, event.fields)
            if event.kind == "probe" and event.fields[1] == "0" else event for event in events]
    late.sort(key=lambda event: event.time_ps)
    assert any("after the first read" in fault for fault in outage_faults(outage, late))

    early = [Event(outage.return_ps + 40 * US, event.kind, event.fields)
             if event.kind == "probe" and event.fields[1] == "1" else event for event in events]
    early.sort(key=lambda event: event.time_ps)
    assert any("before the power-on reset ended" in fault for fault in outage_faults(outage, early))


# ---------------------------------------------------------------- runs
@pytest.mark.parametrize("clock", ["running", "stopped"])
@pytest.mark.parametrize("port", [0, 1], ids=["a", "b"])
def test_receive_reset_clears_rx_frames(port, clock):
    """RX_FRAMES reads 0 through the receive reset and counts from 0 after
    it, with the receive clock running or stopped across the reset."""
    faults = run_receive_reset(port, clock == "stopped")
    assert faults == [], "\n".join(faults)


@pytest.mark.parametrize("variant", ["packet_after_stop", "frame_on_wire"])
def test_frame_decision_follows_status_link(variant):
    """A port stops taking frames when STATUS.link falls with its receive
    clock, and a frame on the wire then is counted dropped."""
    faults = run_clock_stop(variant)
    assert faults == [], "\n".join(faults)


def test_reads_return_zero_while_pll_unlocked():
    """Reads return 0 while a loss of PLL lock holds the power-on reset,
    and the reset values after it."""
    faults = run_outage()
    assert faults == [], "\n".join(faults)
