# ----------------------------------------------------------------------------
# test_schedule.py  engine schedule tables proved from their JSON form
# ----------------------------------------------------------------------------
import copy
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

from bfc_model import schedule

ROOT = Path(__file__).resolve().parents[2]
GENERATOR = ROOT / "model" / "gen_schedule.py"
TABLES = {beams: ROOT / "rtl" / "gen" / ("bfc_schedule_b%d.json" % beams) for beams in (8, 9)}
SANDBOX = ROOT / "build" / "modeltests" / "schedule_sandbox"

ELEMENTS = 32
HALF_ELEMENTS = 16
ENGINES = 24
PERIOD = 16
BASELINES = 528
PERIODS = {8: 5, 9: 6}
SPARES = {8: {3, 8}, 9: {2}}
SPARE_TOTAL = {8: 112, 9: 48}

# row encodings as written in the generated SystemVerilog package
KIND_BEAM = 1
KIND_COV = 2
KIND_SPARE = 3
MODE_CONTINUE = 0
MODE_CHAIN = 1
MODE_ZERO = 2
BANK_OWN = 0

# engine p registers the bus p + 1 cycles after stage 0 of the channel tile
BUS_SKEW = 1
PROOF_FRAMES = 4

BASELINE_PAIRS = [(i, j) for i in range(ELEMENTS) for j in range(i, ELEMENTS)]


# ---------------------------------------------------------------- table access
def load_tables(beams):
    path = TABLES[beams]
    if not path.is_file():
        pytest.fail("%s is missing" % path.relative_to(ROOT))
    return json.loads(path.read_text())


def unpack(tables, value):
    row, shift = {}, 0
    for name, width in tables["row_fields"]:
        row[name] = (value >> shift) & ((1 << width) - 1)
        shift += width
    return row


def engine_rows(tables, engine):
    return [unpack(tables, value) for value in engine["rows"]]


def latest_before(events, cycle):
    """Content of a register or store entry read in this cycle: the last
    write issued in an earlier cycle."""
    earlier = [(at, value) for at, value in events if at < cycle]
    return max(earlier)[1] if earlier else None


# ---------------------------------------------------------------- independent proof
def prove(tables):
    """Every rule of the engine schedule, enumerated from the plain tables.
    Returns a list of violations."""
    faults = []
    beams = tables["beams"]
    frame = tables["frame"]
    pipe = tables["pipeline"]
    weight_word = {(b, e): (n, u) for b, e, n, u in tables["weight_map"]}
    baseline_of = {(n, index): baseline for n, index, baseline in tables["accumulator_map"]}
    collector = {(half, beam): position for half, beam, position in tables["collector"]}

    if frame != PERIODS[beams] * PERIOD or len(tables["engines"]) != ENGINES:
        faults.append("frame of %d cycles with %d engines" % (frame, len(tables["engines"])))

    # weight words: one per pair, none shared
    if sorted(weight_word) != [(b, e) for b in range(beams) for e in range(ELEMENTS)]:
        faults.append("weight map does not hold every (beam, element) pair once")
    if len(set(weight_word.values())) != len(weight_word):
        faults.append("two pairs share a weight word")

    # beams: every pair once per sample period, on its bus cycle
    done = {}
    for engine in tables["engines"]:
        half = engine["half"]
        for slot, row in enumerate(engine_rows(tables, engine)):
            if row["kind"] != KIND_BEAM:
                continue
            element = half * HALF_ELEMENTS + slot % PERIOD
            key = (slot // PERIOD, row["beam"], element)
            done[key] = done.get(key, 0) + 1
            if weight_word.get((row["beam"], element)) != (engine["number"], slot % PERIOD):
                faults.append("engine %d slot %d: bus holds element %d, beam %d weight is in %s"
                              % (engine["number"], slot, element, row["beam"],
                                 weight_word.get((row["beam"], element))))
    for period in range(PERIODS[beams]):
        for beam in range(beams):
            for element in range(ELEMENTS):
                if done.get((period, beam, element), 0) != 1:
                    faults.append("period %d pair (%d, %d) done %d times"
                                  % (period, beam, element, done.get((period, beam, element), 0)))

    # beam partial sums: zeroed at u = 0, chained across engines, last at u = 15
    for half in range(2):
        engines = sorted((e for e in tables["engines"] if e["half"] == half),
                         key=lambda e: e["position"])
        for beam in range(beams):
            holder = {}
            for engine in engines:
                rows = engine_rows(tables, engine)
                for u in range(PERIOD):
                    if rows[u]["kind"] == KIND_BEAM and rows[u]["beam"] == beam:
                        holder[u] = (engine["position"], rows[u])
            if sorted(holder) != list(range(PERIOD)):
                faults.append("half %d beam %d: elements %s in period 0" % (half, beam, sorted(holder)))
                continue
            for u in range(PERIOD):
                position, row = holder[u]
                if u == 0:
                    want = MODE_ZERO
                elif holder[u - 1][0] == position:
                    want = MODE_CONTINUE
                elif holder[u - 1][0] == position - 1:
                    want = MODE_CHAIN
                else:
                    faults.append("half %d beam %d: element %d jumps from engine %d to %d"
                                  % (half, beam, u, holder[u - 1][0], position))
                    continue
                if row["mode"] != want or row["last"] != int(u == PERIOD - 1):
                    faults.append("half %d beam %d element %d: mode %d last %d"
                                  % (half, beam, u, row["mode"], row["last"]))
            if collector.get((half, beam)) != holder[PERIOD - 1][0]:
                faults.append("half %d beam %d: collector reads engine %s"
                              % (half, beam, collector.get((half, beam))))

    faults += prove_collector(tables)

    # covariance: every baseline once per frame, operands in store and fixed registers
    taken = {}
    for engine in tables["engines"]:
        number, half = engine["number"], engine["half"]
        rows = engine_rows(tables, engine)
        store, fixed = {}, {0: [], 1: []}
        for f in range(4):
            for u in range(PERIOD):
                for bank in (0, 1):
                    source = half if bank == BANK_OWN else 1 - half
                    store.setdefault((bank, u), []).append((f * frame + u, (source * 16 + u, f)))
            for tau, row in enumerate(rows):
                for register, flag in ((0, row["load_a"]), (1, row["load_b"])):
                    if not flag:
                        continue
                    if tau >= PERIOD:
                        faults.append("engine %d: fixed load at cycle %d outside period 0"
                                      % (number, tau))
                        continue
                    source = 1 - half if row["load_other"] else half
                    fixed[register].append((f * frame + tau, (source * 16 + tau, f)))

        for tau, row in enumerate(rows):
            if row["kind"] != KIND_COV:
                continue
            baseline = baseline_of.get((number, row["index"]))
            if baseline is None:
                faults.append("engine %d: accumulator %d has no baseline" % (number, row["index"]))
                continue
            taken[baseline] = taken.get(baseline, 0) + 1
            i, j = BASELINE_PAIRS[baseline]
            slot = 2 * frame + tau
            snapshot = 2 - row["late"]
            varying = latest_before(store[(row["store_bank"], row["store_entry"])],
                                    slot + pipe["store_read"])
            held = latest_before(fixed[row["fixed"]], slot + pipe["fixed_use"])
            if varying != (i, snapshot):
                faults.append("engine %d slot %d: store gives %s, baseline (%d, %d) of frame %d"
                              % (number, tau, varying, i, j, snapshot))
            if held != (j, snapshot):
                faults.append("engine %d slot %d: fixed register gives %s, baseline (%d, %d) of frame %d"
                              % (number, tau, held, i, j, snapshot))

            read = tau + pipe["accumulator_read"]
            write = tau + pipe["write_back"]
            if not read < write < read + frame:
                faults.append("engine %d slot %d: write-back after the next read" % (number, tau))
    for baseline in range(BASELINES):
        if taken.get(baseline, 0) != 1:
            faults.append("baseline %d done %d times per frame" % (baseline, taken.get(baseline, 0)))

    # ports: one use per cycle of the tile read and write ports, multiplier and store
    for engine in tables["engines"]:
        uses = {}
        spares = 0
        for tau, row in enumerate(engine_rows(tables, engine)):
            kind = row["kind"]
            needs = []
            if kind == KIND_BEAM:
                needs = [("read", pipe["weight_read"]), ("multiplier", pipe["multiply"])]
            elif kind == KIND_COV:
                needs = [("read", pipe["accumulator_read"]), ("multiplier", pipe["multiply"]),
                         ("store", pipe["store_read"]), ("write", pipe["write_back"])]
            elif kind == KIND_SPARE:
                needs = [("read", pipe["dump_read"])]
                spares += 1
            else:
                faults.append("engine %d slot %d: row kind %d" % (engine["number"], tau, kind))
            for port, offset in needs:
                key = (port, (tau + offset) % frame)
                uses[key] = uses.get(key, 0) + 1
                if uses[key] == 2:
                    faults.append("engine %d: %s port used twice in cycle %d"
                                  % (engine["number"], port, key[1]))
            if row["load_a"] and row["load_b"]:
                faults.append("engine %d: both fixed registers load in cycle %d"
                              % (engine["number"], tau))
        if spares not in SPARES[beams]:
            faults.append("engine %d: %d spare slots" % (engine["number"], spares))

        # a weight write arrives every weight_spacing cycles and needs a free write cycle
        busy = [uses.get(("write", cycle), 0) > 0 for cycle in range(frame)]
        longest = 0
        for start in range(frame):
            run = 0
            while run < frame and busy[(start + run) % frame]:
                run += 1
            longest = max(longest, run)
        if longest >= tables["weight_spacing"]:
            faults.append("engine %d: write port busy for %d cycles" % (engine["number"], longest))

    total = sum(unpack(tables, value)["kind"] == KIND_SPARE
                for engine in tables["engines"] for value in engine["rows"])
    if total != SPARE_TOTAL[beams]:
        faults.append("%d spare slots in all" % total)
    return faults


def prove_collector(tables):
    """Beam products followed cycle by cycle through the accumulators and
    chain registers of each half, into the collector's half-sum registers
    and its sum. Cycles count from stage 0 of the channel tile, which holds
    schedule cycle g mod frame in cycle g."""
    faults = []
    beams = tables["beams"]
    frame = tables["frame"]
    pipe = tables["pipeline"]
    sum_time = tables["collector_time"]
    source = {(half, beam): position for half, beam, position in tables["collector"]}
    horizon = PROOF_FRAMES * frame

    # chain register follows the accumulator by one cycle
    if pipe["chain"] != pipe["accumulate"] + 1:
        faults.append("chain register at stage %d, accumulator at stage %d"
                      % (pipe["chain"], pipe["accumulate"]))
    if sum_time % PERIOD == 0:
        faults.append("collector sum at a period start (cycle %d)" % sum_time)

    # Labels shift when stage 0 holds element 0, and the sum takes the last
    # of collector_time // 16 label stages.
    def label_period(cycle):
        return (cycle - 1) // PERIOD - sum_time // PERIOD

    for half in range(2):
        engines = sorted((e for e in tables["engines"] if e["half"] == half),
                         key=lambda e: e["position"])
        rows = {e["position"]: engine_rows(tables, e) for e in engines}
        accumulator = {e["position"]: None for e in engines}
        chain = {e["position"]: None for e in engines}
        captured = {beam: None for beam in range(beams)}
        capture_phase = {beam: (PERIOD + pipe["chain"] + BUS_SKEW + source[(half, beam)]) % PERIOD
                         for beam in range(beams) if (half, beam) in source}
        for beam in range(beams):
            if beam not in capture_phase:
                faults.append("half %d beam %d: no collector source" % (half, beam))
        sums = {}

        for cycle in range(horizon + sum_time + PERIOD):
            # sum register loads from the half sums held in this cycle
            if cycle % PERIOD == sum_time % PERIOD and cycle >= sum_time:
                sums[label_period(cycle)] = dict(captured)

            # loads at the end of this cycle
            loads = {}
            for engine in engines:
                position = engine["position"]
                slot = cycle - position - BUS_SKEW - pipe["accumulate"]
                if slot < 0 or slot >= horizon:
                    continue
                row = rows[position][slot % frame]
                if row["kind"] != KIND_BEAM:
                    continue
                if row["mode"] == MODE_ZERO:
                    base = frozenset()
                elif row["mode"] == MODE_CHAIN:
                    base = chain.get(position - 1) if position else None
                else:
                    base = accumulator[position]
                token = (slot // PERIOD, row["beam"], half * HALF_ELEMENTS + slot % PERIOD)
                if base is None or token in base:
                    loads[position] = None
                else:
                    loads[position] = base | {token}
            for beam, phase in capture_phase.items():
                if cycle % PERIOD == phase:
                    captured[beam] = chain[source[(half, beam)]]
            chain = dict(accumulator)
            accumulator.update(loads)

        for period in range(horizon // PERIOD):
            held = sums.get(period)
            for beam in range(beams):
                want = frozenset((period, beam, half * HALF_ELEMENTS + u) for u in range(PERIOD))
                got = held.get(beam) if held else None
                if got != want:
                    periods = sorted({token[0] for token in got}) if got else []
                    faults.append("half %d beam %d: sum of period %d holds %d products of periods %s"
                                  % (half, beam, period, len(got or ()), periods))
    return faults


# ---------------------------------------------------------------- planted faults
def move_beam_operand(tables):
    """One beam product moved a cycle later, onto the next element's bus cycle."""
    bad = copy.deepcopy(tables)
    for engine in bad["engines"]:
        rows = engine_rows(bad, engine)
        for slot in range(PERIOD, 2 * PERIOD - 1):
            if rows[slot]["kind"] == KIND_BEAM and rows[slot + 1]["kind"] == KIND_SPARE:
                values = engine["rows"]
                values[slot], values[slot + 1] = values[slot + 1], values[slot]
                return bad
    raise AssertionError("no beam slot next to a spare slot")


def move_covariance_operand(tables):
    """One covariance product swapped into a slot where its varying operand is
    not in the store: before the write of its frame, or after the next one."""
    bad = copy.deepcopy(tables)
    store_read = bad["pipeline"]["store_read"]
    for engine in bad["engines"]:
        rows = engine_rows(bad, engine)
        for tau, row in enumerate(rows):
            if row["kind"] != KIND_COV:
                continue
            for other, target in enumerate(rows):
                if target["kind"] not in (KIND_COV, KIND_SPARE):
                    continue
                early = other + store_read <= row["store_entry"]
                if early != bool(row["late"]):
                    values = engine["rows"]
                    values[tau], values[other] = values[other], values[tau]
                    return bad
    raise AssertionError("no slot where a covariance operand is missing")


def early_collector_sum(tables):
    """Collector sum one cycle before the last half sum reaches its register."""
    bad = copy.deepcopy(tables)
    bad["collector_time"] -= 1
    return bad


PRODUCTION_SOURCES = ("rtl/bfc_pkg.sv", "rtl/engine/bfc_engine_array.sv", "rtl/top/bfc_core.sv")

PLANTED = {"beam operand off its bus cycle": move_beam_operand,
           "covariance operand off its store cycle": move_covariance_operand,
           "collector sum a cycle early": early_collector_sum}


def sandbox_with(tables, beams, name):
    """Copy of the generator and committed tables with one table replaced."""
    sandbox = SANDBOX / ("%s-b%d-%d" % (name.replace(" ", "-"), beams, os.getpid()))
    if sandbox.exists():
        shutil.rmtree(sandbox)
    (sandbox / "model").mkdir(parents=True)
    shutil.copy(GENERATOR, sandbox / "model")
    shutil.copytree(ROOT / "model" / "bfc_model", sandbox / "model" / "bfc_model",
                    ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copytree(ROOT / "rtl" / "gen", sandbox / "rtl" / "gen")
    for name in PRODUCTION_SOURCES:
        (sandbox / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, sandbox / name)
    (sandbox / "rtl" / "gen" / TABLES[beams].name).write_text(json.dumps(tables, indent=1) + "\n")
    return sandbox


def run_generator(script, *arguments):
    environment = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")
    return subprocess.run([sys.executable, str(script), *arguments], capture_output=True,
                          text=True, timeout=120, env=environment)


# ---------------------------------------------------------------- generator command line
def test_generator_check_proves_committed_tables():
    result = run_generator(GENERATOR, "--check")
    assert result.returncode == 0, result.stdout + result.stderr
    for beams in (8, 9):
        assert "beams %d: pairs, baselines, operands and ports proved" % beams in result.stdout


def test_generator_self_test_catches_every_planted_fault():
    result = run_generator(GENERATOR, "--self-test")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "MISSED" not in result.stdout
    assert result.stdout.count(" caught ") == 2 * len(schedule.FAULTS)


# ---------------------------------------------------------------- independent proof
@pytest.mark.parametrize("beams", (8, 9))
def test_tables_are_generated_files(beams):
    tables = load_tables(beams)
    assert tables["generated_by"] == "model/gen_schedule.py, do not edit"
    assert tables["beams"] == beams


@pytest.mark.parametrize("beams", (8, 9))
def test_every_pair_once_per_period_every_baseline_once_per_frame_operands_and_ports(beams):
    assert prove(load_tables(beams)) == []


@pytest.mark.parametrize("beams", (8, 9))
def test_collector_sums_hold_whole_periods(beams):
    assert prove_collector(load_tables(beams)) == []


@pytest.mark.parametrize("fault", sorted(PLANTED))
@pytest.mark.parametrize("beams", (8, 9))
def test_independent_proof_rejects_moved_operand(beams, fault):
    faults = prove(PLANTED[fault](load_tables(beams)))
    assert faults


@pytest.mark.parametrize("fault", sorted(PLANTED))
@pytest.mark.parametrize("beams", (8, 9))
def test_generator_check_rejects_moved_operand(beams, fault):
    bad = PLANTED[fault](load_tables(beams))
    errors = schedule.check(schedule.layout_from_tables(bad))
    assert errors

    sandbox = sandbox_with(bad, beams, fault)
    result = run_generator(sandbox / "model" / "gen_schedule.py", "--check")
    shutil.rmtree(sandbox)
    proof_lines = [line for line in result.stdout.splitlines()
                   if "VIOLATION" in line and "differs from the generator" not in line
                   and "does not match its tables" not in line]
    assert result.returncode != 0
    assert proof_lines, result.stdout


@pytest.mark.parametrize("fault", schedule.FAULTS)
@pytest.mark.parametrize("beams", (8, 9))
def test_independent_proof_rejects_every_generator_self_test_fault(beams, fault):
    layout = schedule.layout_from_tables(load_tables(beams))
    assert prove(schedule.layout_tables(schedule.corrupt(layout, fault)))


# ---------------------------------------------------------------- production beam count
def test_production_build_uses_the_nine_beam_tables():
    result = run_generator(GENERATOR, "--check")
    assert "production build: 9 beams, 96-cycle frame, engine array and model agree" in \
        result.stdout
    package = (ROOT / "rtl" / "bfc_pkg.sv").read_text()
    assert "localparam int BEAMS             = 9;" in package
    assert "localparam int FRAME_PERIODS     = 6;" in package
    for name in ("bfc_schedule_rom.sv", "bfc_dump_rom.sv"):
        assert "parameter int BEAMS  = bfc_pkg::BEAMS," in (ROOT / "rtl" / "gen" / name).read_text()


@pytest.mark.parametrize("name, old, new, message", (
    ("rtl/bfc_pkg.sv", "BEAMS             = 9;", "BEAMS             = 8;", "frame of 96 cycles"),
    ("rtl/bfc_pkg.sv", "FRAME_PERIODS     = 6;", "FRAME_PERIODS     = 5;", "frame of 80 cycles"),
    ("rtl/bfc_pkg.sv", "BEAMS             = 9;", "BEAMS             = 7;", "no schedule table"),
    ("rtl/engine/bfc_engine_array.sv", "BEAM_COUNT = BEAMS", "BEAM_COUNT = 8",
     "does not default to BEAMS"),
    ("rtl/top/bfc_core.sv", "bfc_engine_array u_engines (",
     "bfc_engine_array #(\n    .BEAM_COUNT (8)\n  ) u_engines (", "built with BEAM_COUNT 8"),
    ("rtl/top/bfc_core.sv", "bfc_engine_array u_engines (", "bfc_engine_arrays u_engines (",
     "0 engine array instances")))
def test_generator_check_rejects_a_production_build_off_the_nine_beam_tables(name, old, new,
                                                                            message):
    sandbox = sandbox_with(load_tables(9), 9, "production")
    clean = run_generator(sandbox / "model" / "gen_schedule.py", "--check")
    assert clean.returncode == 0, clean.stdout
    source = sandbox / name
    text = source.read_text()
    assert text.count(old) == 1
    source.write_text(text.replace(old, new))
    result = run_generator(sandbox / "model" / "gen_schedule.py", "--check")
    shutil.rmtree(sandbox)
    assert result.returncode != 0
    assert message in result.stdout, result.stdout
