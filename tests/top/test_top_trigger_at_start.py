# ----------------------------------------------------------------------------
# test_top_trigger_at_start.py  trigger pin edges around data path starts
# ----------------------------------------------------------------------------
import copy
from dataclasses import dataclass, field

import pytest

import tb_harness
from tb_harness import (Event, PpsSchedule, Script, check_script_finished, parse_capture,
                        run_directory, simulate)
from tb_station import (ARRAY_PS, CONTROL, CONTROL_PPS_ARM, PPS_WIDTH_NS, REF_PERIOD_PS,
                        REF_START_PS, SLOT_PS, SPI_READ_PS, SPI_WRITE_PS, STATUS, STATUS_PLL_LOCK,
                        STATUS_RUNNING, TIME_LOAD_HI, TIME_LOAD_LO, LATCH_PS,
                        configuration_writes, epochs, event_script, expected_ps, load_case, model,
                        net_register, pps_edges, script_clock, us)
from tb_transient_expect import (STATUS_CLEARING, TRANSIENT_DROPPED, TRANSIENT_OMITTED,
                                 TRANSIENT_PACKETS_DROPPED, TRANSIENT_PORTS, TRANSIENT_STATUS,
                                 TRANSIENT_WINDOW, TRIGGERS_IGNORED, transient_payload)

CASE = "trigger_at_start"
SIMULATION_TIMEOUT = 1200
NS = 1_000

# ---------------------------------------------------------------- cycles at the transient unit
# Cycle n of a start is the array cycle that begins n edges after the edge
# opening the expected cycle E_k. The timing unit raises running at that
# edge and sends the start strobe three cycles later. Both reach the
# transient unit one cycle later (cycles 1 and 4), and the clearing pass
# follows the strobe for 8,192 cycles. A pin edge between two array edges
# is first sampled at the later one and reaches the unit two edges after
# that, through the synchronizer and the arrival register.
PIN_CYCLES = 3
PENDING_CYCLES = (1, 2, 3)
STROBE_CYCLE = 4
CLEARING_CYCLES = (5, 5 + 8_191)
CLEARING_MARGIN = 100
# A pin edge closer than this to an array edge could be sampled at either
MIN_EDGE_CLEARANCE_PS = 2_000
# The probe is sampled on the falling array edge, in the middle of a cycle
PROBE_OFFSET_PS = ARRAY_PS // 2
PROBE_SLACK_PS = 4_000

# Reads before and after the pulses, and one after the clearing pass
READ_BEFORE_PS = 12_000_000
READ_AFTER_PS = 300_000
READ_LATE_PS = 100_000_000
WINDOW_SETTING = 0x0001_0001


@dataclass
class Pulse:
    rise_ps: int
    fall_ps: int
    cycle: int
    state: str


@dataclass
class Sweep:
    second: int
    start_ps: int
    kind: str                 # stopped (array reset or power-on) or armed
    pulses: list


@dataclass
class PlannedRead:
    address: int
    what: str
    sweep: int = -1
    stage: str = ""


@dataclass
class TriggerPlan:
    case: dict
    sweeps: list
    script: Script
    schedule: PpsSchedule
    reads: list = field(default_factory=list)


# ---------------------------------------------------------------- plan
def line_durations(lines):
    durations = {"write": SPI_WRITE_PS, "read": SPI_READ_PS, "poll": SPI_READ_PS}
    return [int(line.split()[1]) if line.startswith("wait ") else durations.get(line.split()[0], 0)
            for line in lines]


def pin_cycle(rise_ps, start_ps):
    """Cycle of the start in which the transient unit sees a pin edge."""
    offset = rise_ps - start_ps
    if min(offset % ARRAY_PS, ARRAY_PS - offset % ARRAY_PS) < MIN_EDGE_CLEARANCE_PS:
        raise ValueError(f"pin edge at {rise_ps} ps meets an array edge")
    return offset // ARRAY_PS + PIN_CYCLES


def pulse_state(cycle, kind):
    """What the transient unit is doing when the edge arrives. Every state
    here ignores and counts the trigger (interface document, section 6.1)."""
    if cycle <= 0:
        if kind == "armed":
            raise ValueError(f"a pin edge in cycle {cycle} of an armed restart opens a window")
        return "stopped"
    if cycle in PENDING_CYCLES:
        return "pending"
    if cycle == STROBE_CYCLE:
        return "strobe"
    if CLEARING_CYCLES[0] <= cycle <= CLEARING_CYCLES[1] - CLEARING_MARGIN:
        return "clearing"
    raise ValueError(f"pin edge in cycle {cycle} is not near the start")


def sweep_pulses(rises_ns, width_ns, start_ps, kind):
    pulses = []
    for rise_ns in rises_ns:
        rise = start_ps + rise_ns * NS
        fall = rise + width_ns * NS
        cycle = pin_cycle(rise, start_ps)
        pin_cycle(fall, start_ps)
        if pulses and rise - pulses[-1].fall_ps < 2 * ARRAY_PS:
            raise ValueError(f"pin low for less than two array cycles before {rise} ps")
        if width_ns * NS < 2 * ARRAY_PS:
            raise ValueError("pin high for less than two array cycles")
        pulses.append(Pulse(rise, fall, cycle, pulse_state(cycle, kind)))
    return pulses


def plan_trigger_sweeps(case):
    """Script and read list of the sweeps. Starts come from the station
    flywheel: each array reset makes the data path wait for the next
    expected cycle, and each arm restarts it there."""
    starts = {epoch.start_ps: epoch for epoch in epochs(case)}
    sweeps = []
    for item in case["sweeps"]:
        start_ps = expected_ps(case, item["second"])
        epoch = starts.get(start_ps)
        if epoch is None:
            raise ValueError(f"the data path does not start in expected cycle {item['second']}")
        kind = "stopped" if epoch.cold else "armed"
        sweeps.append(Sweep(item["second"], start_ps, kind,
                            sweep_pulses(item["rise_ns"], case["pulse_ns"], start_ps, kind)))

    script = Script()
    reads = []

    def read(address, what, sweep=-1, stage=""):
        script.read(address)
        reads.append(PlannedRead(address, what, sweep, stage))

    # Station set up for transient traffic
    script.link(0, True)
    script.link(1, True)
    script.at(us(case["lock_poll_us"]))
    script.poll(STATUS, STATUS_PLL_LOCK, STATUS_PLL_LOCK, 2_000_000, us(case["lock_timeout_us"]))
    for address, value in configuration_writes(case):
        script.write(address, value)
    for port, ports in enumerate(case["transient_ports"]):
        script.write(net_register(port, TRANSIENT_PORTS), (ports[0] << 16) | ports[1])
    before, after = case["transient_window"]
    script.write(TRANSIENT_WINDOW, (after << 16) | before)

    timeline = [(us(event["at_us"]), "event", event) for event in case.get("events", [])]
    for arm in case.get("arms", []):
        at = expected_ps(case, arm["second"]) - LATCH_PS - us(case["arm_before_us"])
        timeline.append((at, "arm", arm["time_load"]))
    for number, sweep in enumerate(sweeps):
        timeline.append((sweep.start_ps - READ_BEFORE_PS, "sweep", number))
    timeline.sort(key=lambda item: item[0])

    for at, kind, item in timeline:
        script.at(at)
        if kind == "event":
            event_script(script, item, at)
        elif kind == "arm":
            script.write(TIME_LOAD_LO, item & 0xFFFFFFFF)
            script.write(TIME_LOAD_HI, item >> 32)
            script.write(CONTROL, CONTROL_PPS_ARM)
        else:
            sweep = sweeps[item]
            name = f"E{sweep.second}"
            read(TRIGGERS_IGNORED, f"TRIGGERS_IGNORED before {name}", item, "before")
            script.mark(f"sweep_{sweep.second}")
            for pulse in sweep.pulses:
                script.at(pulse.rise_ps)
                script.trigger(1)
                script.at(pulse.fall_ps)
                script.trigger(0)
            script.at(sweep.pulses[-1].fall_ps + READ_AFTER_PS)
            read(TRANSIENT_STATUS, f"TRANSIENT_STATUS after the pulses of {name}", item, "after")
            read(TRIGGERS_IGNORED, f"TRIGGERS_IGNORED after the pulses of {name}", item, "after")
            script.at(sweep.start_ps + READ_LATE_PS)
            read(TRANSIENT_STATUS, f"TRANSIENT_STATUS after the clearing pass of {name}", item,
                 "late")
            read(TRIGGERS_IGNORED, f"TRIGGERS_IGNORED after the clearing pass of {name}", item,
                 "late")

    script.mark("final_reads")
    for address, what in ((STATUS, "STATUS"), (TRANSIENT_WINDOW, "TRANSIENT_WINDOW"),
                          (TRANSIENT_OMITTED, "TRANSIENT_OMITTED"),
                          (TRANSIENT_DROPPED, "TRANSIENT_DROPPED"),
                          (TRANSIENT_PACKETS_DROPPED, "TRANSIENT_PACKETS_DROPPED[0]"),
                          (TRANSIENT_PACKETS_DROPPED + 1, "TRANSIENT_PACKETS_DROPPED[1]")):
        read(address, what, stage="final")
    script.finish()

    # Every timed line must be reached on time, not behind an SPI frame
    clock = script_clock(script.lines)
    for line, previous, duration in zip(script.lines[1:], clock, line_durations(script.lines)):
        words = line.split()
        if words[0] == "at" and previous + duration > int(words[1]):
            raise ValueError(f"the script reaches 'at {words[1]}' at {previous + duration} ps")
    if clock[-1] > us(case["duration_us"]):
        raise ValueError("the final reads run past the end of the run")

    schedule = PpsSchedule(edges=[(edge, case["pps"]["offset_ps"], PPS_WIDTH_NS)
                                  for edge in pps_edges(case)],
                           ref_start_ps=REF_START_PS, ref_period_fs=REF_PERIOD_PS * 1000)
    return TriggerPlan(case, sweeps, script, schedule, reads)


# ---------------------------------------------------------------- checks
def read_values(plan, events):
    """Values of the logged reads, matched in order to the planned reads up
    to the first that differs in address."""
    logged = [event for event in events if event.kind == "read"]
    faults = []
    if len(logged) != len(plan.reads):
        faults.append(f"{len(logged)} reads logged, {len(plan.reads)} planned")
    values = []
    for event, read in zip(logged, plan.reads):
        if int(event.fields[0], 16) != read.address:
            faults.append(f"{event.time_ps} ps: read of {event.fields[0]}, planned "
                          f"{read.address:#05x} ({read.what})")
            break
        values.append(int(event.fields[1], 16))
    return values, faults


def probe_faults(plan, events):
    """Each pulse reaches the transient unit in its planned cycle, so the
    sweep covers the cycles it names."""
    rises = [event.time_ps for event in events
             if event.kind == "probe" and event.fields[:2] == ["trigger", "1"]]
    faults = []
    end = max((event.time_ps for event in events), default=0)
    for sweep in plan.sweeps:
        if sweep.pulses[-1].fall_ps > end:
            break
        low = sweep.pulses[0].rise_ps
        high = sweep.pulses[-1].fall_ps + (PIN_CYCLES + 1) * ARRAY_PS
        seen = [time for time in rises if low <= time <= high]
        if len(seen) != len(sweep.pulses):
            faults.append(f"E{sweep.second}: {len(seen)} trigger edges reached the transient "
                          f"unit, {len(sweep.pulses)} pulses driven")
            continue
        for pulse, time in zip(sweep.pulses, seen):
            cycle = (time - PROBE_OFFSET_PS - sweep.start_ps + PROBE_SLACK_PS) // ARRAY_PS
            if cycle != pulse.cycle:
                faults.append(f"E{sweep.second}: pin edge at {pulse.rise_ps} ps reached the "
                              f"transient unit in cycle {cycle}, planned {pulse.cycle}")
    return faults


def register_faults(plan, values):
    """Every rising edge near a start is ignored and counted, no window
    opens, and nothing is counted between the sweeps. Sweeps whose reads
    were not all made are left out."""
    faults = []
    by_stage = {}
    for read, value in zip(plan.reads, values):
        by_stage.setdefault((read.sweep, read.stage, read.address), value)

    previous = 0
    for number, sweep in enumerate(plan.sweeps):
        if (number, "late", TRIGGERS_IGNORED) not in by_stage:
            break
        kind = "start from the stopped state" if sweep.kind == "stopped" else "armed restart"
        name = f"E{sweep.second} ({kind})"
        before = by_stage[(number, "before", TRIGGERS_IGNORED)]
        after = by_stage[(number, "after", TRIGGERS_IGNORED)]
        late = by_stage[(number, "late", TRIGGERS_IGNORED)]
        edges = len(sweep.pulses)
        if before != previous:
            faults.append(f"{name}: TRIGGERS_IGNORED read {before} before the pulses, "
                          f"{previous} after the previous sweep")
        if after - before != edges:
            cycles = ", ".join(f"{pulse.cycle} ({pulse.state})" for pulse in sweep.pulses)
            faults.append(f"{name}: TRIGGERS_IGNORED advanced by {after - before} over "
                          f"{edges} rising edges in cycles {cycles}")
        if late != after:
            faults.append(f"{name}: TRIGGERS_IGNORED changed from {after} to {late} by the end "
                          "of the clearing pass")
        status = by_stage[(number, "after", TRANSIENT_STATUS)]
        if status & 0xF != STATUS_CLEARING:
            faults.append(f"{name}: TRANSIENT_STATUS read {status:#x} after the pulses, "
                          f"expected {STATUS_CLEARING:#x} (clearing, no window)")
        status = by_stage[(number, "late", TRANSIENT_STATUS)]
        if status & 0xF != 0:
            faults.append(f"{name}: TRANSIENT_STATUS read {status:#x} after the clearing pass, "
                          "expected 0")
        previous = late

    final = {read.what: value for read, value in zip(plan.reads, values) if read.stage == "final"}
    if len(final) < sum(1 for read in plan.reads if read.stage == "final"):
        return faults
    if final["STATUS"] & (STATUS_PLL_LOCK | STATUS_RUNNING) != STATUS_PLL_LOCK | STATUS_RUNNING:
        faults.append(f"STATUS read {final['STATUS']:#x} at the end, not running")
    if final["TRANSIENT_WINDOW"] != WINDOW_SETTING:
        faults.append(f"TRANSIENT_WINDOW read {final['TRANSIENT_WINDOW']:#x}")
    for what in ("TRANSIENT_OMITTED", "TRANSIENT_DROPPED", "TRANSIENT_PACKETS_DROPPED[0]",
                 "TRANSIENT_PACKETS_DROPPED[1]"):
        if final[what]:
            faults.append(f"{what} read {final[what]} at the end, expected 0")
    return faults


def frame_faults(paths, case):
    """No transient frame leaves either port."""
    packets = model()[0]
    faults = []
    for port, path in enumerate(paths):
        transient_ports = tuple(case["transient_ports"][port])
        for number, frame in enumerate(parse_capture(path)):
            try:
                parsed = packets.parse_frame(frame.data)
                kind = packets.parse_header(parsed.payload).kind
            except packets.PacketError as error:
                faults.append(f"port {'AB'[port]} frame {number}: {error}")
                continue
            if kind == packets.TYPE_TRANSIENT or (parsed.src_port, parsed.dst_port) == transient_ports:
                faults.append(f"port {'AB'[port]}: transient frame at {frame.start_ps} ps")
    return faults


def sweep_faults(plan, events, captures):
    faults = check_script_finished(events)
    values, read_list = read_values(plan, events)
    faults += read_list
    faults += register_faults(plan, values)
    faults += probe_faults(plan, events)
    faults += frame_faults(captures, plan.case)
    return faults


# ---------------------------------------------------------------- checks without the design
def ideal_events(plan):
    """Log of a design that ignores and counts every planned edge."""
    events = []
    count = 0
    times = iter(script_time for line, script_time in zip(plan.script.lines,
                                                          script_clock(plan.script.lines))
                 if line.startswith("read"))
    for read in plan.reads:
        time_ps = next(times)
        if read.stage == "before" and read.sweep >= 0:
            sweep = plan.sweeps[read.sweep]
            for pulse in sweep.pulses:
                probe = sweep.start_ps + pulse.cycle * ARRAY_PS + PROBE_OFFSET_PS
                events.append(Event(probe, "probe", ["trigger", "1", "none", "0"]))
                events.append(Event(probe + (pulse.fall_ps - pulse.rise_ps), "probe",
                                    ["trigger", "0", "none", "0"]))
        if read.stage == "after" and read.address == TRIGGERS_IGNORED:
            count += len(plan.sweeps[read.sweep].pulses)
        value = {TRIGGERS_IGNORED: count, TRANSIENT_STATUS: STATUS_CLEARING
                 if read.stage == "after" else 0, STATUS: STATUS_PLL_LOCK | STATUS_RUNNING,
                 TRANSIENT_WINDOW: WINDOW_SETTING}.get(read.address, 0)
        events.append(Event(time_ps, "read", [f"{read.address:04x}", f"{value:08x}"]))
    events.sort(key=lambda event: event.time_ps)
    events.append(Event(us(plan.case["duration_us"]), "finish", []))
    return events


def transient_capture(path, case):
    """A capture file holding one transient frame of port B."""
    packets = model()[0]
    setting = case["ports"][1]
    config = packets.PortConfig(src_mac=int(setting["src_mac"], 16),
                                dst_mac=int(setting["dst_mac"], 16),
                                src_ip=int(setting["src_ip"], 16), dst_ip=int(setting["dst_ip"], 16))
    zeros = [[0] * 9] * 512
    payload = transient_payload(36_000, 1, 0, 0, case["station_id"], zeros, zeros)
    data = packets.build_frame(payload, config, tuple(case["transient_ports"][1]), 0)
    path.write_text(f"400000000 12 7 0 {len(data)} {data.hex()}\n")


def test_trigger_sweep_checks_catch_faults(tmp_path):
    """The sweeps put an edge in each of the three cycles before the start
    strobe, at a start from the stopped state and at an armed restart. The
    log of a design that ignores every edge passes, and an edge taken in
    the pending cycles, a window shown open, a count between sweeps, an
    edge in another cycle, a transient frame and a counter left at the end
    are each reported."""
    plan = plan_trigger_sweeps(load_case(CASE))
    starts = epochs(plan.case)
    jumps = [later.count - earlier.count - (later.start_ps - earlier.start_ps) // SLOT_PS
             for earlier, later in zip(starts, starts[1:]) if later.armed]
    assert jumps[:2] == [0, 0] and jumps[2] != 0
    covered = {(sweep.kind, pulse.cycle) for sweep in plan.sweeps for pulse in sweep.pulses
               if pulse.state == "pending"}
    assert covered == {(kind, cycle) for kind in ("stopped", "armed") for cycle in PENDING_CYCLES}
    empty = [tmp_path / "eth_a.txt", tmp_path / "eth_b.txt"]
    for path in empty:
        path.write_text("")
    events = ideal_events(plan)
    assert sweep_faults(plan, events, empty) == []

    def planted(change):
        changed = copy.deepcopy(events)
        change(changed)
        return sweep_faults(plan, changed, empty)

    def reads_of(changed, address, stage=None):
        planned = iter(plan.reads)
        found = []
        for event in changed:
            if event.kind == "read":
                read = next(planned)
                if read.address == address and (stage is None or read.stage == stage):
                    found.append((event, read))
        return found

    # The old design: the edge in the pending cycles of E3 is taken, so
    # every later count is one short
    def taken(changed):
        for event, read in reads_of(changed, TRIGGERS_IGNORED):
            if read.sweep > 2 or (read.sweep == 2 and read.stage != "before"):
                event.fields[1] = f"{int(event.fields[1], 16) - 1:08x}"
    faults = planted(taken)
    assert faults == ["E3 (start from the stopped state): TRIGGERS_IGNORED advanced by 2 over "
                      "3 rising edges in cycles -6 (stopped), 2 (pending), 11 (clearing)"], faults

    def window_open(changed):
        reads_of(changed, TRANSIENT_STATUS, "after")[3][0].fields[1] = "00000003"
    assert any("E4 (armed restart): TRANSIENT_STATUS read 0x3" in fault
               for fault in planted(window_open))

    def late_window(changed):
        reads_of(changed, TRANSIENT_STATUS, "late")[0][0].fields[1] = "00000001"
    assert any("after the clearing pass, expected 0" in fault for fault in planted(late_window))

    def counted_between(changed):
        for event, read in reads_of(changed, TRIGGERS_IGNORED):
            if read.sweep >= 1:
                event.fields[1] = f"{int(event.fields[1], 16) + 1:08x}"
    assert any("E2 (armed restart): TRIGGERS_IGNORED read 4 before the pulses" in fault
               for fault in planted(counted_between))

    def late_edge(changed):
        probes = [event for event in changed if event.kind == "probe"]
        probes[2].time_ps += ARRAY_PS
    assert any("reached the transient unit in cycle 2, planned 1" in fault
               for fault in planted(late_edge))

    def omitted(changed):
        reads_of(changed, TRANSIENT_OMITTED)[0][0].fields[1] = "00000001"
    assert planted(omitted) == ["TRANSIENT_OMITTED read 1 at the end, expected 0"]

    assert any("script did not reach finish" in fault
               for fault in planted(lambda changed: changed.pop()))

    # A run stopped after E3 still reports the edge that E1 took
    def stopped(changed):
        for event, read in reads_of(changed, TRIGGERS_IGNORED):
            if read.sweep > 0 or read.stage != "before":
                event.fields[1] = f"{int(event.fields[1], 16) - 1:08x}"
        last = reads_of(changed, TRIGGERS_IGNORED, "late")[2][0]
        del changed[changed.index(last) + 1:]
    faults = planted(stopped)
    assert faults == ["script did not reach finish", "15 reads logged, 36 planned",
                      "E1 (start from the stopped state): TRIGGERS_IGNORED advanced by 2 over "
                      "3 rising edges in cycles -6 (stopped), 1 (pending), 11 (clearing)"], faults

    transient_capture(tmp_path / "eth_b.txt", plan.case)
    faults = sweep_faults(plan, events, [empty[0], tmp_path / "eth_b.txt"])
    assert faults == ["port B: transient frame at 400000000 ps"], faults


def test_trigger_sweep_refuses_unsafe_edges():
    """An edge on an array edge could fall in either cycle, and an edge
    before an armed restart would open a window, so both are refused."""
    case = load_case(CASE)
    case["sweeps"][0]["rise_ns"][1] = -10
    with pytest.raises(ValueError, match="meets an array edge"):
        plan_trigger_sweeps(case)
    case = load_case(CASE)
    case["sweeps"][1]["rise_ns"].insert(0, -85)
    with pytest.raises(ValueError, match="opens a window"):
        plan_trigger_sweeps(case)


# ---------------------------------------------------------------- run
def test_triggers_around_starts_are_ignored_and_counted():
    """Pin edges in the cycles of three starts from the stopped state and
    three armed restarts, each before, inside and after the cycles between
    the start and its strobe, are all ignored and counted, and no window
    opens."""
    plan = plan_trigger_sweeps(load_case(CASE))
    directory = run_directory("trigger_at_start")
    plan.script.save(directory / "script.txt")
    plan.schedule.save(directory / "pps.txt")
    binary = tb_harness.build("top")
    # A run stopped by a design check is reported with the sweeps it
    # completed, so that a count missed before the stop shows too.
    faults = []
    try:
        simulate(binary, directory, {"pps": "pps.txt", "script": "script.txt",
                                     "log": "events.txt", "eth_a": "eth_a.txt",
                                     "eth_b": "eth_b.txt",
                                     "stop_ns": us(plan.case["duration_us"]) // 1000 + 50_000},
                 timeout=SIMULATION_TIMEOUT)
    except tb_harness.SimulationError as error:
        faults.append(f"simulation stopped: {error}")
    events = tb_harness.parse_log(directory / "events.txt")
    faults += sweep_faults(plan, events, [directory / "eth_a.txt", directory / "eth_b.txt"])
    assert faults == [], "\n".join(faults)
