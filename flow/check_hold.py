#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_hold.py  hold check on routed delays from nextpnr's SDF
# ----------------------------------------------------------------------------
"""Usage: check_hold.py DESIGN.sdf ROUTED.json [--skew NS] [--summary FILE]

nextpnr-ecp5 checks setup only. This script propagates the minimum delays of
the SDF from every clocked output to every hold check and reports the hold
slack per capture clock, for launch and capture on the same clock net.
nextpnr-ecp5 gives every sink of a global clock net a route delay of zero
(clock_arrival.py writes the arrival range of each routed clock net), so no
skew can be taken from the routed clock nets and an assumed skew margin is
charged to every path (--skew). The table also gives the largest skew that
each clock's paths tolerate. Paths between different clock nets are crossings
and are bounded by check_crossings.py instead.
"""
import argparse
import collections
import heapq
import json
import re
import sys

CLOCK_PIN = re.compile(r"^(CLK\w*|SCLK|ECLK|WCK|RCLK)$")
TRIPLE = re.compile(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)")


def fail(message):
    print(f"check_hold: FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def minimum(text):
    values = [float(m.group(1)) for m in TRIPLE.finditer(text) if m.group(1)]
    if not values:
        raise ValueError(text)
    return min(values)


def maximum(text):
    values = [float(m.group(3)) for m in TRIPLE.finditer(text) if m.group(3)]
    if not values:
        raise ValueError(text)
    return max(values)


def parse_sdf(path):
    edges = collections.defaultdict(list)
    launches = []
    checks = []
    instance = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            try:
                if text.startswith("(INSTANCE"):
                    instance = unescape(text[len("(INSTANCE"):].rstrip(")").strip())
                elif text.startswith("(INTERCONNECT"):
                    source, sink, rest = text[len("(INTERCONNECT"):].split(None, 2)
                    edges[unescape(source)].append((unescape(sink), minimum(rest) / 1000.0))
                elif text.startswith("(IOPATH"):
                    pin_in, pin_out, rest = text[len("(IOPATH"):].split(None, 2)
                    delay = minimum(rest) / 1000.0
                    if CLOCK_PIN.match(pin_in):
                        launches.append((instance, pin_in, f"{instance}/{pin_out}", delay))
                    else:
                        edges[f"{instance}/{pin_in}"].append((f"{instance}/{pin_out}", delay))
                elif text.startswith("(SETUPHOLD") or text.startswith("(HOLD"):
                    match = re.match(r"\((?:SETUPHOLD|HOLD) \((?:posedge|negedge) (\S+)\) "
                                     r"\((?:posedge|negedge) (\S+)\) (.*)", text)
                    if not match:
                        raise ValueError(text)
                    hold = maximum(match.group(3).split(")", 1)[1]) if text.startswith("(SETUPHOLD") \
                        else maximum(match.group(3))
                    checks.append((instance, match.group(2), f"{instance}/{match.group(1)}", hold / 1000.0))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {text[:120]}")
    if not edges or not launches or not checks:
        fail("the SDF has no interconnect, clocked output or hold check")
    return edges, launches, checks


OPEN_PORT_CELLS = {"DP16KD", "TRELLIS_SLICE", "MULT18X18D", "TRELLIS_FF", "TRELLIS_RAMW"}


def clock_nets(path):
    with open(path) as handle:
        design = json.load(handle)
    top = next(iter(design["modules"].values()))
    names = {}
    for name, net in top.get("netnames", {}).items():
        for bit in net.get("bits", []):
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    clocks, unconnected = {}, set()
    for name, cell in top["cells"].items():
        # A design written from a reloaded placement leaves open ports out
        # of a cell's connections; an open clock pin is unconnected either way.
        for port in ("CLKA", "CLKB", "CLK", "WCK"):
            if port not in cell.get("connections", {}) and cell.get("type") in OPEN_PORT_CELLS:
                unconnected.add((name, port))
        for port, bits in cell.get("connections", {}).items():
            if not CLOCK_PIN.match(port):
                continue
            if bits and isinstance(bits[0], int):
                clocks[(name, port)] = names.get(bits[0], f"net{bits[0]}")
            elif not bits:
                unconnected.add((name, port))
    return clocks, unconnected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("routed")
    # Assumed skew of one global network, no data-sheet figure (specification 10.2)
    parser.add_argument("--skew", type=float, default=0.3)
    parser.add_argument("--summary")
    args = parser.parse_args()

    edges, launches, checks = parse_sdf(args.sdf)
    clocks, unconnected = clock_nets(args.routed)

    # The SDF keeps the clock-to-output arcs of a block RAM port whose clock
    # pin is left open; such a port launches nothing.
    by_clock = collections.defaultdict(list)
    open_arcs = 0
    for instance, pin, node, delay in launches:
        clock = clocks.get((instance, pin))
        if clock is None and (instance, pin) in unconnected:
            open_arcs += 1
            continue
        if clock is None:
            fail(f"no clock net found for {instance}.{pin}")
        by_clock[clock].append((delay, node))

    rows, worst_all, violations = [], None, 0
    for clock, sources in sorted(by_clock.items()):
        arrival = {}
        heap = [(delay, node) for delay, node in sources]
        heapq.heapify(heap)
        while heap:
            time, node = heapq.heappop(heap)
            if node in arrival:
                continue
            arrival[node] = time
            for sink, delay in edges.get(node, ()):
                if sink not in arrival:
                    heapq.heappush(heap, (time + delay, sink))
        worst, endpoint, count = None, None, 0
        for instance, clock_pin, data, hold in checks:
            if clocks.get((instance, clock_pin)) != clock or data not in arrival:
                continue
            slack = arrival[data] - hold - args.skew
            count += 1
            violations += slack < 0
            if worst is None or slack < worst:
                worst, endpoint = slack, data
        if count:
            rows.append(f"{clock:<40} {count:8d} {worst:8.3f} {worst + args.skew:9.3f}  {endpoint}")
            worst_all = worst if worst_all is None else min(worst_all, worst)

    if worst_all is None:
        fail("no same-clock hold check was reached")
    header = (f"{'clock':<40} {'checks':>8} {'slack':>8} {'tolerated':>9}  worst endpoint "
              f"(slack after an assumed skew of {args.skew:.2f} ns, tolerated skew)")
    footer = f"{open_arcs} clock-to-output arcs of unconnected clock pins launch nothing"
    text = "\n".join([header] + rows + [footer]) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    if violations:
        fail(f"{violations} hold check(s) with negative slack")
    print("check_hold: every same-clock hold check has positive slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
