# ----------------------------------------------------------------------------
# test_restart_divider.py  restart divider against integer arithmetic
# ----------------------------------------------------------------------------
import random
import re
import shutil

import pytest

from test_regs import BUILD, COMMON, ROOT, icarus, passed

FRAME_SLOTS = 24
BLOCK_SLOTS = 2048
RING_BLOCKS = 7281
RING_EPOCHS = 8
PIN_LATENCY_SLOTS = 4
LENGTHS = (1, 104_167, 1_041_667, 2**21 - 1)
WORKED_C0 = 25_000_000
TOP = "tb_bfc_timing_divider"

LINE = re.compile(r"restart (\d+) c0 (\d+) length (\d+) slot (\d+) frame (\d+) label (\d+) "
                  r"label_slot (\d+) label_frame (\d+) ring (\d+) epoch (\d+)")


def expected(c0, length):
    # Python integers do not wrap, so a label below zero keeps the grid of
    # the absolute count.
    label = c0 - PIN_LATENCY_SLOTS
    block = c0 // BLOCK_SLOTS
    return {
        "slot": c0 % FRAME_SLOTS,
        "frame": (c0 // FRAME_SLOTS) % length,
        "label": label % 2**64,
        "label_slot": label % FRAME_SLOTS,
        "label_frame": (label // FRAME_SLOTS) % length,
        "ring": block % RING_BLOCKS,
        "epoch": (block // RING_BLOCKS) % RING_EPOCHS,
    }


def restart_counts():
    generator = random.Random(20)
    top = 2**64
    period = FRAME_SLOTS * 104_167
    ring = BLOCK_SLOTS * RING_BLOCKS
    counts = [WORKED_C0, 0, 1, 2, 3, 4, 5, 23, 24, 27, 28, 2047, 2048, 2049,
              top - 1, top - 2, top - 4, top - 5, top // 2, top // 2 - 1,
              period, period + 3, period + 4, 9 * period + 2,
              ring - 1, ring, ring * RING_EPOCHS - 1, ring * RING_EPOCHS, ring * RING_EPOCHS * 5 + 7,
              WORKED_C0 - 1, WORKED_C0 + 1, 2 * WORKED_C0]
    counts += [generator.getrandbits(64) for _ in range(40)]
    counts += [generator.getrandbits(generator.randint(8, 40)) for _ in range(8)]
    return counts


def test_worked_case_by_arithmetic():
    values = expected(WORKED_C0, 104_167)
    assert (values["slot"], values["frame"]) == (16, 104_163)
    assert WORKED_C0 // BLOCK_SLOTS == 12_207
    assert (values["ring"], values["epoch"]) == (4_926, 1)


def run_divider(work, rtl=ROOT / "rtl"):
    cases = [(c0, length) for c0 in restart_counts() for length in LENGTHS]
    work.mkdir(parents=True, exist_ok=True)
    case_file = work / "restarts.hex"
    case_file.write_text("".join(f"{length:06x}{c0:016x}\n" for c0, length in cases))
    text = icarus(TOP, work, rtl=rtl, plusargs=(f"+cases={case_file}", f"+count={len(cases)}"))
    assert passed(TOP, text), text[-3000:]
    return cases, text


def misses_of(cases, text):
    seen = {}
    for match in LINE.finditer(text):
        index = int(match.group(1))
        seen[index] = dict(zip(("c0", "length", "slot", "frame", "label", "label_slot", "label_frame",
                                "ring", "epoch"), (int(group) for group in match.groups()[1:])))
    assert sorted(seen) == list(range(len(cases))), f"{len(seen)} of {len(cases)} restarts reported"

    misses = []
    for index, (c0, length) in enumerate(cases):
        got = seen[index]
        if (got["c0"], got["length"]) != (c0, length):
            misses.append(f"restart {index}: ran c0 {got['c0']} length {got['length']}")
            continue
        want = expected(c0, length)
        for key, value in want.items():
            if got[key] != value:
                misses.append(f"c0 {c0} length {length}: {key} {got[key]}, arithmetic {value}")
    return misses, seen


def test_divider_against_arithmetic():
    cases, text = run_divider(BUILD / "divider")
    misses, seen = misses_of(cases, text)
    assert not misses, "\n".join(misses[:20])

    worked = seen[cases.index((WORKED_C0, 104_167))]
    assert (worked["slot"], worked["frame"], worked["ring"], worked["epoch"]) == (16, 104_163, 4_926, 1)


# Each fault goes into a copy of the timing unit, and the comparison with
# the arithmetic must report it. The first is the release 1.0 rule, which
# divided the wrapped label and so put a start at c0 < PIN_LATENCY_SLOTS on
# another grid.
FAULTS = [
    ("label_wraps", "if (frame_remainder < SLOT_WIDTH'(PIN_LATENCY_SLOTS)) begin",
     "if (1'b0) begin", "label_slot"),
    ("ring_one_bit_short", "if (divider_step < 7'(BLOCK_BITS))",
     "if (divider_step < 7'(BLOCK_BITS - 1))", "ring"),
    ("epoch_step_missing", "if (divider_step < 7'(EPOCH_WIDTH)) begin",
     "if (divider_step < 7'(EPOCH_WIDTH - 1)) begin", "epoch"),
]


@pytest.mark.parametrize("name,original,fault,field", FAULTS, ids=[f[0] for f in FAULTS])
def test_divider_fault_is_reported(name, original, fault, field):
    work = BUILD / "divider_faults" / name
    copy = work / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    (copy / "common").mkdir(parents=True)
    shutil.copy(ROOT / "rtl" / "bfc_pkg.sv", copy)
    for common in COMMON:
        shutil.copy(ROOT / "rtl" / "common" / common, copy / "common")
    shutil.copytree(ROOT / "rtl" / "regs", copy / "regs", ignore=shutil.ignore_patterns("tb", "*.md"))
    target = copy / "regs" / "bfc_timing.sv"
    text = target.read_text()
    assert text.count(original) == 1, f"fault site for {name} not found exactly once"
    target.write_text(text.replace(original, fault))
    cases, output = run_divider(work, rtl=copy)
    misses, _ = misses_of(cases, output)
    assert any(f": {field} " in miss for miss in misses), misses[:5]
