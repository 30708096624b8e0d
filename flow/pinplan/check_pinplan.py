#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_pinplan.py  pin and bank plan checked against the device database
# ----------------------------------------------------------------------------
"""Usage: check_pinplan.py [--lpf FILE] [--top FILE] [--iodb FILE] [--board FILE]

Checks the LPF against the top-level ports, the Trellis I/O database of the
LFE5U-85F in CABGA756 and the frozen board pinout (the pin tables of the
interface document). Every failure is printed and the exit status is 1; a
file that cannot be read or a line that cannot be parsed is a failure too.
"""
import argparse
import json
import re
import sys

PACKAGE = "CABGA756"
DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

# ---------------------------------------------------------------- bank plan
BANK_VCCIO = {0: "2.5", 1: "2.5", 2: "2.5", 3: "3.3", 4: "3.3", 6: "3.3", 7: "2.5"}
BANK_PINS = {0: 14, 1: 14, 2: 40, 3: 36, 4: 21, 6: 15, 7: 40}
TOTAL_PINS = 180
IO_VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5"}
DIFFERENTIAL = {"LVDS"}

# Bank of every port group. The first matching pattern wins.
PORT_BANKS = [
    (r"adc_(dco|fco)\[[01]\]$", 7),
    (r"adc_(dco|fco)\[[23]\]$", 2),
    (r"adc_data\[([0-9]|1[0-5])\]$", 7),
    (r"adc_data\[(1[6-9]|2[0-9]|3[01])\]$", 2),
    (r"(ref_clk_10m|pps_in|trigger_in|spi_\w+|adc_spi_\w+(\[\d+\])?|phy_[ab]_reset_n)$", 6),
    (r"eth_a_\w+(\[\d+\])?$", 0),
    (r"eth_b_\w+(\[\d+\])?$", 1),
    (r"sdram_(dq|dqm)\[\d+\]$", 3),
    (r"sdram_\w+(\[\d+\])?$", 4),
]

PCLK_PORTS = [r"adc_dco\[\d\]$", r"eth_[ab]_rxc$"]
FIXED_SITES = {"ref_clk_10m": "LLC_GPLL0T_IN"}

CLOCKS = [
    ("PORT", "ref_clk_10m", 10.0),
    ("NET", "clk", 100.0),
    ("NET", "clk_tx", 125.0),
    ("NET", "clk_tx90", 125.0),
    ("NET", "clk_sdram_capture", 100.0),
    ("PORT", "adc_dco[0]", 150.0),
    ("PORT", "adc_dco[1]", 150.0),
    ("PORT", "adc_dco[2]", 150.0),
    ("PORT", "adc_dco[3]", 150.0),
    ("PORT", "eth_a_rxc", 125.0),
    ("PORT", "eth_b_rxc", 125.0),
    ("PORT", "spi_sck", 25.0),
]


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)


# ---------------------------------------------------------------- inputs
def read_ports(path, report):
    """Expand the port list of the top module into single bits."""
    try:
        text = open(path).read()
    except OSError as error:
        report.fail(f"cannot read {path}: {error}")
        return {}
    text = re.sub(r"//.*", "", text)
    header = re.search(r"module\s+bfc_top\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        report.fail(f"{path}: no port list of module bfc_top")
        return {}
    ports = {}
    for item in header.group(1).split(","):
        item = item.strip()
        if not item:
            continue
        match = re.fullmatch(
            r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", item)
        if not match:
            report.fail(f"{path}: cannot parse port declaration '{item}'")
            continue
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def read_lpf(path, report):
    locate, iobuf, frequency = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        report.fail(f"cannot read {path}: {error}")
        return locate, iobuf, frequency
    for number, line in enumerate(lines, 1):
        body = line.split("#", 1)[0].strip()
        if not body:
            continue
        where = f"{path}:{number}"
        if not body.endswith(";"):
            report.fail(f"{where}: statement does not end with ';'")
            continue
        body = body[:-1].strip()
        if re.fullmatch(r"BLOCK\s+(RESETPATHS|ASYNCPATHS)", body):
            continue
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', body)
        if match:
            port, site = match.groups()
            if port in locate:
                report.fail(f"{where}: {port} located twice")
            locate[port] = site
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)', body)
        if match:
            port = match.group(1)
            if port in iobuf:
                report.fail(f"{where}: {port} has two IOBUF statements")
            iobuf[port] = dict(pair.split("=") for pair in match.group(2).split())
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ', body)
        if match:
            kind, name, value = match.groups()
            frequency[(kind, name)] = float(value)
            continue
        report.fail(f"{where}: unparsed statement '{body}'")
    return locate, iobuf, frequency


def read_iodb(path, report):
    try:
        database = json.load(open(path))
        package = database["packages"][PACKAGE]
        metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    except (OSError, ValueError, KeyError) as error:
        report.fail(f"cannot read the I/O database {path}: {error}")
        return {}
    pins = {}
    for site, location in package.items():
        key = (location["row"], location["col"], location["pio"])
        info = metadata.get(key)
        if info is None:
            report.fail(f"I/O database: site {site} has no bank metadata")
            continue
        pins[site] = {"bank": info["bank"], "pio": location["pio"], "row": location["row"],
                      "col": location["col"], "function": info.get("function", "")}
    return pins


# ---------------------------------------------------------------- checks
def read_board(path, report):
    """Port to pin of the board, from the pin tables of the interface document."""
    board = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        report.fail(f"cannot read board pinout {path}: {error}")
        return board
    for line in lines:
        match = re.match(r"``([a-z_0-9]+)(?:\[(\d+)(?::(\d+))?\])?``\s+(.*)$", line)
        if not match:
            continue
        name, high, low, rest = match.groups()
        sites = [token for token in rest.split() if re.fullmatch(r"[A-Z]{1,2}\d{1,2}", token)]
        if not sites:
            continue
        if low is not None:
            bits = range(int(high), int(low) - 1, -1)
            if len(sites) < len(bits):
                report.fail(f"board pinout: {name}[{high}:{low}] lists {len(sites)} pins")
                continue
            for bit, site in zip(bits, sites):
                board.setdefault(f"{name}[{bit}]", site)
        else:
            board.setdefault(name if high is None else f"{name}[{high}]", sites[0])
    if not board:
        report.fail(f"no pin table found in {path}")
    return board


def complement(pins, site):
    """Site of the other pin of a true pair (A with B, C with D)."""
    info = pins[site]
    other = {"A": "B", "C": "D"}.get(info["pio"])
    for name, candidate in pins.items():
        if (candidate["row"], candidate["col"], candidate["pio"]) == (info["row"], info["col"], other):
            return name
    return None


def check(ports, locate, iobuf, frequency, pins, report, board):
    used_sites = {}
    bank_pins = {bank: 0 for bank in BANK_VCCIO}
    bank_io = {}

    for port in sorted(set(locate) | set(iobuf)):
        if port not in ports:
            report.fail(f"{port}: constrained but not a port of bfc_top")

    for port in sorted(ports):
        site = locate.get(port)
        buffer = iobuf.get(port)
        if site is None:
            report.fail(f"{port}: no LOCATE")
            continue
        if buffer is None or "IO_TYPE" not in buffer:
            report.fail(f"{port}: no IO_TYPE")
            continue
        if site not in pins:
            report.fail(f"{port}: site {site} is not a {PACKAGE} I/O pin")
            continue
        if port not in board:
            report.fail(f"{port}: not in the board pinout")
        elif board[port] != site:
            report.fail(f"{port}: on {site}, the board has it on {board[port]}")
        info = pins[site]
        io_type = buffer["IO_TYPE"]
        bank = info["bank"]

        taken = [site]
        if io_type in DIFFERENTIAL:
            if info["pio"] not in ("A", "C") or bank not in (2, 3, 6, 7):
                report.fail(f"{port}: {io_type} on {site} (bank {bank}, PIO {info['pio']}) "
                            f"is not the true pin of a left or right bank pair")
            elif ports[port] != "input":
                report.fail(f"{port}: {io_type} output is not supported by this plan")
            pair = complement(pins, site)
            if pair is None:
                report.fail(f"{port}: no complement pin for {site}")
            else:
                taken.append(pair)
        for pin in taken:
            if pin in used_sites:
                report.fail(f"{port}: site {pin} already used by {used_sites[pin]}")
            used_sites[pin] = port

        if bank not in BANK_VCCIO:
            report.fail(f"{port}: site {site} is in bank {bank}, which the plan leaves unused")
            continue
        bank_pins[bank] += len(taken)
        if io_type not in IO_VCCIO:
            report.fail(f"{port}: IO_TYPE {io_type} is not one of the plan's standards")
        elif IO_VCCIO[io_type] != BANK_VCCIO[bank]:
            report.fail(f"{port}: {io_type} needs VCCIO {IO_VCCIO[io_type]} V, "
                        f"bank {bank} is at {BANK_VCCIO[bank]} V")
        bank_io.setdefault(bank, set()).add(IO_VCCIO.get(io_type))

        for pattern, expected in PORT_BANKS:
            if re.match(pattern, port):
                if bank != expected:
                    report.fail(f"{port}: on {site} in bank {bank}, the plan puts it in bank {expected}")
                break
        else:
            report.fail(f"{port}: the bank plan has no entry for this port")

        if any(re.match(pattern, port) for pattern in PCLK_PORTS):
            if not info["function"].startswith("PCLKT"):
                report.fail(f"{port}: clock input on {site} is not a PCLK true pin "
                            f"('{info['function'] or 'general I/O'}')")
        if port in FIXED_SITES and info["function"] != FIXED_SITES[port]:
            report.fail(f"{port}: must sit on {FIXED_SITES[port]}, {site} is "
                        f"'{info['function'] or 'general I/O'}'")

    for bank, voltages in sorted(bank_io.items()):
        if len(voltages) > 1:
            report.fail(f"bank {bank}: mixed VCCIO {sorted(v for v in voltages if v)}")
    for bank, expected in sorted(BANK_PINS.items()):
        if bank_pins.get(bank, 0) != expected:
            report.fail(f"bank {bank}: {bank_pins.get(bank, 0)} pins used, the plan has {expected}")
    total = sum(bank_pins.values())
    if total != TOTAL_PINS:
        report.fail(f"{total} pins used, the plan has {TOTAL_PINS}")

    for kind, name, value in CLOCKS:
        given = frequency.get((kind, name))
        if given is None:
            report.fail(f"clock {name}: no FREQUENCY {kind} constraint")
        elif abs(given - value) > 1e-6:
            report.fail(f"clock {name}: FREQUENCY {given} MHz, the plan has {value} MHz")
    return bank_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default="constraints/bfc_top.lpf")
    parser.add_argument("--top", default="rtl/top/bfc_top.sv")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--board", default="doc/interface.rst")
    args = parser.parse_args()

    report = Report()
    ports = read_ports(args.top, report)
    locate, iobuf, frequency = read_lpf(args.lpf, report)
    pins = read_iodb(args.iodb, report)
    board = read_board(args.board, report)
    if ports and pins and board:
        bank_pins = check(ports, locate, iobuf, frequency, pins, report, board)
    else:
        bank_pins = {}
        report.fail("nothing checked: ports or device database missing")

    for message in report.failures:
        print(f"check_pinplan: FAIL: {message}")
    if report.failures:
        print(f"check_pinplan: {len(report.failures)} failures")
        return 1
    usage = ", ".join(f"bank {bank} {count}" for bank, count in sorted(bank_pins.items()))
    print(f"check_pinplan: PASS {len(ports)} ports, {sum(bank_pins.values())} pins ({usage})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
