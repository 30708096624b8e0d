# ----------------------------------------------------------------------------
# schedule.py  engine array schedule tables and their proofs
# ----------------------------------------------------------------------------
import copy
import itertools
from dataclasses import dataclass, field

ELEMENTS = 32
HALVES = 2
HALF_ELEMENTS = 16
ENGINES_PER_HALF = 12
ENGINES = HALVES * ENGINES_PER_HALF
PERIOD = 16
BASELINES = ELEMENTS * (ELEMENTS + 1) // 2
BASELINES_PER_ENGINE = BASELINES // ENGINES

# ---------------------------------------------------------------- engine pipeline
# Cycle offsets from the slot cycle s, the cycle in which the engine's own bus
# register holds element u = s mod 16.  They mirror bfc_engine.sv.
PIPELINE = {
    "weight_read":      -1,   # tile read address of a beam slot
    "accumulator_read": -1,   # tile read address of a covariance slot
    "dump_read":        -1,   # tile read address of a spare slot
    "store_read":        0,   # snapshot store read (asynchronous LUT RAM)
    "fixed_use":         2,   # fixed register feeds the multiplier input register
    "multiply":          3,   # multiplier input registers hold the operands
    "accumulate":        5,   # beam accumulator loads at the end of this cycle
    "chain":             6,   # chain register loads at the end of this cycle
    "write_back":        7,   # covariance write-back presented to the tile
}
BUS_SKEW_BASE = 1         # engine p registers the bus p + 1 cycles after stage 0
WEIGHT_SPACING = 16       # cycles between weight writes issued by the channel tile

# ---------------------------------------------------------------- tile map
REGION_WEIGHT = 0
REGION_ACCUMULATOR = 2
REGION_DUMP = 4

KIND_IDLE = 0
KIND_BEAM = 1
KIND_COV = 2
KIND_SPARE = 3

MODE_CONTINUE = 0
MODE_CHAIN = 1
MODE_ZERO = 2

BANK_OWN = 0
BANK_OTHER = 1


def baseline_index(i, j):
    return i * ELEMENTS - i * (i - 1) // 2 + (j - i)


BASELINE_PAIRS = [(i, j) for i in range(ELEMENTS) for j in range(i, ELEMENTS)]


@dataclass
class Row:
    kind: int = KIND_IDLE
    beam: int = 0
    mode: int = MODE_CONTINUE
    last: int = 0
    store_bank: int = 0
    store_entry: int = 0
    fixed: int = 0
    index: int = 0
    late: int = 0
    load_a: int = 0
    load_b: int = 0
    load_other: int = 0


@dataclass
class Engine:
    half: int
    position: int
    run_start: int
    run_length: int
    columns: list = field(default_factory=list)
    ops: list = field(default_factory=list)
    rows: list = field(default_factory=list)

    @property
    def number(self):
        return self.half * ENGINES_PER_HALF + self.position

    @property
    def skew(self):
        return self.position + BUS_SKEW_BASE


@dataclass
class Layout:
    beams: int
    periods: int
    engines: list
    weight_map: dict
    accumulator_map: dict
    collector: dict
    collector_time: int
    dump_delay: int
    pipeline: dict = field(default_factory=lambda: dict(PIPELINE))
    dump_groups: list = None

    @property
    def frame(self):
        return self.periods * PERIOD


# ---------------------------------------------------------------- beam runs
def run_bounds(beams):
    pairs = beams * HALF_ELEMENTS
    return [(pairs * p // ENGINES_PER_HALF, pairs * (p + 1) // ENGINES_PER_HALF)
            for p in range(ENGINES_PER_HALF)]


def run_pairs(start, stop):
    return [(index // HALF_ELEMENTS, index % HALF_ELEMENTS) for index in range(start, stop)]


# ---------------------------------------------------------------- covariance chunks
def column_order():
    """Column order whose cut into chunks of 22 puts at most two columns in a
    chunk, never two with the same bus cycle (j mod 16).  Columns j and 20 - j
    fill one chunk exactly, except 2 and 18 which share a bus cycle."""
    order = []
    for j in (0, 1, 3, 4, 5, 6, 7, 8, 9):
        order += [j, 20 - j]
    order.append(21)
    order += [2, 22, 18, 23, 24, 25, 26, 27, 10, 28, 29, 30, 31]
    return order


def covariance_chunks():
    sequence = [(i, j) for j in column_order() for i in range(j + 1)]
    chunks = [sequence[k:k + BASELINES_PER_ENGINE]
              for k in range(0, BASELINES, BASELINES_PER_ENGINE)]
    for chunk in chunks:
        columns = sorted({j for _, j in chunk})
        cycles = {j % HALF_ELEMENTS for j in columns}
        if len(columns) > 2 or len(cycles) != len(columns):
            raise ValueError("chunk with columns %s" % columns)
    return chunks


def slot_windows(engine, frame, op):
    """Frame-relative cycles tau at which the op may sit, with its late bit."""
    i, j = op
    ui, uj = i % HALF_ELEMENTS, j % HALF_ELEMENTS
    idle = [s for s in range(frame) if kind_of_beam(engine, s) == KIND_IDLE]
    store, fixed = PIPELINE["store_read"], PIPELINE["fixed_use"]

    def inside(slot):
        return (ui + 1 <= slot + store <= ui + frame) and (uj + 1 <= slot + fixed <= uj + frame)

    allowed = []
    for tau in idle:
        if inside(tau):
            allowed.append((tau, 0))
        elif inside(tau + frame):
            allowed.append((tau, 1))
    return allowed


def kind_of_beam(engine, slot):
    u = slot % PERIOD
    offset = (u - engine.run_start % PERIOD) % PERIOD
    return KIND_BEAM if offset < engine.run_length else KIND_IDLE


def spread_spares(engine, frame, count):
    """Idle slots spread evenly over the frame, kept free for dump reads."""
    idle = [s for s in range(frame) if kind_of_beam(engine, s) == KIND_IDLE]
    chosen = []
    for k in range(count):
        target = (k + 0.5) * frame / count
        best = min((s for s in idle if s not in chosen),
                   key=lambda s: min(abs(s - target), frame - abs(s - target)))
        chosen.append(best)
    return set(chosen)


def match_ops(engine, frame, ops, keep_free=frozenset()):
    """Bipartite matching of covariance ops to idle slots; None if impossible."""
    options = {op: [(tau, late) for tau, late in slot_windows(engine, frame, op)
                    if tau not in keep_free] for op in ops}
    owner = {}

    def augment(op, seen):
        for tau, late in options[op]:
            if tau in seen:
                continue
            seen.add(tau)
            if tau not in owner or augment(owner[tau][0], seen):
                owner[tau] = (op, late)
                return True
        return False

    for op in sorted(ops, key=lambda o: len(options[o])):
        if not augment(op, set()):
            return None
    return {op: (tau, late) for tau, (op, late) in owner.items()}


def fixed_sources(engine, columns):
    """Load cycle and bus slot of each fixed column."""
    return [(j % HALF_ELEMENTS, 0 if j // HALF_ELEMENTS == engine.half else 1) for j in columns]


def assign_chunks(engines, frame):
    chunks = covariance_chunks()
    free = list(range(len(chunks)))
    result = {}

    def fits(engine, chunk):
        columns = sorted({j for _, j in chunk})
        cycles = [cycle for cycle, _ in fixed_sources(engine, columns)]
        if len(set(cycles)) != len(cycles):
            return None
        idle = sum(kind_of_beam(engine, s) == KIND_IDLE for s in range(frame))
        spares = spread_spares(engine, frame, idle - len(chunk))
        return match_ops(engine, frame, chunk, spares) or match_ops(engine, frame, chunk)

    def place(k):
        if k == len(engines):
            return True
        engine = engines[k]
        for c in list(free):
            placement = fits(engine, chunks[c])
            if placement is None:
                continue
            free.remove(c)
            result[k] = (chunks[c], placement)
            if place(k + 1):
                return True
            free.append(c)
            del result[k]
        return False

    if not place(0):
        raise ValueError("no covariance assignment found")
    return result


# ---------------------------------------------------------------- layout
def build_layout(beams=8):
    periods = {8: 5, 9: 6}[beams]
    frame = periods * PERIOD
    engines = []
    weight_map = {}
    for half in range(HALVES):
        for position, (start, stop) in enumerate(run_bounds(beams)):
            engine = Engine(half, position, start, stop - start)
            engines.append(engine)
            for beam, u in run_pairs(start, stop):
                weight_map[(beam, half * HALF_ELEMENTS + u)] = (engine.number, u)

    assignment = assign_chunks(engines, frame)
    accumulator_map = {}
    for k, engine in enumerate(engines):
        chunk, placement = assignment[k]
        engine.columns = sorted({j for _, j in chunk})
        ops = sorted(chunk, key=lambda op: placement[op][0])
        engine.ops = [(op, placement[op][0], placement[op][1]) for op in ops]
        for index, (op, _, _) in enumerate(engine.ops):
            accumulator_map[(engine.number, index)] = baseline_index(*op)
        engine.rows = make_rows(engine, frame)

    collector = {}
    for engine in engines:
        for beam, u in run_pairs(engine.run_start, engine.run_start + engine.run_length):
            if u == HALF_ELEMENTS - 1:
                collector[(engine.half, beam)] = engine.position

    layout = Layout(beams, periods, engines, weight_map, accumulator_map, collector, 0, 0)
    layout.collector_time = collector_time(layout)
    layout.dump_delay = dump_delay(layout)
    return layout


def make_rows(engine, frame):
    rows = [Row() for _ in range(frame)]
    run = run_pairs(engine.run_start, engine.run_start + engine.run_length)
    first_u = {}
    for beam, u in run:
        first_u.setdefault(beam, u)
    for slot in range(frame):
        u = slot % PERIOD
        for beam, run_u in run:
            if run_u != u:
                continue
            row = rows[slot]
            row.kind = KIND_BEAM
            row.beam = beam
            if u == 0:
                row.mode = MODE_ZERO
            elif u == first_u[beam]:
                row.mode = MODE_CHAIN
            row.last = int(u == HALF_ELEMENTS - 1)
    for index, ((i, j), tau, late) in enumerate(engine.ops):
        row = rows[tau]
        row.kind = KIND_COV
        row.store_bank = BANK_OWN if i // HALF_ELEMENTS == engine.half else BANK_OTHER
        row.store_entry = i % HALF_ELEMENTS
        row.fixed = engine.columns.index(j)
        row.index = index
        row.late = late
    for slot in range(frame):
        if rows[slot].kind == KIND_IDLE:
            rows[slot].kind = KIND_SPARE
    for which, (cycle, other) in enumerate(fixed_sources(engine, engine.columns)):
        if which == 0:
            rows[cycle].load_a = 1
        else:
            rows[cycle].load_b = 1
        rows[cycle].load_other = other
    return rows


def capture_time(layout, position):
    """Cycle after stage 0 of a period in which the chain register of the
    engine at this position holds its half sum of the beam ending at u = 15."""
    return (HALF_ELEMENTS - 1) + layout.pipeline["chain"] + 1 + position + BUS_SKEW_BASE


def collector_time(layout):
    """Cycle after stage 0 of a period in which the collector adds the halves."""
    times = [capture_time(layout, position) for position in layout.collector.values()]
    if max(times) + 1 > min(times) + PERIOD:
        raise ValueError("a half sum is overwritten before the collector adds it")
    return max(times) + 1


def dump_delay(layout):
    """Cycles from stage 0 of a frame until the last write-back of that frame's snapshot."""
    last = 0
    for engine in layout.engines:
        for _, tau, late in engine.ops:
            last = max(last, tau + late * layout.frame + layout.pipeline["write_back"] + engine.skew)
    return last + 1


# ---------------------------------------------------------------- dump reads
# The dump reader merges the words of a group of four engines onto one path
# and keeps each group's words in a ring of DUMP_WINDOW entries. A word leaves
# the engine DUMP_RETURN cycles after its read slot.
DUMP_GROUP_SIZE = 4
DUMP_WINDOW = 16
DUMP_RETURN = 3


def dump_phases(layout, engine):
    """Array cycles, modulo the frame, of the engine's dump reads."""
    return {(t + engine.skew) % layout.frame for t, row in enumerate(engine.rows)
            if row.kind == KIND_SPARE}


def dump_groups(layout):
    """Groups of four engines of one half whose dump reads never share a
    cycle, the same positions in both halves, so that a group's words can be
    merged with OR gates."""
    phases = [dump_phases(layout, engine) for engine in layout.engines]

    def clash(a, b):
        return any(phases[h * ENGINES_PER_HALF + a] & phases[h * ENGINES_PER_HALF + b]
                   for h in range(HALVES))

    def search(left):
        if not left:
            return []
        for rest in itertools.combinations(left[1:], DUMP_GROUP_SIZE - 1):
            group = (left[0],) + rest
            if any(clash(a, b) for a, b in itertools.combinations(group, 2)):
                continue
            tail = search([p for p in left if p not in group])
            if tail is not None:
                return [group] + tail
        return None

    groups = search(list(range(ENGINES_PER_HALF)))
    if groups is None:
        raise ValueError("no grouping keeps the dump reads of a group apart")
    return [[h * ENGINES_PER_HALF + p for p in group] for h in range(HALVES) for group in groups]


def layout_dump_groups(layout):
    return layout.dump_groups if layout.dump_groups is not None else dump_groups(layout)


def dump_plan(layout):
    """Per engine, its dump words in stream order as (baseline n, accumulator,
    rank of n among the words of its group)."""
    order = dump_order(layout)
    plan = {engine.number: [] for engine in layout.engines}
    for group in layout_dump_groups(layout):
        rank = 0
        for n, (number, index) in enumerate(order):
            if number in group:
                plan[number].append((n, index, rank))
                rank += 1
    return plan


def dump_group_order(layout):
    """Group of baseline n, n = 0..527."""
    group_of = {number: g for g, group in enumerate(layout_dump_groups(layout)) for number in group}
    return [group_of[number] for number, _ in dump_order(layout)]


# ---------------------------------------------------------------- proof
class Checker:
    """Cycle-by-cycle enumeration of the tables over several frames."""

    def __init__(self, layout, frames=4):
        self.layout = layout
        self.frames = frames
        self.errors = []

    def error(self, text):
        if len(self.errors) < 200:
            self.errors.append(text)

    def run(self):
        self.check_rows()
        self.check_beams()
        self.check_covariance()
        self.check_ports()
        self.check_weight_writes()
        self.check_dump_reads()
        return self.errors

    # rows are well formed
    def check_rows(self):
        layout = self.layout
        for engine in layout.engines:
            if len(engine.rows) != layout.frame:
                self.error("engine %d: %d rows" % (engine.number, len(engine.rows)))
            loads = [(t, r) for t, r in enumerate(engine.rows) if r.load_a or r.load_b]
            for t, row in loads:
                if t >= PERIOD:
                    self.error("engine %d: fixed load outside period 0 at %d" % (engine.number, t))
                if row.load_a and row.load_b:
                    self.error("engine %d: fixed adders used twice at %d" % (engine.number, t))

    # beams: symbolic products through chain, final registers and collector
    def check_beams(self):
        layout = self.layout
        frame = layout.frame
        pipe = layout.pipeline
        words = {}
        for pair, word in layout.weight_map.items():
            if word in words:
                self.error("weight word %s holds two pairs" % (word,))
            words[word] = pair
        for beam in range(layout.beams):
            for element in range(ELEMENTS):
                if (beam, element) not in layout.weight_map:
                    self.error("pair (%d, %d) has no weight word" % (beam, element))

        horizon = self.frames * frame
        done = {}
        for half in range(HALVES):
            engines = [e for e in layout.engines if e.half == half]
            acc = {e.position: {} for e in engines}
            chain = {e.position: {} for e in engines}
            held = {}
            captured = {}
            for g in range(horizon + 64):
                updates = []
                for engine in engines:
                    slot = g - engine.skew - pipe["accumulate"]
                    if slot < 0:
                        continue
                    row = engine.rows[slot % frame]
                    if row.kind != KIND_BEAM:
                        continue
                    u = slot % PERIOD
                    sample = slot // PERIOD
                    bus_element = half * HALF_ELEMENTS + u
                    beam, element = row.beam, bus_element
                    if layout.weight_map.get((beam, element)) != (engine.number, u):
                        self.error("engine %d slot %d: beam %d element %d on the bus, its weight "
                                   "is in word %s" % (engine.number, slot % frame, beam, element,
                                                      layout.weight_map.get((beam, element))))
                    if sample * PERIOD < horizon:
                        key = (sample, beam, element)
                        done[key] = done.get(key, 0) + 1
                    if row.mode == MODE_ZERO:
                        base = {}
                    elif row.mode == MODE_CHAIN:
                        base = chain.get(engine.position - 1, {}) if engine.position else {}
                    else:
                        base = acc[engine.position]
                    new = dict(base)
                    token = (sample, beam, bus_element)
                    new[token] = new.get(token, 0) + 1
                    updates.append((engine, new, row))
                if g % PERIOD == layout.collector_time % PERIOD and g >= layout.collector_time:
                    period = (g - layout.collector_time) // PERIOD
                    for beam in range(layout.beams):
                        if (half, beam) not in layout.collector:
                            self.error("half %d beam %d has no collector source" % (half, beam))
                        elif beam not in held or held[beam][0] != period:
                            self.error("half %d beam %d sample %d: half sum not captured in time"
                                       % (half, beam, period))
                        else:
                            captured[(period, beam)] = held[beam][1]
                for beam in range(layout.beams):
                    position = layout.collector.get((half, beam))
                    if position is None:
                        continue
                    at = capture_time(layout, position)
                    if g % PERIOD == at % PERIOD and g >= at:
                        held[beam] = (g // PERIOD - at // PERIOD, chain.get(position, {}))
                chain = dict(acc)
                for engine, new, row in updates:
                    acc[engine.position] = new
            for (period, beam), tokens in captured.items():
                if (period + 1) * PERIOD > horizon:
                    continue
                want = {(period, beam, half * HALF_ELEMENTS + u): 1 for u in range(HALF_ELEMENTS)}
                if tokens != want:
                    self.error("half %d beam %d sample %d: collector sum holds %s"
                               % (half, beam, period, summarize(tokens, want)))
        for sample in range(horizon // PERIOD):
            for beam in range(layout.beams):
                for element in range(ELEMENTS):
                    count = done.get((sample, beam, element), 0)
                    if count != 1:
                        self.error("sample %d pair (%d, %d) done %d times"
                                   % (sample, beam, element, count))

    # covariance: operands and read-modify-write over whole integrations
    def check_covariance(self):
        layout = self.layout
        pipe = layout.pipeline
        frame = layout.frame
        integration = 2
        done = {}
        for engine in layout.engines:
            store_writes = {}
            fixed_loads = {0: [], 1: []}
            for f in range(self.frames):
                for u in range(PERIOD):
                    t = f * frame + u
                    own = engine.half * HALF_ELEMENTS + u
                    other = (1 - engine.half) * HALF_ELEMENTS + u
                    store_writes.setdefault((BANK_OWN, u), []).append((t, (own, f)))
                    store_writes.setdefault((BANK_OTHER, u), []).append((t, (other, f)))
                for tau, row in enumerate(engine.rows):
                    for which, flag in ((0, row.load_a), (1, row.load_b)):
                        if flag:
                            t = f * frame + tau
                            if tau < PERIOD:
                                source = (other_element(engine, tau) if row.load_other
                                          else own_element(engine, tau))
                                fixed_loads[which].append((t, (source, f)))
                            else:
                                fixed_loads[which].append((t, None))

            tile_writes = {}
            ops = []
            for f in range(self.frames + 2):
                for tau, row in enumerate(engine.rows):
                    if row.kind != KIND_COV:
                        continue
                    slot = f * frame + tau
                    snapshot = f - row.late
                    if 0 <= snapshot < self.frames:
                        ops.append((slot, snapshot, row))
            ops.sort(key=lambda op: op[0])
            for slot, snapshot, row in ops:
                baseline = layout.accumulator_map.get((engine.number, row.index))
                if baseline is None:
                    self.error("engine %d: accumulator %d has no baseline" % (engine.number, row.index))
                    continue
                i, j = BASELINE_PAIRS[baseline]
                varying = latest(store_writes.get((row.store_bank, row.store_entry), []),
                                 slot + pipe["store_read"])
                if varying != (i, snapshot):
                    self.error("engine %d slot %d: store gives %s for baseline (%d, %d) of snapshot %d"
                               % (engine.number, slot % frame, varying, i, j, snapshot))
                fixed = latest(fixed_loads[row.fixed], slot + pipe["fixed_use"])
                if fixed != (j, snapshot):
                    self.error("engine %d slot %d: fixed register %d gives %s for baseline (%d, %d) "
                               "of snapshot %d" % (engine.number, slot % frame, row.fixed, fixed,
                                                   i, j, snapshot))
                done[(snapshot, baseline)] = done.get((snapshot, baseline), 0) + 1

                phase = snapshot % integration
                accumulator = (REGION_ACCUMULATOR, row.index)
                before = latest(tile_writes.get(accumulator, []), slot + pipe["accumulator_read"]) or ()
                value = ((baseline, snapshot),) if phase == 0 else before + ((baseline, snapshot),)
                target = accumulator
                if phase == integration - 1:
                    target = (REGION_DUMP + (snapshot // integration) % 2, row.index)
                    first = snapshot - integration + 1
                    want = tuple((baseline, s) for s in range(first, snapshot + 1))
                    if value != want:
                        self.error("engine %d: dump of baseline %d after snapshot %d holds %s"
                                   % (engine.number, baseline, snapshot, value))
                tile_writes.setdefault(target, []).append((slot + pipe["write_back"], value))
        for snapshot in range(self.frames):
            for baseline in range(BASELINES):
                count = done.get((snapshot, baseline), 0)
                if count != 1:
                    self.error("snapshot %d baseline %d done %d times" % (snapshot, baseline, count))

    # tile and engine ports, per cycle
    def check_ports(self):
        layout = self.layout
        pipe = layout.pipeline
        frame = layout.frame
        for engine in layout.engines:
            uses = {}

            def use(port, cycle, what):
                key = (port, cycle % frame)
                if key in uses:
                    self.error("engine %d: %s used by %s and %s in cycle %d"
                               % (engine.number, port, uses[key], what, cycle % frame))
                else:
                    uses[key] = what

            for slot, row in enumerate(engine.rows):
                if row.kind == KIND_BEAM:
                    use("read port", slot + pipe["weight_read"], "weight read")
                    use("multiplier", slot + pipe["multiply"], "beam product")
                elif row.kind == KIND_COV:
                    use("read port", slot + pipe["accumulator_read"], "accumulator read")
                    use("multiplier", slot + pipe["multiply"], "covariance product")
                    use("store read", slot + pipe["store_read"], "covariance operand")
                    use("write port", slot + pipe["write_back"], "write-back")
                elif row.kind == KIND_SPARE:
                    use("read port", slot + pipe["dump_read"], "dump read")
                if row.load_a and row.load_b:
                    self.error("engine %d: fixed adders used twice in cycle %d" % (engine.number, slot))
            indices = {}
            for slot, row in enumerate(engine.rows):
                if row.kind == KIND_COV:
                    indices.setdefault(row.index, []).append(slot)
            for index, slots in indices.items():
                if len(slots) > 1:
                    self.error("engine %d: accumulator %d used in slots %s" % (engine.number, index, slots))
                read = slots[0] + pipe["accumulator_read"]
                write = slots[0] + pipe["write_back"]
                if not read < write < read + frame:
                    self.error("engine %d: write-back of accumulator %d lands after its next read"
                               % (engine.number, index))

    # weight writes wait in one holding register for a free write cycle
    def check_weight_writes(self):
        layout = self.layout
        frame = layout.frame
        for engine in layout.engines:
            busy = [False] * frame
            for slot, row in enumerate(engine.rows):
                if row.kind == KIND_COV:
                    busy[(slot + layout.pipeline["write_back"]) % frame] = True
            longest = 0
            for start in range(frame):
                run = 0
                while run < frame and busy[(start + run) % frame]:
                    run += 1
                longest = max(longest, run)
            # one cycle to the hold register, then the longest run of
            # write-backs before the weight is written
            wait = 1 + longest
            if wait + 1 > WEIGHT_SPACING:
                self.error("engine %d: weight write may take %d cycles, spacing is %d"
                           % (engine.number, wait, WEIGHT_SPACING))
            if not any(row.kind == KIND_SPARE for row in engine.rows):
                self.error("engine %d: no spare slot for dump reads" % engine.number)


    # dump reads: groups merged without collision, returns in read order
    def check_dump_reads(self):
        layout = self.layout
        groups = layout_dump_groups(layout)
        members = sorted(number for group in groups for number in group)
        if members != list(range(ENGINES)) or any(len(group) != DUMP_GROUP_SIZE for group in groups):
            self.error("dump groups %s do not hold each engine once in groups of %d"
                       % (groups, DUMP_GROUP_SIZE))
            return
        for g, group in enumerate(groups):
            owner = {}
            for number in group:
                for phase in sorted(dump_phases(layout, layout.engines[number])):
                    if phase in owner:
                        self.error("dump group %d: engines %d and %d read in the same cycle %d"
                                   % (g, owner[phase], number, phase))
                    owner[phase] = number
        # The engine holds the rank of a read until its word has left and
        # loads the next one a cycle later, so reads lie DUMP_RETURN + 2
        # cycles apart or more.
        for engine in layout.engines:
            slots = sorted(t for t, row in enumerate(engine.rows) if row.kind == KIND_SPARE)
            if not slots:
                continue
            for a, b in zip(slots, slots[1:] + [slots[0] + layout.frame]):
                if b - a < DUMP_RETURN + 2:
                    self.error("engine %d: dump reads at %d and %d, a word leaves %d cycles "
                               "after its read" % (engine.number, a, b % layout.frame, DUMP_RETURN))
        plan = dump_plan(layout)
        seen = sorted(n for words in plan.values() for n, _, _ in words)
        if seen != list(range(BASELINES)):
            self.error("dump plan does not cover each baseline once")
        for number, words in plan.items():
            if len(words) != BASELINES_PER_ENGINE:
                self.error("engine %d: %d dump words" % (number, len(words)))
            for n, index, _ in words:
                if layout.accumulator_map.get((number, index)) != n:
                    self.error("engine %d: dump word of baseline %d read from accumulator %d"
                               % (number, n, index))


def latest(events, cycle):
    """Value of the last event written before the given cycle (writes land at
    the end of their cycle)."""
    value = None
    for at, content in events:
        if at < cycle:
            value = content
    return value


def own_element(engine, u):
    return engine.half * HALF_ELEMENTS + u


def other_element(engine, u):
    return (1 - engine.half) * HALF_ELEMENTS + u


def summarize(tokens, want):
    extra = sorted(k for k in tokens if tokens[k] != want.get(k, 0))
    missing = sorted(k for k in want if k not in tokens)
    return "wrong %s missing %s" % (extra[:4], missing[:4])


def check(layout, frames=4):
    return Checker(layout, frames).run()


# ---------------------------------------------------------------- self-test faults
def corrupt(layout, fault):
    """Copy of the layout with one planted fault."""
    bad = copy.deepcopy(layout)
    engine = bad.engines[5]
    cov_slots = [t for t, r in enumerate(engine.rows) if r.kind == KIND_COV]
    spare_slots = [t for t, r in enumerate(engine.rows) if r.kind == KIND_SPARE]
    if fault == "operand off its bus":
        last = (engine.run_start + engine.run_length - 1) % PERIOD
        for t in range(last, bad.frame, PERIOD):
            n = (t + 1) % bad.frame
            engine.rows[t], engine.rows[n] = engine.rows[n], engine.rows[t]
    elif fault == "operand not in store":
        engine.rows[cov_slots[3]].store_entry ^= 1
    elif fault == "fixed operand stale":
        engine.rows[cov_slots[0]].fixed ^= 1
    elif fault == "port used twice":
        bad.pipeline["accumulator_read"] = 2
    elif fault == "pair done twice":
        row = engine.rows[spare_slots[0]]
        row.kind = KIND_BEAM
        row.beam = engine.rows[next(t for t, r in enumerate(engine.rows) if r.kind == KIND_BEAM)].beam
    elif fault == "baseline done twice":
        engine.rows[spare_slots[0]] = copy.deepcopy(engine.rows[cov_slots[0]])
    elif fault == "write-back after next read":
        bad.pipeline["write_back"] = bad.frame
    elif fault == "half sum taken too early":
        bad.collector_time -= 2
    elif fault == "half sum from the wrong engine":
        half, beam = 1, 3
        bad.collector[(half, beam)] = (bad.collector[(half, beam)] + 1) % ENGINES_PER_HALF
    else:
        raise ValueError(fault)
    return bad


FAULTS = ("operand off its bus", "operand not in store", "fixed operand stale", "port used twice",
          "pair done twice", "baseline done twice", "write-back after next read",
          "half sum taken too early", "half sum from the wrong engine")


# ---------------------------------------------------------------- tables
ROW_FIELDS = (("kind", 2), ("beam", 4), ("mode", 2), ("last", 1), ("store_bank", 1), ("store_entry", 4),
              ("fixed", 1), ("index", 5), ("late", 1), ("load_a", 1), ("load_b", 1),
              ("load_other", 1))
ROW_WIDTH = sum(width for _, width in ROW_FIELDS)


def pack_row(row):
    value, shift = 0, 0
    for name, width in ROW_FIELDS:
        value |= (getattr(row, name) & ((1 << width) - 1)) << shift
        shift += width
    return value


def layout_tables(layout):
    """Plain form of the tables for the model and for reports."""
    return {
        "beams": layout.beams,
        "periods": layout.periods,
        "frame": layout.frame,
        "collector_time": layout.collector_time,
        "dump_delay": layout.dump_delay,
        "row_fields": [list(f) for f in ROW_FIELDS],
        "pipeline": dict(layout.pipeline),
        "weight_spacing": WEIGHT_SPACING,
        "engines": [{
            "number": e.number, "half": e.half, "position": e.position,
            "run_start": e.run_start, "run_length": e.run_length,
            "columns": e.columns,
            "ops": [[i, j, tau, late] for (i, j), tau, late in e.ops],
            "rows": [pack_row(r) for r in e.rows],
        } for e in layout.engines],
        "weight_map": sorted([b, el, w[0], w[1]] for (b, el), w in layout.weight_map.items()),
        "accumulator_map": sorted([e, i, n] for (e, i), n in layout.accumulator_map.items()),
        "collector": sorted([h, b, p] for (h, b), p in layout.collector.items()),
    }


def dump_order(layout):
    """Engine and accumulator index of baseline n, n = 0..527."""
    where = {n: key for key, n in layout.accumulator_map.items()}
    return [where[n] for n in range(BASELINES)]


def spare_counts(layout):
    return [sum(r.kind == KIND_SPARE for r in e.rows) for e in layout.engines]


def unpack_row(value):
    row = Row()
    shift = 0
    for name, width in ROW_FIELDS:
        setattr(row, name, (value >> shift) & ((1 << width) - 1))
        shift += width
    return row


def layout_from_tables(tables):
    """Layout rebuilt from the plain form, so that the committed tables are the ones proved."""
    engines = []
    for entry in tables["engines"]:
        engine = Engine(entry["half"], entry["position"], entry["run_start"], entry["run_length"])
        engine.columns = list(entry["columns"])
        engine.ops = [((i, j), tau, late) for i, j, tau, late in entry["ops"]]
        engine.rows = [unpack_row(value) for value in entry["rows"]]
        engines.append(engine)
    layout = Layout(
        beams=tables["beams"], periods=tables["periods"], engines=engines,
        weight_map={(b, e): (n, u) for b, e, n, u in tables["weight_map"]},
        accumulator_map={(n, i): b for n, i, b in tables["accumulator_map"]},
        collector={(h, b): p for h, b, p in tables["collector"]},
        collector_time=tables["collector_time"], dump_delay=tables["dump_delay"],
        pipeline=dict(tables["pipeline"]))
    return layout
