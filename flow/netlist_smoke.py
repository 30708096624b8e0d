#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_smoke.py  basic top-level scenario on the synthesized netlist
# ----------------------------------------------------------------------------
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "netlist"
sys.path[:0] = [str(ROOT / "tests" / "top"), str(ROOT / "model")]

import tb_harness  # noqa: E402

# Yosys's ECP5 models are read where they lie (tb/netlist/cells.v includes
# them). Yosys has no DP16KD model, so tb/netlist/DP16KD.sv takes the place of
# the project's 512 x 36 one, and the other primitives keep the project's.
NETLIST_TB = ROOT / "tb" / "netlist"
PROJECT_MODELS_REPLACED = {"DP16KD"}

# The netlist compiles to about 290 MB of C++, so the model code is compiled
# without optimization, which builds in minutes instead of hours.
# Undefined INITVAL bits of the LUT RAMs are taken as 0 (--x-assign 0), as
# nextpnr writes them into the configuration.
JOBS = 4
VERILATOR_FLAGS = ["--binary", "--timing", "--top-module", "bfc_tb_top", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-ZERODLY", "-Wwarn-PINMISSING", "-Werror-PINMISSING",
                   "--x-assign", "0", "--x-initial", "unique", "+define+BFC_DUT=bfc_netlist_top",
                   "+define+BFC_DUT_FIXED", "+define+NO_INCLUDES", "-j", str(JOBS)]
CXX_OPTIMIZATION = ["OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O1"]


def yosys_share():
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    share = Path(result.stdout.strip()) / "ecp5"
    if result.returncode != 0 or not (share / "common_sim.vh").is_file():
        raise SystemExit("netlist smoke: the ECP5 cell models of Yosys were not found")
    return share


def check_block_ram_model(share, model=None):
    """Inferred memories in the DP16KD modes of the design, synthesized by
    Yosys and simulated against their source. A wrong layout of INITVAL, a
    wrong byte enable or read-during-write mode shows as an error."""
    directory = BUILD / "dp16kd_check"
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    memories = NETLIST_TB / "dp16kd_memories.sv"
    mapped = directory / "dp16kd_memories_mapped.v"
    subprocess.run(["yosys", "-q", "-l", str(directory / "yosys.log"), "-p",
                    f"read_verilog -sv {memories}; synth_ecp5 -top dp16kd_memories; "
                    f"rename dp16kd_memories dp16kd_memories_mapped; write_verilog -noattr {mapped}"],
                   check=True)
    widths = set(re.findall(r"DATA_WIDTH_[AB]\(32'd(\d+)\)", mapped.read_text()))
    if widths != {"4", "9", "18", "36"}:
        raise SystemExit(f"netlist smoke: DP16KD check memories mapped to widths {sorted(widths)}")
    command = (["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "+define+NO_INCLUDES", f"+incdir+{share}", "--top-module", "dp16kd_check", "-j", str(JOBS),
                "--Mdir", str(directory / "obj"), str(NETLIST_TB / "cells.v"), str(model or NETLIST_TB / "DP16KD.sv"),
                str(memories), str(mapped), str(NETLIST_TB / "dp16kd_check.sv")])
    with open(directory / "build.txt", "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=True)
    result = subprocess.run([str(directory / "obj" / "Vdp16kd_check")], capture_output=True, text=True,
                            timeout=600)
    summary = [line for line in result.stdout.splitlines() if line.startswith("dp16kd check:")]
    print("\n".join(result.stdout.splitlines()[:11]))
    if result.returncode != 0 or not summary or not summary[0].endswith(" 0 errors"):
        raise SystemExit("netlist smoke: the DP16KD model differs from the memories it was mapped from")


def synthesize(netlist):
    parameters = [f"{name}={value}" for name, value in tb_harness.TOP_PARAMETERS.items()]
    inputs = ((ROOT / "flow" / "sim.f").read_text().split() + (ROOT / "flow" / "rtl.f").read_text().split()
              + ["flow/sim.f", "flow/rtl.f", "flow/netlist_synth.sh"])
    command = [sys.executable, "flow/stage.py", "netlist-synth", "--in", *inputs, "--out", str(netlist),
               "--", "sh", "flow/netlist_synth.sh", str(BUILD), *parameters]
    subprocess.run(command, cwd=ROOT, check=True)


def drop_cascade_pins(netlist, simulated):
    """The copy that is simulated leaves out the MULT18X18D C pins, which the
    project's model does not have, after a check that each is tied to a
    constant, which the multiplier ignores. The DP16KD model ignores the chip
    selects, so every one must be tied low, as CSDECODE 0b000 selects then.
    TRELLIS_IO cells become bfc_netlist_io (tb/netlist/bfc_netlist_io.sv)."""
    kept, removed, cell = [], 0, None
    for line in netlist.read_text().splitlines():
        stripped = line.strip()
        words = stripped.split()
        if words and words[0] in ("MULT18X18D", "DP16KD"):
            cell = words[0]
        if words and words[0] == "TRELLIS_IO":
            line = line.replace("TRELLIS_IO", "bfc_netlist_io", 1)
        pin = re.fullmatch(r"\.(\w+)\((.*)\),?", stripped)
        if cell == "MULT18X18D" and pin and re.fullmatch(r"C\d+", pin[1]):
            if pin[2] not in ("1'h0", "1'h1"):
                raise SystemExit(f"netlist smoke: MULT18X18D input not constant: {stripped}")
            removed += 1
            continue
        if cell == "DP16KD" and pin and re.fullmatch(r"CS[AB][012]", pin[1]) and pin[2] != "1'h0":
            raise SystemExit(f"netlist smoke: DP16KD chip select not tied low: {stripped}")
        if cell and stripped == ");":
            if cell == "MULT18X18D" and kept[-1].endswith(","):
                kept[-1] = kept[-1][:-1]
            cell = None
        kept.append(line)
    text = "\n".join(kept) + "\n"
    if not simulated.exists() or simulated.read_text() != text:
        simulated.write_text(text)
    return removed


def design_files(netlist, share):
    models = [ROOT / name for name in (ROOT / "flow" / "sim.f").read_text().split()
              if Path(name).stem not in PROJECT_MODELS_REPLACED]
    testbench = subprocess.run(["make", "-s", "-f", "tb/Makefile", "sources", "DUT_FILES="], cwd=ROOT,
                               capture_output=True, text=True, check=True).stdout.split()
    return ([ROOT / "tb" / "netlist.vlt", share.parent / "simcells.v", NETLIST_TB / "cells.v",
             NETLIST_TB / "DP16KD.sv", NETLIST_TB / "bfc_netlist_io.sv"] + models
            + [netlist, NETLIST_TB / "bfc_netlist_top.sv"] + [Path(name) for name in testbench])


def build_netlist(netlist, share, objects):
    files = design_files(netlist, share)
    product = objects / "Vbfc_tb_top"
    command = (["verilator"] + VERILATOR_FLAGS + [f"+incdir+{share}", "--Mdir", str(objects),
               "-MAKEFLAGS", " ".join(CXX_OPTIMIZATION), "-o", "Vbfc_tb_top"] + [str(path) for path in files])
    record = objects / "command.txt"
    newest = max(path.stat().st_mtime for path in files)
    if product.exists() and record.exists() and record.read_text() == " ".join(command) \
            and product.stat().st_mtime > newest:
        return product
    if objects.exists():
        shutil.rmtree(objects)
    objects.mkdir(parents=True)
    started = time.time()
    with open(BUILD / "build.txt", "w") as log:
        result = subprocess.run(["nice"] + command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not product.exists():
        raise SystemExit("netlist smoke: Verilator build failed:\n"
                         + (BUILD / "build.txt").read_text()[-4000:])
    record.write_text(" ".join(command))
    print(f"netlist build took {time.time() - started:.0f} s")
    return product


# ---------------------------------------------------------------- planted faults
def flip_pin(flip_ns):
    """The netlist run again with bit 0 of one nibble on port A inverted at
    the pins (tb/netlist/bfc_netlist_top.sv)."""
    def simulate(product, directory, plusargs, **options):
        return tb_harness.simulate(product, directory, {**plusargs, "flip_ns": flip_ns}, **options)
    return simulate


def invert_output(netlist, port, bit, planted):
    """A copy of the netlist whose top level drives one output bit
    inverted, through a wrapper so the netlist itself is untouched."""
    text = netlist.read_text()
    lines = text.splitlines()
    start = next(n for n, line in enumerate(lines) if line.startswith("module bfc_top("))
    end = next(n for n in range(start, len(lines)) if lines[n].rstrip().endswith(");"))
    header = "\n".join(lines[start:end + 1])
    declarations = []
    for line in lines[end + 1:]:
        words = line.replace(";", " ").split()
        if words and words[0] in ("input", "output", "inout"):
            width = words[1] if words[1].startswith("[") else ""
            declarations.append((words[0], width, words[-1]))
        elif words and words[0] == "endmodule":
            break
    target = [item for item in declarations if item[0] == "output" and item[2] == port]
    if not target:
        raise SystemExit(f"netlist smoke: no output {port} in the netlist")
    width = target[0][1]

    wrapper = [header]
    wrapper += [f"  {direction} {size} {name};" for direction, size, name in declarations]
    wrapper.append(f"  wire {width} {port}_inner;")
    wrapper.append("  bfc_top_planted inner (" + ", ".join(
        f".{name}({port}_inner)" if name == port else f".{name}({name})"
        for _, _, name in declarations) + ");")
    wrapper.append(f"  assign {port} = {port}_inner ^ (1 << {bit});")
    wrapper.append("endmodule")
    text = text.replace("module bfc_top(", "module bfc_top_planted(", 1) + "\n" + "\n".join(wrapper) + "\n"
    if not planted.exists() or planted.read_text() != text:
        planted.write_text(text)


def replay_flipped(source):
    """A stand-in for the simulator that returns the captures of an earlier
    run, with one data bit of port A's first frame inverted, so that the
    comparison is seen to fail without another run."""
    def simulate(product, directory, plusargs, timeout=0, **_):
        for name in ("events.txt", "eth_a.txt", "eth_b.txt", "sdram.txt", "sdram_dump.txt"):
            shutil.copy(source / name, directory / name)
        lines = (directory / "eth_a.txt").read_text().splitlines()
        if not lines:
            raise SystemExit(f"netlist smoke: no frame on port A in {source}")
        words = lines[0].split()
        data = bytearray.fromhex(words[5])
        data[20] ^= 0x01
        words[5] = data.hex()
        lines[0] = " ".join(words)
        (directory / "eth_a.txt").write_text("\n".join(lines) + "\n")
        return tb_harness.Run(directory=directory, plusargs=plusargs)
    return simulate


# ---------------------------------------------------------------- run
def run_basic(product, duration_us, timeout, stand_in=None, name="basic"):
    import test_top_scenarios as scenarios

    scenarios.simulate = stand_in or tb_harness.simulate
    tb_harness.BUILD = BUILD / "tb"
    tb_harness.build = lambda kind="top", simulator="verilator": product
    scenarios.SIMULATION_TIMEOUT = timeout
    case = scenarios.case_variant("basic")
    if duration_us:
        case["duration_us"] = duration_us

    started = time.time()
    outcome = scenarios.run_scenario(name, case)
    elapsed = time.time() - started
    faults = list(outcome.faults)
    beams = [port.beam_frames for port in outcome.ports]
    dumps = outcome.ports[0].complete_dumps
    if min(beams) < 4:
        faults.append(f"beam frames per port {beams}, at least 4 needed")
    if dumps == 0:
        faults.append("no complete dump on port A")
    print(f"basic scenario of {case['duration_us']} us on the netlist: {elapsed:.0f} s, "
          f"beam frames {beams[0]} and {beams[1]}, dump frames {outcome.ports[0].dump_frames}, "
          f"complete dumps {dumps}")
    return faults


def report(faults, label):
    for fault in faults[:40]:
        print(fault)
    if len(faults) > 40:
        print(f"... {len(faults) - 40} more")
    print(f"netlist smoke{label}: " + ("FAIL" if faults else "pass"))


def first_frame_ns(run):
    lines = (run / "eth_a.txt").read_text().splitlines() if (run / "eth_a.txt").exists() else []
    if not lines:
        raise SystemExit(f"netlist smoke: no frame on port A in {run}, run the smoke test first")
    return int(lines[0].split()[0]) // 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", choices=["synth", "build", "all"], default="all")
    parser.add_argument("--duration-us", type=int, default=0,
                        help="shorter run than the basic scenario's own")
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    parser.add_argument("--invert", metavar="PORT[BIT]",
                        help="build and run a copy with one output bit inverted, which must fail")
    parser.add_argument("--flip", action="store_true",
                        help="run again with one bit inverted on port A's pins 5 us into the first "
                             "frame of the last run, which must fail")
    parser.add_argument("--replay-flipped", action="store_true",
                        help="compare the last run's captures with one bit of port A inverted, "
                             "which must fail")
    arguments = parser.parse_args()

    netlist = BUILD / "bfc_top_netlist.v"
    last_run = BUILD / "tb" / "runs" / "basic"
    if arguments.replay_flipped:
        source = BUILD / "replay_source"
        if source.exists():
            shutil.rmtree(source)
        shutil.copytree(last_run, source)
        faults = run_basic(None, arguments.duration_us, arguments.timeout, replay_flipped(source),
                           "basic_replayed")
        print("\n".join(faults[:10]))
        print("netlist smoke: flipped capture " + ("rejected" if faults else "NOT rejected"))
        return 0 if faults else 1

    synthesize(netlist)
    if arguments.step == "synth":
        return 0
    share = yosys_share()
    check_block_ram_model(share)
    objects = BUILD / "obj"
    if arguments.invert:
        port, _, bit = arguments.invert.rstrip("]").partition("[")
        planted = BUILD / "planted" / "bfc_top_netlist.v"
        planted.parent.mkdir(parents=True, exist_ok=True)
        invert_output(netlist, port, int(bit or 0), planted)
        netlist, objects = planted, BUILD / "obj_planted"
    simulated = netlist.with_name("bfc_top_sim.v")
    print(f"{drop_cascade_pins(netlist, simulated)} constant MULT18X18D C pins left out of {simulated.name}")
    product = build_netlist(simulated, share, objects)
    if arguments.step == "build":
        return 0

    if arguments.flip:
        flip_ns = first_frame_ns(last_run) + 5_000
        faults = run_basic(product, arguments.duration_us, arguments.timeout, flip_pin(flip_ns),
                           "basic_flipped")
        frame = [fault for fault in faults if fault.startswith("port a: frame 0:")]
        report(faults, f" with bit 0 of port A inverted at {flip_ns} ns")
        print("netlist smoke: planted pin fault " + ("rejected" if frame else "NOT rejected"))
        return 0 if frame else 1

    faults = run_basic(product, arguments.duration_us, arguments.timeout)
    report(faults, f" (planted inversion of {arguments.invert})" if arguments.invert else "")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
