# ----------------------------------------------------------------------------
# tb_station.py  station timeline, stimulus, register script, expected frames
# ----------------------------------------------------------------------------
import json
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from tb_harness import (FLAG_BIT_ERROR, FLAG_BIT_SLIP, FLAG_CLOCK_STOP, FLAG_FRAME_BROKEN,
                        FLAG_LANE_STUCK, LANE_MASK_SHIFT, ROOT, TOP_PARAMETERS,
                        ConverterStream, FeatureMissing, PpsSchedule, Script, period_for_ppm)

CASES = ROOT / "tests" / "cases" / "top"

# ---------------------------------------------------------------- beams
# Port A carries beams 0 to 3 and port B beams 4 to 8. Transient readout
# swaps the five-beam side: beams 0 to 3 and 8 on port A, 4 to 7 on port B.
BEAMS           = 9
PORT_BEAMS      = ((0, 1, 2, 3), (4, 5, 6, 7, 8))
TRANSIENT_BEAMS = ((0, 1, 2, 3, 8), (4, 5, 6, 7))
FRAME_SLOTS     = 24

# ---------------------------------------------------------------- time grid (ps)
SLOT_PS          = 40_000
ARRAY_PS         = 10_000
REF_PERIOD_PS    = 100_000
REF_START_PS     = 100_000
CONVERTER_START  = 1_000_000
PPS_WIDTH_NS     = 2_000

# The PPS input is used only in reference phase 2, the array edge 20 ns after
# the reference edge (the PLL model puts a clk edge on every reference edge),
# and that edge opens the acquisition cycle and every expected cycle.
PPS_SAMPLE_PS    = 20_000
PPS_EARLIEST_PS  = -80_000
PPS_LATEST_PS    = 20_000

# A slot's sample is read PIN_LATENCY_SLOTS slots after it was at the pins.
# After a start from a stopped data path each converter has its arrival
# checked for 17 reads (one unobserved, then 16 in the window) before it
# joins, so its samples c0 - 3 to c0 + 13 are invalid.
PIN_LATENCY_SLOTS = 3
START_JOIN_READS  = 17
LATCH_PS          = 1_000 * ARRAY_PS

SECOND_CYCLES    = TOP_PARAMETERS["CYCLES_PER_SECOND"]
SLOTS_PER_SECOND = TOP_PARAMETERS["COUNT_PER_SECOND"]
SECOND_PS        = SECOND_CYCLES * ARRAY_PS
SECOND_REF_EDGES = SECOND_PS // REF_PERIOD_PS

# The PLL model locks on the 17th reference edge, and the power-on reset
# then runs STARTUP_CYCLES more cycles.
READY_PS = REF_START_PS + 18 * REF_PERIOD_PS + TOP_PARAMETERS["STARTUP_CYCLES"] * ARRAY_PS

# SPI frame lengths at 25 MHz with the default 40 ns chip select gap
SPI_WRITE_PS = 2_320_000
SPI_READ_PS  = 2_640_000

FAULT_FLAGS = {"clock_stop": FLAG_CLOCK_STOP, "frame_broken": FLAG_FRAME_BROKEN,
               "bit_slip": FLAG_BIT_SLIP, "lane_stuck": FLAG_LANE_STUCK,
               "bit_errors": FLAG_BIT_ERROR}

# Lane faults name their data lanes, and bit errors fall on every n-th frame
LANE_FAULTS = {"lane_stuck", "bit_errors"}

# ---------------------------------------------------------------- registers
ID             = 0x000
VERSION        = 0x001
CONTROL        = 0x002
STATUS         = 0x003
TIME_LOAD_LO   = 0x004
TIME_LOAD_HI   = 0x005
PPS_COUNT_LO   = 0x006
PPS_COUNT_HI   = 0x007
SAMPLE_LO      = 0x008
SAMPLE_HI      = 0x009
PPS_PERIOD     = 0x00A
CLOCK_RATE     = 0x010
INT_LENGTH     = 0x020
SWAP_AT_LO     = 0x021
SWAP_AT_HI     = 0x022
BANK           = 0x023
WEIGHT_REFUSED = 0x024
SWAP_REFUSED   = 0x025
STATION_ID     = 0x026
REQUANT_SHIFT  = 0x0C0
SATURATIONS    = 0x0D0
DUMP_CONTROL   = 0x038
DUMPS_SENT     = 0x039
DUMPS_DROPPED  = 0x03A
WEIGHT         = 0x400

CONTROL_ARRAY_RESET = 1 << 0
CONTROL_TX_RESET    = 1 << 8
CONTROL_PPS_ARM     = 1 << 16
STATUS_PLL_LOCK     = 1 << 0
STATUS_RUNNING      = 1 << 1
STATUS_ALIGNED      = 0xF << 4


def conv_register(converter, offset):
    return 0x040 + 8 * converter + offset


def net_register(port, offset):
    return 0x080 + 32 * port + offset


CONV_STATUS, CONV_LOSSES, CONV_DROP_LO, CONV_DROP_HI, CONV_REJOIN_LO, CONV_REJOIN_HI = range(6)
NET_CONTROL, FRAMES_SENT, FRAMES_DROPPED, RX_FRAMES, LINK_STATUS = 0, 0xA, 0xB, 0xC, 0xD

RESET_BITS = {"array": 1 << 0, "capture0": 1 << 4, "capture1": 1 << 5, "capture2": 1 << 6,
              "capture3": 1 << 7, "tx": 1 << 8, "rx_a": 1 << 9, "rx_b": 1 << 10}


# ---------------------------------------------------------------- model access
def model():
    """The bit-exact model package, or FeatureMissing naming what is absent."""
    try:
        from bfc_model import packets, run, scene, station
    except ImportError as error:
        raise FeatureMissing(f"bit-exact model bfc_model is not importable: {error}") from error
    for module, names in ((scene, ("render", "steering_weights", "Scene")),
                          (station, ("run_station", "RunConfig")),
                          (packets, ("parse_frame", "parse_payload", "PortConfig")),
                          (run, ("reference_scene", "BEAM_DIRECTIONS"))):
        for name in names:
            if not hasattr(module, name):
                raise FeatureMissing(f"bfc_model.{module.__name__.split('.')[-1]}.{name} is missing")
    return packets, run, scene, station


# ---------------------------------------------------------------- settings
def load_case(name):
    """A scenario file merged over the station defaults. Times are in us
    from power-on."""
    station = json.loads((CASES / "station.json").read_text())
    case = json.loads((CASES / f"{name}.json").read_text())
    merged = dict(station)
    merged.update(case)
    merged["converters"] = [dict(default, **override) for default, override in
                            zip(station["converters"], case.get("converters", [{}] * 4))]
    return merged


def us(value):
    return int(round(float(value) * 1_000_000))


@dataclass
class Epoch:
    start_ps: int          # array edge that opens the expected cycle, slot of count c
    count: int             # c0, the count of that slot at the pins
    end_ps: int            # array reset, next restart or end of run
    armed: bool
    cold: bool             # the data path was stopped before the start

    @property
    def first_read(self):
        """Count of the first sample the data path reads after the start."""
        return self.count - PIN_LATENCY_SLOTS


def acquisition_ps(case):
    """Array edge of the acquisition cycle: reference phase 2 of the
    reference edge at or after which the PPS rises."""
    pps = case["pps"]
    if not PPS_EARLIEST_PS < pps["offset_ps"] < PPS_LATEST_PS:
        raise ValueError(f"PPS offset {pps['offset_ps']} ps is not taken at reference phase 2")
    if pps["offset_ps"] % ARRAY_PS == 0:
        raise ValueError("a PPS edge on an array edge is a race")
    at = REF_START_PS + pps["ref_edge"] * REF_PERIOD_PS + PPS_SAMPLE_PS
    if at - PPS_SAMPLE_PS + PPS_EARLIEST_PS < READY_PS + REF_PERIOD_PS:
        raise ValueError("the acquisition PPS edge comes before the power-on reset ends")
    return at


def expected_ps(case, second):
    return acquisition_ps(case) + second * SECOND_PS


def pps_edges(case):
    """Reference edge numbers of the acquisition edge and of one edge per
    second after it, to the end of the run."""
    first = case["pps"]["ref_edge"]
    total = (us(case["duration_us"]) - acquisition_ps(case)) // SECOND_PS + 1
    return [first + k * SECOND_REF_EDGES for k in range(total)]


def arms(case):
    return {int(item["second"]): int(item["time_load"]) for item in case.get("arms", [])}


def array_resets(case):
    """(asserted, released) of every array reset: the CONTROL write takes a
    frame to arrive, the release write follows the hold time."""
    return [(us(event["at_us"]) + SPI_WRITE_PS,
             us(event["at_us"]) + SPI_WRITE_PS + us(event["hold_us"]) + SPI_WRITE_PS)
            for event in case.get("events", []) if event.get("reset") == "array"]


def epochs(case):
    """Starts of the data path by the PPS flywheel. The acquisition edge
    sets pps_count to one second of counts and starts nothing. In each later
    expected cycle pps_count becomes TIME_LOAD when armed and advances by a
    second of counts otherwise, and the data path starts there when it is
    armed or waiting, unless the array reset is asserted."""
    end_ps = us(case["duration_us"])
    resets = array_resets(case)
    armed_at = arms(case)
    for start, stop in resets:
        for second in range(1, len(pps_edges(case)) + 1):
            expected = expected_ps(case, second)
            if abs(start - expected) < us(20) or abs(stop - expected) < us(20):
                raise ValueError("an array reset edge lies within 20 us of an expected PPS cycle")
    result = []
    pps_count = SLOTS_PER_SECOND
    running = False
    second = 1
    while expected_ps(case, second) < end_ps:
        at = expected_ps(case, second)
        previous = expected_ps(case, second - 1)
        if any(previous <= start < at for start, _ in resets):
            running = False
        held = any(start <= at < stop for start, stop in resets)
        armed = second in armed_at
        pps_count = armed_at[second] if armed else pps_count + SLOTS_PER_SECOND
        if not held and (armed or not running):
            if result:
                result[-1].end_ps = min(result[-1].end_ps, at)
            result.append(Epoch(at, pps_count, end_ps, armed, not running))
            running = True
        second += 1
    for epoch in result:
        for start, _ in resets:
            if epoch.start_ps < start < epoch.end_ps:
                epoch.end_ps = start
    return result


# ---------------------------------------------------------------- converter frames
@dataclass
class ConverterFrames:
    times_ps: np.ndarray
    epoch: np.ndarray
    labels: np.ndarray
    deviation_ps: np.ndarray
    flags: np.ndarray
    period_fs: int
    start_ps: int


def converter_frames(case, converter, epoch_list):
    """Frame start times of a converter and the count each carries. The
    phase is the deviation of the frame start from the pin offset at the
    first start, and a frequency offset then walks it. A frame takes the
    count of the epoch in which it is read, PIN_LATENCY_SLOTS slots after
    its own slot, so the last frames before a restart carry the new counts
    c0 - 3 to c0 - 1."""
    setting = case["converters"][converter]
    period_fs = period_for_ppm(setting.get("ppm", 0.0))
    first = epoch_list[0]
    anchor_fs = (first.start_ps + case["pin_offset_ps"] + setting.get("phase_ps", 0)) * 1000
    before = (anchor_fs - CONVERTER_START * 1000) // period_fs
    start_fs = (anchor_fs - before * period_fs) // 1000 * 1000
    total = (us(case["duration_us"]) * 1000 - start_fs) // period_fs + 1
    times_ps = (start_fs + np.arange(total, dtype=np.int64) * period_fs) // 1000

    starts = np.array([epoch.start_ps for epoch in epoch_list], dtype=np.int64)
    counts = np.array([epoch.count for epoch in epoch_list], dtype=np.int64)
    reference = times_ps - case["pin_offset_ps"] + SLOT_PS // 2 + PIN_LATENCY_SLOTS * SLOT_PS
    index = np.maximum(np.searchsorted(starts, reference, side="right") - 1, 0)
    offset = times_ps - starts[index] - case["pin_offset_ps"]
    slots = np.floor_divide(offset + SLOT_PS // 2, SLOT_PS)
    flags = np.zeros(total, dtype=np.int64)
    for fault in setting.get("faults", []):
        inside = (times_ps >= us(fault["from_us"])) & (times_ps < us(fault["to_us"]))
        if fault["kind"] not in LANE_FAULTS:
            flags[inside] |= FAULT_FLAGS[fault["kind"]]
            continue
        mask = sum(1 << lane for lane in fault["lanes"])
        if not 0 < mask < 256:
            raise ValueError(f"lane fault on lanes {fault['lanes']}")
        every = int(fault.get("every", 1))
        inside &= np.arange(total) % every == 0
        if np.any(flags[inside] >> LANE_MASK_SHIFT):
            raise ValueError("two lane faults on one frame")
        flags[inside] |= FAULT_FLAGS[fault["kind"]] | (mask << LANE_MASK_SHIFT)
    return ConverterFrames(times_ps=times_ps, epoch=index, labels=counts[index] + slots,
                           deviation_ps=offset - slots * SLOT_PS, flags=flags,
                           period_fs=period_fs, start_ps=start_fs // 1000)


# ---------------------------------------------------------------- scene
@dataclass
class EpochScene:
    first_count: int
    samples: np.ndarray        # (N, 32) converter codes for counts first_count + n


def render_scenes(case, frames, epoch_list):
    """One scene render per epoch over every count a converter sends in it,
    so the lanes and the model read the same samples. A continuous scene is
    rendered once over every count of the run, so that a count carries the
    same sample in every epoch and on every board that runs it."""
    _, run, scene, _ = model()
    spans = []
    for number, epoch in enumerate(epoch_list):
        labels = np.concatenate([f.labels[f.epoch == number] for f in frames])
        first = int(min(labels.min(), epoch.count)) if labels.size else epoch.count
        last = int(labels.max()) if labels.size else epoch.count
        spans.append((first, last))
    if case["scene"].get("continuous"):
        low = min(first for first, _ in spans)
        high = max(last for _, last in spans)
        value = run.reference_scene(case["scene"]["kind"], low, high - low + 1,
                                    case["scene"].get("seed", 7))
        samples = scene.render(value).element_samples
        return [EpochScene(first, samples[first - low:last - low + 1]) for first, last in spans]
    result = []
    for first, last in spans:
        value = run.reference_scene(case["scene"]["kind"], first, last - first + 1,
                                    case["scene"].get("seed", 7))
        result.append(EpochScene(first, scene.render(value).element_samples))
    return result


def converter_streams(case, frames, scenes):
    streams = []
    for converter, frame in enumerate(frames):
        words = np.zeros((frame.labels.size, 8), dtype=np.int64)
        for number, epoch_scene in enumerate(scenes):
            rows = frame.epoch == number
            words[rows] = epoch_scene.samples[frame.labels[rows] - epoch_scene.first_count,
                                              8 * converter:8 * converter + 8]
        setting = case["converters"][converter]
        streams.append(ConverterStream(start_ps=frame.start_ps, frame_period_fs=frame.period_fs,
                                       labels=frame.labels.tolist(), flags=frame.flags.tolist(),
                                       words=words.tolist(),
                                       lane_skew_ps=tuple(setting.get("lane_skew_ps", [0] * 9)),
                                       dco_skew_ps=setting.get("dco_skew_ps", 0)))
    return streams


# ---------------------------------------------------------------- weights
def weight_set(setting, gains=None):
    """Steering weights towards the model's beam directions (reversed on
    request). Sparse weights take element e to beam e mod 9, so every
    element reaches exactly one beam with 32 writes."""
    _, run, scene, _ = model()
    directions = run.BEAM_DIRECTIONS[::-1] if setting.get("reverse") else run.BEAM_DIRECTIONS
    hr, hi = scene.steering_weights(directions, amplitude=setting["amplitude"], gains=gains)
    if setting["kind"] == "sparse":
        keep = (np.arange(32)[None, :] % BEAMS) == np.arange(BEAMS)[:, None]
        hr, hi = np.where(keep, hr, 0), np.where(keep, hi, 0)
    return hr.astype(np.int64), hi.astype(np.int64)


def weight_writes(hr, hi, previous=None):
    """Writes of one weight set, skipping zeros over a zero bank."""
    writes = []
    for beam in range(BEAMS):
        for element in range(32):
            value_re, value_im = int(hr[beam, element]), int(hi[beam, element])
            if value_re or value_im or (previous is not None and previous[beam, element]):
                writes.append((WEIGHT + 32 * beam + element,
                               ((value_re & 0xFFFF) << 16) | (value_im & 0xFFFF)))
    return writes


def port_configs(case):
    packets, _, _, _ = model()
    ports = []
    for number, setting in enumerate(case["ports"]):
        ports.append(packets.PortConfig(
            enable=setting.get("enable", True), src_mac=int(setting["src_mac"], 16),
            dst_mac=int(setting["dst_mac"], 16), src_ip=int(setting["src_ip"], 16),
            dst_ip=int(setting["dst_ip"], 16), beam_ports=tuple(setting["beam_ports"]),
            dump_ports=tuple(setting["dump_ports"])))
    return ports


def configuration_writes(case):
    writes = [(INT_LENGTH, case["int_length"]), (STATION_ID, case["station_id"]),
              (DUMP_CONTROL, int(case.get("dumps_enabled", True)))]
    writes += [(REQUANT_SHIFT + beam, case["shift"]) for beam in range(BEAMS)]
    for number, port in enumerate(port_configs(case)):
        writes += [(net_register(number, 1), port.src_mac >> 32),
                   (net_register(number, 2), port.src_mac & 0xFFFFFFFF),
                   (net_register(number, 3), port.dst_mac >> 32),
                   (net_register(number, 4), port.dst_mac & 0xFFFFFFFF),
                   (net_register(number, 5), port.src_ip), (net_register(number, 6), port.dst_ip),
                   (net_register(number, 7), (port.beam_ports[0] << 16) | port.beam_ports[1])]
        if number == 0:
            writes.append((net_register(0, 8), (port.dump_ports[0] << 16) | port.dump_ports[1]))
        writes.append((net_register(number, NET_CONTROL), int(port.enable)))
    return writes


# ---------------------------------------------------------------- script
FINAL_READS = ([STATUS, BANK, WEIGHT_REFUSED, SWAP_REFUSED, DUMPS_SENT, DUMPS_DROPPED,
                PPS_COUNT_LO, PPS_COUNT_HI, PPS_PERIOD]
               + [SATURATIONS + beam for beam in range(BEAMS)]
               + [net_register(port, offset) for port in range(2)
                  for offset in (FRAMES_SENT, FRAMES_DROPPED, RX_FRAMES, LINK_STATUS)]
               + [conv_register(converter, offset) for converter in range(4)
                  for offset in (CONV_STATUS, CONV_LOSSES, CONV_DROP_HI, CONV_DROP_LO,
                                 CONV_REJOIN_HI, CONV_REJOIN_LO)])


@dataclass
class Plan:
    case: dict
    epochs: list
    frames: list
    swap_at: tuple
    weight_phases: list        # (first b, weight_re (2, 9, 32), weight_im)
    script: Script
    schedule: PpsSchedule
    reads_at_ps: int
    read_checks: list           # (time, address, value, mask) of reads that must match


def first_block_after(epoch, time_ps):
    """b of the first packet edge whose samples all reach the pins after
    time_ps in the given epoch."""
    count = epoch.count + max(0, (time_ps - epoch.start_ps) // SLOT_PS) + 1
    beam = -(-count // 4)
    return -(-beam // 512) * 512


def plan(case):
    epoch_list = epochs(case)
    if not epoch_list:
        raise ValueError("the scenario never starts the data path")
    frames = [converter_frames(case, converter, epoch_list) for converter in range(4)]

    script = Script()
    script.at(us(case["lock_poll_us"]))
    script.poll(STATUS, STATUS_PLL_LOCK, STATUS_PLL_LOCK, 2_000_000, us(case["lock_timeout_us"]))
    script.link(0, True)
    script.link(1, True)
    for address, value in configuration_writes(case):
        script.write(address, value)
    configured_ps = max(us(case["lock_poll_us"]), READY_PS) \
        + len(configuration_writes(case)) * SPI_WRITE_PS

    # All converters must be aligned before the first start, and each arm
    # (TIME_LOAD, then pps_arm) must be written before its latch point
    timeline = []
    first = epoch_list[0]
    align_at = us(case["align_poll_us"])
    if align_at < configured_ps:
        raise ValueError("configuration does not finish before the alignment poll")
    timeline.append((align_at, "align", first.start_ps - LATCH_PS - us(case["arm_before_us"])))
    for second, time_load in arms(case).items():
        at = expected_ps(case, second) - LATCH_PS - us(case["arm_before_us"])
        if at < align_at:
            raise ValueError("an arm comes before the alignment poll")
        timeline.append((at, "arm", time_load))
    for event in case.get("events", []):
        timeline.append((us(event["at_us"]), "event", event))

    # Weight sets go to the shadow bank, each followed by a swap request
    # (SWAP_AT_LO, SWAP_AT_HI) at the first packet edge that reaches the pins
    # at least 5 us after the request
    banks_re = np.zeros((2, BEAMS, 32), dtype=np.int64)
    banks_im = np.zeros((2, BEAMS, 32), dtype=np.int64)
    phases = [(0, banks_re.copy(), banks_im.copy())]
    swaps = []
    shadow = 1
    for number, setting in enumerate(case["weight_sets"]):
        at = us(setting["at_us"]) if "at_us" in setting else first.start_ps + us(case["weights_after_us"])
        hr, hi = weight_set(setting)
        writes = weight_writes(hr, hi, banks_re[shadow] | banks_im[shadow])
        epoch = [e for e in epoch_list if e.start_ps <= at][-1]
        block = first_block_after(epoch, at + (len(writes) + 2) * SPI_WRITE_PS + us(5))
        banks_re[shadow], banks_im[shadow] = hr, hi
        phases.append((block, banks_re.copy(), banks_im.copy()))
        swaps.append(block)
        shadow = 1 - shadow
        timeline.append((at, "weights", (writes, block, number == 0)))

    pending = case.get("pending_swap")
    if pending:
        at = us(pending["at_us"])
        epoch = [e for e in epoch_list if e.start_ps <= at][-1]
        block = first_block_after(epoch, at) + 512 * pending["blocks_ahead"]
        swaps.append(block)
        phases.append((block, banks_re.copy(), banks_im.copy()))
        beam, element, value = pending["refused_write"]
        timeline.append((at, "pending", (block, WEIGHT + 32 * beam + element, int(value, 16))))
    timeline.sort(key=lambda item: item[0])

    read_checks = []
    for at, kind, item in timeline:
        script.at(at)
        if kind == "align":
            script.poll(STATUS, STATUS_ALIGNED, STATUS_ALIGNED, 5_000_000, item - at)
        elif kind == "arm":
            script.write(TIME_LOAD_LO, item & 0xFFFFFFFF)
            script.write(TIME_LOAD_HI, item >> 32)
            script.write(CONTROL, CONTROL_PPS_ARM)
        elif kind == "weights":
            writes, block, first_set = item
            if first_set:
                script.poll(STATUS, STATUS_RUNNING, STATUS_RUNNING, 1_000_000, us(20))
            for address, value in writes:
                script.write(address, value)
            script.write(SWAP_AT_LO, block & 0xFFFFFFFF)
            script.write(SWAP_AT_HI, block >> 32)
        elif kind == "pending":
            block, address, value = item
            script.write(SWAP_AT_LO, block & 0xFFFFFFFF)
            script.write(SWAP_AT_HI, block >> 32)
            script.write(address, value)
        else:
            read_checks += event_script(script, item, at)

    reads_at = us(case["duration_us"]) - len(FINAL_READS) * SPI_READ_PS - us(5)
    script.at(reads_at)
    script.mark("final_reads")
    for address in FINAL_READS:
        script.read(address)
    script.finish()

    schedule = PpsSchedule(edges=[(edge, case["pps"]["offset_ps"], PPS_WIDTH_NS)
                                  for edge in pps_edges(case)],
                           ref_start_ps=REF_START_PS, ref_period_fs=REF_PERIOD_PS * 1000)
    # A reset that the script reaches late, behind weight writes, would fall
    # elsewhere in the station timeline than the plan puts it
    events = iter(sorted((us(event["at_us"]), event["reset"])
                         for event in case.get("events", []) if "reset" in event))
    for line, start in zip(script.lines, script_clock(script.lines)):
        if line.startswith("mark reset_"):
            at, kind = next(events)
            if start > at + 1_000_000:
                raise ValueError(f"the {kind} reset planned at {at} ps starts at {start} ps")
    return Plan(case, epoch_list, frames, tuple(swaps), phases, script, schedule, reads_at,
                read_checks)


def script_clock(lines):
    """Start time of every script line, taking each poll as one read."""
    now = 0
    times = []
    for line in lines:
        words = line.split()
        if words[0] == "at":
            now = max(now, int(words[1]))
        times.append(now)
        if words[0] == "wait":
            now += int(words[1])
        elif words[0] in ("write", "abort"):
            now += SPI_WRITE_PS
        elif words[0] in ("read", "poll"):
            now += SPI_READ_PS
    return times


def follow_up(script, accesses, at):
    """Accesses right after a reset or a cut frame, with the shortest chip
    select gap. A read may carry the value and mask it must show."""
    checks = []
    script.spi_timing(20_000, 20_000)
    for access in accesses:
        if access[0] == "write":
            script.write(int(access[1], 16), int(access[2], 16))
        else:
            script.read(int(access[1], 16))
            if len(access) == 4:
                checks.append((at, int(access[1], 16), int(access[2], 16), int(access[3], 16)))
    script.spi_timing(20_000, 40_000)
    return checks


def event_script(script, event, at):
    """A scenario event. Each reset is held, released, and followed at once
    by the accesses that the logic behind it must serve."""
    if "reset" in event:
        script.mark(f"reset_{event['reset']}")
        script.write(CONTROL, RESET_BITS[event["reset"]])
        script.wait(us(event["hold_us"]))
        script.spi_timing(20_000, 20_000)
        script.write(CONTROL, 0)
        return follow_up(script, event.get("then", []), at)
    if "abort" in event:
        address, value, bits = event["abort"]
        script.abort(int(address, 16), int(value, 16), bits)
        return follow_up(script, event.get("then", []), at)
    if "link" in event:
        script.link(event["link"][0], event["link"][1])
    elif "write" in event:
        script.write(int(event["write"][0], 16), int(event["write"][1], 16))
    elif "mark" in event:
        script.mark(event["mark"])
    elif "read" in event:
        return follow_up(script, [["read"] + event["read"]], at)
    else:
        raise ValueError(f"unknown scenario event {event}")
    return []


def read_faults(events, checks):
    faults = []
    for at, address, value, mask in checks:
        found = [event for event in events if event.kind == "read" and event.time_ps >= at
                 and int(event.fields[0], 16) == address]
        if not found:
            faults.append(f"no read of {address:#05x} after {at} ps")
        elif int(found[0].fields[1], 16) & mask != value & mask:
            faults.append(f"read of {address:#05x} after {at} ps gave {found[0].fields[1]}, "
                          f"expected {value:#010x} under mask {mask:#010x}")
    return faults


# ---------------------------------------------------------------- stimulus files
def write_stimulus(directory, built, scenes):
    directory = Path(directory)
    for converter, stream in enumerate(converter_streams(built.case, built.frames, scenes)):
        stream.save(directory / f"adc{converter}.txt")
    built.schedule.save(directory / "pps.txt")
    built.script.save(directory / "script.txt")
    return {"adc0": "adc0.txt", "adc1": "adc1.txt", "adc2": "adc2.txt", "adc3": "adc3.txt",
            "pps": "pps.txt", "script": "script.txt", "log": "events.txt",
            "eth_a": "eth_a.txt", "eth_b": "eth_b.txt",
            "stop_ns": us(built.case["duration_us"]) // 1000 + 50_000}
