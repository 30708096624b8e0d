#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_flow.py  flow scripts run against their required settings
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path.cwd()

# ---------------------------------------------------------------- required settings
DEVICE_FLAGS = {"--12k", "--25k", "--45k", "--85k", "--um-25k", "--um-45k", "--um-85k",
                "--um5g-25k", "--um5g-45k", "--um5g-85k"}
DEVICE = "--85k"
PACKAGE = "CABGA756"
SPEED = "8"
LPF = "constraints/bfc_top.lpf"

# Options that let a failing or unconstrained design through, or skip a step.
# The placement call may skip the route and the route call the packing and
# placement, and nothing else.
FORBIDDEN = {"--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops",
             "--ignore-rel-clk", "--freq", "--out-of-context", "--pack-only", "--no-pack",
             "--no-place", "--no-route", "--allow-fabric-eclk"}

# Options of nextpnr-ecp5 that take no value.
SWITCHES = DEVICE_FLAGS | {"--quiet", "--verbose", "--debug", "--Werror", "--timing-allow-fail",
                           "--lpf-allow-unconstrained", "--ignore-loops", "--ignore-rel-clk",
                           "--out-of-context", "--pack-only", "--no-pack", "--no-place",
                           "--no-route", "--allow-fabric-eclk", "--no-tmdriv", "--sdf-cvc",
                           "--detailed-timing-report", "--no-promote-globals",
                           "--disable-router-lutperm", "--parallel-refine", "--tmg-ripup",
                           "--router2-alt-weights"}

# The stand-in records its arguments and environment in argv.json beside its
# folder, and exits with the code in its folder's exit file, because pnr.sh
# clears the environment that nextpnr sees.
STUB = """#!/usr/bin/env python3
import json, os, sys
arguments = sys.argv[1:]
folder = os.path.dirname(os.path.abspath(__file__))
record = os.path.join(os.path.dirname(folder), "argv.json")
calls = json.load(open(record)) if os.path.exists(record) else []
json.dump(calls + [{"argv": arguments, "environment": dict(os.environ)}], open(record, "w"))
for option in ("--report", "--write", "--textcfg", "--log", "--sdf"):
    index = arguments.index(option) + 1 if option in arguments else len(arguments)
    if index < len(arguments):
        path = arguments[index]
        if not os.path.isdir(os.path.dirname(path) or "."):
            sys.exit(f"nextpnr-ecp5 stand-in: cannot write {path}")
        open(path, "w").write("{}")
exit_file = os.path.join(folder, "exit")
sys.exit(int(open(exit_file).read()) if os.path.exists(exit_file) else 0)
"""

# The only environment that nextpnr may see (CLOCK_ARRIVAL in the route call)
ENVIRONMENT = {"PATH": "/usr/bin:/bin", "LC_ALL": "C", "PYTHONHASHSEED": "0"}

PROBE = """
module flow_probe_top (input logic clk, input logic [7:0] a, input logic [7:0] b,
                       output logic [8:0] sum, output logic ddr);
  flow_probe_add u_add (.clk(clk), .a(a), .b(b), .sum(sum));
  ODDRX1F u_ddr (.SCLK(clk), .RST(1'b0), .D0(a[0]), .D1(b[0]), .Q(ddr));
endmodule

module flow_probe_add (input logic clk, input logic [7:0] a, input logic [7:0] b,
                       output logic [8:0] sum);
  always_ff @(posedge clk) sum <= a + b;
endmodule
"""

BROKEN = """
module flow_probe_top (input logic clk, output logic q);
  flow_probe_missing u_missing (.clk(clk), .q(q));
endmodule
"""


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)


def run(command, env=None, cwd=ROOT, timeout=300):
    try:
        return subprocess.run(command, cwd=cwd, env=env, capture_output=True, text=True,
                              timeout=timeout)
    except subprocess.TimeoutExpired:
        return subprocess.CompletedProcess(command, 124, "", f"timed out after {timeout} s")


# ---------------------------------------------------------------- place and route
def parse_arguments(arguments, report):
    options, device = {}, []
    index = 0
    while index < len(arguments):
        word = arguments[index]
        if not word.startswith("--"):
            report.fail(f"pnr.sh: stray nextpnr argument {word!r}")
            index += 1
            continue
        if word in DEVICE_FLAGS:
            device.append(word)
        if word in SWITCHES:
            options[word] = None
            index += 1
            continue
        if index + 1 >= len(arguments):
            report.fail(f"pnr.sh: option {word} has no value")
            break
        if word in options:
            report.fail(f"pnr.sh: option {word} given twice")
        options[word] = arguments[index + 1]
        index += 2
    return options, device


def check_pnr(work, report):
    stub_dir = work / "bin"
    stub_dir.mkdir()
    stub = stub_dir / "nextpnr-ecp5"
    stub.write_text(STUB)
    stub.chmod(0o755)
    record = work / "argv.json"
    netlist = work / "in" / "bfc_top.json"
    netlist.parent.mkdir()
    netlist.write_text("{}")
    out = work / "pnr"
    # A variable of the caller must not reach nextpnr.
    env = dict(os.environ, PATH=f"{stub_dir}{os.pathsep}{os.environ.get('PATH', '')}",
               FLOW_CHECK_PROBE="x" * 1000)

    result = run(["sh", "flow/pnr.sh", "7", str(netlist), str(out)], env=env)
    if result.returncode != 0:
        report.fail(f"pnr.sh exit code {result.returncode}: {(result.stdout + result.stderr).strip()[-500:]}")
    if not record.exists():
        report.fail("pnr.sh did not run nextpnr-ecp5")
        return
    calls = json.loads(record.read_text())
    environments = [call["environment"] for call in calls]
    calls = [call["argv"] for call in calls]
    if len(calls) != 2:
        report.fail(f"pnr.sh ran nextpnr-ecp5 {len(calls)} times, required 2 (place, then route)")
        return
    placed = str(out / "placed.json")
    # The written placement keeps the first call's router, which wins over the
    # second call's option, so both must name the same one.
    common = {"--package": PACKAGE, "--speed": SPEED, "--lpf": LPF, "--seed": "7",
              "--router": "router1"}
    steps = (
        ("placement", {**common, "--json": str(netlist), "--pre-place": "flow/floorplan.py",
                       "--write": placed, "--log": str(out / "place.log")},
         {"--no-route"}),
        ("route", {**common, "--json": placed, "--pre-route": "flow/route_clocks.py",
                   "--report": str(out / "report.json"), "--textcfg": str(out / "bfc_top.config"),
                   "--log": str(out / "nextpnr.log")},
         {"--no-pack", "--no-place"}),
    )
    route_environment = dict(ENVIRONMENT, CLOCK_ARRIVAL=str(out / "clock_arrival.txt"))
    for (step, required, skips), arguments, environment, wanted in zip(steps, calls, environments,
                                                                        (ENVIRONMENT, route_environment)):
        if environment != wanted:
            extra = sorted(set(environment) - set(wanted))[:5]
            report.fail(f"pnr.sh {step}: nextpnr-ecp5 environment differs from {wanted}"
                        + (f" (also {', '.join(extra)}...)" if extra else f": {environment}"))
        options, device = parse_arguments(arguments, report)
        if device != [DEVICE]:
            report.fail(f"pnr.sh {step}: device options {device}, required [{DEVICE}]")
        for option, value in required.items():
            if option not in options:
                report.fail(f"pnr.sh {step}: nextpnr-ecp5 has no {option} (required {value})")
            elif options[option] != value:
                report.fail(f"pnr.sh {step}: nextpnr-ecp5 {option} {options[option]}, required {value}")
        for option in sorted(skips - set(options)):
            report.fail(f"pnr.sh {step}: nextpnr-ecp5 has no {option}")
        for option in sorted((FORBIDDEN - skips) & set(options)):
            report.fail(f"pnr.sh {step}: nextpnr-ecp5 is given {option}")
        for option in ("--report", "--textcfg", "--log", "--write"):
            if option in options and not Path(options[option]).exists():
                report.fail(f"pnr.sh {step}: {options[option]} was not written")

    again = run(["sh", "flow/pnr.sh", "7", str(netlist), str(out)], env=env)
    if again.returncode != 0:
        report.fail(f"pnr.sh fails when run again into {out}: {(again.stdout + again.stderr).strip()[-300:]}")

    record.unlink()
    (stub_dir / "exit").write_text("1")
    failing = run(["sh", "flow/pnr.sh", "7", str(netlist), str(work / "pnr_failing")], env=env)
    (stub_dir / "exit").unlink()
    if failing.returncode == 0:
        report.fail("pnr.sh exits 0 when nextpnr-ecp5 fails")

    if record.exists():
        record.unlink()
    bare = run(["sh", "flow/pnr.sh"], env=env)
    if bare.returncode == 0 or record.exists():
        report.fail("pnr.sh runs without its seed, netlist and output arguments")


# ---------------------------------------------------------------- synthesis
def synthesize(work, name, source):
    directory = work / name
    (directory / "flow").mkdir(parents=True)

    # Other file lists (the simulation models) are given with absolute paths,
    # so that the script reads them as it does in the repository.
    for listing in sorted((ROOT / "flow").glob("*.f")):
        lines = []
        for line in listing.read_text().splitlines():
            entry = line.strip()
            if entry and not entry.startswith(("#", "-", "/")):
                entry = str(ROOT / entry)
            lines.append(entry)
        (directory / "flow" / listing.name).write_text("\n".join(lines) + "\n")

    design = directory / "probe.sv"
    design.write_text(source)
    (directory / "flow" / "rtl.f").write_text(f"{design}\n")
    out = directory / "out"
    out.mkdir()
    env = dict(os.environ, OUT=str(out), TOP="flow_probe_top")
    result = run(["yosys", "-q", "-l", str(directory / "yosys.log"), "-c", str(ROOT / "flow" / "synth.tcl")],
                 env=env, cwd=directory)
    return result, out


def check_synth(work, report):
    result, out = synthesize(work, "synth", PROBE)
    if result.returncode != 0:
        report.fail(f"synth.tcl exit code {result.returncode}: {(result.stdout + result.stderr).strip()[-500:]}")
    netlist = out / "flow_probe_top.json"
    try:
        modules = json.loads(netlist.read_text())["modules"]
        cells = modules["flow_probe_top"]["cells"].values()
    except (OSError, ValueError, KeyError) as error:
        report.fail(f"synth.tcl gave no netlist of flow_probe_top: {error}")
    else:
        types = sorted({cell["type"] for cell in cells})
        generic = [kind for kind in types if kind.startswith("$")]
        if generic:
            report.fail(f"synth.tcl left generic cells {generic}")
        if "TRELLIS_FF" not in types or not {"CCU2C", "LUT4"} & set(types):
            report.fail(f"synth.tcl netlist is not mapped to ECP5 cells: {types}")
        if "flow_probe_add" in modules:
            report.fail("synth.tcl netlist is not flattened")
        if "ODDRX1F" not in types:
            report.fail("synth.tcl replaced the ODDRX1F primitive by its simulation model")
    utilization = out / "utilization.txt"
    if not utilization.exists() or not re.search(r"=== flow_probe_top ===.*\bcells\b", utilization.read_text(), re.S):
        report.fail("synth.tcl wrote no utilization report")

    result, out = synthesize(work, "synth_broken", BROKEN)
    if result.returncode == 0:
        report.fail("synth.tcl accepts a design with a missing module")


# ---------------------------------------------------------------- makefile
def check_make(work, report):
    result = run(["make", "-n", "-B", "pnr", "SEED=7"], env=dict(os.environ, MAKEFLAGS=""))
    if result.returncode != 0:
        report.fail(f"make -n pnr exit code {result.returncode}: {result.stderr.strip()[-300:]}")
        return
    for line in result.stdout.splitlines():
        words = line.replace('"', " ").replace("'", " ").split()
        if any(word.endswith("flow/check_timing.py") for word in words) and \
                any(word.endswith("seed7/report.json") for word in words):
            return
    report.fail("make pnr does not run flow/check_timing.py on the place-and-route report")


def main():
    parser = argparse.ArgumentParser(description="run flow/pnr.sh, flow/synth.tcl and make pnr "
                                                 "against their required settings")
    parser.add_argument("--work", default="build/mutants/check_flow", help="scratch folder")
    args = parser.parse_args()

    report = Report()
    for path in ("flow/pnr.sh", "flow/synth.tcl", "Makefile", LPF):
        if not (ROOT / path).is_file():
            report.fail(f"{path} is missing (run from the repository root)")
    if not report.failures:
        Path(args.work).mkdir(parents=True, exist_ok=True)
        with tempfile.TemporaryDirectory(dir=args.work) as name:
            work = Path(name).resolve()
            (work / "pnr_stage").mkdir()
            check_pnr(work / "pnr_stage", report)
            check_synth(work, report)
            check_make(work, report)

    for message in report.failures:
        print(f"check_flow: FAIL: {message}")
    if report.failures:
        print(f"check_flow: {len(report.failures)} failures")
        return 1
    print(f"check_flow: PASS pnr.sh ({DEVICE} {PACKAGE} speed {SPEED}), synth.tcl, make pnr")
    return 0


if __name__ == "__main__":
    sys.exit(main())
