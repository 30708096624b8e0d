# ----------------------------------------------------------------------------
# engine_case.py  engine array stimulus, direct reference and comparison
# ----------------------------------------------------------------------------
import fcntl
import json
import os
import shutil
import subprocess
from dataclasses import dataclass, field

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "engine", "tb")
CASES = os.path.join(ROOT, "tests", "cases")
ELEMENTS = 32
CONVERTERS = 4
PAIRS = [(a, b) for a in range(CONVERTERS) for b in range(a, CONVERTERS)]
BASELINES = [(i, j) for i in range(ELEMENTS) for j in range(i, ELEMENTS)]
LIMIT = 32767
# samples before an array reset that are still in flight when it is asserted
RESET_REACH = 3


# ---------------------------------------------------------------- build
def sources():
    with open(os.path.join(ROOT, "flow", "ooc", "engine.f")) as handle:
        files = [line.strip() for line in handle if line.strip()]
    files += ["sim/ecp5/DP16KD.sv", "sim/ecp5/MULT18X18D.sv", "tests/engine/tb_engine_array.sv"]
    return [os.path.join(ROOT, name) for name in files]


def build(beams=8, jobs=1):
    """Verilator binary of the testbench; rebuilt when a source is newer."""
    out = os.path.join(BUILD, "obj" if beams == 8 else "obj%d" % beams)
    binary = os.path.join(out, "Vtb_engine_array")
    files = sources()
    os.makedirs(BUILD, exist_ok=True)

    # Tests run side by side, so one build at a time and the rest wait for it.
    with open(os.path.join(BUILD, "build.lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if os.path.exists(binary) and all(os.path.getmtime(f) < os.path.getmtime(binary) for f in files):
            return binary
        if shutil.which("verilator") is None:
            raise RuntimeError("verilator is not installed")
        os.makedirs(out, exist_ok=True)
        command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "tb_engine_array",
                   "-Wno-fatal", "-Wno-WIDTHTRUNC", "-Wno-WIDTHEXPAND", "--assert",
                   "-O2", "-GBEAM_COUNT=%d" % beams, "--Mdir", out] + files
        subprocess.run(command, check=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    return binary


# ---------------------------------------------------------------- case
@dataclass
class Case:
    name: str
    seed: int
    first_sample: int
    samples: int
    int_length: int
    stall: int
    min_complete: int
    beams: int = 8
    pause: int = 0
    resets: list = field(default_factory=list)
    restarts: list = field(default_factory=list)
    dropout: list = field(default_factory=list)
    garbage: bool = True
    events: list = field(default_factory=list)


def load_case(name):
    with open(os.path.join(CASES, "engine_array.json")) as handle:
        entries = json.load(handle)
    entry = dict(entries[name])
    plan = entry.pop("plan")
    case = Case(name=name, **entry)
    rng = np.random.default_rng(case.seed)
    for step in plan:
        if step["kind"] == "weights":
            for beam in range(case.beams):
                for element in range(ELEMENTS):
                    re, im = rng.integers(-32768, 32768, size=2)
                    case.events.append((step["at"], "W", beam, element, int(re), int(im), 0))
        elif step["kind"] == "write":
            case.events.append((step["at"], "W", step["beam"], step["element"],
                                step["re"], step["im"], 0))
        elif step["kind"] == "swap":
            case.events.append((step["at"], "S", 0, 0, 0, 0, step["target"]))
    return case, rng


def stimulus(case, rng):
    samples = np.zeros((case.samples, ELEMENTS, 2), dtype=np.int64)
    samples[...] = rng.integers(-LIMIT, LIMIT + 1, size=samples.shape)
    edge = rng.random(samples.shape) < 0.02
    samples[edge] = np.where(rng.random(samples.shape)[edge] < 0.5, -LIMIT, LIMIT)
    valid = np.ones((case.samples, CONVERTERS), dtype=bool)
    for converter, start, stop in case.dropout:
        valid[start:stop, converter] = False
    numbers = case.first_sample + np.arange(case.samples, dtype=np.int64)
    for k, number, _late in case.restarts:
        numbers[k:] = number + np.arange(case.samples - k, dtype=np.int64)
    return 4 * numbers, samples, valid


def write_stimulus(case, counts, samples, valid, directory, marked=True):
    os.makedirs(directory, exist_ok=True)
    presented = samples.copy()
    if case.garbage:
        for k in range(case.samples):
            for converter in range(CONVERTERS):
                if not valid[k, converter]:
                    presented[k, 8 * converter:8 * converter + 8] = (k * 7919 + converter) % 65535 - 32767
    with open(os.path.join(directory, "samples.hex"), "w") as handle:
        for k in range(case.samples):
            mask = sum(1 << c for c in range(CONVERTERS) if valid[k, c])
            words = "".join("%04x%04x" % (presented[k, e, 0] & 0xFFFF, presented[k, e, 1] & 0xFFFF)
                            for e in range(ELEMENTS))
            control = int(in_reset(case, k)) | 2 * (marked and k in restart_at(case))
            control |= restart_at(case).get(k, 0) // 4 << 2
            handle.write("%01x%016x%01x%s\n" % (control, counts[k], mask, words))
    with open(os.path.join(directory, "events.hex"), "w") as handle:
        for at, kind, beam, element, re, im, target in case.events:
            handle.write("%08x%02x%02x%02x%04x%04x%016x\n" % (
                at, ord(kind), beam, element, re & 0xFFFF, im & 0xFFFF, target))


def build_icarus():
    out = os.path.join(BUILD, "icarus")
    image = os.path.join(out, "tb_engine_array.vvp")
    if shutil.which("iverilog") is None:
        raise RuntimeError("iverilog is not installed")
    os.makedirs(out, exist_ok=True)
    command = ["iverilog", "-g2012", "-s", "tb_engine_array", "-o", image] + sources()
    subprocess.run(command, check=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    return image


def simulate(case, directory, binary):
    runner = ["vvp", "-n", binary] if binary.endswith(".vvp") else [binary]
    command = runner + ["+case=" + directory, "+samples=%d" % case.samples,
               "+events=%d" % len(case.events), "+int_length=%d" % case.int_length,
               "+stall=%d" % case.stall, "+pause=%d" % case.pause]
    result = subprocess.run(command, cwd=directory, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            timeout=1800)
    with open(os.path.join(directory, "simulation.log"), "wb") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        raise RuntimeError("simulation failed, see %s/simulation.log" % directory)
    text = result.stdout.decode(errors="replace")
    # Verilator prints %Error and Icarus ERROR: for a failed immediate assertion
    if "%Error" in text or "Assertion failed" in text or "ERROR:" in text:
        raise RuntimeError("simulation reported an error, see %s/simulation.log" % directory)
    with open(os.path.join(directory, "output.txt")) as handle:
        return handle.read().splitlines()


def in_reset(case, k):
    return any(start <= k < stop for start, stop in case.resets)


def reset_lost(case):
    """Samples whose beams an array reset cuts: those in flight when it is
    asserted, those presented during it, and the one presented with its
    release, which meets the channel tile still in reset."""
    lost = set()
    for start, stop in case.resets:
        lost |= set(range(start - RESET_REACH, stop + 1))
    return lost


def restart_at(case):
    """Restart samples and how many cycles late each comes (0, 4, 8 or 12)."""
    return {k: late for k, _number, late in case.restarts}


# ---------------------------------------------------------------- reference
@dataclass
class Expected:
    beams: dict
    dumps: dict
    weight_refusals: list
    swap_refusals: list
    integrations: list


def reference(case, counts, samples, valid, corrupt_weight=None):
    numbers = counts // 4
    x = samples.copy()
    for converter in range(CONVERTERS):
        x[~valid[:, converter], 8 * converter:8 * converter + 8] = 0
    xr, xi = x[..., 0], x[..., 1]

    beams_total = case.beams
    periods = 6 if beams_total == 9 else 5
    banks = np.zeros((2, beams_total, ELEMENTS, 2), dtype=np.int64)
    active, pending = 0, None
    weight_refusals, swap_refusals = [], []
    events = sorted(case.events, key=lambda event: event[0])
    cursor = 0
    beams = {}
    # A swap takes place at the first sample b >= the target with
    # b mod 512 = 0 that reaches the channel tile out of reset.
    lost = reset_lost(case)
    # A late first output of a run jumps the element count, and the samples
    # still in flight are dropped: the last one before it, and the one before
    # that too unless it comes 12 cycles late.
    restarts = restart_at(case)
    for k, late in restarts.items():
        if late:
            lost |= {k - 1} if late == 12 else {k - 1, k - 2}
    opening = True
    for k in range(case.samples):
        streaming = not in_reset(case, k) and not in_reset(case, k - 1)
        opening = opening or in_reset(case, k) or k in restarts
        if pending is not None and streaming and numbers[k] % 512 == 0 and numbers[k] >= pending:
            active, pending = 1 - active, None
        while cursor < len(events) and events[cursor][0] <= k:
            at, kind, beam, element, re, im, target = events[cursor]
            cursor += 1
            if kind == "W":
                if pending is not None or beam >= beams_total:
                    weight_refusals.append(at)
                else:
                    banks[1 - active, beam, element] = (re, im)
            else:
                if target % 512:
                    swap_refusals.append(at)
                else:
                    pending = target
        weights = banks[active].copy()
        if corrupt_weight is not None:
            beam, element = corrupt_weight
            weights[beam, element, 0] ^= 1
        wr, wi = weights[..., 0], weights[..., 1]
        beam_re = (xr[k][None, :] * wr - xi[k][None, :] * wi).sum(axis=1)
        beam_im = (xr[k][None, :] * wi + xi[k][None, :] * wr).sum(axis=1)
        mask = sum(1 << c for c in range(CONVERTERS) if not valid[k, c])
        if k in lost:
            continue
        beams[int(counts[k])] = (mask, active, int(opening), tuple(int(v) for pair in zip(beam_re, beam_im)
                                                                   for v in pair))
        opening = False

    rows = np.array([i for i, _ in BASELINES])
    columns = np.array([j for _, j in BASELINES])
    dumps, integrations = {}, []
    current = None
    # An array reset or a restart loses the open integration; covariance
    # starts again from the first sample formed after it, and the first
    # integration of every run is partial. A restart within the frame of an
    # integration's last snapshot also loses that integration's dump.
    run_opening = True
    for k in range(case.samples):
        if k in reset_lost(case):
            current = None
            run_opening = True
            continue
        if k in restarts:
            current = None
            run_opening = True
            if integrations and integrations[-1][1] >= k - periods:
                del dumps[integrations.pop()[0]]
        if numbers[k] % periods:
            continue
        frame = int(numbers[k] // periods)
        phase = frame % case.int_length
        if current is None or phase == 0:
            current = {"count": int(counts[k]), "frames": 0, "pairs": [0] * len(PAIRS),
                       "partial": run_opening,
                       "re": np.zeros(len(BASELINES), dtype=np.int64),
                       "im": np.zeros(len(BASELINES), dtype=np.int64)}
            run_opening = False
        current["frames"] += 1
        for p, (a, b) in enumerate(PAIRS):
            current["pairs"][p] += int(valid[k, a] and valid[k, b])
        current["re"] += xr[k, rows] * xr[k, columns] + xi[k, rows] * xi[k, columns]
        current["im"] += xi[k, rows] * xr[k, columns] - xr[k, rows] * xi[k, columns]
        if phase == case.int_length - 1:
            dumps[current["count"]] = current
            integrations.append((current["count"], k))
            current = None
    return Expected(beams, dumps, weight_refusals, swap_refusals, integrations)


# ---------------------------------------------------------------- comparison
def compare(case, lines, expected):
    problems = []
    beams_seen, dumps_seen, drops = {}, [], 0
    ends = []
    resets, reset_start = [], None
    weight_refused, swap_refused = [], []
    strobes, latencies = {}, set()
    dump = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "B":
            count, mask, bank, first = (int(v) for v in fields[1:5])
            values = tuple(int(v) for v in fields[5:])
            if count in beams_seen:
                problems.append("beam sample c=%d output twice" % count)
            beams_seen[count] = (mask, bank, first, values)
        elif fields[0] == "D":
            cycle, index, re, im, first = (int(v) for v in fields[1:6])
            if first:
                dump = {"info": [int(v) for v in fields[6:]], "words": [], "start": cycle,
                        "cycles": [], "ended": ends[-1] if ends else None}
                dumps_seen.append(dump)
            if dump is None:
                problems.append("dump word %d without a first word" % index)
                continue
            if index != len(dump["words"]):
                problems.append("dump word %d out of order" % index)
            dump["words"].append((re, im))
            dump["cycles"].append(cycle)
            dump["end"] = cycle
        elif fields[0] == "T":
            strobes[int(fields[2])] = int(fields[1])
        elif fields[0] == "L":
            cycle, count = int(fields[1]), int(fields[2])
            if count in strobes:
                latencies.add(cycle - strobes[count])
            else:
                problems.append("beam sample c=%d without a strobe" % count)
        elif fields[0] == "W":
            weight_refused.append(int(fields[1]))
        elif fields[0] == "S":
            swap_refused.append(int(fields[1]))
        elif fields[0] == "X":
            drops += 1
        elif fields[0] == "I":
            ends.append(int(fields[1]))
        elif fields[0] == "R":
            if int(fields[2]):
                reset_start = int(fields[1])
            else:
                resets.append((reset_start, int(fields[1])))
        elif fields[0] == "E":
            number, issued = int(fields[1]), int(fields[2])
            planned = case.events[number][0]
            if case.events[number][1] == "S" and issued != planned:
                problems.append("swap event %d issued at sample %d, planned %d"
                                % (number, issued, planned))

    mismatched = 0
    for count, want in expected.beams.items():
        got = beams_seen.get(count)
        if got is None:
            problems.append("beam sample c=%d missing" % count)
        elif got != want:
            mismatched += 1
            if mismatched <= 5:
                if got[:3] != want[:3]:
                    problems.append("beam sample c=%d: mask, bank, first %s, want %s"
                                    % (count, got[:3], want[:3]))
                else:
                    k = next(k for k in range(len(want[3])) if got[3][k] != want[3][k]) // 2
                    problems.append("beam sample c=%d beam %d: got %s, want %s"
                                    % (count, k, got[3][2 * k:2 * k + 2], want[3][2 * k:2 * k + 2]))
    if mismatched:
        problems.append("%d beam samples differ" % mismatched)
    extra = set(beams_seen) - set(expected.beams)
    if extra:
        problems.append("%d unexpected beam samples" % len(extra))

    complete, spans, readouts, packets = 0, [], [], []
    for dump in dumps_seen:
        info = dump["info"]
        want = expected.dumps.get(info[0])
        if want is None:
            problems.append("dump of an unknown integration c=%d" % info[0])
            continue
        want_info = [want["count"], want["frames"], case.int_length, int(want["partial"])] + want["pairs"]
        if info != want_info:
            problems.append("dump c=%d info %s, want %s" % (info[0], info, want_info))
        bad = [n for n, (re, im) in enumerate(dump["words"])
               if (re, im) != (int(want["re"][n]), int(want["im"][n]))]
        if bad:
            problems.append("dump c=%d: %d of %d words differ, first n=%d"
                            % (info[0], len(bad), len(dump["words"]), bad[0]))
        if len(dump["words"]) == len(BASELINES):
            complete += 1
            spans.append(dump["end"] - dump["start"])
            if dump["ended"] is not None:
                readouts.append(dump["end"] - dump["ended"])
            size = len(BASELINES) // 3
            packets += [dump["cycles"][p + size - 1] - dump["cycles"][p]
                        for p in range(0, len(BASELINES), size)]
    def reset_cut(index):
        end = dumps_seen[index]["end"]
        following = dumps_seen[index + 1]["start"] if index + 1 < len(dumps_seen) else 1 << 62
        return any(end <= start < following for start, _ in resets)

    cut = sum(1 for index, dump in enumerate(dumps_seen[:-1])
              if len(dump["words"]) != len(BASELINES) and not reset_cut(index))
    if cut != drops:
        problems.append("%d dumps cut short but %d drops signalled" % (cut, drops))
    if complete < case.min_complete:
        problems.append("only %d complete dumps seen" % complete)
    if weight_refused != expected.weight_refusals:
        problems.append("weight refusals at %s, want %s" % (weight_refused, expected.weight_refusals))
    if swap_refused != expected.swap_refusals:
        problems.append("swap refusals at %s, want %s" % (swap_refused, expected.swap_refusals))
    summary = {"beams": len(beams_seen), "dumps": len(dumps_seen), "complete_dumps": complete,
               "drops": drops, "weight_refusals": len(weight_refused),
               "swap_refusals": len(swap_refused), "dump_cycles": spans,
               "readout_cycles": readouts, "packet_cycles": packets,
               "latencies": sorted(latencies)}
    return problems, summary


def run(name, corrupt_weight=None, simulator="verilator", restarts=None, marked=True):
    """restarts replaces the case's restarts, and marked=False leaves out
    their start_strobe, so that only the count jump or the late strobe is
    presented."""
    case, rng = load_case(name)
    if restarts is not None:
        case.restarts = restarts
    counts, samples, valid = stimulus(case, rng)
    label = name if simulator == "verilator" else name + "_" + simulator
    if corrupt_weight is not None:
        label += "_corrupt"
    if restarts is not None or not marked:
        label += "_unmarked" if not marked else "_restarts"
    directory = os.path.join(BUILD, label)
    write_stimulus(case, counts, samples, valid, directory, marked)
    binary = build(case.beams) if simulator == "verilator" else build_icarus()
    lines = simulate(case, directory, binary)
    expected = reference(case, counts, samples, valid, corrupt_weight)
    return compare(case, lines, expected)
