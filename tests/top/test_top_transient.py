# ----------------------------------------------------------------------------
# test_top_transient.py  top-level transient ring scenarios
# ----------------------------------------------------------------------------
import copy
from dataclasses import dataclass

import numpy as np

import pytest

import tb_harness
from tb_expect import (compare_port, expected_frames, final_read_times, final_registers,
                       measured_validity, planned_validity, register_faults)
from tb_harness import check_script_finished, parse_capture, run_directory, simulate
from tb_station import (DUMPS_DROPPED, DUMPS_SENT, FRAME_SLOTS, FRAMES_DROPPED, load_case,
                        model, net_register, plan, read_faults, render_scenes, write_stimulus)
from tb_transient_expect import (TRANSIENT_DROPPED, TRANSIENT_OMITTED, TRANSIENT_PACKETS_DROPPED,
                                 TRANSIENT_STATUS, TRANSIENT_WINDOW,
                                 TRIGGERS_IGNORED, Ambiguous, Observed, action_delays,
                                 close_times, transient_reads_ps, transient_registers,
                                 expand_script, expect_transient, frames_dropped_bounds,
                                 BLOCK_BURSTS, BLOCK_RECORDS, BLOCK_WORDS, RING_BLOCKS,
                                 epoch_block_ranges, parse_bursts, read_checks_faults,
                                 record_blocks, ring_epoch, ring_slot, sdram_address, sdram_faults,
                                 transient_faults, with_actions)

SIMULATION_TIMEOUT = 3600
TRANSIENT_PORTS = ([16387, 16387], [16388, 16388])
# A window must have closed this long before the final reads.
CLOSE_MARGIN = 20_000_000
RESETS = ["array", "capture1", "tx", "rx_a", "rx_b"]


@dataclass
class Outcome:
    plan: object
    expectation: object
    observed: object
    registers: dict
    ports: list
    transient: object
    faults: list
    directory: object = None


# ---------------------------------------------------------------- cases
def transient_case(name, reset=None):
    case = load_case(f"transient/{name}")
    if reset is not None:
        base = load_case("reset")
        variant = base.pop("resets")[reset]
        extra = case.pop("then_extra", {}).get(reset, [])
        case["ignored_in_follow_up"] = case.get("ignored_in_follow_up", {}).get(reset, 0)
        events = copy.deepcopy(variant.get("events", []))
        if extra:
            events[0]["then"] = events[0].get("then", []) + extra
        case.update({key: value for key, value in variant.items() if key != "events"})
        case["events"] = events
        case["arms"] = base["arms"]
    else:
        case["ignored_in_follow_up"] = 0
    case["ports"] = [dict(port, transient_ports=ports)
                     for port, ports in zip(case["ports"], TRANSIENT_PORTS)]
    return case


def prepare(case):
    """Plan, script and expectation from the planned faults. A scenario
    whose actions meet a bound of the readout timing, or that the SPI
    script reaches late, is refused."""
    case = with_actions(case)
    built = plan(case)
    expand_script(built, case)
    late = action_delays(built)
    if late:
        raise ValueError("; ".join(late))
    scenes = render_scenes(case, built.frames, built.epochs)
    blocks = record_blocks(built, scenes, planned_validity(built))
    expectation = expect_transient(built, blocks)
    for number, window in enumerate(expectation.windows):
        if window.end == "done" and \
                close_times(window)[1] + CLOSE_MARGIN > transient_reads_ps(built):
            raise ValueError(f"window {number} may still be open at the final reads "
                             f"({close_times(window)[1]} ps)")
    return case, built, scenes, expectation


def run_transient(name, case):
    case, built, scenes, _ = prepare(case)
    directory = run_directory(name)
    plusargs = write_stimulus(directory, built, scenes)
    plusargs.update(sdram_log="sdram.txt", sdram_dump="sdram_dump.txt")
    binary = tb_harness.build("top")
    run = simulate(binary, directory, plusargs, timeout=SIMULATION_TIMEOUT)

    events = run.log()
    faults = check_script_finished(events)
    faults += read_faults(events, built.read_checks)
    registers = final_registers(events, built.reads_at_ps)
    registers.update(transient_registers(events))
    spans = measured_validity(registers)
    model_run = expected_frames(built, scenes, spans)
    expectation = expect_transient(built, record_blocks(built, scenes, spans))
    expectation.ignored += case["ignored_in_follow_up"]
    faults += read_checks_faults(events, expectation.checks)

    transient = ([], [])
    ports = [compare_port(run.path(f"eth_{letter}.txt"), model_run.frames[number], number, case,
                          built.reads_at_ps, transient[number])
             for number, letter in enumerate("ab")]
    for letter, port in zip("ab", ports):
        faults += [f"port {letter}: {fault}" for fault in port.faults]
    observed = Observed(tuple([(parsed, header) for _, parsed, header in transient[port]]
                              for port in range(2)), registers)
    lost = (3, 3) if any(event.get("reset") == "tx" for event in case.get("events", [])) \
        else (0, 0)
    result = transient_faults(expectation, observed, case, built.reads_at_ps, lost)
    faults += result.faults
    faults += [f"SDRAM: {fault}" for fault in
               sdram_faults(built, expectation.blocks, expectation.windows, result.sent,
                            run.path("sdram.txt"), run.path("sdram_dump.txt"))]

    expect = dict(case.get("expect", {}))
    expect["frames_dropped"] = [
        frames_dropped_bounds(case, number, ports[number], result.packets_dropped[number])
        for number in range(2)]
    faults += register_faults(registers, dict(case, expect=expect), model_run, ports,
                              final_read_times(events, built.reads_at_ps))
    return Outcome(built, expectation, observed, registers, ports, result, faults, directory)


def planted_misses(outcome, case):
    """Wrong count, mask and bank planted in the expectation of a run that
    matched. Returns the plants that the comparison did not report."""
    misses = []
    for name in ("count", "mask", "bank"):
        expectation = copy.deepcopy(outcome.expectation)
        if name == "count":
            expectation.ignored += 1
        else:
            sent = [item for window in expectation.windows for item in window.items
                    if item.state == "send" and item.block in outcome.transient.sent[0]]
            if not sent:
                misses.append(f"{name}: no block sent to plant in")
                continue
            payload = bytearray(sent[0].record.payloads[0])
            payload[12 if name == "mask" else 13] ^= 1
            sent[0].record.payloads = (bytes(payload), sent[0].record.payloads[1])
        result = transient_faults(expectation, outcome.observed, case,
                                  outcome.plan.reads_at_ps)
        if not result.faults:
            misses.append(name)
    return misses


def check(outcome, case):
    faults = list(outcome.faults)
    if not faults:
        faults += [f"planted {name} not caught" for name in planted_misses(outcome, case)]
    return faults


# ---------------------------------------------------------------- checks without the design
CASE_NAMES = ["link_down", "before_start", "mask_bank", "reset_readout", "restart_readout",
              "ignored", "abort", "load", "load_240", "rejoin"]


def synthetic_observation(expectation, case):
    """Transient frames and counters of a design that does exactly what the
    expectation says, taking every block that may go either way."""
    packets = model()[0]
    frames = ([], [])
    omitted = 0
    dropped = [0, 0]
    for window in expectation.windows:
        handled = len(window.items) if window.end == "done" else window.processed[1]
        for item in window.items[:handled]:
            if item.state == "omit":
                omitted += 1
            elif item.state == "send":
                for port in range(2):
                    if item.ports[port] == "drop":
                        dropped[port] += 1
                        continue
                    setting = case["ports"][port]
                    config = packets.PortConfig(src_mac=int(setting["src_mac"], 16),
                                                dst_mac=int(setting["dst_mac"], 16),
                                                src_ip=int(setting["src_ip"], 16),
                                                dst_ip=int(setting["dst_ip"], 16))
                    data = packets.build_frame(item.record.payloads[port], config,
                                               tuple(setting["transient_ports"]), 0)
                    parsed = packets.parse_frame(data)
                    frames[port].append((parsed, packets.parse_header(parsed.payload)))
        if window.end == "abort":
            omitted += len(window.items) - handled
    registers = {TRANSIENT_OMITTED: omitted, TRIGGERS_IGNORED: expectation.ignored,
                 TRANSIENT_DROPPED: 0, TRANSIENT_STATUS: 0,
                 TRANSIENT_WINDOW: expectation.window_register,
                 TRANSIENT_PACKETS_DROPPED: dropped[0], TRANSIENT_PACKETS_DROPPED + 1: dropped[1]}
    return Observed(frames, registers)


@pytest.mark.parametrize("name", CASE_NAMES + [f"reset_busy:{reset}" for reset in RESETS])
def test_transient_case_prepares(name):
    """Every scenario plans without an ambiguous event, sends some block,
    matches a design that follows its expectation exactly, and reports a
    wrong count, mask and bank planted in the expectation."""
    base, _, reset = name.partition(":")
    case, built, _, expectation = prepare(transient_case(base, reset or None))
    assert expectation.windows, name
    observed = synthetic_observation(expectation, case)
    assert any(observed.frames), name
    result = transient_faults(expectation, observed, case, built.reads_at_ps)
    assert result.faults == [], result.faults

    fake = Outcome(built, expectation, observed, observed.registers, [], result, [])
    assert planted_misses(fake, case) == []


def test_port_comparison_hands_over_transient_frames(tmp_path):
    """Transient frames in a capture pass the port's framing checks and
    reach the transient comparison, and without the hand-over they are
    faults of the port."""
    packets = model()[0]
    case, built, _, expectation = prepare(transient_case("before_start"))
    observed = synthetic_observation(expectation, case)
    lines = []
    for number, (parsed, _) in enumerate(observed.frames[0]):
        config = packets.PortConfig(src_mac=parsed.src_mac, dst_mac=parsed.dst_mac,
                                    src_ip=parsed.src_ip, dst_ip=parsed.dst_ip)
        data = packets.build_frame(parsed.payload, config, (parsed.src_port, parsed.dst_port),
                                   number)
        lines.append(f"{400_000_000 + 50_000_000 * number} 12 7 0 {len(data)} {data.hex()}")
    capture = tmp_path / "eth_a.txt"
    capture.write_text("\n".join(lines) + "\n")

    handed = []
    result = compare_port(capture, [], 0, case, built.reads_at_ps, handed)
    assert result.faults == [] and len(handed) == len(lines) >= 2
    frames = ([(parsed, header) for _, parsed, header in handed], observed.frames[1])
    assert transient_faults(expectation, Observed(frames, observed.registers), case,
                            built.reads_at_ps).faults == []
    assert compare_port(capture, [], 0, case, built.reads_at_ps).faults


def test_refuses_trigger_at_block_edge():
    """A trigger within a few microseconds of a block edge could open
    either block's window, so the plan refuses it."""
    case = transient_case("before_start")
    case["transient"][2]["at_us"] = 603.0
    with pytest.raises(Ambiguous, match="block edge"):
        prepare(case)


def synthetic_sdram(built, expectation, directory, plant=None):
    """Monitor log and contents of a design that lays the ring out as the
    expectation says: every block of the run written, every sent block of a
    window read. A plant puts the slots on a ring of 8,192 blocks, swaps two
    read bursts or swaps the halfwords of each word."""
    slots = RING_BLOCKS if plant != "ring" else 8_192
    def line(time_ps, kind, burst):
        return (f"{time_ps} {kind} {(burst >> 1) & 3} {burst >> 3} {256 * (burst & 1)} "
                "256 256")
    lines = []
    time_ps = 0
    for blocks in epoch_block_ranges(built):
        for block in blocks:
            for step in range(BLOCK_BURSTS):
                time_ps += 10_000
                lines.append(line(time_ps, "W", BLOCK_BURSTS * (block % slots) + step))
    reads = [BLOCK_BURSTS * ring_slot(item.block) + step for window in expectation.windows
             for item in window.items if item.state == "send" for step in range(BLOCK_BURSTS)]
    if plant == "order":
        reads[1], reads[2] = reads[2], reads[1]
    for burst in reads:
        time_ps += 10_000
        lines.append(line(time_ps, "R", burst))
    (directory / "sdram.txt").write_text("\n".join(lines) + "\n")
    dump = []
    for (_, block), item in sorted(expectation.blocks.items()):
        words = item.words if plant != "packing" else (item.words >> 16) | ((item.words & 0xFFFF) << 16)
        for word, value in enumerate(words):
            dump.append(f"{sdram_address(BLOCK_WORDS * ring_slot(block) + word):06x} "
                        f"{int(value):08x} f")
    (directory / "sdram_dump.txt").write_text("\n".join(dump) + "\n")


@pytest.mark.parametrize("plant", [None, "ring", "order", "packing"])
def test_sdram_layout_check(tmp_path, plant):
    """The ring layout check passes a design that follows the layout and
    reports slots of an 8,192-block ring, two read bursts swapped and
    halfwords swapped in the stored words."""
    case, built, _, expectation = prepare(transient_case("before_start"))
    synthetic_sdram(built, expectation, tmp_path, plant)
    sent = tuple({item.block for window in expectation.windows for item in window.items
                  if item.state == "send"} for _ in range(2))
    faults = sdram_faults(built, expectation.blocks, expectation.windows, sent,
                          tmp_path / "sdram.txt", tmp_path / "sdram_dump.txt")
    assert (faults == []) == (plant is None), faults


# ---------------------------------------------------------------- scenarios
def test_readout_with_port_b_link_down():
    case = transient_case("link_down")
    outcome = run_transient("transient_link_down", case)
    faults = check(outcome, case)
    dropped = outcome.registers.get(net_register(1, FRAMES_DROPPED), 0)
    port = outcome.ports[1]
    packets_dropped = outcome.registers.get(TRANSIENT_PACKETS_DROPPED + 1, 0)
    transient_missing = outcome.transient.packets_dropped[1]
    missing = port.missing_in_windows + port.missing_required
    if dropped != missing + port.window_frames + transient_missing:
        faults.append(f"FRAMES_DROPPED[1] is {dropped}: {missing} beam frames missing, "
                      f"{port.window_frames} on the wire while the link was down, "
                      f"{transient_missing} transient packets missing")
    if not packets_dropped or not outcome.transient.sent[1]:
        faults.append("port B neither dropped nor took a transient packet")
    if outcome.ports[0].missing_required or outcome.registers.get(TRANSIENT_PACKETS_DROPPED, 0):
        faults.append("port A lost frames")
    assert faults == []


# No short run can make the writer drop a block: it reaches a frozen block
# only a ring pass (0.671 s) after writing it, and the readout waits only for
# FIFO room of a port that can take frames, which the wire always drains.
# The scenario checks the invalid blocks that a short run can offer.
def test_invalid_blocks_omitted_and_counted():
    case = transient_case("before_start")
    outcome = run_transient("transient_before_start", case)
    faults = check(outcome, case)
    if outcome.registers.get(TRANSIENT_OMITTED, 0) < 39:
        faults.append("fewer than 39 blocks omitted")
    assert faults == []


def test_stored_mask_and_bank_in_headers():
    case = transient_case("mask_bank")
    outcome = run_transient("transient_mask_bank", case)
    faults = check(outcome, case)
    stored = {(item.record.mask, item.record.bank) for window in outcome.expectation.windows
              for item in window.items if item.state == "send"}
    if len({mask for mask, _ in stored}) < 2 or len({bank for _, bank in stored}) < 2:
        faults.append(f"the window does not span two masks and two banks: {sorted(stored)}")
    assert faults == []


@pytest.mark.parametrize("name", ["reset_readout", "restart_readout"])
def test_array_reset_and_restart_during_readout(name):
    case = transient_case(name)
    outcome = run_transient(f"transient_{name}", case)
    faults = check(outcome, case)
    first, second = outcome.expectation.windows
    if first.end not in ("reset", "restart"):
        faults.append(f"first window ended by {first.end}")
    if not any(item.state == "omit" and item.block < (second.trigger_block - second.before + 2)
               for item in second.items):
        faults.append("the second window has no block below the restart block")
    assert faults == []


def test_ignored_triggers():
    case = transient_case("ignored")
    outcome = run_transient("transient_ignored", case)
    faults = check(outcome, case)
    if outcome.expectation.ignored != 4:
        faults.append(f"{outcome.expectation.ignored} ignored triggers planned, 4 wanted")
    assert faults == []


def test_host_abort():
    case = transient_case("abort")
    outcome = run_transient("transient_abort", case)
    faults = check(outcome, case)
    if outcome.expectation.windows[0].end != "abort":
        faults.append("first window not ended by the abort")
    assert faults == []


# At INT_LENGTH 160 beam frames and dumps take 96% of port A's wire
# (specification 8.1), and transient frames are sent only after both, so the
# backlog cannot leave port A within the run. The readout waits for both
# ports, so port B stalls with it. With transient frames the interface
# document specifies dumps only down to 240 frames. A crash of the run is not
# taken as this failure.
@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="beams and dumps of 160 frames leave port A no room for transient frames")
def test_beams_dumps_and_readout_at_load():
    assert load_faults("load") == []


# At 240 frames, the shortest integration that the interface document gives
# beside transient frames, beams and dumps leave 22% of port A's wire, so a
# window of four blocks is read out within the run.
def test_beams_dumps_and_readout_at_240_frames():
    assert load_faults("load_240") == []


def load_faults(name):
    case = transient_case(name)
    outcome = run_transient(f"transient_{name}", case)
    faults = check(outcome, case)
    if outcome.registers.get(DUMPS_DROPPED, 0):
        faults.append(f"DUMPS_DROPPED is {outcome.registers[DUMPS_DROPPED]}")
    if outcome.registers.get(DUMPS_SENT, 0) < 1 or outcome.ports[0].complete_dumps < 1:
        faults.append("no whole dump left port A")
    if outcome.registers.get(net_register(0, FRAMES_DROPPED), 0):
        faults.append("port A dropped frames")
    return faults


@pytest.mark.parametrize("reset", RESETS)
def test_reset_alone_with_transient_traffic(reset):
    case = transient_case("reset_busy", reset)
    outcome = run_transient(f"transient_reset_{reset}", case)
    assert check(outcome, case) == []


# ---------------------------------------------------------------- two boards
# Board B is reset in mid-traffic and rejoins without an arm at the next
# expected PPS cycle, with c0 = pps_count + COUNT_PER_SECOND. The flywheel
# runs the short second of the testbench (8,160 counts), so the arm of
# 24,983,680 two seconds earlier makes that c0 exactly 25,000,000, the
# device's count one second after power-on. INT_LENGTH keeps its device
# value of 104,167. Board A runs the same stimulus without the reset.
REJOIN_COUNT = 25_000_000
REJOIN_INT_LENGTH = 104_167


def rejoin_arithmetic(count, int_length):
    """Slot in the frame, frame in the integration, restart block, its ring
    slot and epoch, as the timing unit forms them."""
    block = count // (4 * BLOCK_RECORDS)
    return (count % FRAME_SLOTS, (count // FRAME_SLOTS) % int_length, block, ring_slot(block),
            ring_epoch(block))


def board_frames(outcome):
    """Payload of every beam, dump and transient frame of each port, by
    kind, count and header byte 10."""
    packets = model()[0]
    frames = ({}, {})
    for port, letter in enumerate("ab"):
        for frame in parse_capture(outcome.directory / f"eth_{letter}.txt"):
            try:
                payload = packets.parse_frame(frame.data).payload
            except packets.PacketError:
                continue
            header = packets.parse_header(payload)
            frames[port][(header.kind, header.count, header.index)] = payload
    return frames


def test_rejoin_arithmetic():
    """The worked case of the timing unit, and a restart one slot and one
    block later, which must land elsewhere."""
    assert rejoin_arithmetic(REJOIN_COUNT, REJOIN_INT_LENGTH) == (16, 104_163, 12_207, 4_926, 1)
    assert rejoin_arithmetic(REJOIN_COUNT + 2_049, REJOIN_INT_LENGTH)[::3] != (16, 4_926)


def test_two_boards_rejoin_on_grid():
    """Board B's snapshots, integration ends, beam packets and ring blocks
    after its rejoin fall on board A's grid: both match the model, B starts
    at c0 = 25,000,000 (slot 16, frame 104,163 of integration 9, ring slot
    4,926 of epoch 1), every frame that both boards send after the rejoin is
    equal, and each board sends one partial dump of integration 9, which
    ends at frame 1,041,669 on both."""
    packets = model()[0]
    case_b = transient_case("rejoin")
    case_a = copy.deepcopy(case_b)
    case_a["events"] = []
    board_b = run_transient("transient_rejoin_b", case_b)
    board_a = run_transient("transient_rejoin_a", case_a)
    faults = [f"board A: {fault}" for fault in check(board_a, case_a)]
    faults += [f"board B: {fault}" for fault in check(board_b, case_b)]

    rejoin = board_b.plan.epochs[-1]
    if rejoin.count != REJOIN_COUNT or not rejoin.cold or len(board_a.plan.epochs) != 1:
        faults.append(f"board B restarts at {rejoin.count}, board A has "
                      f"{len(board_a.plan.epochs)} starts")
    slot, frame, block, ring, epoch = rejoin_arithmetic(rejoin.count, REJOIN_INT_LENGTH)
    if (slot, frame, block, ring, epoch) != (16, 104_163, 12_207, 4_926, 1):
        faults.append(f"rejoin at slot {slot}, frame {frame}, block {block}, ring slot {ring}, "
                      f"epoch {epoch}")

    # frames of both boards after the rejoin
    frames_a, frames_b = board_frames(board_a), board_frames(board_b)
    integration = (rejoin.count // FRAME_SLOTS) // REJOIN_INT_LENGTH
    for port in range(2):
        after = [key for key in frames_b[port] if key[1] >= rejoin.count
                 and key[0] in (packets.TYPE_BEAM, packets.TYPE_TRANSIENT)]
        if sum(1 for key in after if key[0] == packets.TYPE_BEAM) < 2:
            faults.append(f"port {port}: board B sent {len(after)} beam frames after the rejoin")
        for key in after:
            if key not in frames_a[port]:
                faults.append(f"port {port}: board A has no frame {key}")
            elif frames_a[port][key] != frames_b[port][key]:
                faults.append(f"port {port}: frame {key} differs between the boards")
    # A partial dump carries the count of its first snapshot, so the two
    # dumps of integration 9 differ in their labels but must both end it.
    for name, frames in (("A", frames_a), ("B", frames_b)):
        labels = sorted({key[1] for key in frames[0] if key[0] == packets.TYPE_DUMP})
        inside = [count for count in labels
                  if (count // FRAME_SLOTS) // REJOIN_INT_LENGTH == integration]
        parts = [packets.parse_dump_payload(frames[0][(packets.TYPE_DUMP, count, index)])
                 for count in inside for index in range(3)
                 if (packets.TYPE_DUMP, count, index) in frames[0]]
        if len(inside) != 1 or len(parts) != 3 or \
                any(part.int_length != REJOIN_INT_LENGTH or not part.partial for part in parts):
            faults.append(f"board {name}: dumps {labels}, not one partial dump of integration "
                          f"{integration} of INT_LENGTH {REJOIN_INT_LENGTH}")
        elif name == "B" and not 0 < parts[0].frames <= REJOIN_INT_LENGTH - frame:
            faults.append(f"board B's partial integration holds {parts[0].frames} snapshots, "
                          f"{REJOIN_INT_LENGTH - frame} frames were left")
        if any((count // FRAME_SLOTS) // REJOIN_INT_LENGTH > integration for count in labels):
            faults.append(f"board {name}: a dump of integration {integration + 1}, which "
                          "cannot end within the run")

    # the ring after the rejoin starts in the slot of block 12,207
    writes = [burst for burst in parse_bursts(board_b.directory / "sdram.txt")[0]
              if burst.kind == "W" and burst.time_ps >= rejoin.start_ps]
    if not writes or writes[0].number // BLOCK_BURSTS not in (ring, ring + 1):
        faults.append(f"board B's first write burst after the rejoin is "
                      f"{writes[0].number if writes else None}, outside slots {ring} and "
                      f"{ring + 1}")
    sent = sorted(board_b.transient.sent[0])
    if not sent or np.any(np.array(sent) <= block):
        faults.append(f"board B sent transient blocks {sent}, not after block {block}")
    assert faults == []
