# ----------------------------------------------------------------------------
# writer_model.py  event model of one port's frame writer, FIFO and wire
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field

CYCLE_NS = 10.0
BYTE_NS = 8.0
PERIOD_CYCLES = 8192
HEADER_BYTES = 42
FCS_BYTES = 4
PREAMBLE_BYTES = 8
GAP_BYTES = 12
DUMP_PAYLOAD_BYTES = 2880


def payload_bytes(beams):
    return 16 + 2 * 512 * beams


def frame_words(beams):
    return (HEADER_BYTES + payload_bytes(beams)) // 2


@dataclass
class Timing:
    """Cycle counts of the RTL around a frame, in array cycles unless noted.

    setup and pipeline hold the writer beside the words (specification 8.1),
    done is the DONE state before the next frame boundary. free_seen is the
    time from the writer's release to the readout seeing the buffer free,
    start_to_word to its first word, word_cycles the readout's word spacing
    and full_seen the time from the last word to the writer's request.
    commit_to_wire (ns) covers the FIFO's frame-count crossing and the MAC's
    start, read_lag (ns) the read pointer's crossing back to the writer."""
    setup: int = 4
    pipeline: int = 5
    done: int = 1
    free_seen: int = 4
    start_to_word: int = 4
    word_cycles: int = 3
    full_seen: int = 2
    commit_to_wire: float = 60.0
    read_lag: float = 40.0


@dataclass
class Result:
    beam_frames: int = 0
    beam_dropped: int = 0
    beam_taken: list = field(default_factory=list)
    transient_frames: int = 0
    transient_taken: list = field(default_factory=list)
    wait_cycles: int = 0

    def intervals_us(self):
        """Time from each transient frame taken to the next."""
        taken = self.transient_taken
        return [(b - a) * CYCLE_NS / 1000.0 for a, b in zip(taken, taken[1:])]

    def frames_per_period(self, periods):
        """Beam and transient frames taken in each packet period."""
        counts = [[0, 0] for _ in range(periods)]
        for kind, taken in enumerate((self.beam_taken, self.transient_taken)):
            for cycle in taken:
                counts[cycle // PERIOD_CYCLES][kind] += 1
        return counts

    def transient_interval_us(self, periods):
        """Mean time per transient frame over the run."""
        if self.transient_frames == 0:
            return float("inf")
        return periods * PERIOD_CYCLES * CYCLE_NS / 1000.0 / self.transient_frames


class Wire:
    """The FIFO's read side and the MAC. A frame is read out only once it is
    committed whole, one word every two bytes, and the wire keeps the
    preamble before and the gap after every frame."""

    def __init__(self, timing):
        self.timing = timing
        self.frames = []
        self.free_at = 0.0

    def commit(self, time_ns, words):
        start = max(time_ns + self.timing.commit_to_wire, self.free_at)
        first_word = start + PREAMBLE_BYTES * BYTE_NS
        self.frames.append((first_word, words))
        self.free_at = first_word + (2 * words + FCS_BYTES + GAP_BYTES) * BYTE_NS

    def queued(self, time_ns):
        """Words committed and not yet read, as the writer sees them."""
        seen = time_ns - self.timing.read_lag
        total = 0
        kept = []
        for first_word, words in self.frames:
            read = min(words, max(0, int((seen - first_word) // (2 * BYTE_NS)) + 1))
            if read < words:
                total += words - read
                kept.append((first_word, words))
            elif first_word + 2 * words * BYTE_NS > time_ns - 1000.0:
                kept.append((first_word, words))
        self.frames = kept
        return total


def run(fifo_bytes, beam_beams, transient_beams, periods=200, timing=None, dumps=()):
    """Steps one port for `periods` packet periods with beam frames every
    8,192 cycles and transient frames offered as fast as the port's buffer
    frees. The writer follows specification 8.1: at each frame boundary a
    waiting beam frame first, taken when the FIFO has room for it; then a
    dump frame, with room for it and a beam frame; then a transient frame,
    with room for it and a beam frame. `dumps` lists cycles at which a dump
    of three frames is staged."""
    timing = timing or Timing()
    capacity = fifo_bytes // 2
    beam = frame_words(beam_beams)
    transient = frame_words(transient_beams)
    readout_words = 256 * transient_beams
    dump = (HEADER_BYTES + DUMP_PAYLOAD_BYTES) // 2
    beam_reserve = beam if capacity >= dump + beam else 0
    transient_reserve = beam if capacity >= transient + beam else 0
    transient_threshold = capacity - transient - transient_reserve
    dump_threshold = capacity - dump - beam_reserve

    wire = Wire(timing)
    result = Result()
    end = periods * PERIOD_CYCLES
    beam_ready = []
    next_beam = PERIOD_CYCLES
    dump_frames = 0
    dump_times = sorted(dumps)
    fill = timing.start_to_word + timing.word_cycles * readout_words + timing.full_seen
    transient_full_at = fill
    cycle = 0

    while cycle < end:
        while next_beam <= cycle:
            beam_ready.append(next_beam)
            next_beam += PERIOD_CYCLES
        while dump_times and dump_times[0] <= cycle:
            dump_times.pop(0)
            dump_frames += 3
        queued = wire.queued(cycle * CYCLE_NS)

        if beam_ready:
            beam_ready.pop(0)
            if capacity - queued >= beam:
                result.beam_taken.append(cycle)
                cycle = write(wire, cycle, beam, timing)
                result.beam_frames += 1
            else:
                result.beam_dropped += 1
                cycle += 2
            continue
        if dump_frames and queued <= dump_threshold:
            cycle = write(wire, cycle, dump, timing)
            dump_frames -= 1
            continue
        if transient_full_at <= cycle and queued <= transient_threshold:
            result.transient_taken.append(cycle)
            cycle = write(wire, cycle, transient, timing)
            result.transient_frames += 1
            transient_full_at = cycle + timing.free_seen + fill
            continue
        if transient_full_at <= cycle and not dump_frames:
            result.wait_cycles += 1
        cycle += 1
    return result, transient_threshold


def write(wire, cycle, words, timing):
    """Writes one frame from the boundary in `cycle` and returns the cycle of
    the next boundary. The last word commits the frame."""
    commit = cycle + timing.setup + words + timing.pipeline
    wire.commit(commit * CYCLE_NS, words)
    return commit + timing.done
