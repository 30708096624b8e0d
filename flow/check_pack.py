#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_pack.py  device fit of the packed design
# ----------------------------------------------------------------------------
"""Usage: check_pack.py LOG [--summary FILE]

Reads the log of nextpnr-ecp5 --pack-only and exits 1 unless the run ended
normally and every cell type of the utilisation table fits the device.
"""
import argparse
import re
import sys

# cell types that the design must contain
EXPECTED = ("TRELLIS_IO", "TRELLIS_FF", "TRELLIS_COMB", "DP16KD", "MULT18X18D", "EHXPLLL")

ROW = re.compile(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")


def utilisation(lines):
    """{cell type: (used, available)} of the table, or a list of problems."""
    problems = []
    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == "Info: Device utilisation:")
    except StopIteration:
        return {}, ["no device utilisation table in the log"]

    table = {}
    for line in lines[start + 1:]:
        text = line.rstrip("\n")
        if text.strip() in ("", "Info:"):
            break
        match = ROW.fullmatch(text.strip())
        if not match:
            problems.append(f"cannot parse utilisation line '{text.strip()}'")
            continue
        table[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not table:
        problems.append("the device utilisation table is empty")
    return table, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--summary")
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            lines = handle.readlines()
    except OSError as error:
        sys.exit(f"check_pack: cannot read {args.log}: {error}")

    table, problems = utilisation(lines)

    # run outcome
    for line in lines:
        if line.startswith("ERROR:"):
            problems.append(line.strip())
    if not any(line.strip() == "Info: Program finished normally." for line in lines):
        problems.append("nextpnr did not finish normally")

    # fit
    for name in EXPECTED:
        if table and name not in table:
            problems.append(f"no {name} row in the utilisation table")
    report = []
    for name, (used, available) in table.items():
        if used > available:
            problems.append(f"{name}: {used} used, {available} on the device")
        if used:
            report.append(f"{name:<14} {used:>7} / {available:<7} {100.0 * used / available:5.1f}%")

    text = "\n".join(report + [f"check_pack: FAIL: {problem}" for problem in problems]
                     + ([] if problems else ["check_pack: PASS"])) + "\n"
    sys.stdout.write(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
