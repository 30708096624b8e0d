# ----------------------------------------------------------------------------
# test_transient.py  transient unit testbench runs
# ----------------------------------------------------------------------------
import collections
import fcntl
import hashlib
import json
import os
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "transient" / "tests"
CASES = ROOT / "tests" / "cases" / "transient_ring.json"
PRIMITIVES = ("ODDRX1F", "OFS1P3DX", "OFS1P3BX", "IFS1P3DX", "BB")
SOURCES = ([ROOT / "sim" / "ecp5" / f"{name}.sv" for name in PRIMITIVES]
           + sorted((ROOT / "rtl" / "sdram").glob("*.sv"))
           + [ROOT / "rtl" / "common" / "bfc_sync_bit.sv",
              ROOT / "rtl" / "regs" / "bfc_event_counter.sv"]
           + sorted((ROOT / "rtl" / "transient").glob("*.sv"))
           + [ROOT / "tb" / "bfc_sdram_model.sv",
              ROOT / "tests" / "transient" / "tb_transient.sv"])
TIME_LIMIT = 600
RECORDS = 512
BURSTS = 9
BURST_WORDS = 256
PORT_BEAMS = ((0, 1, 2, 3, 8), (4, 5, 6, 7))

# The scenarios run on a ring of 7 blocks with the design's three-bit tag,
# so that the writer laps the ring within a short run and slots and epochs
# wrap at a length that is not a power of two.
RING = 7
DESIGN_RING = 7281


# ==================================================================== build and run
def build(ring_blocks, tag_bits, sources=SOURCES, name=None):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    target = BUILD / (name or f"ring{ring_blocks}_tag{tag_bits}")
    binary = target / "Vtb_transient"
    command = ["verilator", "--binary", "--timing", "--timescale-override", "1ns/1ps",
               "-j", "2", "-O2", "--top-module", "tb_transient", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Mdir", str(target), f"-GRING_BLOCKS={ring_blocks}",
               f"-GTAG_BITS={tag_bits}"] + [str(p) for p in sources]
    stamp = target / "command.txt"
    digest = hashlib.sha256("".join(p.read_text() for p in sources).encode()).hexdigest()
    key = " ".join(command) + "\n" + digest
    target.mkdir(parents=True, exist_ok=True)
    # Parallel workers share one build per ring size.
    with open(target / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.exists() and stamp.exists() and stamp.read_text() == key:
            return binary
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            pytest.fail(f"verilator failed:\n{result.stdout[-4000:]}\n{result.stderr[-4000:]}")
        stamp.write_text(key)
    return binary


class Outcome:
    def __init__(self, output):
        self.output = output
        self.sent = collections.defaultdict(dict)
        self.headers = {}
        self.omitted = []
        self.dropped = []
        self.packets_dropped = []
        self.ignored = 0
        self.triggers = []
        self.starts = []
        self.resets = []
        self.window_closed = []
        self.counters = None
        self.state = None
        self.passed = False
        self.hold_engaged = False
        self.whole = {}
        self.writes = []
        self.payloads = []
        for line in output.splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "EVENT":
                kind, values = fields[1], [int(v) for v in fields[2:] if v.lstrip("-").isdigit()]
                if kind == "sent":
                    self.sent[values[2]][values[1]] = values[3] == 1
                elif kind == "frame_start":
                    self.headers[values[2]] = (values[3], values[4])
                elif kind == "omitted":
                    self.omitted.append(values[1])
                elif kind == "dropped":
                    self.dropped.append(values[1])
                elif kind == "packet_dropped":
                    self.packets_dropped.append((values[1], values[2]))
                elif kind == "trigger_ignored":
                    self.ignored += 1
                elif kind == "trigger":
                    self.triggers.append(values)
                elif kind == "start":
                    self.starts.append(values)
                elif kind == "array_reset":
                    self.resets.append(values[0])
                elif kind == "window_closed":
                    self.window_closed.append(values[0])
                elif kind == "hold_engaged":
                    self.hold_engaged = True
                elif kind == "whole":
                    self.whole[values[1]] = values[2]
            elif fields[0] == "WRITE":
                self.writes.append((int(fields[2]), [int(word, 16) for word in fields[3:]]))
            elif fields[0] == "PAYLOAD":
                self.payloads.append((int(fields[1]), int(fields[2]),
                                      [int(word, 16) for word in fields[3:]]))
            elif fields[0] == "COUNTERS":
                self.counters = dict(zip(("dropped", "omitted", "ignored", "packets_a",
                                          "packets_b", "drop_flag"), map(int, fields[1:])))
            elif fields[0] == "STATE":
                self.state = tuple(map(int, fields[1:]))
            elif line == "tb_transient: PASS":
                self.passed = True

    def sent_blocks(self, ports=(0, 1)):
        """Blocks whose packets were taken whole and correct on every given port."""
        return sorted(b for b, taken in self.sent.items()
                      if all(taken.get(p) for p in ports))


def run(binary, name, script, options=()):
    folder = binary.parent / "runs"
    folder.mkdir(exist_ok=True)
    path = folder / f"{name}.{os.getpid()}.txt"
    path.write_text("\n".join(script) + "\n")
    try:
        result = subprocess.run([str(binary), f"+script={path}", *options], cwd=ROOT,
                                capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        pytest.fail(f"{name} ran over {TIME_LIMIT} s")
    output = result.stdout + result.stderr
    outcome = Outcome(output)
    assert result.returncode == 0, output[-6000:]
    assert outcome.counters is not None, output[-6000:]
    return outcome


def check_clean(outcome):
    errors = [l for l in outcome.output.splitlines() if "ERROR" in l or "%Error" in l]
    assert not errors, "\n".join(errors[:20])
    assert outcome.passed, outcome.output[-4000:]


def record(block, index=0):
    return RECORDS * block + index


# ==================================================================== SDRAM and payload model
# Beams 0 to 2 of a record carry its count and pass, as the bench makes
# them, so that a block read back from the SDRAM names its own records.
def beam_word(count, run_pass, beam):
    low, high = count & 0xFFFF, (count >> 16) & 0xFFFF
    if beam == 0:
        return low
    if beam == 1:
        return high
    if beam == 2:
        return ((run_pass & 0xFF) << 8) | ((count >> 32) & 0xFF)
    return ((low * (0x9E37 + 2 * beam)) & 0xFFFF) ^ high ^ (((run_pass & 0xFF) << 8)
                                                            | (beam << 4) | 0x5)


def block_halfwords(block, run_pass):
    """Halfword 9r + k of a block is beam k of record r."""
    return [beam_word(RECORDS * block + r, run_pass, k) for r in range(RECORDS) for k in range(9)]


def words_of(halfwords):
    """Word w holds halfword 2w + 1 above halfword 2w."""
    return [halfwords[2 * w] | (halfwords[2 * w + 1] << 16) for w in range(len(halfwords) // 2)]


def port_words(block, run_pass, port):
    halfwords = [beam_word(RECORDS * block + r, run_pass, k)
                 for r in range(RECORDS) for k in PORT_BEAMS[port]]
    return words_of(halfwords)


def burst_of(block, halfword, ring_blocks):
    """SDRAM burst holding halfword h of a block: 9 s + h div 512."""
    return BURSTS * (block % ring_blocks) + halfword // (2 * BURST_WORDS)


def check_trace(outcome, ring_blocks, must_store=()):
    """Rebuilds the SDRAM from the traced write bursts. Each time the ninth
    burst of a slot has been written, the slot must hold one whole block of
    that slot, record r beam k in halfword 9r + k, and every block in
    must_store and every block sent must have been found so. The payload of
    every sent frame must equal the block's beams of its port."""
    memory = {}
    stored = {}
    assert outcome.writes, "no write burst traced"
    for burst, words in outcome.writes:
        assert len(words) == BURST_WORDS, f"burst {burst} has {len(words)} words"
        assert 0 <= burst < BURSTS * ring_blocks, f"burst {burst} outside the ring"
        slot, part = divmod(burst, BURSTS)
        for index, word in enumerate(words):
            memory[BURST_WORDS * burst + index] = word
        if part != BURSTS - 1:
            continue
        base = BURSTS * BURST_WORDS * slot
        if any(base + w not in memory for w in range(BURSTS * BURST_WORDS)):
            continue
        words = [memory[base + w] for w in range(BURSTS * BURST_WORDS)]
        count = (words[0] & 0xFFFF) | ((words[0] >> 16) << 16) | ((words[1] & 0xFF) << 32)
        run_pass = (words[1] >> 8) & 0xFF
        block = count // RECORDS
        if count % RECORDS or outcome.whole.get(block, -1) & 0xFF != run_pass:
            continue
        assert block % ring_blocks == slot, f"block {block} found in slot {slot}"
        assert words == words_of(block_halfwords(block, run_pass)), \
            f"block {block} in slot {slot} is not packed as halfword 9r + k"
        stored[block] = run_pass
    for block in must_store:
        assert block in stored, f"block {block} never found whole in slot {block % ring_blocks}"
    assert outcome.payloads, "no payload traced"
    for port, block, words in outcome.payloads:
        assert block in stored, f"block {block} sent but not found in the SDRAM trace"
        assert len(words) == (1280, 1024)[port]
        assert words == port_words(block, outcome.whole[block], port), \
            f"port {port} payload of block {block} differs from the model"
    return stored


# ==================================================================== model cases
# The model's ring has 4 blocks of 2 records and a one-bit tag. The bench
# runs the unit with 4 blocks and a one-bit tag, and each model record stands
# for half a block of 256 records, so record r of the model is record
# 512 (r div 2) + 256 (r mod 2) of the unit.
def case_record(count):
    return RECORDS * (count // 2) + (RECORDS // 2) * (count % 2)


def case_burst(count, ring_blocks):
    """SDRAM burst holding the last halfword of the last unit record of
    model record count."""
    last = case_record(count) + RECORDS // 2 - 1
    return burst_of(last // RECORDS, 9 * (last % RECORDS) + 8, ring_blocks)


def case_script(case, ring_blocks):
    script = []
    for event in case["events"]:
        if "at" in event:
            script.append(f"records {case_record(event['at'])}")
        if "during_frame_of" in event:
            script.append(f"frame_of {event['during_frame_of']}")
        if "after_request_of" in event:
            script.append(f"request_of {case_burst(event['after_request_of'], ring_blocks)}")
        kind = event["kind"]
        if kind in ("start", "armed_restart"):
            script.append(f"{'start' if kind == 'start' else 'restart'} "
                          f"{4 * case_record(event['count'])}")
        elif kind == "trigger":
            # A trigger after the clearing pass lands in a later block than the
            # model's, because the pass outlasts a block. The bench then opens
            # the same blocks with a larger P.
            first = event["block"] - event["before"]
            last = event["block"] + event["after"]
            expected = event["block"]
            if event.get("after_clearing_pass"):
                script.append("clearing_done")
                expected = -1
            script.append(f"trigger {first} {last} {expected}")
        elif kind == "abort":
            script.append("abort")
        elif kind == "fifo_room":
            script.append(f"room {event['port']} {int(event['room'])}")
        elif kind == "sdram_hold":
            # The burst buffer holds two bursts, so the hold ends 16 records
            # into the model's block instead of at its half.
            until = RECORDS * (event["until_at"] // 2) + 16
            script.append(f"hold {case_burst(event['request_of'], ring_blocks)} {until}")
        else:
            raise ValueError(f"unknown event kind {kind}")
    script.append("settle 400000")
    return script


def load_cases():
    if not CASES.exists():
        pytest.fail(f"{CASES} is missing")
    return json.loads(CASES.read_text())


CASE_NAMES = sorted(json.loads(CASES.read_text())["cases"]) if CASES.exists() else ["missing"]


@pytest.fixture(scope="module")
def model_bench():
    ring = load_cases()["ring"]
    assert ring["blocks"] == 4 and ring["tag_bits"] == 1 and ring["records_per_block"] == 2
    return build(ring["blocks"], ring["tag_bits"])


def check_case(outcome, case):
    expect = case["expect"]
    check_clean(outcome)
    assert outcome.sent_blocks() == sorted(expect["sent"]), outcome.output[-4000:]
    for block, counts in expect.get("sent_counts", {}).items():
        assert counts == [2 * int(block), 2 * int(block) + 1]
    if "omitted" in expect:
        assert sorted(outcome.omitted) == sorted(expect["omitted"])
        assert outcome.counters["omitted"] == len(expect["omitted"])
    if "dropped" in expect:
        assert sorted(outcome.dropped) == sorted(expect["dropped"])
        assert outcome.counters["dropped"] == len(expect["dropped"])
    if "triggers_ignored" in expect:
        assert outcome.counters["ignored"] == expect["triggers_ignored"]
    if expect.get("window_ends_at_restart"):
        restarts = [s[0] for s in outcome.starts if s[2] == 1]
        assert restarts and outcome.window_closed
        assert outcome.window_closed[0] - restarts[0] <= 2, (restarts, outcome.window_closed)
    if any(event["kind"] == "sdram_hold" for event in case["events"]):
        assert outcome.hold_engaged, "the held burst was never requested while held"
    # every case must end with the window closed and the readout idle
    assert outcome.state == (0, 0, 0), outcome.state


@pytest.mark.parametrize("name", CASE_NAMES)
def test_model_case(model_bench, name):
    check_model_case(model_bench, name)


def check_model_case(binary, name):
    case = load_cases()["cases"][name]
    outcome = run(binary, name, case_script(case, 4))
    check_case(outcome, case)


# ==================================================================== scenarios
def check_window_bit_exact(bench):
    outcome = run(bench, "window_bit_exact", [
        "start 0",
        f"records {record(5, 100)}",
        "trigger 2 7 5",
        "settle 400000",
    ], ["+trace"])
    check_clean(outcome)
    assert outcome.triggers[0][1:] == [5, 3, 3]
    assert outcome.sent_blocks() == [2, 3, 4, 5, 6, 7]
    assert outcome.omitted == [] and outcome.dropped == []
    assert outcome.counters == dict(dropped=0, omitted=0, ignored=0, packets_a=0, packets_b=0,
                                    drop_flag=0)
    # block 7 laps the ring of 7 into slot 0
    check_trace(outcome, RING, must_store=range(0, 8))


def check_records_eight_cycles_apart(bench):
    # Records eight cycles apart, the least the writer takes. With both links
    # down the window's packets are dropped and no burst is read, so every
    # block is written whole.
    outcome = run(bench, "records_eight_cycles_apart", [
        "start 0",
        "able 0 0",
        "able 1 0",
        f"records {record(9, 100)}",
        "trigger 4 9 9",
        "settle 400000",
    ], ["+trace", "+spacing=8"])
    check_clean(outcome)
    assert outcome.dropped == [] and outcome.counters["dropped"] == 0
    assert outcome.counters["packets_a"] == 6 and outcome.counters["packets_b"] == 6
    # no frame is sent, so the payload check takes one made from the model
    outcome.payloads = [(0, 2, port_words(2, 1, 0))]
    check_trace(outcome, RING, must_store=range(0, 9))


def check_window_at_fifteen_cycle_spacing(bench):
    # Records fifteen cycles apart beside a readout at full rate. A buffer
    # half must be free again 56 records after it was handed over, and a
    # write can wait for a read burst, a queued read burst and a refresh
    # (534 cycles) and then takes 258 more.
    outcome = run(bench, "window_at_fifteen_cycle_spacing", [
        "start 0",
        f"records {record(5, 100)}",
        "trigger 2 7 5",
        "settle 400000",
    ], ["+trace", "+spacing=15"])
    check_clean(outcome)
    assert outcome.sent_blocks() == [2, 3, 4, 5, 6, 7]
    assert outcome.omitted == [] and outcome.dropped == []
    check_trace(outcome, RING, must_store=range(0, 8))


def check_readout_held_off(bench):
    # Port A can take frames but has no room, so the writer laps the ring and
    # drops the frozen blocks. A later trigger finds them cleared.
    outcome = run(bench, "readout_held_off", [
        "start 0",
        "room 0 0",
        f"records {record(2, 100)}",
        "trigger 0 2 2",
        f"records {record(9, 256)}",
        "room 0 1",
        f"records {record(12, 100)}",
        "trigger 7 12 12",
        "settle 400000",
    ])
    check_clean(outcome)
    assert outcome.sent_blocks() == [0, 1, 2, 10, 11, 12]
    assert sorted(outcome.dropped) == [7, 8, 9]
    assert sorted(outcome.omitted) == [7, 8, 9]
    assert outcome.counters["dropped"] == 3 and outcome.counters["omitted"] == 3
    # the flag is cleared by the second trigger
    assert outcome.counters["drop_flag"] == 0


def check_blocks_below_start(bench):
    # blocks 1 and 2 lie below the start block 3 and are omitted at once
    outcome = run(bench, "blocks_below_start", [
        f"start {4 * record(3)}",
        f"records {record(4, 100)}",
        "trigger 1 4 4",
        "settle 400000",
    ])
    check_clean(outcome)
    assert outcome.sent_blocks() == [3, 4]
    assert sorted(outcome.omitted) == [1, 2]
    assert outcome.counters["omitted"] == 2


def check_port_cannot_take_frames(bench):
    # Port B's link is down for the first two blocks, with no FIFO room, and
    # returns mid-window.
    outcome = run(bench, "port_cannot_take_frames", [
        "start 0",
        "able 1 0",
        "room 1 0",
        f"records {record(4, 100)}",
        "trigger 1 5 4",
        "frame_of 2",
        "able 1 1",
        "room 1 1",
        "settle 400000",
    ])
    check_clean(outcome)
    assert outcome.sent_blocks(ports=(0,)) == [1, 2, 3, 4, 5]
    assert outcome.sent_blocks() == [3, 4, 5]
    assert outcome.packets_dropped == [(1, 1), (1, 2)]
    assert outcome.counters["packets_b"] == 2 and outcome.counters["packets_a"] == 0
    assert outcome.state == (0, 0, 0)


def check_mask_and_bank_in_window(bench):
    # converter 2 lost from record 300 of block 2 until record 10 of block 3,
    # and the weight bank swaps at record 0 of block 3
    outcome = run(bench, "mask_and_bank_in_window", [
        f"mask {record(2, 300)} 4",
        f"bank {record(3)} 1",
        "start 0",
        f"records {record(3, 10)}",
        "mask 0 0",
        f"records {record(4, 100)}",
        "trigger 1 4 4",
        "settle 400000",
    ])
    check_clean(outcome)
    assert outcome.sent_blocks() == [1, 2, 3, 4]
    assert outcome.headers == {1: (0, 0), 2: (4, 0), 3: (4, 1), 4: (0, 1)}


def check_array_reset_during_readout(bench):
    # The frame of block 1 is finished, the window ends at the reset, and the
    # table is cleared after the release. The new start at block 20 (slot 6,
    # epoch 2) has its window across the wrap to block 21 (slot 0, epoch 3).
    outcome = run(bench, "array_reset_during_readout", [
        "start 0",
        f"records {record(3, 100)}",
        "trigger 0 3 3",
        "frame_of 1",
        "array_reset 100 1",
        "trigger 0 3 -1",
        "clearing_done",
        f"start {4 * record(20)}",
        f"records {record(21, 100)}",
        "trigger 18 21 21",
        "settle 400000",
    ])
    check_clean(outcome)
    assert outcome.sent_blocks() == [0, 1, 20, 21]
    assert sorted(outcome.omitted) == [18, 19]
    assert outcome.resets and outcome.window_closed[0] - outcome.resets[0] <= 2
    # triggers in the first cycle after the release and while stopped are
    # ignored
    assert outcome.counters["ignored"] == 2


def check_restart_during_readout(bench):
    # A forward restart during the frame of block 1: the frame ends, the
    # window [0, 3] ends, and blocks 2 and 3 are neither sent nor omitted.
    outcome = run(bench, "restart_during_readout", [
        "start 0",
        f"records {record(3, 100)}",
        "trigger 0 3 3",
        "frame_of 1",
        f"restart {4 * record(40, 200)}",
        "clearing_done",
        f"records {record(42, 100)}",
        "trigger 39 42 42",
        "settle 400000",
    ])
    check_clean(outcome)
    assert outcome.sent_blocks() == [0, 1, 41, 42]
    # 39 is below m0 = 40, and 40 was not written from its record 0
    assert sorted(outcome.omitted) == [39, 40]
    assert outcome.dropped == []


def check_restart_after_count_jump(bench):
    # An armed restart jumps the count to block 68, ring slot 5 and epoch 1
    # of the ring of 7, and the window 67 to 72 runs across the wrap from
    # slot 6 to slot 0 and epoch 1 to 2. Every burst written before and after
    # the jump sits at the address of its block's slot.
    outcome = run(bench, "restart_after_count_jump", [
        "start 0",
        f"records {record(2, 100)}",
        f"restart {4 * record(68)}",
        "clearing_done",
        f"records {record(71, 100)}",
        "trigger 67 72 71",
        "settle 400000",
    ], ["+trace"])
    check_clean(outcome)
    starts = [values[1] for values in outcome.starts]
    assert starts == [0, 4 * record(68)]
    assert outcome.sent_blocks() == [68, 69, 70, 71, 72]
    assert outcome.omitted == [67] and outcome.dropped == []
    check_trace(outcome, RING, must_store=[0, 1, 68, 69, 70, 71, 72])


def check_ignored_triggers(bench):
    # stopped, during the clearing pass after a restart, while a window is
    # open, and in the cycle of an abort
    outcome = run(bench, "ignored_triggers", [
        "trigger 0 0 -1",
        "start 0",
        f"records {record(2, 100)}",
        f"restart {4 * record(2, 200)}",
        "trigger 0 2 -1",
        "clearing_done",
        f"records {record(4, 100)}",
        "trigger_abort",
        "trigger_pin 3 4 4",
        "cycles 20",
        "trigger 3 4 -1",
        "settle 400000",
    ])
    check_clean(outcome)
    assert len(outcome.triggers) == 1
    assert outcome.counters["ignored"] == 4
    assert outcome.sent_blocks() == [3, 4]


def check_host_abort(bench):
    # While port A has no room, an abort omits blocks 1 to 6 at once. Blocks
    # 1 to 4 are complete and cleared, 5 is in the writer and 6 not yet
    # written, so both leave without a clear and 5 is sent by the next window.
    # An abort with no window open has no effect, and an abort during the
    # frame of block 8 lets that frame end.
    outcome = run(bench, "host_abort", [
        "start 0",
        f"records {record(5, 100)}",
        "room 0 0",
        "trigger 1 6 5",
        "cycles 200",
        "abort",
        "settle 400000",
        "room 0 1",
        "abort",
        f"records {record(6, 300)}",
        "trigger 3 6 6",
        "settle 400000",
        f"records {record(9, 100)}",
        "trigger 8 9 9",
        "frame_of 8",
        "abort",
        "settle 400000",
    ])
    check_clean(outcome)
    assert outcome.sent_blocks() == [5, 6, 8]
    assert sorted(outcome.omitted) == [1, 2, 3, 3, 4, 4, 5, 6, 9]
    assert outcome.counters["omitted"] == 9
    assert outcome.dropped == []


def check_buffer_overflow(bench):
    # The controller holds the first burst of block 1 (burst 9 of slot 1)
    # until record 150, so both buffer halves are full when record 113 runs
    # into the third burst. The rest of block 1 is dropped and counted, and
    # its entry stays cleared.
    outcome = run(bench, "buffer_overflow", [
        "start 0",
        f"hold {burst_of(1, 0, RING)} {record(1, 150)}",
        f"records {record(3, 100)}",
        "trigger 0 2 3",
        "settle 400000",
    ])
    check_clean(outcome)
    assert outcome.hold_engaged
    assert outcome.dropped == [1] and outcome.counters["dropped"] == 1
    assert outcome.omitted == [1]
    assert outcome.sent_blocks() == [0, 2]


def check_last_burst_held_over_straddle(bench):
    # The controller holds the last burst of block 0 until record 60 of
    # block 1. Record 56 of block 1 ends the first burst and runs into the
    # half that still holds it, so the rest of block 1 is dropped, and
    # block 0 is sent as written.
    outcome = run(bench, "last_burst_held_over_straddle", [
        "start 0",
        f"hold {burst_of(0, 9 * 511, RING)} {record(1, 60)}",
        f"records {record(3, 100)}",
        "trigger 0 2 3",
        "settle 400000",
    ], ["+trace"])
    check_clean(outcome)
    assert outcome.hold_engaged
    assert outcome.dropped == [1] and outcome.omitted == [1]
    assert outcome.sent_blocks() == [0, 2]
    check_trace(outcome, RING, must_store=[0, 2])


def check_ring_wrap_full_size(binary):
    # the design's ring and tag: blocks 58,246 and 58,247 in slots 7,279 and
    # 7,280 with epoch 7, blocks 58,248 to 58,250 in slots 0 to 2 with epoch 0
    outcome = run(binary, "ring_wrap_full_size", [
        f"start {4 * record(58246)}",
        f"records {record(58249, 100)}",
        "trigger 58246 58250 58249",
        "settle 400000",
    ], ["+trace"])
    check_clean(outcome)
    assert outcome.sent_blocks() == [58246, 58247, 58248, 58249, 58250]
    assert outcome.omitted == [] and outcome.dropped == []
    check_trace(outcome, DESIGN_RING, must_store=range(58246, 58251))


# Each scenario runs on the ring of 7 blocks, except the wrap at full size.
SCENARIOS = {
    "window_bit_exact": (RING, check_window_bit_exact),
    "records_eight_cycles_apart": (RING, check_records_eight_cycles_apart),
    "window_at_fifteen_cycle_spacing": (RING, check_window_at_fifteen_cycle_spacing),
    "readout_held_off": (RING, check_readout_held_off),
    "blocks_below_start": (RING, check_blocks_below_start),
    "port_cannot_take_frames": (RING, check_port_cannot_take_frames),
    "mask_and_bank_in_window": (RING, check_mask_and_bank_in_window),
    "array_reset_during_readout": (RING, check_array_reset_during_readout),
    "restart_during_readout": (RING, check_restart_during_readout),
    "restart_after_count_jump": (RING, check_restart_after_count_jump),
    "ignored_triggers": (RING, check_ignored_triggers),
    "host_abort": (RING, check_host_abort),
    "buffer_overflow": (RING, check_buffer_overflow),
    "last_burst_held_over_straddle": (RING, check_last_burst_held_over_straddle),
    "ring_wrap_full_size": (DESIGN_RING, check_ring_wrap_full_size),
}


@pytest.mark.parametrize("name", sorted(SCENARIOS))
def test_scenario(name):
    ring_blocks, check = SCENARIOS[name]
    check(build(ring_blocks, 3))
