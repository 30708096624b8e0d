#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ring_drop.py  whole design, links down over a ring pass
# ----------------------------------------------------------------------------
import argparse
import json
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import full_length  # noqa: E402
import tb_expect  # noqa: E402
import tb_harness  # noqa: E402
import tb_station  # noqa: E402
import tb_transient_expect as transient  # noqa: E402
from tb_station import FRAMES_DROPPED, net_register  # noqa: E402

CASE  = full_length.ROOT / "tests" / "cases" / "full_length" / "ring_drop.json"
BUILD = full_length.BUILD

RING_BLOCKS = full_length.RING_BURSTS // full_length.BLOCK_BURSTS

# The scene, the stimulus lists and the model hold every sample of the run
# at once. Planning the case of 677 ms (16.9 million samples) was stopped by
# the kernel at 39.7 GB, so a run is refused below this figure per sample.
PLAN_BYTES_PER_SAMPLE = 2_300


# ---------------------------------------------------------------- plan
def memory_fault(duration_us):
    """A refusal when the plan cannot fit the memory that is free."""
    need = duration_us * 25 * PLAN_BYTES_PER_SAMPLE
    for line in Path("/proc/meminfo").read_text().splitlines():
        if line.startswith("MemAvailable:"):
            free = int(line.split()[1]) * 1024
            if need > free:
                return (f"the plan of {duration_us} us needs at least {need / 1e9:.0f} GB, "
                        f"{free / 1e9:.0f} GB are free")
    return None


def plan_windows(built, scenes):
    """The windows of the case, checked against what the case is for: the
    first window falls wholly inside the time both links are down, so each
    of its blocks is dropped on both ports, and the later windows are sent
    on both ports, but for blocks of the first window that a later one
    reaches back over, whose entries the first window's release cleared."""
    blocks = transient.record_blocks(built, scenes, tb_expect.planned_validity(built))
    expectation = transient.expect_transient(built, blocks)
    if len(expectation.windows) < 2:
        raise ValueError(f"{len(expectation.windows)} windows planned, at least two wanted")
    first, *later = expectation.windows
    if any(item.state != "send" or item.ports != ("drop", "drop") for item in first.items):
        raise ValueError("a block of the first window is not surely dropped on both ports")
    held = {item.block for item in first.items}
    for window in later:
        for item in window.items:
            wanted = ("omit", ("send", "send")) if item.block in held \
                else ("send", ("send", "send"))
            if (item.state, item.ports) != wanted:
                raise ValueError(f"block {item.block} of the window of trigger block "
                                 f"{window.trigger_block} is {item.state} {item.ports}")
    for window in expectation.windows:
        if window.end != "done":
            raise ValueError(f"the window of trigger block {window.trigger_block} ends by "
                             f"{window.end}")
        closing = transient.close_times(window)[1]
        if closing + full_length.CLOSE_MARGIN_PS > transient.transient_reads_ps(built):
            raise ValueError(f"the window of trigger block {window.trigger_block} may still "
                             f"be open at the final reads ({closing} ps)")
    return expectation


def window_blocks(expectation, state):
    return [item.block for window in expectation.windows for item in window.items
            if item.state == state and (state != "send" or item.ports == ("send", "send"))]


# ---------------------------------------------------------------- SDRAM
def sdram_faults(path, sent, totals):
    """The writer drops nothing, so its bursts follow each other through the
    ring from the first to the last, and the readout reads the eight bursts
    of each sent block in window order. A block dropped on both ports is
    not read."""
    bursts, refreshes = full_length.parse_bursts(path)
    writes = [burst for burst in bursts if burst.kind == "W"]
    reads = [burst for burst in bursts if burst.kind == "R"]
    faults = []
    broken = [burst for burst in writes[:-1] + reads if burst.number < 0
              or burst.beats != full_length.BURST_WORDS or burst.words != full_length.BURST_WORDS]
    if broken:
        faults.append(f"{len(broken)} bursts not whole, the first {broken[0]}")
    steps = np.diff([burst.number for burst in writes]) % full_length.RING_BURSTS
    if np.any(steps != 1):
        where = int(np.nonzero(steps != 1)[0][0])
        faults.append(f"{int((steps != 1).sum())} breaks in the write bursts, the first after "
                      f"burst {writes[where].number} at {writes[where].time_ps} ps")
    wanted = [full_length.BLOCK_BURSTS * (block % RING_BLOCKS) + step
              for block in sent for step in range(full_length.BLOCK_BURSTS)]
    if [burst.number for burst in reads] != wanted:
        faults.append(f"{len(reads)} read bursts against {len(wanted)} of the sent blocks, "
                      "or out of order")
    pins = (sum(burst.words for burst in reads), sum(burst.words for burst in writes))
    if totals is None or tuple(totals) != pins:
        faults.append(f"the pins show {pins[0]} words read and {pins[1]} written, the device "
                      f"model {totals}")
    return faults, {"write_bursts": len(writes), "read_bursts": len(reads),
                    "first_write": [writes[0].time_ps, writes[0].number] if writes else None,
                    "last_write": [writes[-1].time_ps, writes[-1].number] if writes else None,
                    "ring_passes": round(len(writes) / full_length.RING_BURSTS, 3), "refreshes": refreshes, "words_read_written": list(pins)}


# ---------------------------------------------------------------- check
def frames_while_down(events, capture_path, port):
    """Frames on the port's pins at any time from preamble to FCS while the
    link was down, from the link changes that the bench logged. The script
    can make a change later than the case asks, when the SPI bus is busy."""
    spans, down = [], None
    for event in events:
        if event.kind == "link" and int(event.fields[0]) == port:
            if event.fields[1] == "0" and down is None:
                down = event.time_ps
            elif event.fields[1] == "1" and down is not None:
                spans.append((down, event.time_ps))
                down = None
    if down is not None:
        spans.append((down, 2 ** 62))
    return sum(1 for frame in tb_harness.parse_capture(capture_path)
               if any(frame.start_ps < high and
                      frame.start_ps + (8 + len(frame.data)) * 8000 > low for low, high in spans))


def check(directory, built, model_run, expectation):
    """Every fault of the run: script, beam frames against the model, the
    transient frames and counters against the windows, the exact balance of
    FRAMES_DROPPED and the bursts at the SDRAM pins."""
    directory = Path(directory)
    events = tb_harness.parse_log(directory / "events.txt")
    faults = tb_harness.check_script_finished(events)
    registers = tb_expect.final_registers(events, built.reads_at_ps)
    registers.update(transient.transient_registers(events))
    if tb_expect.measured_validity(registers) != tb_expect.planned_validity(built):
        faults.append("a converter was lost during the run")

    handed = ([], [])
    ports = [tb_expect.compare_port(directory / f"eth_{letter}.txt", model_run.frames[number],
                                    number, built.case, built.reads_at_ps, handed[number])
             for number, letter in enumerate("ab")]
    for letter, port in zip("ab", ports):
        faults += [f"port {letter}: {fault}" for fault in port.faults]
    observed = transient.Observed(tuple([(parsed, header) for _, parsed, header in handed[port]]
                                        for port in range(2)), registers)
    outcome = transient.transient_faults(expectation, observed, built.case, built.reads_at_ps)
    faults += outcome.faults
    expect = dict(built.case.get("expect", {}))
    expect["frames_dropped"] = [
        transient.frames_dropped_bounds(built.case, number, ports[number],
                                        outcome.packets_dropped[number])
        for number in range(2)]
    faults += tb_expect.register_faults(registers, dict(built.case, expect=expect), model_run,
                                        ports)

    # the readout dropped exactly the first window, and each port counted
    # every frame it lost
    held = len(expectation.windows[0].items)
    for number, letter in enumerate("ab"):
        counted = registers.get(transient.TRANSIENT_PACKETS_DROPPED + number)
        if counted != held:
            faults.append(f"TRANSIENT_PACKETS_DROPPED[{number}] is {counted}, expected {held}")
        port = ports[number]
        missing = port.missing_in_windows + port.missing_required
        on_wire = frames_while_down(events, directory / f"eth_{letter}.txt", number)
        dropped = registers.get(net_register(number, FRAMES_DROPPED))
        if dropped != missing + on_wire + held:
            faults.append(f"FRAMES_DROPPED[{number}] is {dropped}: {missing} beam frames "
                          f"missing, {on_wire} on the wire while the link was down, {held} "
                          "transient packets dropped")

    sent = window_blocks(expectation, "send")
    for number in range(2):
        got = [header.count // (4 * transient.BLOCK_RECORDS) for _, header in observed.frames[number]]
        if got != sent:
            faults.append(f"port {'ab'[number]} sent {len(got)} transient blocks, expected "
                          f"{len(sent)} in window order")
    try:
        sdram, figures = sdram_faults(directory / "sdram.txt", sent,
                                      full_length.model_totals(directory / "simulator.txt"))
    except tb_harness.SimulationError as error:
        sdram, figures = [str(error)], {}
    faults += [f"SDRAM: {fault}" for fault in sdram]
    return faults, registers, ports, figures


# ---------------------------------------------------------------- run
def main(argv=None):
    parser = argparse.ArgumentParser(description="links down over a ring pass, whole design")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--short", action="store_true",
                        help="the case's short cut, links down for 2.5 ms")
    parser.add_argument("--plan-only", action="store_true",
                        help="plan and check the windows, no simulation")
    parser.add_argument("--check-only", action="store_true",
                        help="check the captures of an earlier run in the folder")
    parser.add_argument("--folder", type=Path)
    parser.add_argument("--summary", type=Path)
    arguments = parser.parse_args(argv)
    name = "ring_drop_short" if arguments.short else "ring_drop"
    arguments.folder = arguments.folder or BUILD / name
    arguments.summary = arguments.summary or BUILD / f"{name}_summary.json"

    started = time.time()
    case = full_length.load_case(CASE, short=arguments.short)
    refusal = memory_fault(case["duration_us"])
    if refusal:
        print(f"ring_drop: {refusal}", file=sys.stderr)
        return 2
    built, scenes = full_length.prepare(case)
    expectation = plan_windows(built, scenes)
    summary = {"case": name, "duration_us": case["duration_us"],
               "cycles": case["duration_us"] * 100, "threads": arguments.threads,
               "windows": [{"trigger_ps": window.trigger_ps, "block": window.trigger_block,
                            "before": window.before, "after": window.after,
                            "sent": sum(item.state == "send" for item in window.items),
                            "omitted": sum(item.state == "omit" for item in window.items)}
                           for window in expectation.windows]}
    print(json.dumps(summary, indent=1), flush=True)
    if arguments.plan_only:
        return 0

    arguments.folder.mkdir(parents=True, exist_ok=True)
    if not arguments.check_only:
        plusargs = tb_station.write_stimulus(arguments.folder, built, scenes)
        plusargs["sdram_log"] = "sdram.txt"
        del scenes
        prepared = time.time()
        print(f"stimulus for {case['duration_us']} us ready in {prepared - started:.0f} s",
              flush=True)
        binary = full_length.build(arguments.threads)
        built_at = time.time()
        print(f"build ready in {built_at - prepared:.0f} s", flush=True)
        tb_harness.simulate(binary, arguments.folder, plusargs, timeout=24 * 3600)
        summary["simulation_s"] = round(time.time() - built_at)
        summary["cycles_per_s"] = round(summary["cycles"] / max(summary["simulation_s"], 1))
        scenes = full_length.render_scenes(built.case, built.frames, built.epochs)

    model_run = tb_expect.expected_frames(built, scenes, tb_expect.planned_validity(built))
    faults, registers, ports, figures = check(arguments.folder, built, model_run, expectation)
    summary.update({
        "transient_registers": {f"{address:#05x}": value for address, value
                                in sorted(registers.items())
                                if address in transient.TRANSIENT_READS},
        "frames_dropped": [registers.get(net_register(port, FRAMES_DROPPED)) for port in range(2)],
        "beam_frames_missing_in_windows": [port.missing_in_windows for port in ports],
        "frames_touching_link_windows": [port.window_frames for port in ports],
        "sent_blocks": window_blocks(expectation, "send"),
        "omitted_blocks": window_blocks(expectation, "omit"),
        "dropped_packets_blocks": [item.block for item in expectation.windows[0].items],
        "sdram": figures,
        "total_s": round(time.time() - started),
        "faults": faults,
    })
    arguments.summary.write_text(json.dumps(summary, indent=1))
    print(json.dumps(summary, indent=1))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
