# ----------------------------------------------------------------------------
# tb_transient_expect.py  expected transient packets, windows and counters
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from tb_expect import FORMAT_VERSION, TYPE_TRANSIENT, valid_matrix
from tb_station import (BEAMS, PIN_LATENCY_SLOTS, SLOT_PS, SPI_READ_PS, SPI_WRITE_PS,
                        START_JOIN_READS, TRANSIENT_BEAMS, array_resets, model, net_register,
                        script_clock, us)

# ---------------------------------------------------------------- registers
TRANSIENT_CONTROL         = 0x060
TRANSIENT_WINDOW          = 0x061
TRANSIENT_STATUS          = 0x062
TRANSIENT_DROPPED         = 0x063
TRANSIENT_OMITTED         = 0x064
TRIGGERS_IGNORED          = 0x065
TRANSIENT_PACKETS_DROPPED = 0x066
TRANSIENT_PORTS           = 0x9

CONTROL_TRIGGER = 1 << 0
CONTROL_ABORT   = 1 << 1
STATUS_OPEN     = 1 << 0
STATUS_CLEARING = 1 << 1
STATUS_DROPPED  = 1 << 2

TRANSIENT_READS = [TRANSIENT_WINDOW, TRANSIENT_STATUS, TRANSIENT_DROPPED, TRANSIENT_OMITTED,
                   TRIGGERS_IGNORED, TRANSIENT_PACKETS_DROPPED, TRANSIENT_PACKETS_DROPPED + 1]

# ---------------------------------------------------------------- ring figures
# The ring holds 7,281 blocks of 512 nine-beam records (18 B). Block m sits
# in slot m mod 7,281 with the epoch tag (m div 7,281) mod 8, and slot s
# takes SDRAM words 2,304 s to 2,304 s + 2,303, nine bursts of 256 words.
# The clearing pass sweeps all 8,192 table addresses.
BLOCK_RECORDS = 512
RING_BLOCKS   = 7_281
RING_EPOCHS   = 8
WINDOW_LIMIT  = RING_BLOCKS // 2
BLOCK_WORDS   = BLOCK_RECORDS * BEAMS // 2
BURST_WORDS   = 256
BLOCK_BURSTS  = BLOCK_WORDS // BURST_WORDS
RING_BURSTS   = RING_BLOCKS * BLOCK_BURSTS
CLEARING_PS   = 8_192 * 10_000

# The clearing pass follows every power-on reset, from at most 8 array
# cycles after the release (interface, resets at the interface)
CLEARING_START_PS = 8 * 10_000


def status_after_power_on(value, read_ps, release_ps):
    """TRANSIENT_STATUS values that a read whose frame starts at read_ps may
    return after a power-on reset released at release_ps. A read is taken
    somewhere in its frame, so a frame that meets either end of the clearing
    pass may see either value."""
    frame_end = read_ps + SPI_READ_PS
    if read_ps >= release_ps + CLEARING_START_PS and frame_end <= release_ps + CLEARING_PS:
        return {value | STATUS_CLEARING}
    if read_ps >= release_ps + CLEARING_START_PS + CLEARING_PS:
        return {value}
    return {value, value | STATUS_CLEARING}

# ---------------------------------------------------------------- timing bounds (ps)
# A block is complete once its last record has been written to the SDRAM,
# within COMPLETE_LATE of its newest sample reaching the pins. The readout
# sends a block in no less than FRAME_MIN (its 2,304 SDRAM words at one word
# per array cycle) and starts the next one within SERVICE_MAX, which
# allows for a beam frame of the port in between. A port's buffer holds a
# frame for up to NET_HOLD after the readout's decision, and a port that
# stops taking frames within it drops the frame itself, uncounted by the
# readout. Events closer than MARGIN to a bound are refused, because either
# outcome would then be correct.
COMPLETE_LATE = 10_000_000
FRAME_MIN     = 23_040_000
SERVICE_MAX   = 90_000_000
NET_HOLD      = 90_000_000
DECIDE_LATE   = 3_000_000
MARGIN        = 3_000_000
PORT_SETTLE   = 5_000_000
PIN_TRIGGER_PS = 100_000


class Ambiguous(ValueError):
    """The scenario puts an event where the specification allows more than
    one outcome."""


# ---------------------------------------------------------------- ring layout
def ring_slot(block):
    return block % RING_BLOCKS


def ring_epoch(block):
    return (block // RING_BLOCKS) % RING_EPOCHS


def block_bursts(block):
    """Burst numbers of a block's slot in the order the readout reads them."""
    return [BLOCK_BURSTS * ring_slot(block) + step for step in range(BLOCK_BURSTS)]


def sdram_address(word):
    """Model address {bank, row, column} of a ring word: burst q = word div
    256 sits in bank q[2:1], row q[15:3] and columns from 256 q[0]."""
    burst, offset = divmod(word, BURST_WORDS)
    bank, row, column = (burst >> 1) & 3, burst >> 3, BURST_WORDS * (burst & 1) + offset
    return (bank << 22) | (row << 9) | column


def block_words(quant_re, quant_im):
    """The 2,304 SDRAM words of a block of records (512, 9): halfword 9r + k
    holds {I, Q} of beam k of record r, and word w = {halfword 2w + 1,
    halfword 2w}."""
    halfwords = ((np.asarray(quant_re, dtype=np.int64) & 0xFF) << 8) | \
        (np.asarray(quant_im, dtype=np.int64) & 0xFF)
    halfwords = halfwords.reshape(-1)
    return halfwords[0::2] | (halfwords[1::2] << 16)


# ---------------------------------------------------------------- records
@dataclass
class Block:
    number: int
    epoch: int
    complete_ps: int
    mask: int
    bank: int
    payloads: tuple
    words: np.ndarray = None


def pins_ps(epoch, count, case):
    return epoch.start_ps + case["pin_offset_ps"] + (count - epoch.count) * SLOT_PS


def transient_payload(block, port, mask, bank, station_id, quant_re, quant_im):
    """UDP payload of a block's transient packet on a port, in the beam
    layout of its beams: 0 to 3 and 8 on port A, 4 to 7 on port B."""
    beams = list(TRANSIENT_BEAMS[port])
    header = (4 * BLOCK_RECORDS * block).to_bytes(8, "big") + \
        bytes([TYPE_TRANSIENT, FORMAT_VERSION, beams[0], len(beams), mask & 0x0F, bank & 1]) + \
        (station_id & 0xFFFF).to_bytes(2, "big")
    body = np.stack([np.asarray(quant_re)[:, beams], np.asarray(quant_im)[:, beams]],
                    axis=2).astype(np.int8)
    return header + body.tobytes()


def record_blocks(plan, scenes, spans, strict=True):
    """Whole blocks of records of every epoch, from the model's requantized
    beam samples: one record per beam sample, mask and bank per record, and
    a block only when all 512 records were formed in one epoch. Unless
    strict, a block whose outcome the epoch's edges leave open is left out
    instead of refused."""
    _, _, _, station = model()
    case = plan.case
    blocks = {}
    for number, (epoch, epoch_scene) in enumerate(zip(plan.epochs, scenes)):
        first = epoch.first_read
        last = epoch.count + (epoch.end_ps - epoch.start_ps) // SLOT_PS - 1 - PIN_LATENCY_SLOTS
        rows = slice(first - epoch_scene.first_count, last - epoch_scene.first_count + 1)
        samples = epoch_scene.samples[rows]
        if samples.shape[0] < 64:
            continue
        valid = valid_matrix(first, samples.shape[0], spans)
        if epoch.cold:
            valid[:START_JOIN_READS] = False
        for phase, (first_b, weight_re, weight_im) in enumerate(plan.weight_phases):
            next_b = plan.weight_phases[phase + 1][0] if phase + 1 < len(plan.weight_phases) \
                else 2 ** 62
            config = station.RunConfig(first_count=first, weight_re=weight_re,
                                       weight_im=weight_im, swap_at=plan.swap_at,
                                       int_length=case["int_length"],
                                       shifts=(case["shift"],) * BEAMS,
                                       station_id=case["station_id"])
            result = station.run_station(samples, valid, config)
            records = result.beam_sample
            if records.size < BLOCK_RECORDS:
                continue
            for block in range(-(-int(records[0]) // BLOCK_RECORDS),
                               (int(records[-1]) + 1) // BLOCK_RECORDS):
                start = block * BLOCK_RECORDS
                if not first_b <= start < next_b:
                    continue
                inside = slice(start - int(records[0]), start - int(records[0]) + BLOCK_RECORDS)
                if start == int(records[0]):
                    if not strict:
                        continue
                    raise Ambiguous(f"block {block} starts on the first output of its run")
                bank = result.beam_bank[inside]
                if np.any(bank != bank[0]):
                    raise ValueError(f"block {block} holds two weight banks")
                mask = int(np.bitwise_or.reduce(result.beam_mask[inside]))
                complete = pins_ps(epoch, 4 * (start + BLOCK_RECORDS - 1), case)
                if complete + COMPLETE_LATE + MARGIN > epoch.end_ps:
                    if strict and complete < epoch.end_ps + MARGIN and \
                            epoch.end_ps < us(case["duration_us"]):
                        raise Ambiguous(f"block {block} completes at the end of epoch {number}")
                    continue
                payloads = tuple(transient_payload(block, port, mask, int(bank[0]),
                                                   case["station_id"], result.quant_re[inside],
                                                   result.quant_im[inside]) for port in range(2))
                blocks[(number, block)] = Block(block, number, complete, mask, int(bank[0]),
                                                payloads, block_words(result.quant_re[inside],
                                                                      result.quant_im[inside]))
    return blocks


# ---------------------------------------------------------------- host actions
def action_time(action):
    """Time at which an action takes effect: the end of its SPI frame, or
    the pin edge plus the synchronizer."""
    at = us(action["at_us"])
    return at + 30_000 if action["do"] == "trigger_pin" else at + SPI_WRITE_PS


def action_lines(action, case):
    """Script lines of one host action."""
    kind = action["do"]
    control = {"trigger": CONTROL_TRIGGER, "abort": CONTROL_ABORT,
               "trigger_abort": CONTROL_TRIGGER | CONTROL_ABORT}
    if kind == "trigger_pin":
        return ["trigger 1", f"wait {PIN_TRIGGER_PS}", "trigger 0"]
    if kind in control:
        return [f"write {TRANSIENT_CONTROL:04x} {control[kind]:08x}"]
    if kind == "window":
        before, after = action["window"]
        return [f"write {TRANSIENT_WINDOW:04x} {(after << 16) | before:08x}"]
    if kind == "ports":
        return [f"write {net_register(port, TRANSIENT_PORTS):04x} "
                f"{(setting['transient_ports'][0] << 16) | setting['transient_ports'][1]:08x}"
                for port, setting in enumerate(case["ports"])]
    if kind == "read":
        return [f"read {int(address, 16):04x}" for address in action["addresses"]]
    raise ValueError(f"unknown transient action {action}")


def with_actions(case):
    """The case with a mark event in place of each host action, so that the
    station plan orders them with its own script."""
    merged = dict(case)
    marks = [{"at_us": action["at_us"], "mark": f"transient_{number}"}
             for number, action in enumerate(case["transient"])]
    merged["events"] = list(case.get("events", [])) + marks
    return merged


def transient_reads_ps(built):
    return built.reads_at_ps - len(TRANSIENT_READS) * SPI_READ_PS - 5_000_000


def expand_script(built, case):
    """Replaces each action mark by its commands and reads the transient
    registers just before the final reads, which must end with the
    converter stimulus."""
    lines = []
    for line in built.script.lines:
        if line == f"at {built.reads_at_ps}":
            lines += [f"at {transient_reads_ps(built)}", "mark ring_reads"]
            lines += [f"read {address:04x}" for address in TRANSIENT_READS]
        lines.append(line)
        if line.startswith("mark transient_"):
            lines += action_lines(case["transient"][int(line.split("_")[1])], case)
    if "mark ring_reads" not in lines:
        raise ValueError("the script has no final reads")
    built.script.lines = lines


def transient_registers(events):
    """Values of the transient register reads before the final reads."""
    marks = [event.time_ps for event in events
             if event.kind == "mark" and event.fields == ["ring_reads"]]
    values = {}
    if marks:
        for event in events:
            if event.kind == "read" and event.time_ps >= marks[0] and \
                    int(event.fields[0], 16) in TRANSIENT_READS:
                values.setdefault(int(event.fields[0], 16), int(event.fields[1], 16))
    return values


def action_delays(built):
    """Actions that the script reaches later than planned, because an
    earlier access still holds the SPI bus."""
    faults = []
    for line, start in zip(built.script.lines, script_clock(built.script.lines)):
        if line.startswith("mark transient_"):
            action = built.case["transient"][int(line.split("_")[1])]
            if action["do"] not in ("read", "ports", "window") and \
                    start > us(action["at_us"]) + 1_000:
                faults.append(f"action {action} starts at {start} ps")
    return faults


# ---------------------------------------------------------------- port state
def unable_intervals(case):
    """Per port, (from, to) in ps while the port cannot take frames: link
    down, receiver or transmitter in reset and its settling. A transmit
    reset also discards frames taken before it, so a decision up to a frame
    and its wire time ahead of it may go either way."""
    spans = ([], [])
    risky = ([], [])
    down = [None, None]
    for event in sorted(case.get("events", []), key=lambda item: item["at_us"]):
        if "link" in event:
            port, up = event["link"]
            if not up:
                down[port] = us(event["at_us"])
            elif down[port] is not None:
                spans[port].append((down[port], us(event["at_us"]) + PORT_SETTLE))
                down[port] = None
        elif event.get("reset") in ("tx", "rx_a", "rx_b"):
            asserted = us(event["at_us"]) + SPI_WRITE_PS
            released = asserted + us(event["hold_us"]) + SPI_WRITE_PS + PORT_SETTLE
            ports = (0, 1) if event["reset"] == "tx" else ((0,) if event["reset"] == "rx_a" else (1,))
            for port in ports:
                spans[port].append((asserted, released))
                if event["reset"] == "tx":
                    risky[port].append((asserted - SERVICE_MAX - FRAME_MIN, asserted))
    for port in range(2):
        if down[port] is not None:
            spans[port].append((down[port], 2 ** 62))
        if not case["ports"][port].get("enable", True):
            spans[port].append((0, 2 ** 62))
    return spans, risky


def port_decision(spans, risky, early, late):
    """send, drop or either for a decision taken between early and late. A
    send needs the port able from the decision until the buffer has left."""
    inside = any(low + MARGIN <= early and late <= high - MARGIN for low, high in spans)
    outside = all(late + NET_HOLD + MARGIN <= low or high + MARGIN <= early
                  for low, high in spans + risky)
    return "drop" if inside else "send" if outside else "either"


# ---------------------------------------------------------------- windows
@dataclass
class Item:
    block: int
    state: str                 # send, omit or cut (beyond the end of its epoch)
    early: int
    late: int
    record: object = None
    ports: tuple = ("send", "send")


@dataclass
class Window:
    trigger_ps: int
    trigger_block: int
    before: int
    after: int
    items: list
    end: str = "done"          # done, abort, reset, restart
    end_ps: int = 0
    processed: tuple = (0, 0)  # blocks of the window surely and possibly handled by end_ps


@dataclass
class Expectation:
    windows: list
    ignored: int
    blocks: dict
    checks: list = field(default_factory=list)   # (action, address, value, mask) of reads
    window_register: int = 0


def epoch_at(plan, time_ps):
    for number, epoch in enumerate(plan.epochs):
        if epoch.start_ps <= time_ps < epoch.end_ps:
            return number
    return None


def epoch_end_kind(plan, number):
    epoch = plan.epochs[number]
    if any(start == epoch.end_ps for start, _ in array_resets(plan.case)):
        return "reset"
    following = plan.epochs[number + 1] if number + 1 < len(plan.epochs) else None
    if following is not None and following.start_ps == epoch.end_ps:
        return "restart"
    return "run"


def clearing_passes(plan):
    passes = [(release, release + CLEARING_PS) for _, release in array_resets(plan.case)]
    passes += [(epoch.start_ps, epoch.start_ps + CLEARING_PS) for epoch in plan.epochs
               if epoch.armed and not epoch.cold]
    return passes


def near(time_ps, edges):
    return any(abs(time_ps - edge) < MARGIN for edge in edges)


def schedule(window, epoch_number, plan, blocks, cleared, spans):
    """Earliest and latest time at which the readout takes each block, in
    order, each only once it is complete, and the port decisions there."""
    epoch = plan.epochs[epoch_number]
    start_block = (epoch.count // 4) // BLOCK_RECORDS
    early = late = window.trigger_ps
    items = []
    for block in range(window.trigger_block - window.before,
                       window.trigger_block + window.after):
        record = blocks.get((epoch_number, block))
        if block < start_block:
            item = Item(block, "omit", early, late + DECIDE_LATE)
        else:
            complete = pins_ps(epoch, 4 * (BLOCK_RECORDS * block + BLOCK_RECORDS - 1), plan.case)
            if complete + COMPLETE_LATE + MARGIN > epoch.end_ps:
                item = Item(block, "cut", 2 ** 62, 2 ** 62)
            else:
                ready_early = max(early, complete)
                ready_late = max(late, complete + COMPLETE_LATE) + DECIDE_LATE
                if record is None or block in cleared:
                    item = Item(block, "omit", ready_early, ready_late)
                else:
                    item = Item(block, "send", ready_early, ready_late, record)
                    item.ports = tuple(port_decision(spans[0][port], spans[1][port],
                                                     ready_early, ready_late)
                                       for port in range(2))
        items.append(item)
        if item.state == "send":
            early, late = item.early + FRAME_MIN, item.late + SERVICE_MAX
        else:
            early, late = item.early, item.late
    return items, early, late


def close_times(window):
    """Earliest and latest time at which the window closes by itself."""
    last = window.items[-1] if window.items else None
    if last is None:
        return window.trigger_ps, window.trigger_ps + DECIDE_LATE
    if last.state == "cut":
        return 2 ** 62, 2 ** 62
    return (last.early + (FRAME_MIN if last.state == "send" else 0),
            last.late + (SERVICE_MAX if last.state == "send" else DECIDE_LATE))


def cut_window(window, kind, time_ps):
    """Ends a window at an abort, an array reset or a restart. Blocks taken
    surely before time_ps count as processed, blocks that may have been
    taken are left open."""
    surely = sum(1 for _ in iter_until(window.items, lambda item: item.late + MARGIN <= time_ps))
    possibly = sum(1 for item in window.items if item.early <= time_ps + MARGIN)
    window.end, window.end_ps, window.processed = kind, time_ps, (surely, possibly)


def iter_until(items, condition):
    for item in items:
        if not condition(item):
            return
        yield item


def expect_transient(plan, blocks):
    """Windows, their blocks and the ignored triggers that sections 9.3 and
    9.4 give for the scenario's actions."""
    case = plan.case
    spans = unable_intervals(case)
    passes = clearing_passes(plan)
    resets = array_resets(case)
    windows, cleared = [], set()
    ignored = 0
    setting = (0, 0)
    current = None
    checks = []
    boundaries = [edge for epoch in plan.epochs for edge in (epoch.start_ps, epoch.end_ps)]
    boundaries += [edge for low, high in passes for edge in (low, high)]
    boundaries += [edge for low, high in resets for edge in (low, high)]

    def finish(window):
        for item in window.items[:window.processed[1] if window.end != "done" else None]:
            if item.state == "send":
                cleared.add(item.block)

    for action in sorted(case["transient"], key=lambda item: item["at_us"]):
        time_ps = action_time(action)
        kind = action["do"]

        # windows that ended before this action
        if current is not None:
            epoch_number = epoch_at(plan, current.trigger_ps)
            epoch_end = plan.epochs[epoch_number].end_ps
            early, late = close_times(current)
            if epoch_end <= time_ps and epoch_end < late:
                cut_window(current, epoch_end_kind(plan, epoch_number), epoch_end)
                finish(current)
                current = None
            elif late + MARGIN <= time_ps:
                finish(current)
                current = None
            elif early - MARGIN < time_ps and kind in ("trigger", "trigger_pin", "abort",
                                                       "trigger_abort"):
                raise Ambiguous(f"action {action} meets the close of a window")

        if kind == "window":
            before, after = action["window"]
            before = min(before, WINDOW_LIMIT)
            setting = (before, min(after, WINDOW_LIMIT - before))
        elif kind == "read":
            for address, value, mask in action.get("expect", []):
                checks.append((time_ps, int(address, 16), int(value, 16), int(mask, 16)))

        if kind in ("abort", "trigger_abort") and current is not None:
            # complete blocks are released at an abort either way: sent
            # blocks by their release, unsent ones by the abort's clear
            cut_window(current, "abort", time_ps)
            for item in current.items:
                if item.state == "send":
                    complete = item.record.complete_ps
                    if abs(complete + COMPLETE_LATE // 2 - time_ps) < COMPLETE_LATE // 2 + MARGIN:
                        raise Ambiguous(f"abort meets the completion of block {item.block}")
                    if complete + COMPLETE_LATE < time_ps:
                        cleared.add(item.block)
            current = None
        if kind == "trigger_abort":
            ignored += 1
        elif kind in ("trigger", "trigger_pin"):
            epoch_number = epoch_at(plan, time_ps)
            if near(time_ps, boundaries):
                raise Ambiguous(f"trigger at {time_ps} ps meets a start, reset or clearing edge")
            if current is not None or epoch_number is None or \
                    any(low <= time_ps < high for low, high in passes):
                ignored += 1
                continue
            epoch = plan.epochs[epoch_number]
            count = epoch.count + (time_ps - epoch.start_ps) // SLOT_PS
            offset = (count % (4 * BLOCK_RECORDS)) * SLOT_PS
            if offset < MARGIN or 4 * BLOCK_RECORDS * SLOT_PS - offset < MARGIN:
                raise Ambiguous(f"trigger at {time_ps} ps is next to a block edge")
            current = Window(time_ps, (count // 4) // BLOCK_RECORDS, setting[0], setting[1], [])
            current.items, _, _ = schedule(current, epoch_number, plan, blocks, cleared, spans)
            windows.append(current)

    if current is not None:
        epoch_number = epoch_at(plan, current.trigger_ps)
        epoch_end = plan.epochs[epoch_number].end_ps
        if epoch_end < close_times(current)[1] and epoch_end_kind(plan, epoch_number) != "run":
            cut_window(current, epoch_end_kind(plan, epoch_number), epoch_end)
        finish(current)
    return Expectation(windows, ignored, blocks, checks, (setting[1] << 16) | setting[0])


# ---------------------------------------------------------------- comparison
@dataclass
class Observed:
    frames: tuple              # per port, list of (ParsedFrame, Header) in capture order
    registers: dict


@dataclass
class Outcome:
    faults: list
    sent: tuple                # per port, set of blocks seen
    omitted: int
    packets_dropped: tuple
    taken: int


def transient_faults(expectation, observed, case, reads_at_ps, lost_in_resets=(0, 0)):
    """Transient frames and counters against the expectation. Each frame
    must be the payload of a block that a window sends, on its own port,
    once, in window order. Counts follow from the blocks each window took
    before its end, which the frames show."""
    packets = model()[0]
    faults = []
    ports = case["ports"]
    seen = ([], [])
    for port in range(2):
        for number, (parsed, header) in enumerate(observed.frames[port]):
            if (parsed.src_port, parsed.dst_port) != tuple(ports[port]["transient_ports"]):
                faults.append(f"port {port} transient frame {number}: UDP ports "
                              f"{parsed.src_port}, {parsed.dst_port}")
            if header.index != TRANSIENT_BEAMS[port][0] or \
                    header.size != len(TRANSIENT_BEAMS[port]):
                faults.append(f"port {port} transient frame {number}: beams {header.index}, "
                              f"{header.size}")
            if header.count % (4 * BLOCK_RECORDS):
                faults.append(f"port {port} transient frame {number}: count {header.count} "
                              "is not on a block edge")
            seen[port].append((header.count // (4 * BLOCK_RECORDS), parsed.payload))

    sent = (set(), set())
    for port in range(2):
        for block, _ in seen[port]:
            if block in sent[port]:
                faults.append(f"port {port}: block {block} sent twice")
            sent[port].add(block)

    # Windows follow each other, so each takes the frames of its own blocks
    # from the front of what is left on a port
    pointer = [0, 0]
    omitted = 0
    taken = 0
    dropped = [0, 0]
    uncertain = [0, 0]
    for number, window in enumerate(expectation.windows):
        name = f"window {number} (trigger block {window.trigger_block})"
        limit = len(window.items) if window.end == "done" else window.processed[1]
        allowed = {item.block for item in window.items[:limit] if item.state == "send"}
        positions = ({}, {})
        for port in range(2):
            while pointer[port] < len(seen[port]) and seen[port][pointer[port]][0] in allowed \
                    and seen[port][pointer[port]][0] not in positions[port]:
                block, payload = seen[port][pointer[port]]
                positions[port][block] = (pointer[port], payload)
                pointer[port] += 1
        taken_index = [index for index, item in enumerate(window.items)
                       if any(item.block in positions[port] for port in range(2))]
        if window.end == "done":
            handled = len(window.items)
        else:
            surely, possibly = window.processed
            handled = max(max(taken_index) + 1 if taken_index else 0, surely)
            if handled > possibly:
                faults.append(f"{name}: {handled} blocks taken before the {window.end} at "
                              f"{window.end_ps} ps, expected {surely} to {possibly}")
        for index, item in enumerate(window.items[:handled]):
            if item.state == "omit":
                omitted += 1
            if item.state != "send":
                continue
            taken += 1
            for port in range(2):
                if item.block in positions[port]:
                    payload = positions[port][item.block][1]
                    if payload != item.record.payloads[port]:
                        faults.append(f"{name}: block {item.block} port {port}: "
                                      + transient_difference(packets, payload,
                                                             item.record.payloads[port]))
                    if item.ports[port] == "drop":
                        faults.append(f"{name}: block {item.block} sent on port {port}, "
                                      "which could not take frames")
                else:
                    if item.ports[port] == "send":
                        faults.append(f"{name}: block {item.block} missing on port {port}")
                    if item.ports[port] == "either":
                        uncertain[port] += 1
                    dropped[port] += 1
        if window.end == "abort":
            omitted += len(window.items) - handled
    for port in range(2):
        if pointer[port] < len(seen[port]):
            block = seen[port][pointer[port]][0]
            faults.append(f"port {port}: block {block} and {len(seen[port]) - pointer[port] - 1} "
                          "later transient frames are sent by no window, or out of order")

    registers = observed.registers
    want = {TRANSIENT_OMITTED: (omitted, omitted), TRIGGERS_IGNORED: (expectation.ignored,) * 2,
            TRANSIENT_DROPPED: (0, 0), TRANSIENT_STATUS: (0, 0),
            TRANSIENT_WINDOW: (expectation.window_register,) * 2}
    # A missing frame that the readout may have started is dropped by its
    # port and counts in FRAMES_DROPPED only.
    for port in range(2):
        want[TRANSIENT_PACKETS_DROPPED + port] = (
            max(0, dropped[port] - lost_in_resets[port] - uncertain[port]), dropped[port])
    names = {TRANSIENT_WINDOW: "TRANSIENT_WINDOW", TRANSIENT_OMITTED: "TRANSIENT_OMITTED", TRIGGERS_IGNORED: "TRIGGERS_IGNORED",
             TRANSIENT_DROPPED: "TRANSIENT_DROPPED", TRANSIENT_STATUS: "TRANSIENT_STATUS",
             TRANSIENT_PACKETS_DROPPED: "TRANSIENT_PACKETS_DROPPED[0]",
             TRANSIENT_PACKETS_DROPPED + 1: "TRANSIENT_PACKETS_DROPPED[1]"}
    for address, (low, high) in want.items():
        if address not in registers:
            faults.append(f"{names[address]} was not read")
        elif not low <= registers[address] <= high:
            faults.append(f"{names[address]} is {registers[address]}, expected "
                          + (f"{low}" if low == high else f"{low} to {high}"))
    return Outcome(faults, sent, omitted, tuple(dropped), taken)


def transient_difference(packets, got, want):
    if got[:16] != want[:16]:
        return f"header {got[:16].hex()} against {want[:16].hex()}"
    body_got = np.frombuffer(got[16:], dtype=np.int8)
    body_want = np.frombuffer(want[16:], dtype=np.int8)
    if body_got.size != body_want.size:
        return f"payload of {len(got)} bytes"
    bad = np.nonzero(body_got != body_want)[0]
    return f"{bad.size} beam values differ, first at record {bad[0] // (2 * got[11])}"


def read_checks_faults(events, checks):
    """Reads placed by the scenario at a time, against value and mask."""
    faults = []
    for time_ps, address, value, mask in checks:
        found = [event for event in events if event.kind == "read" and
                 event.time_ps >= time_ps - SPI_WRITE_PS and int(event.fields[0], 16) == address]
        if not found:
            faults.append(f"no read of {address:#05x} after {time_ps} ps")
        elif int(found[0].fields[1], 16) & mask != value & mask:
            faults.append(f"read of {address:#05x} at {found[0].time_ps} ps gave "
                          f"{found[0].fields[1]}, expected {value:#010x} under {mask:#010x}")
    return faults


def frames_dropped_bounds(case, port, result, transient_dropped):
    """FRAMES_DROPPED of a port: its missing transient frames, dropped by
    the readout or by the port, beam frames missing in its windows, frames
    lost on the wire while the link was down and the frames an array reset
    or a transmit reset may take."""
    resets = len(array_resets(case)) * (2 if port == 0 else 1)
    resets += sum(3 for event in case.get("events", []) if event.get("reset") == "tx")
    low = transient_dropped + result.missing_required + result.missing_in_windows
    high = low + result.window_frames + resets + result.missing_optional - result.missing_in_windows
    return low, high



# ---------------------------------------------------------------- SDRAM at the pins
@dataclass
class Burst:
    time_ps: int
    kind: str
    number: int
    beats: int
    words: int


def parse_bursts(path):
    """Bursts and refreshes of the pin monitor's log. Burst n sits in bank
    n[2:1], row n[15:3] and columns from 256 n[0]."""
    from tb_harness import SimulationError
    path = Path(path)
    if not path.exists():
        raise SimulationError(f"SDRAM burst log {path} was not written")
    bursts, refreshes = [], 0
    for number, line in enumerate(path.read_text().splitlines()):
        words = line.split()
        try:
            if words[1] == "F":
                refreshes += 1
            elif words[1] in ("W", "R"):
                at, bank, row, column, beats, count = (int(word) for word in
                                                       [words[0]] + words[2:7])
                burst = (row << 3) | (bank << 1) | (column // BURST_WORDS)
                if column % BURST_WORDS:
                    burst = -1
                bursts.append(Burst(at, words[1], burst, beats, count))
            elif words[1] != "M":
                raise ValueError(words[1])
        except (ValueError, IndexError) as error:
            raise SimulationError(f"{path}:{number + 1}: unparsed line {line!r}") from error
    return bursts, refreshes


def parse_dump(path):
    """Word and written lanes of every SDRAM address the run wrote."""
    from tb_harness import SimulationError
    path = Path(path)
    if not path.exists():
        raise SimulationError(f"SDRAM dump {path} was not written")
    contents = {}
    for number, line in enumerate(path.read_text().splitlines()):
        try:
            address, word, lanes = (int(value, 16) for value in line.split())
        except ValueError as error:
            raise SimulationError(f"{path}:{number + 1}: unparsed line {line!r}") from error
        contents[address] = (word, lanes)
    return contents


def epoch_block_ranges(plan):
    """Per epoch, the blocks that its records can reach, from the block of
    its first read to the block of the last count at the pins before its
    end and one more for the records still in the pipeline."""
    ranges = []
    for epoch in plan.epochs:
        last = epoch.count + (epoch.end_ps - epoch.start_ps) // SLOT_PS
        ranges.append(range((epoch.first_read // 4) // BLOCK_RECORDS,
                            (last // 4) // BLOCK_RECORDS + 2))
    return ranges


def sdram_faults(plan, blocks, windows, sent, log_path, dump_path=None):
    """The ring layout on the SDRAM pins: every write burst inside the slot
    of a block that the running epochs reach, consecutive except at a start,
    every read a whole block slot of a window block in burst order, every
    block sent on a port read from its own slot, and the words of every whole
    block that no later epoch can overwrite packed as the model's records."""
    faults = []
    bursts, _ = parse_bursts(log_path)
    writes = [burst for burst in bursts if burst.kind == "W"]
    reads = [burst for burst in bursts if burst.kind == "R"]
    ranges = epoch_block_ranges(plan)
    reachable = {ring_slot(block) for blocks_of_epoch in ranges for block in blocks_of_epoch}

    stray = [burst for burst in writes if not 0 <= burst.number < RING_BURSTS
             or burst.number // BLOCK_BURSTS not in reachable]
    for burst in stray[:3]:
        faults.append(f"write burst {burst.number} at {burst.time_ps} ps lies in slot "
                      f"{burst.number // BLOCK_BURSTS}, which no block of the run uses")
    jumps = sum(1 for previous, burst in zip(writes, writes[1:])
                if burst.number != (previous.number + 1) % RING_BURSTS)
    if jumps > len(plan.epochs) - 1:
        faults.append(f"{jumps} breaks in the write burst sequence over "
                      f"{len(plan.epochs)} starts")

    wanted_slots = {ring_slot(item.block) for window in windows for item in window.items
                    if item.state == "send"}
    read_slots = set()
    for start in range(0, len(reads), BLOCK_BURSTS):
        group = reads[start:start + BLOCK_BURSTS]
        numbers = [burst.number for burst in group]
        slot = numbers[0] // BLOCK_BURSTS if numbers[0] >= 0 else -1
        if numbers != [BLOCK_BURSTS * slot + step for step in range(len(numbers))] or \
                len(numbers) != BLOCK_BURSTS and start + BLOCK_BURSTS < len(reads):
            faults.append(f"read bursts {numbers} at {group[0].time_ps} ps are not one "
                          "block slot in order")
            break
        if any(burst.beats != BURST_WORDS for burst in group):
            faults.append(f"read of slot {slot} at {group[0].time_ps} ps has a short burst")
        if slot not in wanted_slots:
            faults.append(f"read of slot {slot} at {group[0].time_ps} ps, which no window sends")
        read_slots.add(slot)
    for block in sorted(set(sent[0]) | set(sent[1])):
        if ring_slot(block) not in read_slots:
            faults.append(f"block {block} was sent but slot {ring_slot(block)} was never read")

    if dump_path is not None:
        contents = parse_dump(dump_path)
        checked = 0
        for (epoch_number, block), item in sorted(blocks.items()):
            later = {ring_slot(other) for blocks_of_epoch in ranges[epoch_number + 1:]
                     for other in blocks_of_epoch}
            if ring_slot(block) in later:
                continue
            base = BLOCK_WORDS * ring_slot(block)
            for word, value in enumerate(item.words):
                stored = contents.get(sdram_address(base + word))
                if stored is None or stored != (int(value), 0xF):
                    faults.append(f"block {block} (slot {ring_slot(block)}) word {word}: "
                                  + ("never written" if stored is None else
                                     f"{stored[0]:08x} lanes {stored[1]:x}, expected "
                                     f"{int(value):08x}"))
                    break
            checked += 1
        if blocks and not checked:
            faults.append("no whole block could be checked in the SDRAM")
    return faults
