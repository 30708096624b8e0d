# ----------------------------------------------------------------------------
# test_top_harness.py  bus functional models checked against stand-ins
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field

import pytest

import tb_harness
from tb_harness import (FLAG_BIT_SLIP, FLAG_CLOCK_STOP, FLAG_FRAME_BROKEN,
                        PpsSchedule, check_script_finished, run_directory, simulate)
from tb_loopback import (IDLE_STATUS_DOWN, IDLE_STATUS_UP, check_converter,
                         check_pps, check_receive, check_rgmii_capture, check_spi,
                         converter_stream, converter_writes, parse_loopback,
                         save_converter_writes, save_sender, sender_plan, spi_plan,
                         transfers)

FRAMES = 2500
RX_FRAME_SIZE = 100


# ---------------------------------------------------------------- bench setup
def receive_script():
    script = tb_harness.Script()
    script.at(3_000_000)
    script.link(0, True)
    script.link(1, True)
    script.rx_frames(0, 3, RX_FRAME_SIZE)
    script.at(20_000_000)
    script.link(1, False)
    script.at(25_000_000)
    script.rx_clock(0, False)
    script.at(27_000_000)
    script.link(0, False)
    script.at(30_000_000)
    script.rx_clock(0, True)
    return script


@dataclass
class Bench:
    streams: list
    schedule: PpsSchedule
    spi: object
    senders: dict
    plusargs: dict = field(default_factory=dict)


def make_bench(directory, faults=False):
    """Four converters with their own phase, drift and faults, a PPS on
    both sides of reference edges, an SPI access mix with cut frames, two
    RGMII senders and receive status changes, all in one run."""
    lane_skew_1 = [-900, 700, -300, 1100, 0, -1100, 500, 800, -200]
    if faults:
        lane_skew_1[3] = 2200
    streams = [
        converter_stream(1, FRAMES, ppm=0.0, start_ps=1_000_000,
                         lane_skew_ps=[120, -350, 600, -600, 0, 240, -80, 410, 0]),
        converter_stream(2, FRAMES, ppm=50.0, start_ps=1_013_333,
                         lane_skew_ps=lane_skew_1, dco_skew_ps=200),
        converter_stream(3, FRAMES, ppm=-50.0, start_ps=1_027_001,
                         flag_ranges=[(300, 340, FLAG_CLOCK_STOP), (700, 720, FLAG_FRAME_BROKEN)]),
        converter_stream(4, FRAMES, ppm=12.5, start_ps=1_039_999,
                         flag_ranges=[(500, 511, FLAG_BIT_SLIP), (900, 901, FLAG_BIT_SLIP)]),
    ]
    plusargs = {}
    for number, stream in enumerate(streams):
        stream.save(directory / f"adc{number}.txt")
        plusargs[f"adc{number}"] = f"adc{number}.txt"

    # Converter 3 shows one user pattern, converter 2 a pattern alternating
    # with its complement, each for a while, then data again
    switches = converter_writes(20_000, 3, 0x5A3) + converter_writes(30_000, 2, 0x9C6, 0x639)
    switches += [(50_000, 3, 0x00D, 0x00), (53_000, 3, 0x0FF, 0x01),
                 (62_000, 2, 0x00D, 0x00), (65_000, 2, 0x0FF, 0x01)]
    save_converter_writes(directory / "adcspi.txt", switches)
    plusargs["adcspi"] = "adcspi.txt"

    schedule = PpsSchedule(edges=[(5, 2500, 300), (40, -1500, 300), (100, 9000, 300)])
    schedule.save(directory / "pps.txt")
    plusargs["pps"] = "pps.txt"

    spi = spi_plan(7, start_ps=32_000_000)
    script = spi.script
    script.lines[:0] = receive_script().lines
    script.at(105_000_000)
    script.mark("end")
    script.finish()
    script.save(directory / "script.txt")
    plusargs.update({"script": "script.txt", "log": "events.txt", "stop_ns": 200_000,
                     "loopback": "loopback.txt", "eth_a": "eth_a.txt", "eth_b": "eth_b.txt",
                     "send_a": "send_a.txt", "send_b": "send_b.txt"})

    senders = {"a": sender_plan(11, [(64, 12), (1518, 20), (4158, 12), (2926, 13)]),
               "b": sender_plan(12, [(4158, 12), (64, 12), (64, 12), (300, 40)])}
    for port, plan in senders.items():
        save_sender(directory / f"send_{port}.txt", plan)
    if faults:
        plusargs.update({"echo_fault_read": 2, "sender_fault_a": 30, "decoder_fault_b": None})
    return Bench(streams, schedule, spi, senders, plusargs)


def bench_faults(run, bench):
    events = run.log()
    records = parse_loopback(run.path("loopback.txt"))
    faults = {"script": check_script_finished(events)}
    for number, stream in enumerate(bench.streams):
        faults[f"adc{number}"] = check_converter(records, number, stream, transfers(events, number))
    faults["adcspi"] = [] if [len(transfers(events, n)) for n in range(4)] == [0, 0, 2, 2] \
        else ["converters did not see their transfer writes"]
    faults["pps"] = check_pps(records, bench.schedule)
    faults["spi"] = check_spi(events, records, bench.spi)
    for port in ("a", "b"):
        faults[f"tx_{port}"] = check_rgmii_capture(run.path(f"eth_{port}.txt"), bench.senders[port])
    rx_a_statuses = [IDLE_STATUS_DOWN, IDLE_STATUS_UP, IDLE_STATUS_DOWN]
    faults["rx_a"] = check_receive(records, "a", rx_a_statuses, [(RX_FRAME_SIZE, 1)] * 3)
    faults["rx_b"] = check_receive(records, "b", [IDLE_STATUS_DOWN, IDLE_STATUS_UP, IDLE_STATUS_DOWN], [])
    return faults


# ---------------------------------------------------------------- runs
@pytest.fixture(scope="module")
def clean_run(loopback_binary):
    directory = run_directory("harness_clean")
    bench = make_bench(directory)
    return simulate(loopback_binary, directory, bench.plusargs, timeout=600), bench


@pytest.fixture(scope="module")
def faulty_run(loopback_binary):
    directory = run_directory("harness_faulty")
    bench = make_bench(directory, faults=True)
    return simulate(loopback_binary, directory, bench.plusargs, timeout=600), bench


CHECKS = ["script", "adc0", "adc1", "adc2", "adc3", "adcspi", "pps", "spi", "tx_a", "tx_b",
          "rx_a", "rx_b"]


@pytest.mark.parametrize("check", CHECKS)
def test_models_agree(clean_run, check):
    run, bench = clean_run
    assert bench_faults(run, bench)[check] == []


# Every check is shown to fail once on a wrong input: a lane skewed out of
# the data eye, a flipped SPI read bit, a corrupted transmit byte, a wrong
# status report, and a PPS expected 5 ps away from where it was placed
@pytest.mark.parametrize("check,phrase", [
    ("adc1", "lanes [3] differ"),
    ("spi", "read 2 of"),
    ("tx_a", "bad FCS"),
    ("rx_b", "status sequence"),
])
def test_checks_catch_faults(faulty_run, check, phrase):
    run, bench = faulty_run
    faults = bench_faults(run, bench)
    assert any(phrase in fault for fault in faults[check]), faults[check]
    untouched = [name for name in CHECKS if name not in ("adc1", "spi", "tx_a", "rx_b")]
    assert all(faults[name] == [] for name in untouched), {name: faults[name] for name in untouched}


def test_pps_check_catches_offset(clean_run):
    run, bench = clean_run
    shifted = PpsSchedule(edges=[(index, offset + (5 if number == 1 else 0), width)
                                 for number, (index, offset, width) in enumerate(bench.schedule.edges)],
                          ref_start_ps=bench.schedule.ref_start_ps)
    records = parse_loopback(run.path("loopback.txt"))
    assert any("PPS at" in fault for fault in check_pps(records, shifted))


def test_script_check_catches_timeout(clean_run):
    run, _ = clean_run
    events = run.log()
    truncated = [event for event in events if event.kind != "finish"]
    truncated.append(tb_harness.Event(events[-1].time_ps, "timeout", []))
    assert check_script_finished(truncated) != []


# ---------------------------------------------------------------- Icarus
def test_icarus_runs_the_same_bench(loopback_image):
    """The models also run in Icarus: the same clean bench, same checks."""
    directory = run_directory("harness_icarus")
    bench = make_bench(directory)
    run = simulate(loopback_image, directory, bench.plusargs, timeout=900, simulator="icarus")
    faults = bench_faults(run, bench)
    assert {name: found for name, found in faults.items() if found} == {}
