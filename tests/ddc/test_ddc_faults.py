# ----------------------------------------------------------------------------
# test_ddc_faults.py  downconverter against the filter definition, tap by tap
# ----------------------------------------------------------------------------
import re

import numpy as np
import pytest

import ddc_bench as bench
from bfc_model import ddc
from bfc_model.constants import CONVERTERS, ELEMENTS, SAMPLE_MAX, SAMPLE_MIN

TAP_COUNT = 31
CENTRE = 15
PRODUCTS = 16
PAIR_WIDTH = 13
COEFFICIENT_WIDTH = 18
OUTPUT_LIMIT = 32767
SPACING = 32
UNIT = 1 << ddc.OUTPUT_SHIFT

# exp(-j pi n / 2) for n mod 4
MIXER_RE = np.array([1, 0, -1, 0])
MIXER_IM = np.array([0, -1, 0, 1])

FIRST_IMPULSE = 0x0000_0005_0000_0000
FIRST_LIMIT = 0x0000_0000_0777_0001
FIRST_RESET = 0x0000_0000_0100_0000


# ---------------------------------------------------------------- reference
def designed_taps():
    """Integer taps from the filter design, not from the frozen tuple or the
    package."""
    return np.array(ddc.quantize_taps(ddc.design_taps()), dtype=np.int64)


def tap_weights(taps):
    """Weights of x[4b - k] in the I and Q sums, the mixer taken at n = 4b - k."""
    phase = -np.arange(TAP_COUNT) % 4
    return taps * MIXER_RE[phase], taps * MIXER_IM[phase]


def reference(samples, first_count, taps):
    """Counts 4b and the unfolded I and Q sums of every output whose 31
    samples lie in the run, the mixer applied sample by sample."""
    samples = np.asarray(samples, dtype=np.int64)
    total = samples.shape[0]
    count = first_count + np.arange(total)
    mixed_re = samples * MIXER_RE[count % 4][:, None]
    mixed_im = samples * MIXER_IM[count % 4][:, None]
    newest = np.nonzero((count % 4 == 0) & (np.arange(total) >= TAP_COUNT - 1))[0]
    sum_re = np.zeros((newest.size, samples.shape[1]), dtype=np.int64)
    sum_im = np.zeros_like(sum_re)
    for k, tap in enumerate(taps):
        sum_re += tap * mixed_re[newest - k]
        sum_im += tap * mixed_im[newest - k]
    return count[newest], sum_re, sum_im


def round_and_limit(accumulator):
    return np.clip((accumulator + UNIT // 2) // UNIT, -OUTPUT_LIMIT, OUTPUT_LIMIT)


def reference_faults(stimulus, response, taps, limit=20):
    """Every output of an uninterrupted run whose 31 samples lie in the run
    must be present, valid on every converter and equal to the rounded and
    limited unfolded sums."""
    assert len(stimulus.segments()) == 1
    outputs = {output.count: output for output in response.outputs}
    counts, sum_re, sum_im = reference(stimulus.samples, stimulus.count[0], taps)
    want_re, want_im = round_and_limit(sum_re), round_and_limit(sum_im)
    faults = []
    for index, count in enumerate(counts):
        if len(faults) >= limit:
            break
        output = outputs.get(int(count) & bench.COUNT_MASK)
        if output is None or output.valid != (1 << CONVERTERS) - 1:
            faults.append(f"count {int(count):#x}: output missing or not valid")
            continue
        for name, seen, want in (("re", output.re, want_re[index]), ("im", output.im, want_im[index])):
            wrong = np.nonzero(seen != want)[0]
            if wrong.size:
                e = int(wrong[0])
                faults.append(f"count {int(count):#x}: {wrong.size} elements differ in {name}, "
                              f"element {e} seen {seen[e]}, filter gives {want[e]}")
    return faults, counts.size


# ---------------------------------------------------------------- impulse scene
def impulse_scene():
    """One impulse per element every 32 samples, so each output holds at most
    one, at tap k = 4b - c. The impulse count c runs through the four phases
    mod 4, and within each phase the elements share out every amplitude from
    -2048 to 2047, so every tap meets every amplitude exactly once."""
    generator = np.random.default_rng(21)
    amplitudes = np.arange(SAMPLE_MIN, SAMPLE_MAX + 1)
    blocks = [np.zeros((SPACING, ELEMENTS), dtype=np.int64)]
    placed = []
    for phase in range(4):
        for row in generator.permutation(amplitudes).reshape(-1, ELEMENTS):
            block = np.zeros((SPACING, ELEMENTS), dtype=np.int64)
            block[phase] = row
            placed.append((len(blocks) * SPACING + phase, row))
            blocks.append(block)
    blocks.append(np.zeros((SPACING, ELEMENTS), dtype=np.int64))
    return bench.Stimulus.contiguous(FIRST_IMPULSE, np.concatenate(blocks)), placed


def tap_amplitudes(placed):
    """Amplitudes that reach each tap, from the placement alone."""
    reached = {k: [] for k in range(TAP_COUNT)}
    for offset, row in placed:
        count = FIRST_IMPULSE + offset
        for newest in range(count, count + TAP_COUNT):
            if newest % 4 == 0:
                reached[newest - count].append(row)
    return {k: np.concatenate(rows) for k, rows in reached.items()}


# ---------------------------------------------------------------- limit scene
def output_levels():
    """0, every power of two up to 2^15 with its neighbours, both signs."""
    levels = {sign * ((1 << m) + step) for m in range(16) for step in (-1, 0, 1) for sign in (1, -1)}
    return sorted(levels)


def level_edges():
    """The lowest and highest sum that round to each level."""
    edges = []
    for level in output_levels():
        edges += [level * UNIT - UNIT // 2, level * UNIT + UNIT // 2 - 1]
    return edges


def solve_half(weights, taps, target):
    """Samples for the given taps whose weighted sum is exactly target. The
    larger weights are set greedily and the two smallest coprime weights take
    the remainder."""
    order = sorted(taps, key=lambda k: -abs(weights[k]))
    fine = order[-1]
    pair = next(k for k in reversed(order[:-1]) if np.gcd(int(weights[k]), int(weights[fine])) == 1)
    samples = {}
    remainder = target
    for k in order:
        if k in (fine, pair):
            continue
        value = int(np.clip(round(remainder / weights[k]), SAMPLE_MIN, SAMPLE_MAX))
        samples[k] = value
        remainder -= int(weights[k]) * value
    for value in sorted(range(SAMPLE_MIN, SAMPLE_MAX + 1), key=abs):
        rest = remainder - int(weights[pair]) * value
        if rest % int(weights[fine]) == 0 and SAMPLE_MIN <= rest // int(weights[fine]) <= SAMPLE_MAX:
            samples[pair] = value
            samples[fine] = rest // int(weights[fine])
            return samples
    raise AssertionError(f"no window gives the sum {target}")


def rail_half(weights, taps, sign):
    return {k: SAMPLE_MAX if sign * weights[k] > 0 else SAMPLE_MIN for k in taps}


def limit_scene(taps):
    """One window every 32 samples. Element e of window i takes I and Q
    sums from the edge list, and the last two windows put every sample on a
    rail with the sign of its weight, for the largest and most negative sums."""
    weight_re, weight_im = tap_weights(taps)
    even, odd = list(range(0, TAP_COUNT, 2)), list(range(1, TAP_COUNT, 2))
    edges = level_edges()
    windows = -(-len(edges) // ELEMENTS)
    halves = []
    for i in range(windows):
        row = []
        for e in range(ELEMENTS):
            target_re = edges[(i * ELEMENTS + e) % len(edges)]
            target_im = edges[(i * ELEMENTS + e + len(edges) // 2) % len(edges)]
            row.append((solve_half(weight_re, even, target_re), solve_half(weight_im, odd, target_im)))
        halves.append(row)
    for flip in (1, -1):
        halves.append([(rail_half(weight_re, even, flip * (-1) ** e), rail_half(weight_im, odd, -flip * (-1) ** e))
                       for e in range(ELEMENTS)])

    generator = np.random.default_rng(22)
    samples = bench.random_samples(generator, SPACING * len(halves) + SPACING)
    for i, row in enumerate(halves):
        for e, (real, imaginary) in enumerate(row):
            for k, value in {**real, **imaginary}.items():
                samples[SPACING * i + SPACING - 1 - k, e] = value
    return bench.Stimulus.contiguous(FIRST_LIMIT, samples)


# ---------------------------------------------------------------- reset scene
def reset_scene():
    """Resets that leave the count running on. The parts of 101 samples
    release the reset at each count phase in turn, and the one released at
    phase 1 lands while an output is in its steps. The first strobe after
    release comes in the first cycle but once."""
    generator = np.random.default_rng(23)
    scene = bench.Stimulus.contiguous(FIRST_RESET, bench.random_samples(generator, 120))
    for cycles, idle in ((1, 0), (2, 0), (3, 1), (1, 0)):
        part = bench.Stimulus.contiguous(scene.count[-1] + 1, bench.random_samples(generator, 101))
        part.reset[0] = cycles
        part.idle[0] = idle
        scene += part
    return scene


# ---------------------------------------------------------------- fixtures
@pytest.fixture(scope="module")
def verilator_bench():
    return bench.build("verilator")


@pytest.fixture(scope="module")
def taps():
    return designed_taps()


# ---------------------------------------------------------------- tests
def test_impulse_reaches_each_tap(verilator_bench, taps):
    """Each of the 31 taps, the step that folds it and the coefficient that
    weights it are seen alone: output b of an impulse of amplitude a at c is
    round(h[k] a j^k) with k = 4b - c, and the other part is zero. Every tap
    meets every amplitude, which tells a coefficient one LSB off (in either
    direction) from the designed one, a step that reads the wrong sample and
    a step that takes another step's carry or coefficient.

    One stage index fault in the sequencer cannot be seen at the ports: the
    in-phase load qualified by the active flag of stage 2 instead of stage 3.
    The step counter leaves zero only while the sequencer is active, so stage
    3 holds step 7 only when the flags of stages 2 and 3 are both high, and a
    reset clears both. The two loads are then equal in every cycle."""
    stimulus, placed = impulse_scene()
    reached = tap_amplitudes(placed)
    amplitudes = np.arange(SAMPLE_MIN, SAMPLE_MAX + 1)
    weight_re, weight_im = tap_weights(taps)
    for k in range(TAP_COUNT):
        assert np.array_equal(np.sort(reached[k]), amplitudes), f"tap {k}"
        weight = weight_re[k] + weight_im[k]
        for step in (-1, 1):
            assert np.any(round_and_limit(weight * amplitudes) != round_and_limit((weight + step) * amplitudes))

    response = bench.simulate(verilator_bench, "verilator", stimulus, "verilator_fault_impulse")
    faults = bench.compare(stimulus, response)
    assert not faults, "\n".join(faults)
    faults, compared = reference_faults(stimulus, response, taps)
    assert not faults, "\n".join(faults)
    assert compared == len(response.outputs) - 8 > 4000


def test_limits_at_every_power_of_two(verilator_bench, taps):
    """Sums on both rounding edges of 0 and of every power of two up to 2^15
    with its neighbours, and the extreme sums of full-scale and most-negative
    samples. A range check that looks at one bit too few clamps one of
    these, for example -16384 to -32767."""
    stimulus = limit_scene(taps)
    response = bench.simulate(verilator_bench, "verilator", stimulus, "verilator_fault_limit")
    faults = bench.compare(stimulus, response)
    assert not faults, "\n".join(faults)
    faults, compared = reference_faults(stimulus, response, taps)
    assert not faults, "\n".join(faults)
    assert compared > 8 * len(level_edges()) // ELEMENTS

    _, sum_re, sum_im = reference(stimulus.samples, stimulus.count[0], taps)
    sums = np.concatenate([sum_re.ravel(), sum_im.ravel()])
    missing = sorted(set(level_edges()) - set(sums.tolist()))
    assert not missing, f"edges not reached: {missing[:5]}"
    weight_re, weight_im = tap_weights(taps)
    for weights in (weight_re, weight_im):
        extreme = int(np.maximum(weights * SAMPLE_MAX, weights * SAMPLE_MIN).sum())
        lowest = int(np.minimum(weights * SAMPLE_MAX, weights * SAMPLE_MIN).sum())
        assert extreme in sums and lowest in sums
        assert round_and_limit(lowest) == -OUTPUT_LIMIT and lowest < -(OUTPUT_LIMIT + 1) * UNIT


def test_reset_restarts_every_run(verilator_bench):
    """After every reset the run starts again at the first sample, even when
    its count follows the last one before the reset: the outputs with
    4b - 30 below that count are zero with ddc_valid low, and the first one
    after them is valid. Judged from the ports alone, then against the model.

    A previous-count flag in the span tracker that resets high instead of
    low cannot be told apart at the ports, so no test can fail on it. The
    flag only decides whether the first strobe after a reset continues a
    run, and the reset clears every run to zero, so that strobe starts a run
    of one whether it continues or not. From then on both flags are high.
    The reset value of the run counters is redundant in the same way while
    the flag resets low, and only the two faults together are seen here."""
    stimulus = reset_scene()
    response = bench.simulate(verilator_bench, "verilator", stimulus, "verilator_fault_reset")
    restarts = [first for first, _ in stimulus.segments()]
    assert len(restarts) == 5
    outputs = {output.count: output for output in response.outputs}
    for first in restarts[1:]:
        start = stimulus.count[first]
        assert start == stimulus.count[first - 1] + 1
        counts = [c for c in range(start, start + TAP_COUNT + 4) if c % 4 == 0]
        for count in counts:
            output = outputs.get(count)
            assert output is not None, f"no output at count {count:#x}"
            if count - (TAP_COUNT - 1) < start:
                assert output.valid == 0, f"count {count:#x} valid {output.valid:x} after a reset at {start:#x}"
                assert not output.re.any() and not output.im.any()
            else:
                assert output.valid == (1 << CONVERTERS) - 1, f"count {count:#x} not valid"
                break
        else:
            raise AssertionError(f"no valid output after the reset at {start:#x}")
    faults = bench.compare(stimulus, response)
    assert not faults, "\n".join(faults)


# ---------------------------------------------------------------- inputs between strobes
SPAN = bench.ROOT / "rtl" / "ddc" / "bfc_ddc_span.sv"

# span trackers that take the count or the valid flags from a cycle other
# than the strobe's
SPAN_PLANTS = {
    "count": ("    if (accepted)\n      expected_count <= sample_count + 1'b1;\n",
              "    expected_count <= sample_count + 1'b1;\n"),
    "valid": ("!check_valid[n]                ?",
              "!converter_valid[n]            ?"),
}


@pytest.mark.parametrize("plant", sorted(SPAN_PLANTS))
def test_span_tracker_reads_inputs_with_their_strobe(plant):
    """A planted span tracker that reads the count (or the valid flags) in a
    cycle without its strobe matches the model while the inputs are held
    between strobes, and fails once they change there."""
    original, planted = SPAN_PLANTS[plant]
    source = SPAN.read_text()
    assert source.count(original) == 1, f"{plant}: anchor not found in {SPAN.name}"
    directory = bench.BUILD / f"plant_span_{plant}"
    directory.mkdir(parents=True, exist_ok=True)
    (directory / SPAN.name).write_text(source.replace(original, planted))
    product = bench.build("verilator", tag=f"plant_span_{plant}",
                          replace={SPAN.name: directory / SPAN.name})

    stimulus = reset_scene()
    held = bench.simulate(product, "verilator", stimulus, f"plant_span_{plant}_held",
                          options=("hold_between",))
    assert not bench.compare(stimulus, held)

    changed = bench.simulate(product, "verilator", stimulus, f"plant_span_{plant}_changed")
    faults = bench.compare(stimulus, changed)
    assert any("ddc_valid" in fault for fault in faults), "\n".join(faults)


# ---------------------------------------------------------------- coefficient package
FUNCTION = re.compile(r"function automatic [^\n]*? (\w+)\(input logic \[\d+:0\] index\);\n"
                      r"    case \(index\)\n(.*?)    endcase", re.S)
ENTRY = re.compile(r"^\s*(?:(\d+)'d(\d+)|default)\s*:\s*return\s+(-?)\s*(?:\d+'s?d(\d+)|'0)\s*;\s*$", re.M)


def package_tables(text):
    """Case tables of the package as lists of (label, value), the default as
    label None."""
    tables = {}
    for match in FUNCTION.finditer(text):
        entries = []
        for line in match.group(2).splitlines():
            entry = ENTRY.match(line)
            assert entry, f"{match.group(1)}: unparsed line {line!r}"
            label = int(entry.group(2)) if entry.group(1) else None
            value = int(entry.group(4) or 0) * (-1 if entry.group(3) else 1)
            entries.append((label, value))
        tables[match.group(1)] = entries
    return tables


def checked_table(tables, name, size):
    """The table as a list, each label from 0 to size - 1 exactly once."""
    assert name in tables, f"package has no table {name}"
    labels = [label for label, _ in tables[name] if label is not None]
    twice = sorted({label for label in labels if labels.count(label) > 1})
    assert not twice, f"{name} lists {twice} more than once"
    assert sorted(labels) == list(range(size)), f"{name} labels {sorted(labels)}"
    return [value for _, value in sorted((label, value) for label, value in tables[name] if label is not None)]


def test_package_matches_the_filter(taps):
    """Every table of the coefficient package against the designed taps.

    The unfolded table ddc_tap_coeff is read by no RTL, so a tap listed twice
    there (one case label moved onto its neighbour) is equivalent at the
    ports and no simulation can fail on it. It is caught here. The folded
    tables that the sequencer reads are refused at elaboration when a tap is
    missing or listed twice, and their values are checked at the ports by
    the impulse test. The sizes are checked here too, because an accumulator
    or product width one bit too wide is also equivalent at the ports."""
    text = bench.PACKAGE.read_text()
    tables = package_tables(text)
    assert checked_table(tables, "ddc_tap_coeff", TAP_COUNT) == taps.tolist()

    product_tap = checked_table(tables, "ddc_tap", PRODUCTS)
    assert sorted(product_tap) == list(range(PRODUCTS)), f"ddc_tap lists {product_tap}"
    partner = checked_table(tables, "ddc_partner", PRODUCTS)
    kind = checked_table(tables, "ddc_kind", PRODUCTS)
    coefficient = checked_table(tables, "ddc_coeff", PRODUCTS)
    constants = dict(re.findall(r"localparam logic \[1:0\] (DDC_KIND_\w+)\s*=\s*2'd(\d)", text))
    quadrature = re.search(r"DDC_QUADRATURE = 16'b([01]{16});", text)
    assert quadrature and len(constants) == 3
    weight_re, weight_im = tap_weights(taps)
    for product, k in enumerate(product_tap):
        assert partner[product] == TAP_COUNT - 1 - k
        expected = "DDC_KIND_ALONE" if k == CENTRE else "DDC_KIND_ADD" if k % 2 else "DDC_KIND_SUBTRACT"
        assert kind[product] == int(constants[expected]), f"product {product} kind"
        assert coefficient[product] == weight_re[k] + weight_im[k], f"product {product} coefficient"
        assert quadrature.group(1)[PRODUCTS - 1 - product] == str(k % 2), f"product {product} quadrature"

    sizes = dict((name, int(value)) for name, value in re.findall(r"localparam int (DDC_\w+)\s*=\s*(\d+);", text))
    extremes = [int(np.minimum(weights * SAMPLE_MAX, weights * SAMPLE_MIN).sum()) for weights in (weight_re, weight_im)]
    extremes += [int(np.maximum(weights * SAMPLE_MAX, weights * SAMPLE_MIN).sum()) for weights in (weight_re, weight_im)]
    low, high = min(extremes), max(extremes)
    width = next(bits for bits in range(2, 64) if -(1 << (bits - 1)) <= low and high < 1 << (bits - 1))
    assert sizes == {"DDC_PRODUCTS": PRODUCTS, "DDC_OUTPUT_SHIFT": ddc.OUTPUT_SHIFT,
                     "DDC_PRODUCT_WIDTH": PAIR_WIDTH + COEFFICIENT_WIDTH, "DDC_ACC_WIDTH": width}, f"package sizes {sizes}"
    assert f"extremes over all 12-bit inputs: {low} to {high}." in text
