#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fourstate.py  Icarus run of the top level, unknown control checks
# ----------------------------------------------------------------------------
import argparse
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "fourstate"
sys.path[:0] = [str(ROOT / "tests" / "top"), str(ROOT / "model")]

import tb_harness  # noqa: E402

DUT = "bfc_tb_top.dut"
CONTROL_WORDS = {"valid", "ready", "strobe", "enable", "en", "reset"}
RESET_WORDS = {"rst", "por"}

# Ports named for valid samples that carry counts, not flags. They are read
# only with a dump and stay unknown until the first integration ends.
COUNTS = {"end_pair_valid", "dump_info_pair_valid"}

# A register without reset on the transmit enable of port A. The planted
# copy drops the reset branch and the start value of one enable flop, so
# tx_en stays unknown.
PLANT_FILE = "rtl/net/bfc_mac_tx.sv"

# Icarus does not parse the SDRAM model, so a plain responder stands on the
# SDRAM pins, and a transient window is triggered so that a read burst runs.
RESPONDER = "tb/bfc_sdram_responder.sv"
TRANSIENT_ACTIONS = [
    {"at_us": 270, "do": "ports"},
    {"at_us": 276, "do": "window", "window": [1, 1]},
    {"at_us": 480, "do": "trigger"},
]
TRANSIENT_PORTS = ([16387, 16387], [16388, 16388])

# Configuration start values. A flip-flop with neither reset nor start value
# is configured to 0 (specification 13.1), and Icarus starts it at X. The
# registers named here have no reset on purpose and settle from any value in
# the device, but an X never settles, so the run starts them at the value
# that configuration loads. No other register is given a start value, so a
# missing reset elsewhere still shows as X.
CONFIGURED = {
    # engine LUT RAM ring counter, which wraps from any value
    "bfc_engine": {"ring_write": "4'd0"},
}


# ---------------------------------------------------------------- design scan
@dataclass
class Scope:
    path: str
    kind: str
    ports: list = field(default_factory=list)      # (direction, name)


def scan_image(image):
    """Module scopes of a compiled Icarus image with their ports, named by
    hierarchical path."""
    names, parents, scopes = {}, {}, {}
    current = None
    header = re.compile(r'(S_0x[0-9a-f]+) \.scope (\w+)[^,]*, "([^"]*)" "([^"]*)"(.*);$')
    port = re.compile(r'\s+\.port_info \d+ /(INPUT|OUTPUT|INOUT) \d+ "([^"]*)";$')
    for line in Path(image).read_text().splitlines():
        match = header.match(line)
        if match:
            label, kind, name, module, rest = match.groups()
            parent = re.search(r"(S_0x[0-9a-f]+)$", rest.strip())
            names[label] = name
            parents[label] = parent.group(1) if parent else None
            current = label if kind == "module" else None
            if current:
                scopes[label] = Scope("", module)
            continue
        match = port.match(line)
        if match and current:
            scopes[current].ports.append((match.group(1), match.group(2)))

    def full(label):
        parts = []
        while label:
            parts.append(names[label])
            label = parents[label]
        return ".".join(reversed(parts))

    result = []
    for label, scope in scopes.items():
        scope.path = full(label)
        result.append(scope)
    return result


def words(name):
    return set(name.lower().split("_"))


def is_reset(name):
    return bool(words(name) & RESET_WORDS)


def primitives():
    return {Path(name).stem for name in (ROOT / "flow" / "sim.f").read_text().split()}


def selected_signals(scopes):
    """Every output pin of bfc_top, and every control or reset port of every
    unit below it. The ECP5 primitives are cells, not units."""
    signals, cells = {}, primitives()
    for scope in scopes:
        if scope.path == DUT:
            for direction, name in scope.ports:
                if direction != "INPUT":
                    signals[f"{scope.path}.{name}"] = "pin" if direction == "OUTPUT" else "bidirectional"
        elif scope.path.startswith(DUT + ".") and scope.kind not in cells:
            for direction, name in scope.ports:
                if words(name) & (CONTROL_WORDS | RESET_WORDS) and name not in COUNTS:
                    signals[f"{scope.path}.{name}"] = direction.lower()
    return signals


def reset_ports(scopes):
    """Reset inputs of every module below bfc_top, by scope path."""
    cells = primitives()
    return {scope.path: [f"{scope.path}.{name}" for direction, name in scope.ports
                         if direction == "INPUT" and is_reset(name)]
            for scope in scopes if scope.path.startswith(DUT + ".") and scope.kind not in cells}


# ---------------------------------------------------------------- builds
def compile_image(objects, files, extra_roots=()):
    objects.mkdir(parents=True, exist_ok=True)
    image = objects / "bfc_tb_top.vvp"
    parameters = [f"-Pbfc_tb_top.{name}={value}" for name, value in tb_harness.TOP_PARAMETERS.items()]
    roots = ["-s", "bfc_tb_top"] + [word for root in extra_roots for word in ("-s", root)]
    command = ["iverilog", "-g2012", *roots, "-DBFC_DUT=bfc_top", "-DBFC_SDRAM_RESPONDER", *parameters,
               "-o", str(image), *files]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (objects / "iverilog.txt").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.exists():
        raise SystemExit("fourstate: Icarus build failed:\n" + (result.stdout + result.stderr)[-3000:])
    return image


def design_files(replace=None):
    result = subprocess.run(["make", "-s", "-f", "tb/Makefile", "sources"], cwd=ROOT,
                            capture_output=True, text=True, check=True)
    files = [name for name in result.stdout.split()
             if not name.endswith(("/bfc_sdram_model.sv", "/bfc_sdram_monitor.sv"))]
    files.insert(0, str(ROOT / RESPONDER))
    if replace:
        original, copy = replace
        files = [str(copy) if Path(name) == ROOT / original else name for name in files]
    return files


def configured_values(scopes):
    """Start values of CONFIGURED for every instance of its modules, by
    hierarchical name. A listed module that is not built stops the run."""
    values = {}
    for module, registers in CONFIGURED.items():
        paths = [scope.path for scope in scopes
                 if scope.kind == module and scope.path.startswith(DUT + ".")]
        if not paths:
            raise SystemExit(f"fourstate: no instance of {module} for its configuration start values")
        for path in paths:
            for name, value in registers.items():
                values[f"{path}.{name}"] = value
    return values


def dump_module(path, vcd, signals, configured):
    """The PLL model drives LOCK low in the same time step in which the
    design's processes start, so under Icarus the reset synchronizers can
    miss that edge and release without ever resetting. LOCK is made unknown
    at 1 ps and low at 2 ps, before any clock, so that the power-on reset
    runs as it does from the device's configured flop values. The
    configured registers take their values at time 0, before any clock."""
    lines = ["`timescale 1ns/1ps", "module bfc_fourstate_dump;", "  initial begin",
             f'    $dumpfile("{vcd}");']
    lines += [f"    $dumpvars(0, {name});" for name in sorted(signals)]
    lines += ["  end", "",
              "  initial begin"]
    lines += [f"    {name} = {value};" for name, value in sorted(configured.items())]
    lines += ["  end", "",
              "  initial begin",
              f"    #0.001 force {DUT}.pll_lock = 1'bx;",
              f"    #0.001 force {DUT}.pll_lock = 1'b0;",
              f"    #0.001 release {DUT}.pll_lock;",
              "  end", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------- VCD
def read_vcd(path, wanted):
    """Value changes of the wanted signals: {name: [(time, value)]}."""
    codes, scope, changes = {}, [], {name: [] for name in wanted}
    now, skipping = 0, False
    with open(path) as handle:
        for line in handle:
            words_ = line.split()
            if not words_:
                continue
            head = words_[0]
            if skipping:
                skipping = "$end" not in words_
                continue
            if head in ("$date", "$version", "$comment", "$timescale"):
                skipping = "$end" not in words_
            elif head == "$scope":
                scope.append(words_[2])
            elif head == "$upscope":
                scope.pop()
            elif head == "$var":
                name = ".".join(scope + [words_[4]])
                if name in wanted:
                    codes.setdefault(words_[3], []).append(name)
            elif head.startswith("#"):
                now = int(head[1:])
            elif head[0] in "01xzXZ" and len(words_) == 1:
                for name in codes.get(head[1:], ()):
                    changes[name].append((now, head[0].lower()))
            elif head[0] in "bB":
                for name in codes.get(words_[1], ()):
                    changes[name].append((now, head[1:].lower()))
            elif head[0] in "rR":
                continue
            elif not head.startswith("$"):
                raise SystemExit(f"fourstate: unparsed VCD line {line.strip()!r}")
    missing = [name for name, values in changes.items() if not values]
    return changes, missing


def released(values, active_low):
    """Intervals in which a reset is known and not asserted."""
    inactive = "1" if active_low else "0"
    intervals, start = [], None
    for when, value in values:
        free = set(value) == {inactive}
        if free and start is None:
            start = when
        elif not free and start is not None:
            intervals.append((start, when))
            start = None
    if start is not None:
        intervals.append((start, None))
    return intervals


def check(changes, resets, selected, end):
    """Faults: a selected signal unknown while every reset of its unit is
    released, or one that was never judged because a reset never ended."""
    release = {name: released(changes[name], name.endswith("_n"))
               for group in resets.values() for name in group}
    faults, judged = [], 0
    for name, kind in sorted(selected.items()):
        scope = name.rsplit(".", 1)[0]
        if name in release:
            owners = [name]
        elif kind in ("pin", "bidirectional"):
            owners = list(release)
        else:
            owners = resets.get(scope) or nearest_resets(scope, resets) or list(release)
        windows = free_windows([release[owner] for owner in owners], end)
        if not windows:
            faults.append(f"{name}: its reset never ended in the run, so it was not judged")
            continue
        judged += 1
        fault = first_unknown(changes[name], windows, "x" if kind == "bidirectional" else "xz")
        if fault:
            when, value, start = fault
            faults.append(f"{name}: {value} at {when / 1e6:.3f} us, its reset ended at {start / 1e6:.3f} us")
    return faults, judged


def first_unknown(values, windows, states):
    """A released bidirectional pin may float, so only X counts there."""
    for start, stop in windows:
        state = None
        for when, value in values:
            if when <= start:
                state = value
            elif when >= stop:
                break
            elif set(value) & set(states):
                return when, value, start
        if state is None or set(state) & set(states):
            return start, state or "x", start
    return None


def nearest_resets(scope, resets):
    while "." in scope:
        scope = scope.rsplit(".", 1)[0]
        if resets.get(scope):
            return resets[scope]
    return []


def free_windows(groups, end):
    """Times at which every reset of the groups is released."""
    windows = [(0, end)]
    for intervals in groups:
        clipped = []
        for start, stop in windows:
            for first, last in intervals:
                last = end if last is None else last
                low, high = max(start, first), min(stop, last)
                if low < high:
                    clipped.append((low, high))
        windows = clipped
    return windows


# ---------------------------------------------------------------- planted fault
def plant(copy):
    """bfc_mac_tx with the reset and the start value taken off its transmit
    enable register. The start value alone would hide the missing reset."""
    text = (ROOT / PLANT_FILE).read_text()
    reset = re.compile(r"^(\s*)tx_en\s*<=\s*1'b0;\s*$", re.MULTILINE)
    start = re.compile(r"(output\s+logic\s+tx_en\s*)=\s*1'b0")
    if not reset.search(text) or not start.search(text):
        raise SystemExit(f"fourstate: no reset or start value of tx_en found in {PLANT_FILE}")
    text = reset.sub(r"\1// reset removed", text, count=1)
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(start.sub(r"\1", text, count=1))


# ---------------------------------------------------------------- run
def stimulus(directory):
    import test_top_scenarios as scenarios
    import test_top_transient as transient
    from tb_station import write_stimulus

    # Sparse weights keep the SPI script short enough for an early trigger
    case = scenarios.case_variant("basic")
    case["weight_sets"] = [{"kind": "sparse", "amplitude": 32767}]
    case["transient"] = TRANSIENT_ACTIONS
    case["ports"] = [dict(port, transient_ports=ports)
                     for port, ports in zip(case["ports"], TRANSIENT_PORTS)]
    _, built, scenes, _ = transient.prepare(case)
    return write_stimulus(directory, built, scenes)


def responder_faults(output):
    """The responder's closing line: a read burst must have run, and no word
    that it drove may hold an unknown bit."""
    match = re.search(r"bfc_sdram_responder: (\d+) read bursts, (\d+) write bursts, "
                      r"(\d+) words read, (\d+) unknown", output)
    if not match:
        return ["no closing line of the SDRAM responder"]
    reads, writes, words, unknown = (int(value) for value in match.groups())
    print(f"SDRAM responder: {reads} read bursts, {writes} write bursts, {words} words read, "
          f"{unknown} unknown")
    faults = []
    if not reads or not words:
        faults.append("no read burst reached the SDRAM pins")
    if unknown:
        faults.append(f"{unknown} words read from the SDRAM responder held unknown bits")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stop-us", type=int, default=600)
    parser.add_argument("--analyse", action="store_true",
                        help="judge the VCD of the last run again without simulating")
    parser.add_argument("--plant", action="store_true",
                        help="self-test: a register without reset on tx_en, which must be reported")
    arguments = parser.parse_args()

    work = BUILD / ("planted" if arguments.plant else "run")
    if arguments.analyse:
        stop_us = int((work / "stop_us.txt").read_text())
        status = judge(work, scan_image(work / "scan" / "bfc_tb_top.vvp"), stop_us, arguments.plant)
        if arguments.plant:
            return status
        return 1 if responder_faults((work / "simulator.txt").read_text()) or status else 0
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    replace = None
    if arguments.plant:
        replace = (PLANT_FILE, work / "rtl" / Path(PLANT_FILE).name)
        plant(replace[1])
    files = design_files(replace)

    scopes = scan_image(compile_image(work / "scan", files))
    selected = selected_signals(scopes)
    resets = reset_ports(scopes)
    wanted = set(selected) | {name for group in resets.values() for name in group}
    if not any(kind == "pin" for kind in selected.values()) or not resets:
        raise SystemExit("fourstate: the scan found no bfc_top pins or no reset ports")

    configured = configured_values(scopes)
    print(f"configuration start values: {len(configured)} registers, "
          + ", ".join(f"{module}.{name} = {value}" for module, registers in CONFIGURED.items()
                      for name, value in registers.items()))
    vcd = work / "control.vcd"
    dump_module(work / "bfc_fourstate_dump.sv", vcd, wanted, configured)
    image = compile_image(work / "image", files + [str(work / "bfc_fourstate_dump.sv")],
                          ["bfc_fourstate_dump"])

    plusargs = stimulus(work)
    plusargs["stop_ns"] = arguments.stop_us * 1000
    command = ["vvp", "-n", str(image)] + [f"+{key}={value}" for key, value in plusargs.items()]
    started = time.time()
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    (work / "simulator.txt").write_text(result.stdout + result.stderr)
    elapsed = time.time() - started
    if result.returncode != 0:
        raise SystemExit(f"fourstate: vvp exit code {result.returncode}, see {work / 'simulator.txt'}")
    print(f"{arguments.stop_us} us simulated in {elapsed:.0f} s")
    (work / "stop_us.txt").write_text(f"{arguments.stop_us}\n")
    status = judge(work, scopes, arguments.stop_us, arguments.plant)
    if arguments.plant:
        return status
    faults = responder_faults(result.stdout + result.stderr)
    for fault in faults:
        print(f"fourstate: {fault}")
    return 1 if faults or status else 0


def judge(work, scopes, stop_us, planted):
    selected = selected_signals(scopes)
    resets = reset_ports(scopes)
    wanted = set(selected) | {name for group in resets.values() for name in group}
    changes, missing = read_vcd(work / "control.vcd", wanted)
    if missing:
        raise SystemExit(f"fourstate: {len(missing)} signals missing from the VCD, first {missing[0]}")
    faults, judged = check(changes, resets, selected, stop_us * 1_000_000)

    pins = sum(1 for kind in selected.values() if kind != "input" and kind != "output")
    print(f"{len(selected)} signals ({pins} output pins) against "
          f"{len(set(n for g in resets.values() for n in g))} reset ports")
    print(f"{judged} judged, {len(faults)} faults")
    for fault in faults[:60]:
        print(fault)
    if len(faults) > 60:
        print(f"... {len(faults) - 60} more")
    (work / "faults.txt").write_text("\n".join(faults) + "\n")
    if planted:
        caught = [fault for fault in faults if re.search(r"\.tx_en: [xz]", fault)]
        print("fourstate: planted register without reset " + ("caught" if caught else "NOT caught"))
        return 0 if caught else 1
    print("fourstate: " + ("FAIL" if faults else "pass"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
