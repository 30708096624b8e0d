#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# full_length.py  whole design over a 0.1 s integration
# ----------------------------------------------------------------------------
import argparse
import json
import os
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path[:0] = [str(ROOT / "tests" / "top"), str(ROOT / "model")]

import tb_harness  # noqa: E402

# ---------------------------------------------------------------- design parameters
# The device values are used except for the second. The first start of the
# data path comes at the first expected PPS cycle, one second after the
# acquisition edge, so a device second would put 10^8 cycles ahead of the
# first sample, ten times the integration under test.
PARAMETERS = {
    "STARTUP_CYCLES":    65_536,
    "CYCLES_PER_SECOND": 32_640,
    "COUNT_PER_SECOND":  8_160,
    "CLOCK_GATE_CYCLES": 100_000,
    "SPI_SETTLE":        2_000,
}
tb_harness.TOP_PARAMETERS.clear()
tb_harness.TOP_PARAMETERS.update(PARAMETERS)

import tb_expect  # noqa: E402
import tb_station  # noqa: E402
import tb_transient_expect as transient  # noqa: E402
from tb_harness import SimulationError, check_script_finished, parse_capture  # noqa: E402

CASE = ROOT / "tests" / "cases" / "full_length" / "full_length.json"
BUILD = ROOT / "build" / "full_length"

# ---------------------------------------------------------------- targets
# Beam frames leave every 512 beam samples (81.92 us). On the wire with
# preamble and the 12-byte gap a frame of four beams takes 4,178 B and one
# of five beams 5,202 B. Port A carries beams 0 to 3 and transient frames
# of beams 0 to 3 and 8, port B the other way round.
PACKET_PERIODS_PER_S  = 6_250_000 / 512
BEAM_WIRE_BYTES       = (4_178, 5_202)
TRANSIENT_WIRE_BYTES  = (5_202, 4_178)
PORT_BEAMS            = (4, 5)
BEAM_PORT_MBPS        = tuple(PACKET_PERIODS_PER_S * size * 8 / 1e6 for size in BEAM_WIRE_BYTES)
TRANSIENT_PORT_MBPS   = tuple(PACKET_PERIODS_PER_S * size * 8 / 1e6
                              for size in TRANSIENT_WIRE_BYTES)
BEAM_PAYLOAD_MBPS     = 900.0
RATE_TOLERANCE        = 1e-3
PORT_TOTAL_TOLERANCE  = 1e-2
ACCUMULATOR_BITS      = 54

# Records of nine beams (18 B) are written at the beam sample rate, and the
# readout reads a window back at the same rate. A burst is 256 words of 32
# bits, and a block of 512 records takes nine bursts.
SDRAM_WRITE_MBPS      = 6_250_000 * 144 / 1e6
SDRAM_READ_MBPS       = 6_250_000 * 144 / 1e6
SDRAM_SHARE_LIMIT     = 0.70
SDRAM_CYCLE_PS        = 10_000
BURST_WORDS           = transient.BURST_WORDS
BLOCK_BURSTS          = transient.BLOCK_BURSTS
RING_BURSTS           = transient.RING_BURSTS
CLOSE_MARGIN_PS       = 20_000_000


# ---------------------------------------------------------------- case
def load_case(path=CASE, short=False):
    """The station settings with the case on top, or with its short cut
    of a few milliseconds on top of that."""
    station = json.loads((tb_station.CASES / "station.json").read_text())
    case = dict(station)
    case.update(json.loads(Path(path).read_text()))
    cut = case.pop("short_cut")
    if short:
        case.update(cut)
    case["ports"] = [dict(port, transient_ports=ports)
                     for port, ports in zip(case["ports"], case.pop("transient_ports"))]
    return case


def integration_bounds(case):
    """Counts of the first whole integration after the start and of its end."""
    start = case["arms"][0]["time_load"]
    span = tb_station.FRAME_SLOTS * case["int_length"]
    first = -(-start // span) * span
    return first, first + span


def set_duration(case, duration_us=None):
    """The run ends once the whole integration's dump has left and the final
    registers are read."""
    if duration_us is None:
        start_us = tb_station.expected_ps(case, 1) / 1e6
        _, end = integration_bounds(case)
        duration_us = start_us + (end - case["arms"][0]["time_load"]) * 0.04 \
            + case["integration_margin_us"]
    case["duration_us"] = round(duration_us, 3)
    return case


# ---------------------------------------------------------------- stimulus
def render_scenes(case, frames, epoch_list):
    """A tone from the direction of beam 0 at the amplitude of the case on
    every element, with the reference element gains and delays, so that the
    larger gains drive their converters into clipping."""
    from bfc_model import run, scene
    setting = case["scene"]
    gains, delays = run.element_errors(setting["seed"])
    result = []
    for number, epoch in enumerate(epoch_list):
        labels = np.concatenate([f.labels[f.epoch == number] for f in frames])
        first = int(min(labels.min(), epoch.count))
        last = int(labels.max())
        value = scene.Scene(first_count=first, samples=last - first + 1,
                            tones=[scene.Tone(azimuth=30.0, elevation=60.0, offset=0.5e6,
                                              amplitude=setting["amplitude"])],
                            receiver_noise=setting["receiver_noise"], gains=gains,
                            extra_delays=delays, seed=setting["seed"])
        result.append(tb_station.EpochScene(first, scene.render(value).element_samples))
    return result


# ---------------------------------------------------------------- build
def build(threads):
    sources = tb_harness.source_list("top")
    digest = tb_harness.build_digest(f"full_length_t{threads}", "verilator", sources)
    objects = BUILD / f"obj_{digest}"
    product = objects / "Vbfc_tb_top"
    if product.exists():
        return product
    objects.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--top-module", "bfc_tb_top",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
               "--x-assign", "unique", "--x-initial", "unique", "+define+BFC_DUT=bfc_top",
               "--threads", str(threads), "-O3", "-j", str(threads),
               "--Mdir", str(objects), "-o", "Vbfc_tb_top"]
    command += [f"-G{name}={value}" for name, value in PARAMETERS.items()]
    result = subprocess.run(command + sources, capture_output=True, text=True, cwd=ROOT)
    (objects / "build.txt").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not product.exists():
        raise SimulationError("Verilator build failed:\n" + (result.stdout + result.stderr)[-4000:])
    return product


# ---------------------------------------------------------------- figures
@dataclass
class PortFigures:
    beam_frames: int = 0
    beam_samples: int = 0
    first_count: int = 0
    last_count: int = 0
    beam_gaps: int = 0
    beam_mbps: float = 0.0
    port_mbps: float = 0.0
    faults: list = field(default_factory=list)


def port_figures(capture_path, port_number, window_ps):
    """Rates from the frames captured on the pins. A beam frame must carry
    the port's beams (0 to 3 or 4 to 8) and follow its predecessor by exactly 2,048
    counts, a frame must leave in every packet period of the window, and
    the wire rate is taken over the beam frames that start inside it."""
    from bfc_model import packets
    figures = PortFigures()
    low, high = window_ps
    periods = int((high - low) * 1e-12 * 6_250_000 / 512)
    beams = []
    wire_bits = 0
    for frame in parse_capture(capture_path):
        if not low <= frame.start_ps < high:
            continue
        wire_bits += (frame.preamble + 1 + len(frame.data) + 12) * 8
        try:
            header = packets.parse_header(packets.parse_frame(frame.data).payload)
        except packets.PacketError as error:
            figures.faults.append(f"frame at {frame.start_ps} ps: {error}")
            continue
        if header.kind == packets.TYPE_BEAM:
            beams.append((frame.start_ps, header.count, len(frame.data)))
            if (header.index, header.size) != (4 * port_number, PORT_BEAMS[port_number]):
                figures.faults.append(f"beam frame of count {header.count} carries beams "
                                      f"{header.index} to {header.index + header.size - 1}")
    figures.beam_frames = len(beams)
    figures.beam_samples = 512 * len(beams)
    if len(beams) < periods - 1:
        figures.faults.append(f"{len(beams)} beam frames in {periods} packet periods")
    if len(beams) < 2:
        figures.faults.append(f"{len(beams)} beam frames in the measurement window")
        return figures
    figures.first_count, figures.last_count = beams[0][1], beams[-1][1]
    steps = np.diff([count for _, count, _ in beams])
    figures.beam_gaps = int((steps != 4 * 512).sum())
    if figures.beam_gaps:
        figures.faults.append(f"{figures.beam_gaps} beam frames do not follow their "
                              f"predecessor by 2,048 counts")
    span_s = (beams[-1][0] - beams[0][0]) * 1e-12
    per_frame = np.mean([(8 + length + 12) * 8 for _, _, length in beams[:-1]])
    figures.beam_mbps = (len(beams) - 1) * per_frame / span_s / 1e6
    figures.port_mbps = wire_bits / ((high - low) * 1e-12) / 1e6
    target = BEAM_PORT_MBPS[port_number]
    if abs(figures.beam_mbps - target) > RATE_TOLERANCE * target:
        figures.faults.append(f"beam rate {figures.beam_mbps:.2f} Mb/s against "
                              f"{target:.2f} Mb/s")
    return figures


def integration_faults(capture_path, model_run, first_count, int_length):
    """The whole integration's three dump packets, each equal to the model
    (compare_port checks the payloads), and its largest sum inside the
    accumulator."""
    from bfc_model import packets
    faults = []
    found = {}
    for frame in parse_capture(capture_path):
        try:
            payload = packets.parse_frame(frame.data).payload
            header = packets.parse_header(payload)
        except packets.PacketError:
            continue
        if header.kind == packets.TYPE_DUMP and header.count == first_count:
            found[header.index] = packets.parse_dump_payload(payload)
    if sorted(found) != [0, 1, 2]:
        return [f"dump of count {first_count} has packets {sorted(found)}"], 0
    largest = 0
    for index in range(3):
        dump = found[index]
        if dump.int_length != int_length or dump.frames != int_length:
            faults.append(f"dump packet {index}: INT_LENGTH {dump.int_length}, "
                          f"{dump.frames} snapshots")
        if dump.partial:
            faults.append(f"dump packet {index} is flagged partial")
        values = np.concatenate([np.asarray(dump.re, dtype=object), np.asarray(dump.im, dtype=object)])
        largest = max(largest, max(abs(int(v)) for v in values))
    wanted = [item for item in model_run.frames[0]
              if item.kind == packets.TYPE_DUMP and item.count == first_count]
    if len(wanted) != 3:
        faults.append(f"the model has {len(wanted)} packets of the dump of count {first_count}")
    if largest >= 1 << (ACCUMULATOR_BITS - 1):
        faults.append(f"largest sum {largest} exceeds the {ACCUMULATOR_BITS}-bit accumulator")
    return faults, largest


# ---------------------------------------------------------------- SDRAM bursts
@dataclass
class SdramFigures:
    blocks: int = 0
    interval_ps: tuple = (0, 0)
    written_words: int = 0
    read_words: int = 0
    write_mbps: float = 0.0
    read_mbps: float = 0.0
    data_share: float = 0.0
    totals: tuple = (0, 0)
    refreshes: int = 0
    faults: list = field(default_factory=list)


parse_bursts = transient.parse_bursts


def model_totals(simulator_output):
    """Words read and written as the device model counted them."""
    for line in Path(simulator_output).read_text().splitlines():
        words = line.replace(",", "").split()
        if len(words) >= 7 and words[0].endswith(".sdram:") and words[2] == "errors":
            return int(words[3]), int(words[5])
    return None


def sdram_figures(log_path, blocks, totals=None):
    """Write and read rates while a window is read out. The interval runs
    from the first READ of the window's first block to the first READ of
    its last block, so it holds the reads of every block but the last. The
    write rate is taken from the first to the last WRITE inside it, over
    the words of every write burst but the last. blocks are the window's
    blocks in the order in which they are sent."""
    figures = SdramFigures()
    try:
        bursts, figures.refreshes = parse_bursts(log_path)
    except SimulationError as error:
        figures.faults.append(str(error))
        return figures
    writes = [burst for burst in bursts if burst.kind == "W"]
    reads = [burst for burst in bursts if burst.kind == "R"]

    # whole bursts at their place, the last write may be cut by the end
    broken = [burst for burst in writes[:-1] + reads if burst.number < 0 or
              burst.beats != BURST_WORDS or burst.words != BURST_WORDS]
    for burst in broken[:5]:
        figures.faults.append(f"{burst.kind} burst at {burst.time_ps} ps: {burst.beats} beats, "
                              f"{burst.words} words, burst {burst.number}")
    if len(broken) > 5:
        figures.faults.append(f"{len(broken)} broken bursts in all")
    figures.totals = (sum(burst.words for burst in reads), sum(burst.words for burst in writes))
    if totals is None:
        figures.faults.append("the device model reported no read and write totals")
    elif tuple(totals) != figures.totals:
        figures.faults.append(f"the pins show {figures.totals[0]} words read and "
                              f"{figures.totals[1]} written, the device model {totals[0]} and "
                              f"{totals[1]}")

    # reads: nine bursts of each block's slot, in window order
    wanted = [burst for block in blocks for burst in transient.block_bursts(block)]
    got = [burst.number for burst in reads]
    if got != wanted:
        first = next((index for index, (a, b) in enumerate(zip(got, wanted)) if a != b),
                     min(len(got), len(wanted)))
        figures.faults.append(f"{len(got)} read bursts against {len(wanted)} for the window, "
                              f"first difference at burst {first}")
    figures.blocks = min(len(got), len(wanted)) // BLOCK_BURSTS
    if figures.blocks < 2:
        figures.faults.append(f"{figures.blocks} blocks read, no read rate")
        return figures
    low = reads[0].time_ps
    high = reads[BLOCK_BURSTS * (figures.blocks - 1)].time_ps
    figures.interval_ps = (low, high)
    span_s = (high - low) * 1e-12

    inside = [burst for burst in writes if low <= burst.time_ps < high]
    steps = np.diff([burst.number for burst in inside]) % RING_BURSTS
    if np.any(steps != 1):
        figures.faults.append(f"{int((steps != 1).sum())} breaks in the write bursts "
                              f"while the window is read")
    if len(inside) < 2:
        figures.faults.append(f"{len(inside)} write bursts while the window is read")
        return figures
    figures.written_words = sum(burst.words for burst in inside[:-1])
    figures.read_words = sum(burst.words for burst in reads[:BLOCK_BURSTS * (figures.blocks - 1)])
    figures.write_mbps = figures.written_words * 32 / \
        ((inside[-1].time_ps - inside[0].time_ps) * 1e-12) / 1e6
    figures.read_mbps = figures.read_words * 32 / span_s / 1e6
    figures.data_share = (figures.write_mbps + figures.read_mbps) * 1e6 / 32 / \
        (1e12 / SDRAM_CYCLE_PS)
    if abs(figures.write_mbps - SDRAM_WRITE_MBPS) > RATE_TOLERANCE * SDRAM_WRITE_MBPS:
        figures.faults.append(f"SDRAM write rate {figures.write_mbps:.2f} Mb/s against "
                              f"{SDRAM_WRITE_MBPS:.2f} Mb/s")
    if figures.read_mbps < (1 - RATE_TOLERANCE) * SDRAM_READ_MBPS:
        figures.faults.append(f"SDRAM read rate {figures.read_mbps:.2f} Mb/s, below "
                              f"{SDRAM_READ_MBPS:.2f} Mb/s")
    if figures.data_share > SDRAM_SHARE_LIMIT:
        figures.faults.append(f"SDRAM data cycles {100 * figures.data_share:.1f}%, above "
                              f"{100 * SDRAM_SHARE_LIMIT:.0f}%")
    return figures


# ---------------------------------------------------------------- transient window
def transient_plan(built, scenes):
    """Blocks and window of the trigger from the model, as the top-level
    transient scenarios form them. The window must close before the
    transient registers are read, at the expectation's slowest readout."""
    blocks = transient.record_blocks(built, scenes, tb_expect.planned_validity(built))
    expectation = transient.expect_transient(built, blocks)
    if len(expectation.windows) != 1:
        raise ValueError(f"{len(expectation.windows)} windows planned, one wanted")
    window = expectation.windows[0]
    if any(item.state != "send" or item.ports != ("send", "send") for item in window.items):
        raise ValueError("a block of the window would not be sent on both ports")
    closing = transient.close_times(window)[1]
    if closing + CLOSE_MARGIN_PS > transient.transient_reads_ps(built):
        raise ValueError(f"the window may still be open at the final reads ({closing} ps)")
    return expectation


def sent_blocks(expectation):
    return [item.block for window in expectation.windows for item in window.items
            if item.state == "send"]


def transient_port_mbps(frames, port_number):
    """Wire rate of a port's transient frames from the first to the last."""
    if len(frames) < 2:
        return 0.0
    span_s = (frames[-1][0].start_ps - frames[0][0].start_ps) * 1e-12
    return (len(frames) - 1) * TRANSIENT_WIRE_BYTES[port_number] * 8 / span_s / 1e6


def readout_port_mbps(capture_path, frames):
    """Wire rate of every frame of a port from its first transient frame to
    its last, beam, dump and transient frames together."""
    if len(frames) < 2:
        return 0.0
    low, high = frames[0][0].start_ps, frames[-1][0].start_ps
    bits = sum((frame.preamble + 1 + len(frame.data) + 12) * 8
               for frame in parse_capture(capture_path) if low <= frame.start_ps < high)
    return bits / ((high - low) * 1e-12) / 1e6


def readout_faults(transient_mbps, port_mbps):
    """Transient frames at the beam rate of their port's other stream, and
    the port's whole load beside them at the link budget's total."""
    faults = []
    for port in range(2):
        target = TRANSIENT_PORT_MBPS[port]
        if transient_mbps[port] < (1 - RATE_TOLERANCE) * target:
            faults.append(f"port {'ab'[port]}: transient rate {transient_mbps[port]:.2f} Mb/s, "
                          f"below {target:.2f} Mb/s")
        total = BEAM_PORT_MBPS[port] + target
        if port_mbps[port] < (1 - PORT_TOTAL_TOLERANCE) * total:
            faults.append(f"port {'ab'[port]}: {port_mbps[port]:.2f} Mb/s during the readout, "
                          f"below {total:.2f} Mb/s")
    return faults


# ---------------------------------------------------------------- check
def check(directory, built, model_run, window_ps, integration_first, expectation):
    """Every fault of the run: script, registers, frames against the model,
    transient frames against the records, rates and the whole integration."""
    directory = Path(directory)
    events = tb_harness.parse_log(directory / "events.txt")
    faults = check_script_finished(events)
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

    figures = [port_figures(directory / f"eth_{letter}.txt", number, window_ps)
               for number, letter in enumerate("ab")]
    for letter, port in zip("ab", figures):
        faults += [f"port {letter}: {fault}" for fault in port.faults]
    if figures[0].first_count != figures[1].first_count or \
            figures[0].last_count != figures[1].last_count:
        faults.append("the ports cover different beam samples")
    payload_mbps = sum(port.beam_frames * beams for port, beams in zip(figures, PORT_BEAMS)) * \
        512 * 16 / ((window_ps[1] - window_ps[0]) * 1e-12) / 1e6
    # one beam frame per port more or less at the window's ends
    periods = PACKET_PERIODS_PER_S * (window_ps[1] - window_ps[0]) * 1e-12
    if abs(payload_mbps - BEAM_PAYLOAD_MBPS) > 2 * BEAM_PAYLOAD_MBPS / periods:
        faults.append(f"beam payload {payload_mbps:.2f} Mb/s against {BEAM_PAYLOAD_MBPS:.0f} Mb/s")

    integration, largest = integration_faults(directory / "eth_a.txt", model_run,
                                              integration_first, built.case["int_length"])
    faults += integration

    blocks = sent_blocks(expectation)
    if sorted(outcome.sent[0]) != sorted(blocks) or sorted(outcome.sent[1]) != sorted(blocks):
        faults.append(f"transient blocks sent {len(outcome.sent[0])} and {len(outcome.sent[1])}, "
                      f"the window has {len(blocks)}")
    sdram = sdram_figures(directory / "sdram.txt", blocks,
                          model_totals(directory / "simulator.txt"))
    faults += [f"SDRAM: {fault}" for fault in sdram.faults]
    transient_mbps = [transient_port_mbps(handed[port], port) for port in range(2)]
    readout_mbps = [readout_port_mbps(directory / f"eth_{letter}.txt", handed[number])
                    for number, letter in enumerate("ab")]
    faults += readout_faults(transient_mbps, readout_mbps)
    return faults, {"ports": figures, "payload_mbps": payload_mbps, "largest": largest,
                    "registers": registers, "sdram": sdram, "transient": outcome,
                    "transient_mbps": transient_mbps, "readout_port_mbps": readout_mbps}


# ---------------------------------------------------------------- run
def prepare(case):
    """Plan and script with the transient actions in place, and the scene."""
    case = transient.with_actions(case)
    built = tb_station.plan(case)
    transient.expand_script(built, case)
    late = transient.action_delays(built)
    if late:
        raise ValueError("; ".join(late))
    scenes = render_scenes(case, built.frames, built.epochs)
    return built, scenes


def main(argv=None):
    parser = argparse.ArgumentParser(description="full-length run of bfc_top")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--duration-us", type=float,
                        help="cut the run short, for a speed measurement (no check)")
    parser.add_argument("--check-only", action="store_true",
                        help="check the frames of an earlier run in the folder")
    parser.add_argument("--short", action="store_true",
                        help="the case's short cut, a few milliseconds, with every check")
    parser.add_argument("--folder", type=Path)
    parser.add_argument("--summary", type=Path)
    arguments = parser.parse_args(argv)
    name = "short" if arguments.short else "run"
    arguments.folder = arguments.folder or BUILD / name
    arguments.summary = arguments.summary or BUILD / f"{name}_summary.json"

    started = time.time()
    case = set_duration(load_case(short=arguments.short), arguments.duration_us)
    built, scenes = prepare(case)
    epoch = built.epochs[0]
    expectation = None if arguments.duration_us is not None else transient_plan(built, scenes)
    arguments.folder.mkdir(parents=True, exist_ok=True)
    if arguments.check_only:
        plusargs = {}
    else:
        plusargs = tb_station.write_stimulus(arguments.folder, built, scenes)
        plusargs["sdram_log"] = "sdram.txt"
    prepared = time.time()
    print(f"plan, window and stimulus for {case['duration_us']} us ready in "
          f"{prepared - started:.0f} s", flush=True)

    binary = None if arguments.check_only else build(arguments.threads)
    built_at = time.time()
    print(f"build ready in {built_at - prepared:.0f} s", flush=True)

    if arguments.check_only:
        simulated = built_at
    else:
        run = tb_harness.simulate(binary, arguments.folder, plusargs, timeout=4 * 3600)
        simulated = time.time()
    cycles = case["duration_us"] * 100
    speed = cycles / max(simulated - built_at, 1e-9)
    print(f"simulated {case['duration_us']} us ({cycles:.0f} cycles) in "
          f"{simulated - built_at:.0f} s, {speed:.0f} cycles/s", flush=True)

    summary = {"duration_us": case["duration_us"], "cycles": cycles,
               "simulation_s": round(simulated - built_at), "cycles_per_s": round(speed),
               "start_us": epoch.start_ps / 1e6, "parameters": PARAMETERS,
               "threads": arguments.threads}
    if arguments.duration_us is not None:
        events = tb_harness.parse_log(arguments.folder / "events.txt")
        summary["events"] = [f"{e.time_ps} {e.kind} {' '.join(e.fields)}" for e in events
                             if e.kind in ("poll", "error", "timeout", "finish")]
        arguments.summary.write_text(json.dumps(summary, indent=1))
        print(json.dumps(summary, indent=1))
        return 0

    model_run = tb_expect.expected_frames(built, scenes, tb_expect.planned_validity(built))
    first, end = integration_bounds(case)
    window_ps = (epoch.start_ps + (first - epoch.count) * tb_station.SLOT_PS,
                 epoch.start_ps + (end - epoch.count) * tb_station.SLOT_PS)
    faults, figures = check(arguments.folder, built, model_run, window_ps, first, expectation)
    sdram = figures["sdram"]
    window = expectation.windows[0]
    summary.update({
        "trigger": {"time_ps": window.trigger_ps, "block": window.trigger_block,
                    "before": window.before, "after": window.after,
                    "blocks_sent": [len(sent) for sent in figures["transient"].sent]},
        "transient_mbps": [round(value, 3) for value in figures["transient_mbps"]],
        "readout_port_mbps": [round(value, 3) for value in figures["readout_port_mbps"]],
        "sdram": {"interval_ps": list(sdram.interval_ps), "blocks_read": sdram.blocks,
                  "written_words": sdram.written_words, "read_words": sdram.read_words,
                  "write_mbps": round(sdram.write_mbps, 3), "read_mbps": round(sdram.read_mbps, 3),
                  "data_share": round(sdram.data_share, 5), "refreshes": sdram.refreshes,
                  "run_totals_read_written": list(sdram.totals)},
        "transient_registers": {f"{address:#05x}": value for address, value
                                in sorted(figures["registers"].items())
                                if address in transient.TRANSIENT_READS},
        "integration_counts": [first, end],
        "window_ps": window_ps,
        "beam_mbps": [round(port.beam_mbps, 3) for port in figures["ports"]],
        "port_mbps": [round(port.port_mbps, 3) for port in figures["ports"]],
        "beam_frames": [port.beam_frames for port in figures["ports"]],
        "beam_counts": [[port.first_count, port.last_count] for port in figures["ports"]],
        "payload_mbps": round(figures["payload_mbps"], 3),
        "largest_sum": figures["largest"],
        "largest_sum_bits": int(figures["largest"]).bit_length() + 1,
        "total_s": round(time.time() - started),
        "faults": faults,
    })
    arguments.summary.write_text(json.dumps(summary, indent=1))
    print(json.dumps(summary, indent=1))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
