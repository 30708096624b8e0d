# ----------------------------------------------------------------------------
# ddc_bench.py  downconverter testbench builds, stimulus and checking
# ----------------------------------------------------------------------------
import fcntl
import hashlib
import os
import shutil
import subprocess
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from bfc_model import ddc
from bfc_model.constants import CONVERTERS, DDC_LIMIT, ELEMENTS, LANES, SAMPLE_MAX, SAMPLE_MIN

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "ddc" / "tb"

PACKAGE = ROOT / "rtl" / "gen" / "bfc_ddc_coefficients_pkg.sv"
DESIGN = [ROOT / "rtl" / "bfc_pkg.sv",
          ROOT / "sim" / "ecp5" / "MULT18X18D.sv",
          ROOT / "rtl" / "common" / "bfc_multiplier.sv",
          ROOT / "rtl" / "ddc" / "bfc_ddc_element.sv",
          ROOT / "rtl" / "ddc" / "bfc_ddc_span.sv",
          ROOT / "rtl" / "ddc" / "bfc_ddc_sequencer.sv",
          ROOT / "rtl" / "ddc" / "bfc_ddc_array.sv"]
BENCH = HERE / "bfc_ddc_array_tb.sv"

# Array cycles from the input strobe of sample 4b to the ddc_strobe of output b.
LATENCY = 23

# A reset in the cycle of that input strobe or in the 21 cycles after it
# abandons output b. The reset is registered on arrival, so a reset that
# starts in cycle 22 lets the strobe out during the reset.
RESET_WINDOW = 22

# An output is abandoned when another output starts within its 16 step cycles.
STEP_CYCLES = 16

COUNT_MASK = (1 << 64) - 1


class BenchError(Exception):
    pass


# ---------------------------------------------------------------- builds
def sources(package, replace):
    design = [replace.get(path.name, path) for path in DESIGN]
    return [str(design[0]), str(package)] + [str(path) for path in design[1:]] + [str(BENCH)]


def build(simulator, package=PACKAGE, tag="design", replace=None):
    """Compiles the testbench once per source content and returns the
    executable (Verilator) or image (Icarus). replace maps a design file name
    to another file in its place."""
    files = sources(package, replace or {})
    hasher = hashlib.sha256(simulator.encode())
    for name in files:
        path = Path(name)
        if not path.is_file():
            raise BenchError(f"source {name} is missing")
        hasher.update(path.read_bytes())
    objects = BUILD / f"{tag}_{simulator}_{hasher.hexdigest()[:12]}"
    product = objects / ("Vbfc_ddc_array_tb" if simulator == "verilator" else "bfc_ddc_array_tb.vvp")
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if product.exists():
            return product
        if objects.exists():
            shutil.rmtree(objects)
        objects.mkdir(parents=True)
        if simulator == "verilator":
            command = ["verilator", "--binary", "--timing", "-j", "2",
                       "--top-module", "bfc_ddc_array_tb", "--timescale", "1ns/1ps",
                       "-Wno-fatal", "-Werror-USERFATAL",
                       "-Wno-lint", "-Wno-style",
                       "--x-assign", "unique", "--x-initial", "unique",
                       "-Mdir", str(objects), "-o", product.name] + files
        else:
            command = ["iverilog", "-g2012", "-s", "bfc_ddc_array_tb", "-o", str(product)] + files
        result = subprocess.run(command, capture_output=True, text=True, cwd=objects)
        (objects / "build.txt").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not product.exists():
            raise BenchError(f"{simulator} build failed:\n" + (result.stdout + result.stderr)[-4000:])
    return product


# ---------------------------------------------------------------- stimulus
@dataclass
class Stimulus:
    """One row per converter sample: idle cycles before a reset (lead), reset
    cycles and idle slots before it, its count, converter valid flags (N, 4)
    and element samples (N, 32)."""
    lead: np.ndarray
    reset: np.ndarray
    idle: np.ndarray
    count: list
    valid: np.ndarray
    samples: np.ndarray

    @classmethod
    def contiguous(cls, first_count, samples, valid=None):
        samples = np.asarray(samples, dtype=np.int64)
        total = samples.shape[0]
        if valid is None:
            valid = np.ones((total, CONVERTERS), dtype=bool)
        return cls(np.zeros(total, dtype=np.int64), np.zeros(total, dtype=np.int64),
                   np.zeros(total, dtype=np.int64),
                   [(first_count + n) & COUNT_MASK for n in range(total)],
                   np.asarray(valid, dtype=bool), samples)

    def __add__(self, other):
        return Stimulus(np.concatenate([self.lead, other.lead]),
                        np.concatenate([self.reset, other.reset]),
                        np.concatenate([self.idle, other.idle]),
                        self.count + other.count,
                        np.concatenate([self.valid, other.valid]),
                        np.concatenate([self.samples, other.samples]))

    def write(self, path):
        if self.samples.min() < SAMPLE_MIN or self.samples.max() > SAMPLE_MAX:
            raise BenchError("stimulus sample outside 12 bits")
        lines = []
        for n in range(len(self.count)):
            mask = sum(1 << c for c in range(CONVERTERS) if self.valid[n, c])
            words = " ".join("%03x" % (int(value) & 0xFFF) for value in self.samples[n])
            lines.append("%d %d %d %016x %x %s" % (self.lead[n], self.reset[n], self.idle[n],
                                                   self.count[n], mask, words))
        Path(path).write_text("\n".join(lines) + "\n")

    def segments(self):
        """Index ranges of uninterrupted, contiguous counts."""
        starts = [0]
        for n in range(1, len(self.count)):
            if self.reset[n] > 0 or self.count[n] != (self.count[n - 1] + 1) & COUNT_MASK:
                starts.append(n)
        return list(zip(starts, starts[1:] + [len(self.count)]))


# ---------------------------------------------------------------- runs
@dataclass
class Output:
    cycle: int
    count: int
    valid: int
    re: np.ndarray
    im: np.ndarray


@dataclass
class Response:
    inputs: list
    resets: list
    unknown: list
    unheld: list
    outputs: list
    finished: bool


def simulate(product, simulator, stimulus, name, timeout=900, options=()):
    # one folder per process, because parallel workers can run one scene twice
    directory = BUILD / "runs" / f"{name}_{os.getpid()}"
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    stimulus.write(directory / "stimulus.txt")
    plusargs = [f"+stimulus={directory / 'stimulus.txt'}", f"+response={directory / 'response.txt'}"]
    plusargs += [f"+{option}" for option in options]
    if simulator == "verilator":
        command = [str(product), "+verilator+seed+7", "+verilator+rand+reset+2"] + plusargs
    else:
        command = ["vvp", "-n", str(product)] + plusargs
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=directory)
    except subprocess.TimeoutExpired as error:
        raise BenchError(f"simulation ran past {timeout} s in {directory}") from error
    (directory / "simulator.txt").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise BenchError(f"simulator exit code {result.returncode}:\n" + (result.stdout + result.stderr)[-3000:])
    return parse(directory / "response.txt")


def signed16(word):
    value = int(word, 16)
    return value - (1 << 16) if value & 0x8000 else value


def parse(path):
    response = Response([], [], [], [], [], False)
    if not Path(path).exists():
        raise BenchError(f"{path} was not written")
    for number, line in enumerate(Path(path).read_text().splitlines()):
        words = line.split()
        try:
            if words[0] == "I" and len(words) == 3:
                response.inputs.append((int(words[1]), int(words[2], 16)))
            elif words[0] == "R" and len(words) == 2:
                response.resets.append(int(words[1]))
            elif words[0] == "X" and len(words) == 2:
                response.unknown.append(int(words[1]))
            elif words[0] == "H" and len(words) == 2:
                response.unheld.append(int(words[1]))
            elif words[0] == "E" and len(words) == 2:
                response.finished = True
            elif words[0] == "O" and len(words) == 4 + 2 * ELEMENTS:
                values = [signed16(word) for word in words[4:]]
                response.outputs.append(Output(int(words[1]), int(words[2], 16), int(words[3], 16),
                                               np.array(values[:ELEMENTS]), np.array(values[ELEMENTS:])))
            else:
                raise ValueError("unknown record")
        except (ValueError, IndexError) as error:
            raise BenchError(f"{path}:{number + 1}: unparsed line {line!r}") from error
    return response


# ---------------------------------------------------------------- expectation
@dataclass
class Expected:
    cycle: int
    count: int
    valid: int
    re: np.ndarray
    im: np.ndarray


def expected_outputs(stimulus, response, dropped=None):
    """Model outputs of every contiguous segment, timed from the observed
    input strobes, less those abandoned by a reset or an early start (counted
    in dropped when given)."""
    if len(response.inputs) != len(stimulus.count):
        raise BenchError(f"{len(response.inputs)} input strobes seen, {len(stimulus.count)} sent")
    for (cycle, count), sent in zip(response.inputs, stimulus.count):
        if count != sent:
            raise BenchError(f"input at cycle {cycle} carried count {count:#x}, sent {sent:#x}")
    input_cycle = [cycle for cycle, _ in response.inputs]
    start_cycles = [cycle for cycle, count in response.inputs if count % 4 == 0]
    resets = np.array(response.resets, dtype=np.int64)

    expected = []
    for first, last in stimulus.segments():
        base = stimulus.count[first]
        model = ddc.downconvert_array(stimulus.samples[first:last], base, stimulus.valid[first:last])
        for index, beam_sample in enumerate(model.beam_sample):
            count = int(beam_sample) * 4
            row = first + count - base
            cycle = input_cycle[row]
            if any(cycle < other < cycle + STEP_CYCLES for other in start_cycles):
                if dropped is not None:
                    dropped["start"] = dropped.get("start", 0) + 1
                continue
            if np.any((resets >= cycle) & (resets < cycle + RESET_WINDOW)):
                if dropped is not None:
                    dropped["reset"] = dropped.get("reset", 0) + 1
                continue
            mask = sum(1 << c for c in range(CONVERTERS) if model.valid[index, c])
            expected.append(Expected(cycle + LATENCY, count & COUNT_MASK, mask,
                                     model.re[index].astype(np.int64), model.im[index].astype(np.int64)))
    return expected


def compare(stimulus, response, limit=20):
    """Every difference between the run and the model, as text lines."""
    faults = []
    if not response.finished:
        faults.append("testbench did not reach the end of its stimulus")
    faults += [f"unknown value on an output at cycle {cycle}" for cycle in response.unknown[:limit]]
    faults += [f"output changed without ddc_strobe at cycle {cycle}" for cycle in response.unheld[:limit]]
    expected = expected_outputs(stimulus, response)
    if len(expected) != len(response.outputs):
        faults.append(f"{len(response.outputs)} outputs seen, {len(expected)} expected")
    for want, got in zip(expected, response.outputs):
        if len(faults) >= limit:
            break
        where = f"output count {want.count:#x}"
        if got.count != want.count or got.cycle != want.cycle:
            faults.append(f"{where}: seen count {got.count:#x} at cycle {got.cycle}, expected at {want.cycle}")
            continue
        if got.valid != want.valid:
            faults.append(f"{where}: ddc_valid {got.valid:x}, expected {want.valid:x}")
        for name, seen, model in (("re", got.re, want.re), ("im", got.im, want.im)):
            wrong = np.nonzero(seen != model)[0]
            if wrong.size:
                e = int(wrong[0])
                faults.append(f"{where}: {wrong.size} elements differ in {name}, element {e} "
                              f"seen {seen[e]} expected {model[e]}")
    return faults


# ---------------------------------------------------------------- scenes
def random_samples(generator, total):
    return generator.integers(SAMPLE_MIN, SAMPLE_MAX + 1, size=(total, ELEMENTS))


def tone_samples(total, first_count):
    """Full-scale real tones, a different frequency per element, including
    fs/4 +- 2 MHz, DC at both rails and fs/2."""
    count = first_count + np.arange(total)
    offsets = np.linspace(-2.5e6, 2.5e6, ELEMENTS - 4)
    samples = np.zeros((total, ELEMENTS), dtype=np.int64)
    for e, offset in enumerate(offsets):
        phase = 2 * np.pi * (ddc.SAMPLE_RATE / 4 + offset) / ddc.SAMPLE_RATE * count + 0.37 * e
        samples[:, e] = np.round(SAMPLE_MAX * np.cos(phase)).astype(np.int64)
    samples[:, ELEMENTS - 4] = SAMPLE_MAX
    samples[:, ELEMENTS - 3] = SAMPLE_MIN
    samples[:, ELEMENTS - 2] = np.where(count % 2 == 0, SAMPLE_MAX, SAMPLE_MIN)
    samples[:, ELEMENTS - 1] = np.where(count % 4 < 2, SAMPLE_MAX, SAMPLE_MIN)
    return samples


def split_operand(kind, value):
    """Near and far samples whose fold is value."""
    if kind == ddc.KIND_SUBTRACT:
        far = -((value + 1) // 2)
        return value + far, far
    if kind == ddc.KIND_ADD:
        near = value // 2
        return near, value - near
    return value, None


def operand_limits(kind):
    return ddc.operand_range(kind)


def solve_half(products, target):
    """Folded operands, one per product, with sum(coefficient * operand) ==
    target exactly. The largest coefficients are set greedily and the two
    smallest solve the remainder."""
    ordered = sorted(products, key=lambda product: -abs(product.coefficient))
    head, tail = ordered[:-2], ordered[-2:]
    operands = {}
    remainder = target
    for product in head:
        low, high = operand_limits(product.kind)
        value = int(np.clip(round(remainder / product.coefficient), low, high))
        operands[product.tap] = value
        remainder -= product.coefficient * value
    first, second = tail
    a_low, a_high = operand_limits(first.kind)
    b_low, b_high = operand_limits(second.kind)
    for a in range(a_low, a_high + 1):
        rest = remainder - first.coefficient * a
        if rest % second.coefficient == 0 and b_low <= rest // second.coefficient <= b_high:
            operands[first.tap] = a
            operands[second.tap] = rest // second.coefficient
            return operands
    raise BenchError(f"no window reaches accumulator value {target}")


def boundary_window(target_re, target_im):
    """The 31 samples x[4b-30] .. x[4b] that give accumulators exactly
    target_re and target_im (before rounding)."""
    products = ddc.folded_products()
    window = np.zeros(ddc.DDC_TAPS, dtype=np.int64)
    for quadrature, target in ((False, target_re), (True, target_im)):
        half = [product for product in products if product.quadrature == quadrature]
        operands = solve_half(half, target)
        for product in half:
            near, far = split_operand(product.kind, operands[product.tap])
            window[ddc.DDC_TAPS - 1 - product.tap] = near
            if far is not None:
                window[ddc.DDC_TAPS - 1 - product.partner] = far
    return window


def half_range(quadrature):
    low = high = 0
    for product in ddc.folded_products():
        if product.quadrature == quadrature:
            operand_low, operand_high = operand_limits(product.kind)
            candidates = (product.coefficient * operand_low, product.coefficient * operand_high)
            low += min(candidates)
            high += max(candidates)
    return low, high


def boundary_targets():
    """(re, im) accumulator pairs on both sides of every rounding and
    saturation edge, and at the extremes of each half."""
    unit = 1 << ddc.OUTPUT_SHIFT
    half = unit >> 1
    edges = []
    for level in (0, 1, -1, DDC_LIMIT - 1, DDC_LIMIT, DDC_LIMIT + 1,
                  -DDC_LIMIT, -DDC_LIMIT - 1, -DDC_LIMIT - 2):
        edges += [level * unit - half - 1, level * unit - half, level * unit + half - 1, level * unit + half]
    pairs = [(value, -value) for value in edges] + [(-value, value) for value in edges]
    re_low, re_high = half_range(False)
    im_low, im_high = half_range(True)
    return pairs + [(re_low, im_high), (re_high, im_low), (re_low, im_low), (re_high, im_high)]
