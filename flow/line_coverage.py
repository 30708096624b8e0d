#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# line_coverage.py  RTL line coverage of the top-level runs
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "coverage"
# Every top-level file that simulates bfc_top. Each must give coverage data.
RUNS = [
    "tests/top/test_top_scenarios.py",
    "tests/top/test_top_transient.py",
    "tests/top/test_top_sdram_resets.py",
    "tests/top/test_top_align_faults.py",
    "tests/top/release_align_faults.py",
    "tests/top/test_top_start.py",
    "tests/top/test_top_mdio.py",
    "tests/top/test_top_link_and_reads.py",
]
MANIFEST = "manifest"


# ---------------------------------------------------------------- pytest plugin
# Loaded into every pytest worker with -p line_coverage. The coverage build
# gets its own build folder, so it never replaces the cached build of make tb.
# A simulation that writes no coverage data fails its test, and every run
# is listed with its test in the worker's manifest.
def pytest_configure(config):
    sys.path.insert(0, str(ROOT / "tests" / "top"))
    import tb_harness

    plain = tb_harness.make_variables
    simulate = tb_harness.simulate

    def with_coverage(kind):
        return plain(kind) + (["COVERAGE=1"] if kind == "top" else [])

    def simulate_with_data(product, directory, *arguments, **options):
        run = simulate(product, directory, *arguments, **options)
        data = Path(directory) / "coverage.dat"
        if Path(product).parent.name.startswith("top_") and not data.is_file():
            raise tb_harness.SimulationError(f"no coverage data written in {directory}")
        worker = os.environ.get("PYTEST_XDIST_WORKER", "main")
        entry = {"test": os.environ.get("PYTEST_CURRENT_TEST", "").split(" ")[0],
                 "data": str(data) if data.is_file() else None}
        with open(BUILD / "tb" / f"{MANIFEST}_{worker}.jsonl", "a") as handle:
            handle.write(json.dumps(entry) + "\n")
        return run

    tb_harness.BUILD = BUILD / "tb"
    tb_harness.make_variables = with_coverage
    tb_harness.simulate = simulate_with_data


# ---------------------------------------------------------------- coverage data
def parse_points(path):
    """(file, first line, last line list, count) of every point in a
    Verilator coverage file."""
    points = []
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage"):
        raise ValueError(f"{path}: not a Verilator coverage file")
    for number, line in enumerate(lines[1:], start=2):
        if not line.startswith("C '"):
            raise ValueError(f"{path}:{number}: unparsed line")
        try:
            body, count = line[3:].rsplit("' ", 1)
            fields = dict(item.split("\x02", 1) for item in body.split("\x01") if item)
            spans = []
            for span in fields.get("S", fields["l"]).split(","):
                first, _, last = span.partition("-")
                spans.append((int(first), int(last or first)))
            points.append((fields["f"], fields["t"], spans, int(count)))
        except (KeyError, ValueError) as error:
            raise ValueError(f"{path}:{number}: unparsed line") from error
    return points


def line_table(points):
    """Per RTL file: {line: hit}. A line is hit when any point whose span
    holds it, in any instance, was reached."""
    table = defaultdict(dict)
    for name, kind, spans, count in points:
        if kind not in ("line", "branch"):
            continue
        path = Path(name).resolve()
        try:
            relative = path.relative_to(ROOT)
        except ValueError:
            continue
        if relative.parts[0] != "rtl":
            continue
        lines = table[str(relative)]
        for first, last in spans:
            for line in range(first, last + 1):
                lines[line] = lines.get(line, False) or count > 0
    return table


def report(merged, minimum, output):
    table = line_table(parse_points(merged))
    listed = [name for name in (ROOT / "flow" / "rtl.f").read_text().split() if name.startswith("rtl/")]
    rows = []
    total_hit = total_lines = 0
    for name in listed:
        lines = table.pop(name, {})
        hit = sum(lines.values())
        total_hit += hit
        total_lines += len(lines)
        missed = [line for line, seen in sorted(lines.items()) if not seen]
        rows.append((name, hit, len(lines), missed))
    if table:
        raise ValueError(f"coverage points in files outside flow/rtl.f: {sorted(table)}")
    if not total_lines:
        raise ValueError("no RTL line coverage points in the data")

    text = [f"{'File':<40} {'Hit':>6} {'Lines':>6} {'Cover':>7}"]
    for name, hit, count, _ in rows:
        share = f"{100.0 * hit / count:6.1f}%" if count else "      -"
        text.append(f"{name:<40} {hit:>6} {count:>6} {share}")
    percent = 100.0 * total_hit / total_lines
    text.append(f"{'total rtl/':<40} {total_hit:>6} {total_lines:>6} {percent:6.1f}%")
    # Verilator places points only in procedural code of built modules
    unbuilt = [name for name, _, count, _ in rows
               if not count and re.search(r"\balways\w*\b", (ROOT / name).read_text())]
    if unbuilt:
        text.append("")
        text.append("Procedural code without points, not instantiated under bfc_top: " + ", ".join(unbuilt))
    text.append("")
    text.append("Uncovered lines")
    for name, _, _, missed in rows:
        if missed:
            text.append(f"{name}: {compress(missed)}")
    output.write_text("\n".join(text) + "\n")
    print("\n".join(line for line in text[:text.index("Uncovered lines")] if line))

    if percent < minimum:
        print(f"line coverage {percent:.1f}% is below {minimum}%; files under {minimum}%:")
        for name, hit, count, _ in rows:
            if count and 100.0 * hit / count < minimum:
                print(f"  {name} {100.0 * hit / count:.1f}%")
        return 1
    return 0


def compress(lines):
    ranges = []
    for line in lines:
        if ranges and ranges[-1][1] == line - 1:
            ranges[-1][1] = line
        else:
            ranges.append([line, line])
    return ",".join(f"{a}" if a == b else f"{a}-{b}" for a, b in ranges)


# ---------------------------------------------------------------- run
def run_scenarios(workers):
    runs = BUILD / "tb" / "runs"
    if runs.exists():
        shutil.rmtree(runs)
    for old in (BUILD / "tb").glob(f"{MANIFEST}_*.jsonl"):
        old.unlink()
    (BUILD / "tb").mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment["PYTHONPATH"] = os.pathsep.join(
        [str(ROOT / "flow"), str(ROOT / "model"), environment.get("PYTHONPATH", "")])
    command = [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", "-p", "line_coverage",
               "-n", str(workers), *RUNS]
    result = subprocess.run(command, cwd=ROOT, env=environment)

    entries = []
    for manifest in sorted((BUILD / "tb").glob(f"{MANIFEST}_*.jsonl")):
        entries += [json.loads(line) for line in manifest.read_text().splitlines() if line]
    problems = [f"{entry['test']}: no coverage data" for entry in entries if not entry["data"]]
    for name in RUNS:
        if not any(Path(entry["test"].split("::")[0]).name == Path(name).name for entry in entries):
            problems.append(f"{name}: no simulation ran")
    data = sorted(runs.glob("*/coverage.dat"))
    if len(data) != len(entries):
        problems.append(f"{len(entries)} simulations but {len(data)} coverage files")
    print(f"{len(entries)} simulations in {len(RUNS)} files, {len(data)} coverage files")
    return result.returncode, data, problems


def merge(data, merged):
    if not data:
        raise ValueError("no coverage.dat was written by the scenario runs")
    subprocess.run(["verilator_coverage", "--write", str(merged)] + [str(path) for path in data],
                   check=True)
    annotated = BUILD / "annotated"
    if annotated.exists():
        shutil.rmtree(annotated)
    subprocess.run(["verilator_coverage", "--annotate", str(annotated), "--annotate-min", "1",
                    str(merged)], check=True, stdout=subprocess.DEVNULL)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--workers", type=int, default=3)
    parser.add_argument("--report-only", metavar="DAT", type=Path,
                        help="report from an existing coverage file without running")
    arguments = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    output = BUILD / "line_coverage.txt"
    if arguments.report_only:
        return report(arguments.report_only, arguments.minimum, output)

    status, data, problems = run_scenarios(arguments.workers)
    merged = BUILD / "merged.dat"
    merge(data, merged)
    print(f"{len(data)} runs merged into {merged.relative_to(ROOT)}")
    failed = report(merged, arguments.minimum, output)
    for problem in problems:
        print(f"coverage run: {problem}")
    if status:
        print(f"the top-level tests failed under the coverage build (pytest status {status})")
    return 1 if status or failed or problems else 0


if __name__ == "__main__":
    sys.exit(main())
