# ----------------------------------------------------------------------------
# test_top_start.py  start-up from random flop values
# ----------------------------------------------------------------------------
import re

import pytest

import tb_harness
from tb_harness import Script, check_script_finished, parse_capture, run_directory, simulate
from tb_station import (BEAMS, CONV_LOSSES, CONV_STATUS, FRAMES_DROPPED, FRAMES_SENT, ID,
                        INT_LENGTH, REQUANT_SHIFT, SATURATIONS, STATUS, STATUS_ALIGNED,
                        STATUS_PLL_LOCK, STATUS_RUNNING, VERSION, conv_register, net_register)
from tb_transient_expect import (TRANSIENT_DROPPED, TRANSIENT_OMITTED,
                                 TRANSIENT_PACKETS_DROPPED, TRANSIENT_STATUS, TRIGGERS_IGNORED,
                                 status_after_power_on)
from test_top_scenarios import case_variant, run_scenario

SIMULATION_TIMEOUT = 600
US = 1_000_000
ID_VALUE = 0x42464331
VERSION_VALUE = 0x00020000
INT_LENGTH_RESET = 104_167
INT_LENGTH_MAX = 1_041_667
REQUANT_SHIFT_RESET = 16
STATUS_LINKS = 0x3 << 8
CONV_ALIGNED = 1 << 0
CONV_CLOCK_PRESENT = 1 << 2
SEEDS = [1, 2, 3, 4]

# The SDRAM controller waits 20,100 cycles after the power-on reset, which
# ends 21.9 us after power-on, and then runs its power-up sequence. A round
# of reads takes about 55 us, and the second one ends with refreshes under
# way and the transient unit's clearing pass over.
READ_TIMES_US = (30, 240)
MAP_US = 310
STOP_US = 480

SDRAM_SUMMARY = re.compile(r"bfc_tb_top\.sdram: (\d+) errors, (\d+) reads, (\d+) writes")


def start_reads(first):
    """(address, expected value, mask, what) of one round of reads. The
    converters have no clock, so none may read aligned or present. The
    first round comes during the clearing pass that follows the power-on
    reset."""
    reads = [(ID, ID_VALUE, 0xFFFFFFFF, "ID"), (VERSION, VERSION_VALUE, 0xFFFFFFFF, "VERSION"),
             (INT_LENGTH, INT_LENGTH_RESET, 0xFFFFFFFF, "INT_LENGTH"),
             (STATUS, STATUS_PLL_LOCK | STATUS_LINKS,
              STATUS_PLL_LOCK | STATUS_RUNNING | STATUS_ALIGNED | STATUS_LINKS, "STATUS")]
    for converter in range(4):
        reads.append((conv_register(converter, CONV_STATUS), 0, CONV_ALIGNED | CONV_CLOCK_PRESENT,
                      f"CONV_STATUS[{converter}]"))
        reads.append((conv_register(converter, CONV_LOSSES), 0, 0xFFFFFFFF,
                      f"CONV_LOSSES[{converter}]"))
    for port in range(2):
        for offset, name in ((FRAMES_SENT, "FRAMES_SENT"), (FRAMES_DROPPED, "FRAMES_DROPPED")):
            reads.append((net_register(port, offset), 0, 0xFFFFFFFF, f"{name}[{port}]"))
    for address, name in ((TRANSIENT_DROPPED, "TRANSIENT_DROPPED"),
                          (TRANSIENT_OMITTED, "TRANSIENT_OMITTED"),
                          (TRIGGERS_IGNORED, "TRIGGERS_IGNORED"),
                          (TRANSIENT_PACKETS_DROPPED, "TRANSIENT_PACKETS_DROPPED")):
        reads.append((address, 0, 0xFFFFFFFF, name))
    reads.append((TRANSIENT_STATUS, 0, 0xF, "TRANSIENT_STATUS"))
    return reads


# The nine-beam register map: INT_LENGTH up to 1,041,667 with a write
# above it ignored, nine shifts at 0x0C0 and nine saturation counts at
# 0x0D0, and the old shift and saturation addresses 0x028 to 0x037 unmapped.
UNMAPPED = (0x028, 0x02F, 0x030, 0x037, REQUANT_SHIFT + BEAMS, SATURATIONS + BEAMS)


def map_steps():
    """(write address, value) or (read address, expected value, what)."""
    steps = [(INT_LENGTH, INT_LENGTH_MAX + 1), (INT_LENGTH, INT_LENGTH_RESET, "INT_LENGTH above the limit"),
             (INT_LENGTH, INT_LENGTH_MAX), (INT_LENGTH, INT_LENGTH_MAX, "INT_LENGTH at the limit")]
    steps += [(REQUANT_SHIFT + beam, REQUANT_SHIFT_RESET, f"REQUANT_SHIFT[{beam}]")
              for beam in range(BEAMS)]
    steps += [(SATURATIONS + beam, 0, f"SATURATIONS[{beam}]") for beam in range(BEAMS)]
    steps += [(REQUANT_SHIFT + BEAMS - 1, 7), (REQUANT_SHIFT + BEAMS - 1, 7, "REQUANT_SHIFT[8] written")]
    for address in UNMAPPED:
        steps += [(address, 0x1F), (address, 0, f"unmapped {address:#05x}")]
    return steps


def plan():
    script = Script()
    script.link(0, True, 2, 1)
    script.link(1, True, 2, 1)
    script.at(3 * US)
    script.poll(STATUS, STATUS_PLL_LOCK, STATUS_PLL_LOCK, 2 * US, 40 * US)
    planned = []
    for time_us in READ_TIMES_US:
        script.at(time_us * US)
        for address, value, mask, what in start_reads(time_us == READ_TIMES_US[0]):
            script.read(address)
            planned.append((address, value, mask, f"{what} at {time_us} us"))
    script.at(MAP_US * US)
    for step in map_steps():
        if len(step) == 2:
            script.write(*step)
        else:
            script.read(step[0])
            planned.append((step[0], step[1], 0xFFFFFFFF, step[2]))
    script.finish()
    return script, planned


def start_faults(planned, events, captures, output):
    faults = check_script_finished(events)
    logged = [event for event in events if event.kind == "read"]
    if len(logged) != len(planned):
        faults.append(f"{len(logged)} reads logged, {len(planned)} planned")
    released = [event.time_ps for event in events
                if event.kind == "probe" and event.fields[:2] == ["por", "1"]]
    if not released:
        faults.append("no release of the power-on reset logged")
    for event, (address, value, mask, what) in zip(logged, planned):
        found = int(event.fields[1], 16)
        allowed = {value & mask}
        if address == TRANSIENT_STATUS and released:
            allowed = status_after_power_on(value, event.time_ps, released[0])
        if int(event.fields[0], 16) != address:
            faults.append(f"{event.time_ps} ps: read of {event.fields[0]}, planned {address:#05x}")
        elif found & mask not in allowed:
            faults.append(f"{what} read {found:#010x}, expected "
                          f"{' or '.join(f'{item:#010x}' for item in sorted(allowed))} "
                          f"under mask {mask:#x}")
    for letter, frames in zip("ab", captures):
        if frames:
            faults.append(f"port {letter}: {len(frames)} frames sent with the data path stopped")
    summary = SDRAM_SUMMARY.search(output)
    if not summary:
        faults.append("no SDRAM model summary")
    elif summary.group(1) != "0":
        faults.append(f"SDRAM model: {summary.group(1)} errors")
    return faults


# ---------------------------------------------------------------- tests
def test_start_checks_reject_bad_runs():
    """Without the design: a clean log passes, and a converter read as
    aligned, a frame on a pin, an SDRAM error and a missing summary fail."""
    _, planned = plan()
    release = tb_harness.Event(21_815_000, "probe", ["por", "1", "none", "0"])
    reads = [tb_harness.Event((30 + 2 * n) * US, "read", [f"{address:04x}", f"{value:08x}"])
             for n, (address, value, _, _) in enumerate(planned)]
    status = next(n for n, item in enumerate(planned) if item[0] == TRANSIENT_STATUS)
    reads[status] = tb_harness.Event(reads[status].time_ps, "read", [f"{TRANSIENT_STATUS:04x}",
                                                                     "00000002"])
    events = [release] + reads + [tb_harness.Event(10**9, "finish", [])]
    summary = "bfc_tb_top.sdram: 0 errors, 0 reads, 0 writes"
    assert start_faults(planned, events, [[], []], summary) == []

    # the clearing pass after the power-on reset, from the interface document
    cleared = list(events)
    cleared[status + 1] = tb_harness.Event(reads[status].time_ps, "read",
                                           [f"{TRANSIENT_STATUS:04x}", "00000000"])
    assert any("TRANSIENT_STATUS at 30 us" in fault
               for fault in start_faults(planned, cleared, [[], []], summary))
    assert any("no release" in fault for fault in start_faults(planned, reads, [[], []], summary))

    index = next(n for n, item in enumerate(planned) if item[3].startswith("CONV_STATUS[3]"))
    aligned = list(events)
    aligned[index + 1] = tb_harness.Event(reads[index].time_ps, "read",
                                          [reads[index].fields[0], "00000001"])
    assert any("CONV_STATUS[3]" in fault for fault in start_faults(planned, aligned, [[], []], summary))

    frame = tb_harness.CapturedFrame(0, 12, 7, 0, b"\x00" * 64)
    assert any("port b" in fault for fault in start_faults(planned, events, [[], [frame]], summary))
    assert any("SDRAM model: 2 errors" in fault
               for fault in start_faults(planned, events, [[], []], summary.replace("0 errors", "2 errors")))
    assert any("no SDRAM model summary" in fault for fault in start_faults(planned, events, [[], []], ""))


@pytest.mark.parametrize("seed", SEEDS)
def test_start_from_random_values(seed):
    """Power-up, the power-on reset and the SDRAM power-up sequence with
    Verilator's random start values of the given seed: no model or design
    check fires, every register reads its reset value, no converter reads
    aligned without a clock, and no frame leaves either port."""
    script, planned = plan()
    directory = run_directory(f"start_seed_{seed}")
    script.save(directory / "script.txt")
    binary = tb_harness.build("top")
    run = simulate(binary, directory, {"script": "script.txt", "log": "events.txt",
                                       "eth_a": "eth_a.txt", "eth_b": "eth_b.txt",
                                       "stop_ns": STOP_US * 1000},
                   timeout=SIMULATION_TIMEOUT, seed=seed)
    captures = [parse_capture(run.path(f"eth_{letter}.txt")) for letter in "ab"]
    assert start_faults(planned, run.log(), captures, run.output) == []


def test_basic_traffic_from_seed_2():
    """The basic scenario of beams and dumps, bit-exact against the model,
    with the start values of seed 2."""
    outcome = run_scenario("basic_seed_2", case_variant("basic"), seed=2)
    assert outcome.faults == []
    assert all(port.beam_frames >= 4 for port in outcome.ports)
    assert outcome.ports[0].dump_frames > 0
