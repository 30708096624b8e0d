#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_constraints.py  clock constraints against the required clock table
# ----------------------------------------------------------------------------
import argparse
import re
import sys

UNITS = {"HZ": 1e-6, "KHZ": 1e-3, "MHZ": 1.0}
KINDS = ("PORT", "NET")
COLUMNS = ["clock", "kind", "name", "ratio", "mhz"]


# ---------------------------------------------------------------- inputs
def read_clocks(path, failures):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"cannot read {path}: {error}")
        return []
    clocks, header = [], None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != COLUMNS:
                failures.append(f"{path}:{number}: header is {header}, expected {COLUMNS}")
                return []
            continue
        try:
            clock, kind, name, ratio, mhz = fields
            ratio, mhz = float(ratio), float(mhz)
        except ValueError:
            failures.append(f"{path}:{number}: cannot parse row {line!r}")
            continue
        if kind not in KINDS or ratio <= 0 or mhz <= 0:
            failures.append(f"{path}:{number}: bad kind, ratio or rate in {line!r}")
            continue
        clocks.append((clock, kind, name, ratio, mhz))
    if not clocks:
        failures.append(f"{path}: no clocks listed")
    return clocks


def read_frequencies(path, failures):
    try:
        text = open(path).read()
    except OSError as error:
        failures.append(f"cannot read {path}: {error}")
        return {}
    text = "\n".join(line.split("#", 1)[0] for line in text.splitlines())
    frequencies = {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not re.match(r"FREQUENCY\b", statement, re.I):
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9]*\.?[0-9]+)\s*(HZ|KHZ|MHZ)',
                             statement, re.I)
        if not match:
            failures.append(f"{path}: unparsed statement '{statement}'")
            continue
        kind, name, value, unit = match.groups()
        key = (kind.upper(), name)
        mhz = float(value) * UNITS[unit.upper()]
        if key in frequencies and frequencies[key] != mhz:
            failures.append(f"{path}: {kind} {name} constrained twice ({frequencies[key]} and {mhz} MHz)")
        frequencies[key] = mhz
    return frequencies


# ---------------------------------------------------------------- check
def main():
    parser = argparse.ArgumentParser(description="FREQUENCY constraints against the required clocks")
    parser.add_argument("--lpf", default="constraints/bfc_top.lpf")
    parser.add_argument("--clocks", default="flow/clocks.tsv")
    args = parser.parse_args()

    failures = []
    clocks = read_clocks(args.clocks, failures)
    frequencies = read_frequencies(args.lpf, failures)

    for clock, kind, name, ratio, mhz in clocks:
        given = frequencies.get((kind, name))
        if given is None:
            failures.append(f"clock {clock}: no FREQUENCY {kind} \"{name}\"")
        elif given * ratio < mhz - 1e-6:
            failures.append(f"clock {clock}: {kind} {name} at {given:g} MHz gives {given * ratio:g} MHz, "
                            f"required {mhz:g} MHz")

    for message in failures:
        print(f"check_constraints: FAIL: {message}")
    if failures:
        print(f"check_constraints: {len(failures)} failures")
        return 1
    print(f"check_constraints: PASS {len(clocks)} clocks constrained in {args.lpf}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
