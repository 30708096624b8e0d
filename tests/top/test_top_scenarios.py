# ----------------------------------------------------------------------------
# test_top_scenarios.py  top-level scenarios against the bit-exact model
# ----------------------------------------------------------------------------
from dataclasses import dataclass

import numpy as np
import pytest

import tb_harness
from tb_expect import (compare_port, expected_frames, final_read_times, final_registers,
                       measured_validity, planned_validity, register_faults)
from tb_harness import check_script_finished, run_directory, simulate
from tb_station import (CASES, DUMPS_DROPPED, FRAMES_DROPPED, SLOT_PS, load_case,
                        net_register, plan, read_faults, render_scenes, us, write_stimulus)
from tb_transient_expect import record_blocks, sdram_faults

SIMULATION_TIMEOUT = 3600


@dataclass
class Outcome:
    plan: object
    scenes: list
    events: list
    registers: dict
    model_run: object
    ports: list
    faults: list


def case_variant(name, **overrides):
    case = load_case(name)
    for key, value in overrides.items():
        if key == "reset":
            variant = case.pop("resets")[value]
            case.update(variant)
        else:
            case[key] = value
    case.pop("resets", None)
    return case


def prepare(case):
    built = plan(case)
    scenes = render_scenes(case, built.frames, built.epochs)
    planned = expected_frames(built, scenes, planned_validity(built))
    return built, scenes, planned


def run_scenario(name, case, seed=1):
    """Stimulus and the planned model run first (they need no design), then
    the build, the run with the given seed for the random start values and
    the comparison."""
    built, scenes, _ = prepare(case)
    directory = run_directory(name)
    plusargs = write_stimulus(directory, built, scenes)
    plusargs.update(sdram_log="sdram.txt", sdram_dump="sdram_dump.txt")
    binary = tb_harness.build("top")
    run = simulate(binary, directory, plusargs, timeout=SIMULATION_TIMEOUT, seed=seed)

    events = run.log()
    faults = check_script_finished(events)
    faults += read_faults(events, built.read_checks)
    registers = final_registers(events, built.reads_at_ps)
    model_run = expected_frames(built, scenes, measured_validity(registers))
    ports = [compare_port(run.path(f"eth_{letter}.txt"), model_run.frames[number], number, case,
                          built.reads_at_ps)
             for number, letter in enumerate("ab")]
    for letter, port in zip("ab", ports):
        faults += [f"port {letter}: {fault}" for fault in port.faults]
    faults += register_faults(registers, case, model_run, ports,
                              final_read_times(events, built.reads_at_ps))
    blocks = record_blocks(built, scenes, measured_validity(registers), strict=False)
    faults += [f"SDRAM: {fault}" for fault in
               sdram_faults(built, blocks, [], (set(), set()), run.path("sdram.txt"),
                            run.path("sdram_dump.txt"))]
    return Outcome(built, scenes, events, registers, model_run, ports, faults)


# ---------------------------------------------------------------- case files
CASE_NAMES = sorted(path.stem for path in CASES.glob("*.json") if path.stem != "station")


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_prepares(name):
    """Every scenario file plans, renders and runs through the model without
    the design: beam frames on both ports, some of them required, the weight
    swap inside the run and saturation only where the case asks for it."""
    variants = [{}]
    if name == "reset":
        variants = [{"reset": kind} for kind in load_case("reset")["resets"]]
    for overrides in variants:
        case = case_variant(name, **overrides)
        built, scenes, planned = prepare(case)
        for port in range(2):
            required = [item for item in planned.frames[port] if item.required and item.kind == 1]
            assert len(required) >= 2, (name, overrides, port)
        assert all(4 * block < built.epochs[-1].count + (us(case["duration_us"])
                   - built.epochs[-1].start_ps) // SLOT_PS for block in built.swap_at), built.swap_at
        assert planned.saturations.any() == case.get("saturates", False), planned.saturations


@pytest.mark.parametrize("change", [
    {"align_poll_us": 400},
    {"pps": {"ref_edge": 150, "offset_ps": 5000}},
    {"pps": {"ref_edge": 300, "offset_ps": 20000}},
    {"events": [{"at_us": 677, "reset": "array", "hold_us": 10}]},
    {"events": [{"at_us": 500, "reset": "array", "hold_us": 10}]},
])
def test_case_check_rejects_bad_timeline(change):
    """An arm before the alignment poll, a PPS edge inside the power-on
    reset, a PPS not taken at reference phase 2, an array reset next to an
    expected cycle and one that the script reaches late behind the steering
    weights are refused before any run."""
    case = load_case("basic")
    case.update(change)
    with pytest.raises(ValueError):
        plan(case)


# ---------------------------------------------------------------- scenarios
def test_basic_beams_and_dumps():
    outcome = run_scenario("basic", case_variant("basic"))
    assert outcome.faults == []
    assert all(port.beam_frames >= 4 for port in outcome.ports)
    assert outcome.ports[0].dump_frames > 0


def test_converter_dropout_and_recovery():
    case = case_variant("dropout")
    outcome = run_scenario("dropout", case)
    faults = list(outcome.faults)
    (drop, rejoin), = measured_validity(outcome.registers)[2]
    frames = outcome.plan.frames[2]
    corrupt = frames.labels[frames.flags != 0]
    if not corrupt.size or not drop <= corrupt.min() or not rejoin > corrupt.max():
        faults.append(f"invalid span [{drop}, {rejoin}) does not cover the corrupt samples")
    if corrupt.size and corrupt.min() - drop > 64:
        faults.append(f"converter 2 dropped {corrupt.min() - drop} samples before the first corrupt one")
    masked = [item for item in outcome.model_run.frames[0] if item.kind == 1
              and item.payload[12] & 0x4]
    if not masked:
        faults.append("no beam packet carries the converter 2 mask bit")
    assert faults == []


@pytest.mark.parametrize("phases", [(-7500, -2500, 2500, 7500), (7500, 2500, -2500, -7500)])
def test_phase_sweep_keeps_pin_to_beam_delay(phases):
    case = case_variant("phase_sweep")
    for converter, phase in enumerate(phases):
        case["converters"][converter]["phase_ps"] = phase
    outcome = run_scenario(f"phase_sweep_{'_'.join(str(p) for p in phases)}", case)
    faults = list(outcome.faults)
    counts = {item.count for item in outcome.model_run.frames[1] if item.kind == 1 and item.required}
    for number, epoch in enumerate(outcome.plan.epochs):
        if not any(epoch.count <= count < epoch.count + (epoch.end_ps - epoch.start_ps) // SLOT_PS
                   for count in counts):
            faults.append(f"epoch {number} (c = {epoch.count}) has no required beam packet")
    assert faults == []


# The same sweep with every restart after an array reset, so that no armed
# restart meets a running data path. The weights and the active bank are
# kept through the three array resets.
def test_phase_sweep_after_array_resets():
    case = case_variant("phase_sweep_reset")
    outcome = run_scenario("phase_sweep_reset", case)
    faults = list(outcome.faults)
    counts = {item.count for item in outcome.model_run.frames[1] if item.kind == 1 and item.required}
    for number, epoch in enumerate(outcome.plan.epochs):
        if not any(epoch.count <= count < epoch.count + (epoch.end_ps - epoch.start_ps) // SLOT_PS
                   for count in counts):
            faults.append(f"epoch {number} (c = {epoch.count}) has no required beam packet")
    if sorted(epoch.count % 4 for epoch in outcome.plan.epochs) != [0, 1, 2, 3]:
        faults.append("the restarts do not cover the four slot phases")
    assert faults == []


# The PPS budget has PPS change 3 to 12 ns after the reference edge, and it
# is taken only by the array edge of reference phase 2, 20 ns after it here.
@pytest.mark.parametrize("offset_ps", [3000, 12000])
def test_pps_at_window_edges(offset_ps):
    case = case_variant("pps_window")
    case["pps"]["offset_ps"] = offset_ps
    outcome = run_scenario(f"pps_window_{offset_ps}", case)
    assert outcome.faults == []


def test_drifting_converter_zeroed_before_misindexing():
    case = case_variant("drift")
    outcome = run_scenario("drift", case)
    faults = list(outcome.faults)
    frames = outcome.plan.frames[1]
    (drop, _), = measured_validity(outcome.registers)[1] or [(None, None)]
    misindexed = frames.labels[(np.abs(frames.deviation_ps) >= SLOT_PS // 2 - 1000)
                               & (frames.times_ps > outcome.plan.epochs[0].start_ps)]
    if drop is None:
        faults.append("converter 1 was never dropped")
    elif misindexed.size and drop > misindexed.min():
        faults.append(f"converter 1 dropped at c = {drop}, after the first sample at the slot "
                      f"edge (c = {misindexed.min()})")
    assert faults == []


def test_link_drop_on_port_b():
    case = case_variant("link_drop")
    outcome = run_scenario("link_drop", case)
    faults = list(outcome.faults)
    dropped = outcome.registers.get(net_register(1, FRAMES_DROPPED), 0)
    # frames on the pins while the link is down are lost in the PHY
    missing = outcome.ports[1].missing_in_windows + outcome.ports[1].missing_required
    lost_on_link = outcome.ports[1].window_frames
    if dropped != missing + lost_on_link:
        faults.append(f"FRAMES_DROPPED[1] is {dropped}, {missing} port B frames are missing "
                      f"and {lost_on_link} went out while the link was down")
    if outcome.ports[0].missing_required or outcome.ports[0].missing_beams > 1:
        faults.append("port A lost beam frames")
    assert faults == []


@pytest.mark.parametrize("reset", ["array", "capture1", "tx", "rx_a", "rx_b"])
def test_reset_alone_in_traffic(reset):
    outcome = run_scenario(f"reset_{reset}", case_variant("reset", reset=reset))
    assert outcome.faults == []


def test_first_output_of_a_start_is_formed():
    """The first output after the start is b0 = 18,888,192 (c0 - 3 = 4 b0),
    a snapshot in the last frame of an integration of 161 frames.
    Its beam packet on both ports and the one-snapshot partial dump
    labelled with its count must be sent and match the model bit for bit."""
    case = case_variant("first_output")
    outcome = run_scenario("first_output", case)
    faults = list(outcome.faults)
    first = outcome.plan.epochs[0].first_read
    for port in range(2):
        if not any(item.kind == 1 and item.count == first and item.required
                   for item in outcome.model_run.frames[port]):
            faults.append(f"port {port}: no required beam frame at count {first}")
    if not any(item.kind == 2 and item.count == first and item.required
               for item in outcome.model_run.frames[0]):
        faults.append(f"no required dump labelled {first}")
    assert faults == []


def test_saturation_counts_of_nine_beams():
    """Every beam's SATURATIONS equals the model's saturated samples up to
    its read, with beams that saturate on every sample and beams, beam 8
    among them, that saturate on some."""
    outcome = run_scenario("saturation", case_variant("saturation"))
    faults = list(outcome.faults)
    counts = outcome.model_run.saturations
    if not (0 < counts[8] < counts.max() and counts.max() > 1000):
        faults.append(f"the model's saturations {counts.tolist()} do not tell the beams apart")
    assert faults == []


def test_weight_swap_at_packet_edge():
    case = case_variant("weight_swap")
    outcome = run_scenario("weight_swap", case)
    faults = list(outcome.faults)
    for port in range(2):
        for item in outcome.model_run.frames[port]:
            if item.kind == 1:
                bank = item.payload[13] & 1
                swaps = sum(1 for block in outcome.plan.swap_at if item.count >= 4 * block)
                if bank != swaps % 2:
                    faults.append(f"model bank {bank} at count {item.count}")
    assert faults == []


def test_weight_write_refused_while_swap_pending():
    outcome = run_scenario("weight_refused", case_variant("weight_refused"))
    assert outcome.faults == []


def test_dump_during_full_beam_traffic():
    case = case_variant("dump_traffic")
    outcome = run_scenario("dump_traffic", case)
    faults = list(outcome.faults)
    if outcome.registers.get(DUMPS_DROPPED, 0):
        faults.append(f"DUMPS_DROPPED is {outcome.registers[DUMPS_DROPPED]}")
    if outcome.ports[0].complete_dumps < 3:
        faults.append(f"{outcome.ports[0].complete_dumps} complete dumps")
    assert faults == []
