# ----------------------------------------------------------------------------
# test_rejoin.py  two boards, one rejoining after an array reset
# ----------------------------------------------------------------------------
import re
import shutil

from test_regs import BUILD, COMMON, ROOT, TESTBENCH, design_sources, passed, run, tool

TOP = "tb_bfc_timing_boards"
FRAME_SLOTS = 24
BLOCK_SLOTS = 2048
RING_BLOCKS = 7281
RING_EPOCHS = 8
LATENCY = 3

START = re.compile(r"board (\d) start c0 (\d+) slot (\d+) frame (\d+) label_slot (\d+) label_frame (\d+) "
                   r"ring (\d+) epoch (\d+)")
INTEGRATION = re.compile(r"board (\d) integration starts at label (\d+)")


def check_rejoin(text, second, length):
    """Board A starts at count 0 and board B rejoins one second later."""
    assert passed(TOP, text), text[-3000:]
    starts = {}
    for match in START.finditer(text):
        board, c0, slot, frame, label_slot, label_frame, ring, epoch = (int(g) for g in match.groups())
        label = c0 - LATENCY
        block = c0 // BLOCK_SLOTS
        assert (slot, frame) == (c0 % FRAME_SLOTS, (c0 // FRAME_SLOTS) % length), match.group(0)
        assert (label_slot, label_frame) == (label % FRAME_SLOTS, (label // FRAME_SLOTS) % length), match.group(0)
        assert (ring, epoch) == (block % RING_BLOCKS, (block // RING_BLOCKS) % RING_EPOCHS), match.group(0)
        starts[board] = c0
    assert starts == {0: 0, 1: second}, starts

    # Every integration starts at a label that is a multiple of 24 x length,
    # and the first one after board B's start is the same on both boards.
    labels = {0: [], 1: []}
    for match in INTEGRATION.finditer(text):
        labels[int(match.group(1))].append(int(match.group(2)))
    period = FRAME_SLOTS * length
    for board in labels:
        assert labels[board] and all(label % period == 0 for label in labels[board]), labels
    first = -(-(second - LATENCY) // period) * period
    assert labels[1][0] == first and first in labels[0], (first, labels)
    return starts, labels


def run_short(work, rtl=ROOT / "rtl"):
    # A short second with an integration of 7 frames, so both boards cross
    # several integrations. The device second runs in timing_second.py.
    work.mkdir(parents=True, exist_ok=True)
    image = work / f"{TOP}.vvp"
    code, text = run([tool("iverilog"), "-g2012", "-o", image, "-s", TOP, f"-P{TOP}.REJOIN=1",
                      f"-P{TOP}.LENGTH=7", *design_sources(rtl), TESTBENCH / f"{TOP}.sv"], work)
    assert code == 0, text
    return run([tool("vvp"), "-n", image], work)[1]


def test_rejoin_short_second():
    check_rejoin(run_short(BUILD / "rejoin_short"), 1000, 7)


def test_wrapped_label_fails_rejoin():
    # The release 1.0 divider took the wrapped label of a start at count 0,
    # which puts board A on another frame grid.
    work = BUILD / "rejoin_fault"
    copy = work / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    (copy / "common").mkdir(parents=True)
    shutil.copy(ROOT / "rtl" / "bfc_pkg.sv", copy)
    for common in COMMON:
        shutil.copy(ROOT / "rtl" / "common" / common, copy / "common")
    shutil.copytree(ROOT / "rtl" / "regs", copy / "regs", ignore=shutil.ignore_patterns("tb", "*.md"))
    target = copy / "regs" / "bfc_timing.sv"
    original = "if (frame_remainder < SLOT_WIDTH'(PIN_LATENCY_SLOTS)) begin"
    assert target.read_text().count(original) == 1
    target.write_text(target.read_text().replace(original, "if (1'b0) begin"))
    text = run_short(work, rtl=copy)
    assert f"FAIL {TOP}" in text and "board 0 at label" in text, text[-3000:]
