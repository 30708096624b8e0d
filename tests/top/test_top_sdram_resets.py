# ----------------------------------------------------------------------------
# test_top_sdram_resets.py  resets alone during SDRAM bursts
# ----------------------------------------------------------------------------
import copy
from dataclasses import dataclass, replace

import pytest

import tb_harness
from tb_expect import (compare_port, expected_frames, final_registers, measured_validity,
                       planned_validity, register_faults)
from tb_harness import (Event, PpsSchedule, Script, check_script_finished, run_directory,
                        simulate)
from tb_station import (ARRAY_PS, PPS_WIDTH_NS, REF_PERIOD_PS, REF_START_PS, SECOND_PS,
                        SPI_WRITE_PS, Epoch, converter_frames, load_case, plan, pps_edges,
                        read_faults, render_scenes, us, write_stimulus)
from tb_transient_expect import (BLOCK_RECORDS, TRANSIENT_STATUS, Observed, action_delays,
                                 expand_script, expect_transient, frames_dropped_bounds,
                                 read_checks_faults, record_blocks, status_after_power_on,
                                 transient_faults, transient_registers, with_actions)
from test_top_transient import (SIMULATION_TIMEOUT, TRANSIENT_PORTS, Outcome, check,
                                planted_misses, prepare)

CASE = "transient/sdram_resets"
CONTROL_RESETS = ["array", "capture1", "tx", "rx_a", "rx_b"]
RESETS = CONTROL_RESETS + ["spi"]

# Probe of each reset as the array domain takes it, with its value in reset
PROBES = {"array": ("array_reset", 1), "capture1": ("capture1", 0), "tx": ("tx", 0),
          "rx_a": ("rx_a", 0), "rx_b": ("rx_b", 0)}

# SDRAM clock edges from the end of the releasing frame to the trigger pulse,
# so that the synchronized trigger reaches the transient unit in the first
# array cycle after the release. The probe check below proves it in each run.
PULSE_CYCLES = {"array": 4, "capture1": 3, "tx": 3, "rx_a": 3, "rx_b": 3}
PULSE_WIDTH_PS = 100_000

# A reset is taken as mid-burst when the burst has run this many cycles
MID_BURST = (16, 240)


# ---------------------------------------------------------------- cases
def reset_case(reset):
    case = load_case(CASE)
    variant = case.pop("resets")[reset]
    case["events"] = copy.deepcopy(variant["events"])
    case["ignored_in_follow_up"] = variant.get("ignored_in_follow_up", 0)
    if "expect" in variant:
        case["expect"] = variant["expect"]
    case["hold"] = variant.get("hold", case["hold"])
    case["reset_name"] = reset
    case["ports"] = [dict(port, transient_ports=ports)
                     for port, ports in zip(case["ports"], TRANSIENT_PORTS)]
    return case


def held_lines(lines, case, pulse_cycles=None):
    """The script with the asserting CONTROL write or the cut frame, and the
    releasing write, each held until the burst that the case names, and the
    trigger pulse after the release."""
    reset = case["reset_name"]
    assert_hold = "hold {} {} {}".format(*case["hold"]["assert"])
    release_hold = "hold {} {} {}".format(*case["hold"]["release"])
    cycles = PULSE_CYCLES.get(reset) if pulse_cycles is None else pulse_cycles
    result = []
    state = None
    replaced = 0
    for line in lines:
        words = line.split()
        if words[:2] == ["mark", f"reset_{reset}"]:
            state = "assert"
        elif state == "assert" and words[:2] == ["write", "0002"]:
            result += [assert_hold, "h" + line]
            state, replaced = "release", replaced + 1
            continue
        elif state == "release" and line == "write 0002 00000000":
            result += [release_hold, "h" + line, f"pulse {cycles} {PULSE_WIDTH_PS}"]
            state, replaced = None, replaced + 1
            continue
        elif reset == "spi" and words[0] == "abort":
            result += [assert_hold, "h" + line]
            state, replaced = "spi", replaced + 1
            continue
        elif state == "spi" and words[0] == "spi":
            # the shortest deselect the interface allows, one SCK period
            result.append("spi 20000 40000")
            state, replaced = None, replaced + 1
            continue
        result.append(line)
    if replaced != 2:
        raise ValueError(f"the script has no reset frames of {reset} to hold")
    return result


# ---------------------------------------------------------------- log
def held_events(events):
    return [event for event in events if event.kind == "held"]


def probe_events(events, name):
    return [event for event in events if event.kind == "probe" and event.fields[0] == name]


def as_ran(case, events):
    """The case with its reset at the instants the run logged, its trigger
    pulse as a pin trigger, and the port windows around the reset."""
    ran = copy.deepcopy(case)
    held = held_events(events)
    reset = case["reset_name"]
    if reset == "spi":
        return ran
    asserted = next(event.time_ps for event in held
                    if event.fields[:2] == ["write", "0002"] and int(event.fields[2], 16))
    released = next(event.time_ps for event in held
                    if event.fields[:3] == ["write", "0002", "00000000"])
    event = ran["events"][0]
    event["at_us"] = (asserted - SPI_WRITE_PS) / 1e6
    event["hold_us"] = (released - asserted - SPI_WRITE_PS) / 1e6
    pulses = [item.time_ps for item in events if item.kind == "pulse"]
    if pulses and reset != "array":
        ran["transient"] = ran["transient"] + [{"at_us": pulses[0] / 1e6, "do": "trigger_pin"}]
    if reset == "array":
        ran["ignored_in_follow_up"] = case["ignored_in_follow_up"] + 1
    if reset in ("tx", "rx_a", "rx_b"):
        window = [asserted / 1e6 - 1, released / 1e6 + 10]
        ports = {"tx": "ab", "rx_a": "a", "rx_b": "b"}[reset]
        ran["optional_windows"] = {port: [window] for port in ports}
    if reset == "tx":
        ran["cut_windows"] = [[asserted / 1e6 - 45, asserted / 1e6 + 1]]
    return ran


def burst_faults(events, case):
    """The reset reaches its units inside the bursts of the case, and the
    trigger pulse reaches the transient unit in the first array cycle after
    the release. Each probe line carries the burst on the pins."""
    faults = []
    reset = case["reset_name"]
    held = held_events(events)
    wanted = [case["hold"]["assert"][0], case["hold"]["release"][0]]
    if len(held) != (1 if reset == "spi" else 2):
        return [f"{len(held)} held frames logged"]
    for event, kind in zip(held, wanted):
        burst, cycle = event.fields[-2], int(event.fields[-1])
        if burst != kind or not MID_BURST[0] <= cycle <= MID_BURST[1]:
            faults.append(f"{event.fields[0]} frame at {event.time_ps} ps held until "
                          f"{burst} burst cycle {cycle}, wanted a {kind} burst")
    if reset == "spi":
        return faults

    name, in_reset = PROBES[reset]
    changes = [event for event in probe_events(events, name) if event.time_ps >= held[0].time_ps]
    edges = []
    for value, after, kind in ((in_reset, held[0].time_ps, wanted[0]),
                               (1 - in_reset, held[1].time_ps, wanted[1])):
        found = [event for event in changes if int(event.fields[1]) == value
                 and event.time_ps >= after]
        if not found:
            faults.append(f"{name} never became {value} after {after} ps")
            continue
        burst, cycle = found[0].fields[2], int(found[0].fields[3])
        if burst != kind or not MID_BURST[0] <= cycle <= MID_BURST[1]:
            faults.append(f"{name} became {value} at {found[0].time_ps} ps in {burst} burst "
                          f"cycle {cycle}, wanted a {kind} burst")
        edges.append(found[0].time_ps)
    triggers = [event.time_ps for event in probe_events(events, "trigger")
                if int(event.fields[1]) == 1 and event.time_ps >= held[1].time_ps]
    if len(edges) == 2:
        if not triggers:
            faults.append("the trigger pulse never reached the transient unit")
        elif triggers[0] != edges[1]:
            faults.append(f"the trigger reached the transient unit "
                          f"{(triggers[0] - edges[1]) / ARRAY_PS:+.0f} cycles from "
                          f"the first cycle after the release of {name}")
    return faults


def pin_faults(events):
    """No AUTO REFRESH later than 770 cycles after the one before, and no
    SDRAM command during the power-on reset."""
    return [f"{event.time_ps} ps: {event.kind} {' '.join(event.fields)}" for event in events
            if event.kind in ("refresh_gap", "reset_pins")]


# ---------------------------------------------------------------- run
def run_held(name, case, pulse_cycles=None):
    case, built, scenes, _ = prepare(case)
    built.script.lines = held_lines(built.script.lines, case, pulse_cycles)
    directory = run_directory(name)
    plusargs = write_stimulus(directory, built, scenes)
    binary = tb_harness.build("top")
    run = simulate(binary, directory, plusargs, timeout=SIMULATION_TIMEOUT)

    events = run.log()
    faults = check_script_finished(events)
    faults += burst_faults(events, case)
    faults += pin_faults(events)

    # The expectation follows the instants of the run, which the holds moved
    ran = with_actions(as_ran(case, events))
    built = plan(ran)
    faults += read_faults(events, built.read_checks)
    registers = final_registers(events, built.reads_at_ps)
    registers.update(transient_registers(events))
    spans = measured_validity(registers)
    model_run = expected_frames(built, scenes, spans)
    expectation = expect_transient(built, record_blocks(built, scenes, spans))
    expectation.ignored += ran["ignored_in_follow_up"]
    faults += read_checks_faults(events, expectation.checks)

    transient = ([], [])
    ports = [compare_port(run.path(f"eth_{letter}.txt"), model_run.frames[number], number, ran,
                          built.reads_at_ps, transient[number])
             for number, letter in enumerate("ab")]
    for letter, port in zip("ab", ports):
        faults += [f"port {letter}: {fault}" for fault in port.faults]
    observed = Observed(tuple([(parsed, header) for _, parsed, header in transient[port]]
                              for port in range(2)), registers)
    lost = (3, 3) if case["reset_name"] == "tx" else (0, 0)
    result = transient_faults(expectation, observed, ran, built.reads_at_ps, lost)
    faults += result.faults

    expect = dict(ran.get("expect", {}))
    expect["frames_dropped"] = [
        frames_dropped_bounds(ran, number, ports[number], result.packets_dropped[number])
        for number in range(2)]
    faults += register_faults(registers, dict(ran, expect=expect), model_run, ports)
    return Outcome(built, expectation, observed, registers, ports, result, faults), events


# ---------------------------------------------------------------- power-on reset
# The station reference stops inside a read burst, so the PLL drops lock and
# the power-on reset is asserted with the SDRAM clock stopped. The reference
# returns on the edge that is a whole number of seconds after the first
# one, so the restart repeats the first start of the run, counts, weights,
# swap and window included, that many seconds later.
POWER_ON_CASE = "transient/sdram_power_on"


@dataclass
class Boots:
    first: object              # plan of the run up to the outage
    second: object             # plan of the restart, on the run's time axis
    whole: object              # plan that drives the run
    scenes: list
    offset: int


def power_on_case():
    case = load_case(POWER_ON_CASE)
    case["ports"] = [dict(port, transient_ports=ports)
                     for port, ports in zip(case["ports"], TRANSIENT_PORTS)]
    case["ignored_in_follow_up"] = 0
    return case


def shifted(epoch, offset):
    return Epoch(epoch.start_ps + offset, epoch.count, epoch.end_ps + offset, epoch.armed,
                 epoch.cold)


def boot_plan(case):
    built = plan(with_actions(case))
    expand_script(built, case)
    late = action_delays(built)
    if late:
        raise ValueError("; ".join(late))
    return built


def power_on_plans(case):
    offset = case["outage"]["seconds"] * SECOND_PS
    first_case = dict(case, events=[{"at_us": case["outage"]["at_us"], "mark": "outage"}])
    first = boot_plan(first_case)
    second = boot_plan(dict(case, events=[]))

    # One stimulus for both starts
    whole_case = dict(case, duration_us=case["duration_us"] + offset / 1e6)
    epochs = [replace(epoch, end_ps=second.epochs[0].start_ps + offset) for epoch in first.epochs]
    epochs += [shifted(epoch, offset) for epoch in second.epochs]
    frames = [converter_frames(whole_case, converter, epochs) for converter in range(4)]
    scenes = render_scenes(whole_case, frames, epochs)

    # The script of the first start up to the outage, the accesses around
    # the power-on reset, then the script of the second start
    lines = first.script.lines[:first.script.lines.index("mark outage") + 1]
    lines += ["hold {} {} {}".format(*case["outage"]["burst"]),
              f"hrefstop {offset + REF_START_PS - REF_PERIOD_PS // 2}"]
    during = case["during_reset"]
    lines.append(f"at {offset + us(during['at_us'])}")
    lines += [f"read {address}" for address in during["reads"]]
    lines += [f"write {address} {value}" for address, value in during["writes"]]
    lines += ["hold por 0 0", "hwrite {} {}".format(*case["first_cycle_write"])]
    lines += [f"read {address}" for address, _ in case["reset_values"]]
    lines += [f"at {int(line.split()[1]) + offset}" if line.startswith("at ") else line
              for line in second.script.lines]
    script = Script()
    script.lines = lines
    schedule = PpsSchedule(edges=[(edge, case["pps"]["offset_ps"], PPS_WIDTH_NS)
                                  for edge in pps_edges(whole_case)],
                           ref_start_ps=REF_START_PS, ref_period_fs=REF_PERIOD_PS * 1000)
    whole = replace(second, case=whole_case, epochs=epochs, frames=frames, script=script,
                    schedule=schedule, reads_at_ps=second.reads_at_ps + offset, read_checks=[])

    moved = [dict(action, at_us=action["at_us"] + offset / 1e6) for action in case["transient"]]
    second_case = dict(case, events=[], transient=moved, duration_us=whole_case["duration_us"])
    second = replace(second, case=second_case, epochs=epochs[len(first.epochs):],
                     frames=frames, reads_at_ps=second.reads_at_ps + offset,
                     read_checks=[(at + offset, address, value, mask)
                                  for at, address, value, mask in second.read_checks])
    first = replace(first, frames=frames, epochs=epochs[:len(first.epochs)])
    return Boots(first, second, whole, scenes, offset)


def split_capture(path, before_ps, after_ps):
    """Frames of a capture that start before the outage and after the
    power-on reset, each into a file of its own."""
    lines = path.read_text().splitlines()
    early, late = path.with_suffix(".first"), path.with_suffix(".second")
    early.write_text("".join(line + "\n" for line in lines if int(line.split()[0]) < before_ps))
    late.write_text("".join(line + "\n" for line in lines if int(line.split()[0]) >= after_ps))
    return early, late


def first_start_transient_faults(expectation, frames):
    """Transient frames sent before the outage: each the payload of a block
    that the first window sends, on its port, in window order, once."""
    faults = []
    sent = [item for item in expectation.windows[0].items if item.state == "send"]
    for port in range(2):
        order = [item.block for item in sent]
        position = 0
        for parsed, header in frames[port]:
            block = header.count // (4 * BLOCK_RECORDS)
            if block not in order[position:]:
                faults.append(f"port {port}: block {block} before the outage is not next "
                              "in the first window")
                continue
            position = order.index(block) + 1
            if parsed.payload != sent[position - 1].record.payloads[port]:
                faults.append(f"port {port}: block {block} before the outage differs")
    if not any(frames):
        faults.append("no transient frame before the outage")
    return faults


def power_on_log_faults(events, output, case, offset):
    """The reference stops inside a read burst, the power-on reset follows
    at once, the controller finishes its power-up sequence again, the device
    model takes one new power-up, and the held write lands in the first
    array cycle after the release."""
    faults = []
    stops = [event for event in held_events(events) if event.fields[0] == "refstop"]
    if len(stops) != 1:
        return [f"{len(stops)} reference stops logged"]
    stop = stops[0]
    kind, low, high = case["outage"]["burst"]
    if stop.fields[2] != kind or not low <= int(stop.fields[3]) <= high:
        faults.append(f"reference stopped in {stop.fields[2]} burst cycle {stop.fields[3]}")
    resets = [(event.time_ps, int(event.fields[1])) for event in probe_events(events, "por")
              if event.time_ps > stop.time_ps]
    if [value for _, value in resets] != [0, 1]:
        return faults + [f"power-on reset changes after the stop: {resets}"]
    if resets[0][0] > stop.time_ps + 3 * REF_PERIOD_PS:
        faults.append(f"power-on reset asserted {resets[0][0] - stop.time_ps} ps after the stop")
    done = [int(event.fields[1]) for event in probe_events(events, "init_done")
            if event.time_ps > stop.time_ps]
    if done != [0, 1]:
        faults.append(f"SDRAM init_done after the stop: {done}, wanted 0 then 1")
    restarts = output.count("new power-up from")
    if restarts != 1:
        faults.append(f"the SDRAM model took {restarts} new power-ups, wanted 1")
    write = [event for event in held_events(events) if event.fields[0] == "write"]
    if len(write) != 1 or not 0 < resets[1][0] - write[0].time_ps <= ARRAY_PS // 2:
        faults.append("the held write is not in the first array cycle after the release")
    return faults


def power_on_read_faults(events, case, offset):
    """Reads during the reset return 0, a write during it has no effect, and
    after the release the registers hold their reset values, with the write
    of the first cycle taken and TRANSIENT_STATUS showing the clearing pass."""
    faults = []
    start = offset + us(case["during_reset"]["at_us"])
    released = [event.time_ps for event in probe_events(events, "por")
                if event.fields[1] == "1" and event.time_ps >= start]
    found = [event for event in events if event.kind == "read" and event.time_ps >= start]
    want = [(address, "00000000") for address in case["during_reset"]["reads"]]
    want += [tuple(pair) for pair in case["reset_values"]]
    for (address, value), event in zip(want, found):
        allowed = {value}
        if int(address, 16) == TRANSIENT_STATUS and released and event.time_ps > released[0]:
            allowed = {f"{item:08x}" for item in
                       status_after_power_on(int(value, 16), event.time_ps, released[0])}
        if event.fields[0] != address or event.fields[1] not in allowed:
            faults.append(f"read of {address} around the power-on reset gave "
                          f"{' '.join(event.fields)}, expected {' or '.join(sorted(allowed))}")
    if len(found) < len(want):
        faults.append("reads around the power-on reset missing")
    return faults


def run_power_on(name, case):
    boots = power_on_plans(case)
    directory = run_directory(name)
    plusargs = write_stimulus(directory, boots.whole, boots.scenes)
    plusargs["sdram_restart"] = None
    binary = tb_harness.build("top")
    run = simulate(binary, directory, plusargs, timeout=SIMULATION_TIMEOUT)

    events = run.log()
    faults = check_script_finished(events)
    faults += power_on_log_faults(events, run.output, case, boots.offset)
    faults += power_on_read_faults(events, case, boots.offset)
    faults += [fault for fault in pin_faults(events) if "refresh_gap" in fault]
    pins = [fault for fault in pin_faults(events) if "reset_pins" in fault]

    # Second start: everything as in the other runs, from the final reads
    second = boots.second
    faults += read_faults(events, second.read_checks)
    registers = final_registers(events, second.reads_at_ps)
    registers.update(transient_registers(events))
    spans = measured_validity(registers)
    model_run = expected_frames(second, boots.scenes[len(boots.first.epochs):], spans)
    expectation = expect_transient(second, record_blocks(second, boots.scenes[len(boots.first.epochs):],
                                                          spans))
    faults += read_checks_faults(events, expectation.checks)
    lost = [event.time_ps for event in probe_events(events, "por") if event.fields[1] == "0"]
    released = [event.time_ps for event in probe_events(events, "por") if event.fields[1] == "1"]
    outage_ps = lost[-1] if lost else 0
    restart_ps = released[-1] if released else 0
    transient = ([], [])
    ports = []
    for number, letter in enumerate("ab"):
        _, late = split_capture(run.path(f"eth_{letter}.txt"), outage_ps, restart_ps)
        ports.append(compare_port(late, model_run.frames[number], number, second.case,
                                  second.reads_at_ps, transient[number]))
        faults += [f"port {letter} after the restart: {fault}" for fault in ports[-1].faults]
    observed = Observed(tuple([(parsed, header) for _, parsed, header in transient[port]]
                              for port in range(2)), registers)
    result = transient_faults(expectation, observed, second.case, second.reads_at_ps)
    faults += result.faults
    expect = {"frames_dropped": [frames_dropped_bounds(second.case, number, ports[number],
                                                       result.packets_dropped[number])
                                 for number in range(2)]}
    faults += register_faults(registers, dict(second.case, expect=expect), model_run, ports)

    # First start: frames and transient frames up to the outage
    first = replace(boots.first, epochs=[replace(epoch, end_ps=min(epoch.end_ps, outage_ps))
                                         for epoch in boots.first.epochs])
    scenes = boots.scenes[:len(first.epochs)]
    early_run = expected_frames(first, scenes, planned_validity(first))
    # Blocks are taken from the first start as if it had run on, so that no
    # block is refused for completing next to the outage
    early_expectation = expect_transient(boots.first, record_blocks(
        boots.first, scenes, planned_validity(boots.first)))
    early_case = dict(first.case, cut_windows=[[outage_ps / 1e6 - 45, outage_ps / 1e6 + 1]])
    early_transient = ([], [])
    for number, letter in enumerate("ab"):
        early, _ = split_capture(run.path(f"eth_{letter}.txt"), outage_ps, restart_ps)
        port = compare_port(early, early_run.frames[number], number, early_case, outage_ps,
                            early_transient[number])
        faults += [f"port {letter} before the outage: {fault}" for fault in port.faults]
    faults += first_start_transient_faults(
        early_expectation, tuple([(parsed, header) for _, parsed, header in early_transient[port]]
                                 for port in range(2)))
    return Outcome(second, expectation, observed, registers, ports, result, faults), pins


# ---------------------------------------------------------------- checks without the design
@pytest.mark.parametrize("reset", RESETS)
def test_sdram_reset_case_prepares(reset):
    """Every case plans without an ambiguous event, and its script holds
    exactly the frames of its reset."""
    case, built, _, expectation = prepare(reset_case(reset))
    assert expectation.windows and not action_delays(built)
    lines = held_lines(built.script.lines, case)
    assert sum(line.startswith(("hwrite", "habort")) for line in lines) == \
        (1 if reset == "spi" else 2)


def test_burst_checks_report_misplaced_resets():
    """The log checks report a reset outside a burst, a release in the
    wrong kind of burst, a trigger a cycle late and a late refresh."""
    case = reset_case("tx")

    def log(assert_burst, release_burst, trigger_ps, refresh=False):
        lines = [Event(580_000_000, "held", ["write", "0002", "00000100", *assert_burst]),
                 Event(580_030_000, "probe", ["tx", "0", *assert_burst]),
                 Event(592_000_000, "held", ["write", "0002", "00000000", *release_burst]),
                 Event(592_045_000, "probe", ["tx", "1", *release_burst]),
                 Event(trigger_ps, "probe", ["trigger", "1", "write", "130"])]
        if refresh:
            lines.append(Event(593_000_000, "refresh_gap", ["771"]))
        return lines

    good = log(["read", "120"], ["write", "120"], 592_045_000)
    assert burst_faults(good, case) == [] and pin_faults(good) == []
    assert burst_faults(log(["none", "0"], ["write", "120"], 592_045_000), case)
    assert burst_faults(log(["read", "120"], ["read", "120"], 592_045_000), case)
    assert burst_faults(log(["read", "120"], ["write", "120"], 592_055_000), case)
    assert pin_faults(log(["read", "120"], ["write", "120"], 592_045_000, refresh=True))


def test_power_on_checks_report_faults():
    """The power-on log check reports a reference stop outside a read burst,
    a controller that does not finish its power-up again, a model without a
    new power-up and a held write a cycle after the first."""
    case = power_on_case()

    def log(burst="read", done=True, write_ps=674_702_000):
        lines = [Event(633_000_000, "held", ["refstop", "652850000", burst, "120"]),
                 Event(633_200_000, "probe", ["por", "0", burst, "120"]),
                 Event(654_705_000, "probe", ["init_done", "0", "none", "0"]),
                 Event(write_ps, "held", ["write", "0061", "00010002", "none", "0"]),
                 Event(674_705_000, "probe", ["por", "1", "none", "0"])]
        if done:
            lines.append(Event(876_000_000, "probe", ["init_done", "1", "none", "0"]))
        return sorted(lines, key=lambda event: event.time_ps)

    output = "sdram: clock stopped for 21.50 ns, new power-up from 654.70 us"
    assert power_on_log_faults(log(), output, case, 0) == []
    assert power_on_log_faults(log(burst="write"), output, case, 0)
    assert power_on_log_faults(log(done=False), output, case, 0)
    assert power_on_log_faults(log(), "", case, 0)
    assert power_on_log_faults(log(write_ps=674_712_000), output, case, 0)


def test_power_on_status_follows_the_clearing_pass():
    """After the power-on reset TRANSIENT_STATUS must show the clearing pass
    while it surely runs and the reset value once it has surely ended, and
    either value in a frame that meets one of its ends."""
    case = dict(power_on_case(), reset_values=[["0062", "00000000"]])
    start = us(case["during_reset"]["at_us"])
    release = start + us(12)

    def log(read_after_us, value):
        return [Event(start + us(1), "read", ["0000", "00000000"]),
                Event(release, "probe", ["por", "1", "none", "0"]),
                Event(release + us(read_after_us), "read", ["0062", value])]

    assert power_on_read_faults(log(18, "00000002"), case, 0) == []
    assert power_on_read_faults(log(18, "00000000"), case, 0)
    assert power_on_read_faults(log(18, "00000003"), case, 0)
    assert power_on_read_faults(log(90, "00000000"), case, 0) == []
    assert power_on_read_faults(log(90, "00000002"), case, 0)
    assert power_on_read_faults(log(81, "00000000"), case, 0) == []
    assert power_on_read_faults(log(81, "00000002"), case, 0) == []
    assert power_on_read_faults(log(0.05, "00000000"), case, 0) == []
    assert power_on_read_faults(log(0.05, "00000002"), case, 0) == []


# ---------------------------------------------------------------- scenarios
@pytest.mark.parametrize("reset", RESETS)
def test_reset_alone_during_sdram_bursts(reset):
    case = reset_case(reset)
    outcome, _ = run_held(f"sdram_reset_{reset}", case)
    assert check(outcome, case) == []


def test_power_on_reset_during_sdram_bursts():
    case = power_on_case()
    outcome, pins = run_power_on("sdram_reset_power_on", case)
    faults = outcome.faults + pins
    faults += [f"planted {name} not caught" for name in planted_misses(outcome, case)]
    assert faults == [], "\n".join(faults)
