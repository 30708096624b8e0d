#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_timing.py  judge a nextpnr timing report against the constraints
# ----------------------------------------------------------------------------
"""Usage: check_timing.py REPORT.json LOG [--clock NAME[=MHZ] ...] [--clock-file FILE] [--summary FILE]

Fails when the report or log is missing or unreadable, when a required clock is
absent from the report, when a required clock was constrained below its
required frequency (MHZ, from --clock NAME=MHZ or a line "NAME MHZ" of the
clock file; a run whose constraints were lost is timed at nextpnr's default
of 12 MHz), when any clock misses its constraint, or when the log shows that
nextpnr itself failed. Prints one row per clock.
"""
import argparse
import json
import re
import sys


def fail(message):
    print(f"check_timing: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("--clock", action="append", default=[],
                        help="clock net that must appear in the report, NAME or NAME=MHZ")
    parser.add_argument("--clock-file", help="file naming one required clock per line")
    parser.add_argument("--summary")
    args = parser.parse_args()
    if args.clock_file:
        try:
            with open(args.clock_file) as handle:
                args.clock += ["=".join(line.split()) for line in handle
                               if line.strip() and not line.startswith("#")]
        except OSError as error:
            fail(f"cannot read clock list: {error}")
    required = {}
    for item in args.clock:
        name, _, mhz = item.partition("=")
        try:
            required[name] = float(mhz) if mhz else None
        except ValueError:
            fail(f"unparsed required clock {item}")

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.log, errors="replace") as handle:
            log = handle.read()
    except (OSError, ValueError) as error:
        fail(f"cannot read report: {error}")

    if "fmax" not in report or not isinstance(report["fmax"], dict):
        fail("report has no fmax section")
    if not report["fmax"]:
        fail("report lists no clock")
    errors = re.findall(r"^ERROR:.*$", log, re.MULTILINE)

    rows, failed = [], False
    for clock, entry in sorted(report["fmax"].items()):
        try:
            achieved = float(entry["achieved"])
            constraint = float(entry["constraint"])
        except (KeyError, TypeError, ValueError):
            fail(f"clock {clock} has an unparsed entry {entry}")
        slack = 1000.0 / constraint - 1000.0 / achieved
        verdict = "met" if achieved >= constraint else "MISSED"
        failed |= achieved < constraint
        rows.append(f"{clock:<40} {constraint:8.2f} {achieved:8.2f} {slack:8.3f}  {verdict}")

    missing = [name for name in required if name not in report["fmax"]]
    low = [f"{name} at {float(report['fmax'][name]['constraint']):.2f} MHz, required {mhz:.2f}"
           for name, mhz in required.items()
           if mhz is not None and name in report["fmax"]
           and float(report["fmax"][name]["constraint"]) < mhz - 0.01]
    header = f"{'clock':<40} {'target':>8} {'fmax':>8} {'slack':>8}"
    text = "\n".join([header] + rows) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    if missing:
        fail(f"required clocks absent from the report: {', '.join(missing)}")
    if low:
        fail(f"clocks constrained below their required frequency: {'; '.join(low)}")
    if errors:
        fail("nextpnr reported an error: " + "; ".join(line[len("ERROR:"):].strip() for line in errors))
    if failed:
        fail("at least one clock misses its constraint")
    print("check_timing: every clock meets its constraint")
    return 0


if __name__ == "__main__":
    sys.exit(main())
