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
from tb_harness import SimulationError, check_script_finished, parse_capture  # noqa: E402

CASE = ROOT / "tests" / "cases" / "full_length" / "full_length.json"
BUILD = ROOT / "build" / "full_length"

# ---------------------------------------------------------------- targets
# Beam frames leave every 512 beam samples (81.92 us) and take 4,178 B on
# the wire with preamble and the 12-byte gap.
BEAM_FRAME_WIRE_BYTES = 4_178
BEAM_PORT_MBPS        = 6_250_000 / 512 * BEAM_FRAME_WIRE_BYTES * 8 / 1e6
BEAM_PAYLOAD_MBPS     = 800.0
RATE_TOLERANCE        = 1e-3
ACCUMULATOR_BITS      = 54


# ---------------------------------------------------------------- case
def load_case(path=CASE):
    station = json.loads((tb_station.CASES / "station.json").read_text())
    case = dict(station)
    case.update(json.loads(Path(path).read_text()))
    return case


def integration_bounds(case):
    """Counts of the first whole integration after the start and of its end."""
    start = case["arms"][0]["time_load"]
    span = 20 * case["int_length"]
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
    first_count: int = 0
    last_count: int = 0
    beam_gaps: int = 0
    beam_mbps: float = 0.0
    port_mbps: float = 0.0
    faults: list = field(default_factory=list)


def port_figures(capture_path, port_number, window_ps):
    """Rates from the frames captured on the pins. A beam frame must follow
    its predecessor by exactly 2,048 counts, and the wire rate is taken over
    the beam frames that start inside the window."""
    from bfc_model import packets
    figures = PortFigures()
    low, high = window_ps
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
    figures.beam_frames = len(beams)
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
    if abs(figures.beam_mbps - BEAM_PORT_MBPS) > RATE_TOLERANCE * BEAM_PORT_MBPS:
        figures.faults.append(f"beam rate {figures.beam_mbps:.2f} Mb/s against "
                              f"{BEAM_PORT_MBPS:.2f} Mb/s")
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


# ---------------------------------------------------------------- check
def check(directory, built, model_run, window_ps, integration_first):
    """Every fault of the run: script, registers, frames against the model,
    rates and the whole integration."""
    directory = Path(directory)
    events = tb_harness.parse_log(directory / "events.txt")
    faults = check_script_finished(events)
    registers = tb_expect.final_registers(events, built.reads_at_ps)
    if tb_expect.measured_validity(registers) != tb_expect.planned_validity(built):
        faults.append("a converter was lost during the run")
    ports = [tb_expect.compare_port(directory / f"eth_{letter}.txt", model_run.frames[number],
                                    number, built.case, built.reads_at_ps)
             for number, letter in enumerate("ab")]
    for letter, port in zip("ab", ports):
        faults += [f"port {letter}: {fault}" for fault in port.faults]
    faults += tb_expect.register_faults(registers, built.case, model_run, ports)

    figures = [port_figures(directory / f"eth_{letter}.txt", number, window_ps)
               for number, letter in enumerate("ab")]
    for letter, port in zip("ab", figures):
        faults += [f"port {letter}: {fault}" for fault in port.faults]
    if figures[0].first_count != figures[1].first_count or \
            figures[0].last_count != figures[1].last_count:
        faults.append("the ports cover different beam samples")
    payload_mbps = sum(port.beam_frames for port in figures) * 512 * 4 * 16 / \
        ((window_ps[1] - window_ps[0]) * 1e-12) / 1e6

    integration, largest = integration_faults(directory / "eth_a.txt", model_run,
                                              integration_first, built.case["int_length"])
    faults += integration
    return faults, {"ports": figures, "payload_mbps": payload_mbps, "largest": largest,
                    "registers": registers}


# ---------------------------------------------------------------- run
def prepare(case):
    built = tb_station.plan(case)
    scenes = render_scenes(case, built.frames, built.epochs)
    return built, scenes


def main(argv=None):
    parser = argparse.ArgumentParser(description="full-length run of bfc_top")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--duration-us", type=float,
                        help="cut the run short, for a speed measurement (no check)")
    parser.add_argument("--check-only", action="store_true",
                        help="check the frames of an earlier run in the folder")
    parser.add_argument("--folder", type=Path, default=BUILD / "run")
    parser.add_argument("--summary", type=Path, default=BUILD / "summary.json")
    arguments = parser.parse_args(argv)

    started = time.time()
    case = set_duration(load_case(), arguments.duration_us)
    built, scenes = prepare(case)
    epoch = built.epochs[0]
    arguments.folder.mkdir(parents=True, exist_ok=True)
    if arguments.check_only:
        plusargs = {}
    else:
        plusargs = tb_station.write_stimulus(arguments.folder, built, scenes)
    prepared = time.time()
    print(f"stimulus for {case['duration_us']} us written in {prepared - started:.0f} s", flush=True)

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
    faults, figures = check(arguments.folder, built, model_run, window_ps, first)
    summary.update({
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
