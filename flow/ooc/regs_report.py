#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# regs_report.py  summary of the register block out-of-context runs
# ----------------------------------------------------------------------------
import json
import pathlib
import re
import sys

out = pathlib.Path(sys.argv[1])
seeds = sys.argv[2:]

failed = False
rows = {}
crossings = {}

for seed in seeds:
    report = out / f"report_{seed}.json"
    log = out / f"pnr_{seed}.log"
    if not report.exists() or not log.exists():
        print(f"seed {seed}: no report, run failed")
        failed = True
        continue

    fmax = json.loads(report.read_text())["fmax"]
    for clock, figures in fmax.items():
        rows.setdefault(clock, {})[seed] = (figures["achieved"], figures["constraint"])
        if figures["achieved"] < figures["constraint"]:
            failed = True

    # cross-domain paths are reported but not constrained by nextpnr
    for match in re.finditer(r"Max delay (\S+ \S+)\s+-> (\S+ \S+)\s*: ([\d.]+) ns", log.read_text()):
        pair = f"{match.group(1)} -> {match.group(2)}"
        crossings[pair] = max(crossings.get(pair, 0.0), float(match.group(3)))

    utilisation = json.loads(report.read_text())["utilization"]
    comb = utilisation.get("TRELLIS_COMB", {}).get("used")
    flops = utilisation.get("TRELLIS_FF", {}).get("used")

print("| Clock | Target MHz | " + " | ".join(f"Seed {s} MHz" for s in seeds) + " |")
print("|---|---|" + "---|" * len(seeds))
for clock in sorted(rows):
    target = next(iter(rows[clock].values()))[1]
    cells = []
    for seed in seeds:
        if seed in rows[clock]:
            achieved = rows[clock][seed][0]
            cells.append(f"{achieved:.1f}" + ("" if achieved >= target else " FAIL"))
        else:
            cells.append("none")
    print(f"| {clock} | {target:.1f} | " + " | ".join(cells) + " |")

print()
print("| Crossing | Worst routed delay over seeds, ns |")
print("|---|---|")
for pair in sorted(crossings):
    print(f"| {pair} | {crossings[pair]:.2f} |")

if rows:
    print()
    print(f"TRELLIS_COMB used {comb}, TRELLIS_FF used {flops} (last seed)")

print("RESULT:", "FAIL" if failed or not rows else "PASS")
sys.exit(1 if failed or not rows else 0)
