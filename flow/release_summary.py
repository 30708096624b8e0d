#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_summary.py  release verdict over seeds and testbench checks
# ----------------------------------------------------------------------------
import argparse
import hashlib
import re
import sys
from pathlib import Path

PNR_CHECKS = ("timing", "crossings", "hold", "io")
STEPS = ("coverage", "netlist-smoke", "fourstate", "align-faults")
OTHER_SEEDS_NEEDED = 2


def read_checks(path):
    """Verdict of each check of one seed, from the checks file that
    make release-checks writes. A missing file, an unknown line or a check
    that is absent is an error, never a pass."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    verdicts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in PNR_CHECKS or fields[1] not in ("met", "failed"):
            raise ValueError(f"{path}:{number}: cannot parse '{line}'")
        verdicts[fields[0]] = fields[1]
    missing = [check for check in PNR_CHECKS if check not in verdicts]
    if missing:
        raise ValueError(f"{path}: no verdict for {', '.join(missing)}")
    return verdicts


def read_clocks(path):
    """Clock name, target and fmax from check_timing's summary."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    clocks = []
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 4:
            raise ValueError(f"{path}: cannot parse '{line}'")
        clocks.append((fields[0], fields[1], fields[2]))
    if not clocks:
        raise ValueError(f"{path} lists no clock")
    return clocks


def read_checksum(path):
    """nextpnr's last design checksum in a log: after placement in the
    placement call's log, after routing in the route call's."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    found = re.findall(r"^Info: Checksum: (0x[0-9a-f]{8})$", path.read_text(), re.M)
    if not found:
        raise ValueError(f"{path} has no checksum")
    return found[-1]


CLOCK_LINE = re.compile(r"^(Info|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz "
                        r"\((PASS|FAIL) at ([0-9.]+) MHz\)$", re.M)


def read_timing_stop(path):
    """Clocks of a route that nextpnr ended at its own timing failure, from
    the last clock summary of its log, or None when the log shows no such
    failure. Such a seed is a failed seed whose checks never ran."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    found = CLOCK_LINE.findall(path.read_text(errors="replace"))
    if not any(kind == "ERROR" and verdict == "FAIL" for kind, _name, _fmax, verdict, _target in found):
        return None
    clocks = {}
    for _kind, name, fmax, _verdict, target in found:
        clocks[name] = (target, fmax)
    return [(name, target, fmax) for name, (target, fmax) in clocks.items()]


def read_step(path):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    verdict = path.read_text().strip()
    if verdict not in ("met", "failed"):
        raise ValueError(f"{path}: cannot parse '{verdict}'")
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("seeds", nargs="+", type=int)
    parser.add_argument("--committed", type=int, required=True)
    parser.add_argument("--pnr", type=Path, default=Path("build/pnr"))
    parser.add_argument("--steps", type=Path, default=Path("build/release"))
    parser.add_argument("--summary", type=Path, required=True)
    args = parser.parse_args()

    if args.committed not in args.seeds:
        raise SystemExit("release: the committed seed is not among the seeds run")

    errors = []
    lines = []
    seed_met = {}
    clock_rows = {}

    # seeds
    lines.append("seed  " + "  ".join(f"{check:>9}" for check in PNR_CHECKS)
                 + "   placement       route  bitstream sha256")
    for seed in args.seeds:
        folder = args.pnr / f"seed{seed}"
        if not (folder / "checks.txt").is_file():
            try:
                stopped = read_timing_stop(folder / "nextpnr.log")
                placement = read_checksum(folder / "place.log")
            except ValueError as error:
                stopped = None
                errors.append(str(error))
            if stopped:
                seed_met[seed] = False
                lines.append(f"{seed:>4}  " + "  ".join(f"{verdict:>9}" for verdict in
                                                        ("failed", "not run", "not run", "not run"))
                             + f"  {placement:>10}  {'-':>10}  nextpnr stopped at its timing failure")
                for name, target, fmax in stopped:
                    clock_rows.setdefault((name, target), {})[seed] = fmax
                continue
        try:
            verdicts = read_checks(folder / "checks.txt")
            clocks = read_clocks(folder / "timing.txt")
            placement = read_checksum(folder / "place.log")
            route = read_checksum(folder / "nextpnr.log")
        except ValueError as error:
            errors.append(str(error))
            seed_met[seed] = False
            lines.append(f"{seed:>4}  no result")
            continue
        bitstream = folder / "bfc_top.bit"
        digest = hashlib.sha256(bitstream.read_bytes()).hexdigest() if bitstream.is_file() else "not packed"
        if not bitstream.is_file():
            errors.append(f"{bitstream} is missing")
        seed_met[seed] = all(verdicts[check] == "met" for check in PNR_CHECKS) and bitstream.is_file()
        lines.append(f"{seed:>4}  " + "  ".join(f"{verdicts[check]:>9}" for check in PNR_CHECKS)
                     + f"  {placement:>10}  {route:>10}  {digest}")
        for name, target, fmax in clocks:
            clock_rows.setdefault((name, target), {})[seed] = fmax

    lines.append("")
    lines.append(f"{'clock':<40} {'target':>7}  " + "  ".join(f"{'seed ' + str(s):>8}" for s in args.seeds))
    for (name, target), figures in clock_rows.items():
        lines.append(f"{name:<40} {target:>7}  "
                     + "  ".join(f"{figures.get(s, '-'):>8}" for s in args.seeds))

    # testbench steps
    lines.append("")
    step_met = {}
    for step in STEPS:
        try:
            step_met[step] = read_step(args.steps / f"{step}.status") == "met"
        except ValueError as error:
            errors.append(str(error))
            step_met[step] = False
        lines.append(f"{step:<14} {'met' if step_met[step] else 'failed'}")

    # verdict
    others_met = sum(1 for seed in args.seeds if seed != args.committed and seed_met[seed])
    lines.append("")
    lines.append(f"committed seed {args.committed}: {'met' if seed_met[args.committed] else 'failed'}; "
                 f"other seeds meeting every check: {others_met} of {len(args.seeds) - 1} "
                 f"(at least {OTHER_SEEDS_NEEDED} needed)")
    released = (seed_met[args.committed] and others_met >= OTHER_SEEDS_NEEDED
                and all(step_met.values()) and not errors)
    lines.extend(f"error: {error}" for error in errors)
    lines.append(f"release: {'PASS' if released else 'FAIL'}")

    args.summary.parent.mkdir(parents=True, exist_ok=True)
    args.summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if released else 1


if __name__ == "__main__":
    sys.exit(main())
