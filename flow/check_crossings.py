#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_crossings.py  bound routed delays of every clock crossing
# ----------------------------------------------------------------------------
"""Usage: check_crossings.py REPORT.json CROSSINGS.tsv [--summary FILE]

nextpnr ignores false paths but reports the worst routed path of every pair of
clocks. Each such pair must be listed in the crossing table with its method and
a bound in ns; a pair that is not listed, a listed pair that no longer exists
and a path longer than its bound all fail.
"""
import argparse
import json
import re
import sys


def fail(message):
    print(f"check_crossings: FAIL: {message}")
    sys.exit(1)


def load_table(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                fail(f"{path}:{number}: expected 4 tab-separated fields, got {len(fields)}")
            source, destination, bound, method = fields
            try:
                table[(source, destination)] = (float(bound), method)
            except ValueError:
                fail(f"{path}:{number}: bound {bound!r} is not a number")
    if not table:
        fail(f"{path} lists no crossing")
    return table


def clock_name(text):
    if text.strip() == "<async>":
        return None
    match = re.fullmatch(r"(posedge|negedge) (.+)", text.strip())
    if not match:
        fail(f"unparsed clock edge {text!r}")
    return match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("table")
    parser.add_argument("--summary")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read report: {error}")
    if "critical_paths" not in report:
        fail("report has no critical_paths section")
    table = load_table(args.table)

    worst = {}
    for path in report["critical_paths"]:
        source, destination = clock_name(path["from"]), clock_name(path["to"])
        # Paths from or to a pin without a clock belong to the interface
        # budgets, not to the crossings.
        if source is None or destination is None or source == destination:
            continue
        try:
            delay = sum(float(step["delay"]) for step in path["path"])
        except (KeyError, TypeError, ValueError):
            fail(f"unparsed path {source} -> {destination}")
        key = (source, destination)
        worst[key] = max(worst.get(key, 0.0), delay)

    rows, errors = [], []
    for key, delay in sorted(worst.items()):
        if key not in table:
            errors.append(f"crossing {key[0]} -> {key[1]} ({delay:.2f} ns) is not in the table")
            rows.append(f"{key[0]:<28} {key[1]:<28} {delay:7.2f} {'-':>7}  UNLISTED")
            continue
        bound, method = table[key]
        verdict = "met" if delay <= bound else "EXCEEDED"
        if delay > bound:
            errors.append(f"crossing {key[0]} -> {key[1]} is {delay:.2f} ns, bound {bound:.2f} ns")
        rows.append(f"{key[0]:<28} {key[1]:<28} {delay:7.2f} {bound:7.2f}  {verdict}  {method}")
    for key in sorted(set(table) - set(worst)):
        errors.append(f"listed crossing {key[0]} -> {key[1]} has no path in the report")

    header = f"{'from':<28} {'to':<28} {'delay':>7} {'bound':>7}"
    text = "\n".join([header] + rows) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    if errors:
        for error in errors:
            print(f"check_crossings: {error}")
        fail(f"{len(errors)} crossing problem(s)")
    print("check_crossings: every crossing is listed and within its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
