#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_io.py  interface budgets on routed pin delays
# ----------------------------------------------------------------------------
"""Usage: check_io.py RUN_DIR BUDGET.tsv [--summary FILE]

RUN_DIR holds bfc_top.sdf and routed.json of one place-and-route run. Each row
of the budget table is one of three checks on a list of pins.

  cell  the pin's I/O logic cell exists and matches every NAME~REGEX
        condition, where NAME is "type", a cell parameter or a cell port
        (the port's net name is matched)
  in    routed delay from the pin to every register it reaches, in ns
  out   routed delay from every register that reaches the pin, clock to
        output included, in ns

A pin is written NAME or NAME/PORT, with [m:n] ranges and {a,b} choices.
An "in" row starts at the pad's O output and stops at register data, enable
and reset inputs and at the data input of an I/O logic cell. An "out" row
ends at the pad's I input unless a port is named (T for the output enable,
or an I/O logic port such as TXDATA0 or LSR). A relative pin, or an SDF node
reached from the same pin, turns the row into a difference: the range is
(min - other max, max - other min). A relative pin written +NAME adds its
delay instead. The other delay is taken the same way as the row's, or from
the pad when its port is named (O into the design, I or T out of it).

A missing pin, cell or SDF entry, an unparsed table line and a delay outside
its bound all fail.
"""
import argparse
import collections
import itertools
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_hold  # noqa: E402

IOLOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")
IOLOGIC_INPUTS = ("PADDI", "DI")


class BudgetError(Exception):
    pass


def fail(message):
    print(f"check_io: FAIL: {message}")
    sys.exit(1)


# ---------------------------------------------------------------- budget table
def expand(text):
    """Expand {a,b} choices and [m:n] ranges of one pin list entry."""
    parts = re.split(r"(\{[^}]*\}|\[\d+:\d+\])", text)
    choices = []
    for part in parts:
        if part.startswith("{"):
            choices.append(part[1:-1].split(","))
        elif re.fullmatch(r"\[\d+:\d+\]", part):
            low, high = (int(value) for value in part[1:-1].split(":"))
            step = 1 if high >= low else -1
            choices.append([f"[{index}]" for index in range(low, high + step, step)])
        else:
            choices.append([part])
    return ["".join(combination) for combination in itertools.product(*choices)]


def pin_list(text):
    pins = []
    for entry in re.split(r",(?![^{]*\})", text):
        entry = entry.strip()
        if not entry:
            raise BudgetError(f"empty pin entry in {text!r}")
        pins.extend(expand(entry))
    return pins


def bound(text):
    match = re.fullmatch(r"(-?[\d.]*)\.\.(-?[\d.]*)", text)
    if not match or not (match.group(1) or match.group(2)):
        raise BudgetError(f"bound {text!r} is not LO..HI")
    low = float(match.group(1)) if match.group(1) else None
    high = float(match.group(2)) if match.group(2) else None
    if low is not None and high is not None and low > high:
        raise BudgetError(f"bound {text!r} is empty")
    return low, high


def conditions(text):
    result = []
    for item in text.split():
        if "~" not in item:
            raise BudgetError(f"condition {item!r} is not NAME~REGEX")
        name, pattern = item.split("~", 1)
        try:
            result.append((name, re.compile(pattern)))
        except re.error as error:
            raise BudgetError(f"condition {item!r}: {error}") from error
    if not result:
        raise BudgetError("a cell row needs at least one condition")
    return result


def load_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 6 tab-separated fields, got {len(fields)}")
            interface, check, pins, limit, relative, source = (field.strip() for field in fields)
            try:
                row = {"line": number, "interface": interface, "check": check,
                       "pins": pin_list(pins), "relative": None, "source": source}
                if check == "cell":
                    row["conditions"] = conditions(limit)
                    if relative != "-":
                        raise BudgetError("a cell row takes no relative pin")
                elif check in ("in", "out"):
                    row["bound"] = bound(limit)
                    if relative != "-":
                        row["relative"] = relative
                else:
                    raise BudgetError(f"unknown check {check!r}")
            except BudgetError as error:
                fail(f"{path}:{number}: {error}")
            rows.append(row)
    if not rows:
        fail(f"{path} has no budget row")
    return rows


# ---------------------------------------------------------------- routed netlist
def load_routed(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
        top = next(iter(design["modules"].values()))
        cells = top["cells"]
    except (OSError, ValueError, KeyError, StopIteration, TypeError) as error:
        fail(f"cannot read the routed netlist {path}: {error}")

    names = {}
    for name, net in top.get("netnames", {}).items():
        for bit in net.get("bits", []):
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    # A routed netlist keeps no port list, so a pad is named by the top-level
    # net on its B pin, and its I/O logic is found by site.
    port_bits = collections.defaultdict(set)
    for name, net in top.get("netnames", {}).items():
        if "." in name or "$" in name:
            continue
        bits = net.get("bits", [])
        for index, bit in enumerate(bits):
            port_bits[bit].add(name if len(bits) == 1 else f"{name}[{index}]")
    pads, by_site = {}, {}
    for name, cell in cells.items():
        if cell.get("type") == "TRELLIS_IO":
            bits = cell.get("connections", {}).get("B", [])
            for pin in port_bits.get(bits[0] if bits else None, ()):
                pads[pin] = name
        elif cell.get("type") in IOLOGIC_TYPES:
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            match = re.fullmatch(r"(X\d+/Y\d+)/S?IOLOGIC([A-D])", bel)
            if match:
                by_site[(match.group(1), match.group(2))] = name
    logic = {}
    for pin, pad in pads.items():
        bel = cells[pad].get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.fullmatch(r"(X\d+/Y\d+)/PIO([A-D])", bel)
        if match and (match.group(1), match.group(2)) in by_site:
            logic[pin] = by_site[(match.group(1), match.group(2))]
    return {"cells": cells, "names": names, "pads": pads, "logic": logic}


def cell_value(netlist, cell_name, name):
    cell = netlist["cells"][cell_name]
    if name == "type":
        return cell.get("type", "")
    if name in cell.get("parameters", {}):
        return str(cell["parameters"][name])
    bits = cell.get("connections", {}).get(name)
    if bits:
        bit = bits[0]
        return netlist["names"].get(bit, f"net{bit}") if isinstance(bit, int) else f"constant {bit}"
    return None


# ---------------------------------------------------------------- routed delays
SDF_STATEMENTS = {"(DELAYFILE", "(SDFVERSION", "(DESIGN", "(VENDOR", "(PROGRAM", "(DIVIDER", "(TIMESCALE",
                  "(CELL", "(CELLTYPE", "(INSTANCE", "(DELAY", "(ABSOLUTE", "(INTERCONNECT", "(IOPATH",
                  "(TIMINGCHECK", "(SETUPHOLD", "(HOLD", ")"}


def check_statements(path):
    """check_hold's parser passes over statements it does not know, so they fail here."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(None, 1)
            if words and words[0] not in SDF_STATEMENTS:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:120]}")


def parse_corners(path):
    """Fast and slow delays of one SDF, both read by check_hold's parser."""
    fast = check_hold.parse_sdf(path)
    parse_minimum = check_hold.minimum
    check_hold.minimum = check_hold.maximum
    try:
        slow = check_hold.parse_sdf(path)
    finally:
        check_hold.minimum = parse_minimum
    return fast, slow


class Timing:
    def __init__(self, sdf):
        (self.fast, launch_fast, checks), (self.slow, launch_slow, _) = parse_corners(sdf)
        self.endpoints = {data for _, _, data, _ in checks}
        self.launch = {"fast": {}, "slow": {}}
        for corner, launches in (("fast", launch_fast), ("slow", launch_slow)):
            for _, _, node, delay in launches:
                table = self.launch[corner]
                table[node] = min(table.get(node, delay), delay) if corner == "fast" \
                    else max(table.get(node, delay), delay)
        self.reverse = {"fast": collections.defaultdict(list), "slow": collections.defaultdict(list)}
        for corner, edges in (("fast", self.fast), ("slow", self.slow)):
            for source, sinks in edges.items():
                for sink, delay in sinks:
                    self.reverse[corner][sink].append((source, delay))

    def is_endpoint(self, node):
        instance, _, port = node.rpartition("/")
        return node in self.endpoints or (port in IOLOGIC_INPUTS and instance.endswith("$IOL"))

    def _extreme(self, start, graph, base, pick):
        """Longest (pick=max) or shortest (pick=min) arrival over a cone, by memoized search."""
        arrival, origin, state = {}, {}, {}
        stack = [(start, False)]
        while stack:
            node, expanded = stack.pop()
            if node in arrival:
                continue
            if expanded:
                values = [(arrival[other] + delay, origin[other]) for other, delay in graph.get(node, ())
                          if arrival.get(other) is not None]
                if base(node) is not None:
                    values.append((base(node), node))
                best = pick(values, key=lambda item: item[0]) if values else (None, None)
                arrival[node], origin[node] = best
                continue
            if state.get(node) == "open":
                raise BudgetError(f"combinational loop through {node}")
            state[node] = "open"
            stack.append((node, True))
            for other, _ in graph.get(node, ()):
                if other not in arrival:
                    if state.get(other) == "open":
                        raise BudgetError(f"combinational loop through {other}")
                    stack.append((other, False))
        return arrival[start], origin[start]

    def forward(self, start, stop=None):
        """Shortest and longest (delay, endpoint) from start to the endpoints it reaches, or to stop."""
        if start not in self.fast:
            raise BudgetError(f"no SDF entry leaves {start}")
        results = []
        for corner, pick in (("fast", min), ("slow", max)):
            # Reverse the problem: arrival at each endpoint over the cone from start.
            edges = self.fast if corner == "fast" else self.slow
            cone, order = set(), [start]
            while order:
                node = order.pop()
                if node in cone:
                    continue
                cone.add(node)
                if node != start and self.is_endpoint(node):
                    continue
                order.extend(sink for sink, _ in edges.get(node, ()))
            targets = [stop] if stop else [node for node in cone if node != start and self.is_endpoint(node)]
            if not targets or (stop and stop not in cone):
                raise BudgetError(f"{start} reaches no register" if not stop else f"{start} does not reach {stop}")
            graph = {node: [(source, delay) for source, delay in self.reverse[corner].get(node, ())
                            if source in cone and (source == start or not self.is_endpoint(source))]
                     for node in cone}
            values = [(self._extreme(target, graph, lambda node: 0.0 if node == start else None, pick)[0], target)
                      for target in targets]
            results.append(pick((item for item in values if item[0] is not None), key=lambda item: item[0]))
        return tuple(results)

    def backward(self, end):
        """Shortest and longest (delay, launch) into end from the registers that reach it."""
        if end not in self.reverse["slow"]:
            raise BudgetError(f"no SDF entry reaches {end}")
        results = []
        for corner, pick in (("fast", min), ("slow", max)):
            launch = self.launch[corner]
            value = self._extreme(end, self.reverse[corner], launch.get, pick)
            if value[0] is None:
                raise BudgetError(f"no register reaches {end}")
            results.append(value)
        return tuple(results)


# ---------------------------------------------------------------- checks
def node_of(netlist, pin, check):
    name, _, port = pin.partition("/")
    if name not in netlist["pads"]:
        raise BudgetError(f"pin {name} is not in the routed netlist")
    pad = netlist["pads"][name]
    port = port or ("O" if check == "in" else "I")
    if port in ("I", "O", "T"):
        return f"{pad}/{port}"
    if name not in netlist["logic"]:
        raise BudgetError(f"pin {name} has no I/O logic cell")
    return f"{netlist['logic'][name]}/{port}"


def delay_of(netlist, timing, pin, check):
    port = pin.partition("/")[2]
    if port:
        check = "in" if port == "O" else "out"
    node = node_of(netlist, pin, check)
    return timing.forward(node) if check == "in" else timing.backward(node)


def run_row(row, netlist, timing):
    """Return (summary line, list of problems) for one budget row."""
    problems = []
    if row["check"] == "cell":
        for pin in row["pins"]:
            name = pin.partition("/")[0]
            if name not in netlist["pads"]:
                problems.append(f"pin {name} is not in the routed netlist")
                continue
            if name not in netlist["logic"]:
                problems.append(f"pin {name}: no I/O logic cell, its register is not in the I/O cell")
                continue
            cell = netlist["logic"][name]
            for key, pattern in row["conditions"]:
                value = cell_value(netlist, cell, key)
                if value is None:
                    problems.append(f"pin {name}: cell {cell} has no {key}")
                elif not pattern.search(value):
                    problems.append(f"pin {name}: cell {cell} {key} is {value!r}, expected ~{pattern.pattern}")
        state = "met" if not problems else "FAILED"
        return f"{row['interface']:<34} {'cell':<5} {len(row['pins']):4d} {'':>8} {'':>8} {'':>14}  {state}", problems

    low, high, extremes = row["bound"][0], row["bound"][1], []
    for pin in row["pins"]:
        try:
            (shortest, near), (longest, far) = delay_of(netlist, timing, pin, row["check"])
            relative = row["relative"]
            if relative:
                other = relative.lstrip("+")
                if "/" in other and other.partition("/")[0] not in netlist["pads"]:
                    # An SDF node reached from the same pin, such as a PLL input.
                    (other_short, _), (other_long, _) = timing.forward(node_of(netlist, pin, "in"), stop=other)
                else:
                    (other_short, _), (other_long, _) = delay_of(netlist, timing, other, row["check"])
                if relative.startswith("+"):
                    shortest, longest = shortest + other_short, longest + other_long
                else:
                    shortest, longest = shortest - other_long, longest - other_short
        except BudgetError as error:
            problems.append(f"{pin}: {error}")
            continue
        extremes.append((shortest, longest))
        if low is not None and shortest < low:
            problems.append(f"{pin}: {shortest:.3f} ns is below {low:.3f} ns ({near})")
        if high is not None and longest > high:
            problems.append(f"{pin}: {longest:.3f} ns is above {high:.3f} ns ({far})")
    shortest = min((value for value, _ in extremes), default=float("nan"))
    longest = max((value for _, value in extremes), default=float("nan"))
    limits = f"{'' if low is None else f'{low:.2f}'}..{'' if high is None else f'{high:.2f}'}"
    state = "met" if not problems else "FAILED"
    return (f"{row['interface']:<34} {row['check']:<5} {len(row['pins']):4d} {shortest:8.3f} {longest:8.3f} "
            f"{limits:>14}  {state}"), problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("table")
    parser.add_argument("--summary")
    args = parser.parse_args()

    rows = load_table(args.table)
    run = pathlib.Path(args.run)
    for name in ("bfc_top.sdf", "routed.json"):
        if not (run / name).is_file():
            fail(f"{run / name} does not exist")
    netlist = load_routed(run / "routed.json")
    check_statements(run / "bfc_top.sdf")
    timing = Timing(str(run / "bfc_top.sdf"))

    lines, problems = [], []
    for row in rows:
        line, found = run_row(row, netlist, timing)
        lines.append(line)
        problems.extend(f"line {row['line']} ({row['interface']}): {problem}" for problem in found)

    header = f"{'interface':<34} {'check':<5} {'pins':>4} {'min':>8} {'max':>8} {'bound':>14}"
    text = "\n".join([f"routed delays of {run} in ns", header] + lines) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
            handle.writelines(f"{problem}\n" for problem in problems)
    if problems:
        for problem in problems:
            print(f"check_io: {problem}")
        fail(f"{len(problems)} interface budget problem(s)")
    print("check_io: every interface budget row is met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
