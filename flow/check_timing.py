#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_timing.py  judge a nextpnr timing report against the constraints
# ----------------------------------------------------------------------------
"""Usage: check_timing.py REPORT.json LOG [--clock NAME ...] [--clock-file FILE] [--summary FILE]

Fails when the report or log is missing or unreadable, when a required clock is
absent from the report, when any clock misses its constraint, or when the log
shows that nextpnr itself failed. Prints one row per clock.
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
                        help="clock net that must appear in the report")
    parser.add_argument("--clock-file", help="file naming one required clock per line")
    parser.add_argument("--summary")
    args = parser.parse_args()
    if args.clock_file:
        try:
            with open(args.clock_file) as handle:
                args.clock += [line.strip() for line in handle if line.strip()]
        except OSError as error:
            fail(f"cannot read clock list: {error}")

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

    missing = [name for name in args.clock if name not in report["fmax"]]
    header = f"{'clock':<40} {'target':>8} {'fmax':>8} {'slack':>8}"
    text = "\n".join([header] + rows) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    if missing:
        fail(f"required clocks absent from the report: {', '.join(missing)}")
    if errors:
        fail("nextpnr reported an error: " + "; ".join(line[len("ERROR:"):].strip() for line in errors))
    if failed:
        fail("at least one clock misses its constraint")
    print("check_timing: every clock meets its constraint")
    return 0


if __name__ == "__main__":
    sys.exit(main())
