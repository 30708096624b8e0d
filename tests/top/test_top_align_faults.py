# ----------------------------------------------------------------------------
# test_top_align_faults.py  converter training faults and realignment
# ----------------------------------------------------------------------------
import numpy as np
import pytest

from tb_expect import measured_validity
from tb_harness import TOP_PARAMETERS, Event
from tb_station import CASES, CONV_STATUS, conv_register, load_case
from test_top_scenarios import prepare, run_scenario

ALIGN_CASES = sorted(path.stem for path in (CASES / "align").glob("*.json"))

# Converter writes of the realignment (specification 12.3, steps 1 and 5)
TEST_MODE = 0x00D
TRANSFER = 0x0FF
MODE_USER = 0x08
MODE_OFF = 0x00
GUARD_PS = 2_560_000
GATE_PS = TOP_PARAMETERS["CLOCK_GATE_CYCLES"] * 10_000
STATUS_ALIGNED_BIT = 1
STATUS_LOST_BIT = 2
STATUS_CLOCK_BIT = 4

# A downconverter output spans 31 samples, so the first packet after a
# rejoin can still carry zeroed outputs
SPAN_COUNTS = 128


def align_case(name):
    return load_case(f"align/{name}")


def fault_converter(case):
    faulty = [number for number, setting in enumerate(case["converters"]) if setting.get("faults")]
    if len(faulty) != 1:
        raise ValueError("an alignment fault case breaks exactly one converter")
    return faulty[0]


# ---------------------------------------------------------------- converter SPI
def converter_selections(events, converter, after_ps):
    """Times of the transfer writes that select the test pattern and that
    restore normal data, in the order the converter saw them."""
    mode = None
    selections, restores = [], []
    for event in events:
        if event.kind != "adcspi" or event.time_ps < after_ps:
            continue
        number, operation, address = int(event.fields[0]), event.fields[1], int(event.fields[2], 16)
        if number != converter or operation != "write":
            continue
        value = int(event.fields[3], 16)
        if address == TEST_MODE:
            mode = value
        elif address == TRANSFER and value & 1:
            if mode == MODE_USER:
                selections.append(event.time_ps)
            elif mode == MODE_OFF:
                restores.append(event.time_ps)
    return selections, restores


def realignment_faults(case, plan, events, registers, frames_a, frames_b):
    """What the specification (12.1 to 12.3) and the interface document
    (CONV_STATUS, CONV_DROP, CONV_REJOIN) say is seen when the training of
    one converter fails: one loss, retries that repeat the test-mode writes,
    and a rejoin that follows the last transfer by the guard."""
    faults = []
    converter = fault_converter(case)
    frames = plan.frames[converter]
    corrupt = np.nonzero(frames.flags)[0]
    first_ps = int(frames.times_ps[corrupt[0]])
    last_ps = int(frames.times_ps[corrupt[-1]])
    recovers = last_ps < plan.reads_at_ps - 400_000_000
    retries = case["expect"]["retries"][converter]

    # one loss event, whatever the number of failed attempts
    spans = measured_validity(registers)[converter]
    if len(spans) != 1:
        return faults + [f"converter {converter} shows no loss"]
    (drop, rejoin), = spans
    labels = frames.labels[corrupt]
    if not labels.min() - 64 <= drop <= labels.min():
        faults.append(f"CONV_DROP is {drop}, the first corrupt sample is {labels.min()}")

    selections, restores = converter_selections(events, converter, first_ps)
    if len(selections) - len(restores) < retries:
        faults.append(f"{len(selections)} test-mode selections and {len(restores)} restores "
                      f"after the fault, at least {retries} failed attempts expected")
    if selections and selections[0] < first_ps + GATE_PS:
        faults.append(f"test mode selected at {selections[0]} ps, before a whole clock gate "
                      f"after the loss")

    status = registers.get(conv_register(converter, CONV_STATUS), 0)
    status_bits = status & (STATUS_ALIGNED_BIT | STATUS_LOST_BIT | STATUS_CLOCK_BIT)
    if recovers:
        if len(restores) != 1:
            faults.append(f"{len(restores)} restores of normal data, one expected")
        elif selections and restores[0] < selections[-1]:
            faults.append("the last test-mode selection follows the restore")
        if rejoin == 2 ** 64 or rejoin <= labels.max():
            faults.append(f"CONV_REJOIN is {rejoin}, the last corrupt sample is {labels.max()}")
        elif restores:
            index = np.nonzero(frames.labels == rejoin)[0]
            if not index.size:
                faults.append(f"no frame carries the rejoin count {rejoin}")
            elif frames.times_ps[index[0]] < restores[0] + GUARD_PS:
                faults.append(f"rejoin sample at {frames.times_ps[index[0]]} ps, within "
                              f"{GUARD_PS} ps of the restore transfer at {restores[0]} ps")
        if status_bits != STATUS_ALIGNED_BIT | STATUS_CLOCK_BIT:
            faults.append(f"CONV_STATUS[{converter}] is {status:#x} at the end")
    else:
        if restores:
            faults.append(f"{len(restores)} restores of normal data while a lane stays broken")
        if rejoin != 2 ** 64:
            faults.append(f"CONV_REJOIN is {rejoin} while a lane stays broken")
        if status_bits != STATUS_LOST_BIT | STATUS_CLOCK_BIT:
            faults.append(f"CONV_STATUS[{converter}] is {status:#x} at the end")

    # zeroed while out, used again after the rejoin, and never for the others
    bit = 1 << converter
    for port, frames_port in enumerate((frames_a, frames_b)):
        beams = [item for item in frames_port if item.kind == 1 and item.required]
        inside = [item for item in beams if drop + 32 <= item.count < min(rejoin, 2 ** 62) - 2048]
        after = [item for item in beams if item.count >= rejoin + SPAN_COUNTS]
        if not inside or any(not item.payload[12] & bit for item in inside):
            faults.append(f"port {port}: beam packets inside the loss without the mask bit")
        if recovers and (len(after) < 2 or any(item.payload[12] & bit for item in after)):
            faults.append(f"port {port}: {len(after)} beam packets after the rejoin, "
                          f"or some with the mask bit")
        if any(item.payload[12] & 0xF & ~bit for item in beams if item.count >= drop - 2048):
            faults.append(f"port {port}: another converter's mask bit set")
    return faults


# ---------------------------------------------------------------- checks without the design
@pytest.mark.parametrize("name", ALIGN_CASES)
def test_align_case_prepares(name):
    case = align_case(name)
    built, _, planned = prepare(case)
    converter = fault_converter(case)
    flags = built.frames[converter].flags
    assert np.any(flags), name
    for port in range(2):
        assert any(item.required and item.kind == 1 for item in planned.frames[port])


def test_realignment_check_reports_faults():
    """The check must fail on a drop long before the fault, a run without a
    retry, a rejoin inside the guard and a mask bit left set after the
    rejoin."""
    case = align_case("bad_lane")
    built, _, planned = prepare(case)
    converter = fault_converter(case)
    frames = built.frames[converter]
    corrupt = np.nonzero(frames.flags)[0]
    first_ps = int(frames.times_ps[corrupt[0]])
    first = int(frames.labels[corrupt[0]])
    restore_ps = int(frames.times_ps[corrupt[-1]]) + 200_000_000
    rejoin_index = int(np.searchsorted(frames.times_ps, restore_ps + GUARD_PS + 1_000_000))
    rejoin = int(frames.labels[rejoin_index])

    def spi(at, address, value):
        return Event(at, "adcspi", [str(converter), "write", f"{address:03x}", f"{value:02x}"])

    def registers_with(drop):
        base = conv_register(converter, 0)
        return {base + CONV_STATUS: 5, base + 1: 1, base + 2: drop & 0xFFFFFFFF, base + 3: drop >> 32,
                base + 4: rejoin & 0xFFFFFFFF, base + 5: rejoin >> 32}

    def masked(items, low, high):
        result = []
        for item in items:
            payload = bytearray(item.payload)
            if item.kind == 1 and low <= item.count < high:
                payload[12] |= 1 << converter
            result.append(type(item)(item.kind, item.count, item.index, bytes(payload),
                                     item.ready_ps, item.required))
        return result

    attempts = [spi(first_ps + 40_000_000, TEST_MODE, MODE_USER), spi(first_ps + 42_000_000, TRANSFER, 1),
                spi(first_ps + 240_000_000, TEST_MODE, MODE_USER), spi(first_ps + 242_000_000, TRANSFER, 1)]
    restore = [spi(restore_ps - 2_000_000, TEST_MODE, MODE_OFF), spi(restore_ps, TRANSFER, 1)]
    frames_a = masked(planned.frames[0], first, rejoin)
    frames_b = masked(planned.frames[1], first, rejoin)
    registers = registers_with(first)
    assert realignment_faults(case, built, attempts + restore, registers, frames_a, frames_b) == []

    early = registers_with(first - 1000)
    late_restore = [spi(int(frames.times_ps[rejoin_index]) - 2_000_000, TEST_MODE, MODE_OFF),
                    spi(int(frames.times_ps[rejoin_index]) - 1_000_000, TRANSFER, 1)]
    kept_mask = masked(planned.frames[0], first, 2 ** 62)
    for events, values, port_a in ((attempts + restore, early, frames_a),
                                   (attempts[2:] + restore, registers, frames_a),
                                   (attempts + late_restore, registers, frames_a),
                                   (attempts + restore, registers, kept_mask)):
        assert realignment_faults(case, built, events, values, port_a, frames_b) != []


# ---------------------------------------------------------------- runs
# Each case runs once per process, so that the register checks below reuse
# the run of the main test.
OUTCOMES = {}


def align_outcome(name):
    if name not in OUTCOMES:
        OUTCOMES[name] = run_scenario(f"align_{name}", align_case(name))
    return OUTCOMES[name]


def run_align_case(name):
    case = align_case(name)
    outcome = align_outcome(name)
    faults = list(outcome.faults)
    faults += realignment_faults(case, outcome.plan, outcome.events, outcome.registers,
                                 outcome.model_run.frames[0], outcome.model_run.frames[1])
    return faults


def alignment_fields_kept(name, loss_us):
    """CONV_STATUS bitslip and frame lane delay read from the loss until the
    restore of normal data, against the values of the last alignment, read
    before the loss. The lanes lock again only after the restore write, so
    a converter that never realigns keeps them to the end."""
    case = align_case(name)
    converter = fault_converter(case)
    outcome = align_outcome(name)
    address = conv_register(converter, CONV_STATUS)
    _, restores = converter_selections(outcome.events, converter, loss_us * 1_000_000)
    relock_ps = restores[-1] if restores else float("inf")
    values = [(event.time_ps, int(event.fields[1], 16)) for event in outcome.events
              if event.kind == "read" and int(event.fields[0], 16) == address]
    before = [value for at, value in values if at < loss_us * 1_000_000]
    after = [value for at, value in values if loss_us * 1_000_000 <= at < relock_ps]
    if not before or not after:
        raise ValueError("no CONV_STATUS read before the loss and before the restore after it")
    fields = 0x7F0F00
    return [f"CONV_STATUS {value:#010x} after the loss, {before[-1]:#010x} before it"
            for value in after if value & fields != before[-1] & fields]


def test_bad_lane_retried_until_it_shows_the_pattern():
    assert run_align_case("bad_lane") == []

