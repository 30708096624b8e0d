#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutate.py  planted faults drawn, checked and run in copies
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import glob
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TABLE = ROOT / "tests" / "mutants" / "mutants.tsv"
WORK = ROOT / "build" / "mutants"
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA756"
COLUMNS = ["id", "file", "anchor", "occurrence", "operator", "replacement", "check", "status"]
TABLE_BANNER = [
    "# ----------------------------------------------------------------------------",
    "# mutants.tsv  planted faults, rows appended by flow/mutate.py draw",
    "# ----------------------------------------------------------------------------",
]

# ---------------------------------------------------------------- checks per file
# A screen is run on the mutated copy before the check. A fault that fails its
# screen does not build, so draw passes it over and run reports it apart from
# the faults that the check catches.
DDC_SOURCES = ("sim/ecp5/MULT18X18D.sv rtl/bfc_pkg.sv rtl/gen/bfc_ddc_coefficients_pkg.sv "
               "rtl/common/bfc_multiplier.sv rtl/ddc/bfc_ddc_element.sv "
               "rtl/ddc/bfc_ddc_span.sv rtl/ddc/bfc_ddc_sequencer.sv rtl/ddc/bfc_ddc_array.sv")
ENGINE_SOURCES = "sim/ecp5/DP16KD.sv sim/ecp5/MULT18X18D.sv $(cat flow/ooc/engine.f)"
NET_SOURCES = ("sim/ecp5/ODDRX1F.sv sim/ecp5/IDDRX1F.sv rtl/bfc_pkg.sv rtl/common/bfc_sync_bit.sv "
               "rtl/common/bfc_reset_sync.sv rtl/common/bfc_gray_counter_sync.sv rtl/net/*.sv")
TRANSIENT_SOURCES = ("rtl/common/bfc_sync_bit.sv rtl/regs/bfc_event_counter.sv "
                     "rtl/transient/bfc_transient_table.sv rtl/transient/bfc_transient_writer.sv "
                     "rtl/transient/bfc_transient_readout.sv rtl/transient/bfc_transient.sv")
CAPTURE_SOURCES = ("sim/ecp5/ECLKSYNCB.sv sim/ecp5/CLKDIVF.sv sim/ecp5/DELAYF.sv sim/ecp5/IDDRX2F.sv "
                   "rtl/bfc_pkg.sv rtl/capture/bfc_capture_pkg.sv rtl/common/bfc_sync_bit.sv "
                   "rtl/common/bfc_reset_sync.sv rtl/common/bfc_gray_counter_sync.sv "
                   "rtl/capture/bfc_capture_io.sv rtl/capture/bfc_capture_align.sv "
                   "rtl/capture/bfc_capture_port.sv rtl/capture/bfc_adc_spi.sv "
                   "rtl/capture/bfc_capture_array.sv")
REGS_SOURCES = ("rtl/bfc_pkg.sv rtl/common/bfc_sync_bit.sv rtl/common/bfc_reset_sync.sv "
                "rtl/common/bfc_gray_counter_sync.sv rtl/regs/*.sv")
SDRAM_SOURCES = ("sim/ecp5/ODDRX1F.sv sim/ecp5/OFS1P3DX.sv sim/ecp5/OFS1P3BX.sv sim/ecp5/IFS1P3DX.sv "
                 "sim/ecp5/BB.sv rtl/sdram/*.sv")
LINT = "verilator --lint-only -Wno-fatal -Wno-lint -Wno-style"
LPF_CHECK = "python3 flow/pinplan/check_pinplan.py && python3 flow/check_constraints.py"
FLOW_CHECK = "python3 flow/check_flow.py"

# Unit checks are cut to about three minutes each, and those of the capture,
# register and SDRAM units to under a minute. The network check is the Icarus
# run, because every other run of tests/net needs a Verilator build, which is
# long and large in memory. Icarus cannot parse the transient writer, so its
# screen is the Verilator lint alone.
CHECKS = [
    ("rtl/ddc/*.sv", "python3 -m pytest -q tests/ddc",
     [f"{LINT} --top-module bfc_ddc_array {DDC_SOURCES}",
      f"iverilog -g2012 -s bfc_ddc_array -o /dev/null {DDC_SOURCES}"]),
    ("rtl/engine/*.sv",
     "python3 -m pytest -q tests/engine -k '(bit_exact and not nine_beams) or dump_readout or unannounced'",
     [f"{LINT} --top-module bfc_engine_array {ENGINE_SOURCES}",
      f"iverilog -g2012 -s bfc_engine_array -o /dev/null {ENGINE_SOURCES}"]),
    ("rtl/net/*.sv", "python3 -m pytest -q tests/net -k icarus_four_state",
     [f"{LINT} --top-module bfc_net {NET_SOURCES}",
      f"iverilog -g2012 -s bfc_net -o /dev/null {NET_SOURCES}"]),
    ("rtl/transient/*.sv", "python3 -m pytest -q tests/transient/test_transient.py",
     [f"{LINT} --top-module bfc_transient {TRANSIENT_SOURCES}"]),
    ("rtl/capture/*.sv", "python3 -m pytest -q tests/capture -k capture_testbench",
     [f"{LINT} --top-module bfc_capture_array {CAPTURE_SOURCES}",
      f"iverilog -g2012 -s bfc_capture_array -o /dev/null {CAPTURE_SOURCES}"]),
    ("rtl/regs/*.sv",
     "python3 -m pytest -q tests/regs -k '(test_icarus and not compiles) or (test_verilator and tb_bfc_regs)'",
     [f"{LINT} --top-module bfc_regs {REGS_SOURCES}",
      f"iverilog -g2012 -s bfc_regs -o /dev/null {REGS_SOURCES}"]),
    ("rtl/sdram/*.sv", "python3 -m pytest -q tests/sdram -k 'not bench_rejects'",
     [f"{LINT} --top-module bfc_sdram {SDRAM_SOURCES}",
      f"iverilog -g2012 -s bfc_sdram -o /dev/null {SDRAM_SOURCES}"]),
    ("constraints/*.lpf", LPF_CHECK, []),
    ("flow/pnr.sh", FLOW_CHECK, []),
    ("flow/synth.tcl", FLOW_CHECK, []),
]

CONSTRAINT_OR_FLOW = ["constraints/*", "flow/*.sh", "flow/*.tcl", "Makefile"]


def check_for(path):
    for pattern, check, screens in CHECKS:
        if fnmatch.fnmatch(path, pattern):
            return check, screens
    return None, []


def language(path):
    name = Path(path).name
    if name.endswith((".sv", ".v", ".svh")):
        return "sv"
    if name.endswith(".lpf"):
        return "lpf"
    if name.endswith((".sh", ".tcl")) or name == "Makefile":
        return "flow"
    return None


# ---------------------------------------------------------------- masking
def mask_sv(lines):
    """Lines with comments, strings and attributes blanked, same lengths."""
    masked, in_block = [], False
    for line in lines:
        out, i = [], 0
        while i < len(line):
            if in_block:
                end = line.find("*/", i)
                stop = len(line) if end < 0 else end + 2
                out.append(" " * (stop - i))
                in_block, i = end < 0, stop
            elif line.startswith("//", i):
                out.append(" " * (len(line) - i))
                i = len(line)
            elif line.startswith("/*", i):
                in_block = True
            elif line.startswith("(*", i) and not line.startswith("(*)", i):
                end = line.find("*)", i + 2)
                stop = len(line) if end < 0 else end + 2
                out.append(" " * (stop - i))
                i = stop
            elif line[i] == '"':
                j = i + 1
                while j < len(line) and line[j] != '"':
                    j += 2 if line[j] == "\\" else 1
                stop = min(j + 1, len(line))
                out.append(" " * (stop - i))
                i = stop
            else:
                out.append(line[i])
                i += 1
        masked.append("".join(out))
    return masked


def mask_hash(lines):
    """Lines with # comments blanked (LPF, shell, Tcl, make)."""
    masked = []
    for line in lines:
        quote, cut = None, len(line)
        for i, char in enumerate(line):
            if quote:
                quote = None if char == quote else quote
            elif char in "\"'":
                quote = char
            elif char == "#" and (i == 0 or line[i - 1].isspace()):
                cut = i
                break
        masked.append(line[:cut] + " " * (len(line) - cut))
    return masked


# ---------------------------------------------------------------- SystemVerilog operators
DECLARATION = re.compile(r"(module|endmodule|package|endpackage|import|input|output|inout|wire|reg|bit|"
                         r"typedef|parameter|function|endfunction|task|endtask|genvar)\b")
INITIALIZED = re.compile(r"(logic|int|integer|localparam)\b")


def depth_before(code, position):
    depth = 0
    for char in code[:position]:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
    return depth


def sv_region(code):
    """Start of the part of the line that operators may change, or None."""
    stripped = code.strip()
    if not stripped or stripped.startswith("$") or stripped.startswith("`"):
        return None
    if DECLARATION.match(stripped):
        return None
    if INITIALIZED.match(stripped):
        for match in re.finditer(r"(?<![=!<>])=(?!=)", code):
            if depth_before(code, match.start()) == 0:
                return match.end()
        return None
    return 0


def is_assignment(code, position):
    """True for a nonblocking <= rather than the relational operator."""
    if depth_before(code, position) != 0:
        return False
    prefix = code[:position]
    for match in re.finditer(r"<=|(?<![=!<>])=(?!=)", prefix):
        if depth_before(code, match.start()) == 0:
            return False
    return True


def edits(text, spans):
    return [text[:start] + new + text[end:] for start, end, new in spans]


def char_at(code, position):
    return code[position] if 0 <= position < len(code) else " "


def op_relational(code, text, start, context):
    spans = []
    for match in re.finditer(r"===|!==|==|!=|<=|>=|<|>", code):
        token, a, b = match.group(), match.start(), match.end()
        before, after = char_at(code, a - 1), char_at(code, b)
        if a < start:
            continue
        if token in ("<", "<=") and (before == "<" or after == "<"):
            continue
        if token in (">", ">=") and (before in ">-=" or after == ">"):
            continue
        if token == "<=" and is_assignment(code, a):
            continue
        flip = {"===": "!==", "!==": "===", "==": "!=", "!=": "==",
                "<": "<=", "<=": "<", ">": ">=", ">=": ">"}[token]
        spans.append((a, b, flip))
    return edits(text, spans)


def op_arithmetic(code, text, start, context):
    spans = []
    for match in re.finditer(r"[+-]", code):
        a = match.start()
        if a < start:
            continue
        if char_at(code, a + 1) in "+-=:>" or char_at(code, a - 1) in "+-":
            continue
        spans.append((a, a + 1, "-" if match.group() == "+" else "+"))
    return edits(text, spans)


BASED = re.compile(r"(\d+)?'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)")


def index_spans(code):
    """Numbers that are a whole bit select or a bound of a plain part select."""
    spans = [(m.start(1), m.end(1)) for m in re.finditer(r"\w\s*\[\s*(\d+)\s*\]", code)]
    for match in re.finditer(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", code):
        spans += [match.span(1), match.span(2)]
    return spans


def op_constant(code, text, start, context):
    spans, taken = [], []
    for match in BASED.finditer(code):
        taken.append((match.start(), match.end()))
        if match.start() < start:
            continue
        width, signed, base, digits = match.groups()
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
        value = int(digits.replace("_", ""), radix)
        bits = int(width) if width else 32
        if bits < 2:
            continue
        new = value + 1 if value + 1 < (1 << bits) else value - 1
        formatted = {2: format(new, "b"), 8: format(new, "o"), 10: str(new), 16: format(new, "x")}[radix]
        formatted = formatted.zfill(len(digits.replace("_", "")))
        spans.append((match.start(4), match.end(4), formatted))
    taken += index_spans(code)
    for match in re.finditer(r"(?<![\w'.$])\d+(?![\w'.])", code):
        a, b = match.span()
        if a < start or any(x <= a < y for x, y in taken):
            continue
        spans.append((a, b, str(int(match.group()) + 1)))
    return edits(text, spans)


def declared_range(context, name):
    pattern = re.compile(r"\b(?:logic|reg|wire|bit)\s+(?:signed\s+)?\[\s*(\d+)\s*:\s*(\d+)\s*\]"
                         r"(?:\s*\[[^\]]*\])*\s+([\w\s,]+?)\s*[;,)=]")
    for match in pattern.finditer(context.get("masked_text", "")):
        names = [word.strip() for word in match.group(3).split(",")]
        if name in names:
            high, low = int(match.group(1)), int(match.group(2))
            return min(high, low), max(high, low)
    return None


def op_bit_select(code, text, start, context):
    spans = []
    for match in re.finditer(r"(\w+)\s*\[\s*(\d+)\s*\]", code):
        if match.start() < start:
            continue
        limits = declared_range(context, match.group(1))
        if limits is None:
            continue
        index = int(match.group(2))
        if index + 1 <= limits[1]:
            spans.append((match.start(2), match.end(2), str(index + 1)))
        elif index - 1 >= limits[0]:
            spans.append((match.start(2), match.end(2), str(index - 1)))
    return edits(text, spans)


def op_negation_removed(code, text, start, context):
    return edits(text, [(m.start(), m.end(), "") for m in re.finditer(r"!(?!=)", code)
                        if m.start() >= start])


def op_negation_added(code, text, start, context):
    spans = []
    for match in re.finditer(r"\bif\s*\(", code):
        if match.start() < start:
            continue
        opening = match.end() - 1
        depth = 0
        for i in range(opening, len(code)):
            depth += {"(": 1, ")": -1}.get(code[i], 0)
            if depth == 0:
                inner = text[opening + 1:i]
                spans.append((opening + 1, i, f"!({inner})"))
                break
    return edits(text, spans)


def op_and_or(code, text, start, context):
    spans = []
    for match in re.finditer(r"&&|\|\||&|\|", code):
        a, b = match.span()
        if a < start:
            continue
        token = match.group()
        if len(token) == 1 and (char_at(code, a - 1) in "~&|" or char_at(code, b) in "&|=-"):
            continue
        spans.append((a, b, {"&&": "||", "||": "&&", "&": "|", "|": "&"}[token]))
    return edits(text, spans)


def op_literal_inverted(code, text, start, context):
    spans = []
    for match in re.finditer(r"(?<![\w'])(1'b|')([01])(?![\w'])", code):
        if match.start() < start:
            continue
        spans.append((match.start(2), match.end(2), "1" if match.group(2) == "0" else "0"))
    return edits(text, spans)


SV_OPERATORS = {
    "relational_flip": op_relational,
    "arithmetic_swap": op_arithmetic,
    "constant_off_by_one": op_constant,
    "bit_select_shift": op_bit_select,
    "negation_removed": op_negation_removed,
    "negation_added": op_negation_added,
    "and_or_swap": op_and_or,
    "literal_inverted": op_literal_inverted,
}


# ---------------------------------------------------------------- constraint operators
_PINS = None


def device_pins():
    global _PINS
    if _PINS is None:
        database = json.loads(IODB.read_text())
        banks = {(m["row"], m["col"], m["pio"]): m["bank"] for m in database["pio_metadata"]}
        _PINS = {}
        for site, where in database["packages"][PACKAGE].items():
            key = (where["row"], where["col"], where["pio"])
            if key in banks:
                _PINS[site] = {"bank": banks[key], "key": key}
    return _PINS


def lpf_used_sites(context):
    """Sites of the LPF, with the complement pin of every differential port."""
    text = context.get("masked_text", "")
    locate = dict(re.findall(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', text))
    differential = set(re.findall(r'IOBUF\s+PORT\s+"([^"]+)"[^;]*IO_TYPE=(?:LVDS|LVPECL|SLVS|MLVDS)', text))
    pins = device_pins()
    by_key = {info["key"]: site for site, info in pins.items()}
    used = set(locate.values())
    for port in differential:
        site = locate.get(port)
        if site in pins:
            row, col, pio = pins[site]["key"]
            partner = by_key.get((row, col, {"A": "B", "C": "D"}.get(pio, pio)))
            if partner:
                used.add(partner)
    return used


def op_locate_moved(code, text, start, context):
    match = re.search(r'(LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([^"]+)"', code)
    if not match:
        return []
    pins = device_pins()
    site = match.group(2)
    if site not in pins:
        return []
    used = lpf_used_sites(context)
    bank = pins[site]["bank"]
    others = sorted(s for s, info in pins.items() if info["bank"] == bank and s not in used and s != site)
    return edits(text, [(match.start(2), match.end(2), other) for other in others])


IO_TYPE_CHANGES = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS18": "LVCMOS25",
                   "LVDS": "LVCMOS25"}


def op_io_type(code, text, start, context):
    match = re.search(r"\bIO_TYPE=(\w+)", code)
    if not match or match.group(1) not in IO_TYPE_CHANGES:
        return []
    return edits(text, [(match.start(1), match.end(1), IO_TYPE_CHANGES[match.group(1)])])


def op_attribute_removed(code, text, start, context):
    if not re.match(r"\s*IOBUF\b", code):
        return []
    return edits(text, [(m.start(), m.end(), "") for m in re.finditer(r"\s+(?!IO_TYPE=)\w+=\w+", code)])


def op_frequency_lowered(code, text, start, context):
    match = re.search(r'FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+([0-9.]+)\s*MHZ', code, re.I)
    if not match:
        return []
    half = float(match.group(1)) / 2
    formatted = str(int(half)) if half == int(half) else f"{half:g}"
    return edits(text, [(match.start(1), match.end(1), formatted)])


LPF_OPERATORS = {
    "frequency_lowered": op_frequency_lowered,
    "locate_moved": op_locate_moved,
    "io_type_changed": op_io_type,
    "attribute_removed": op_attribute_removed,
}


# ---------------------------------------------------------------- flow operators
DEVICE_CHANGES = {"--85k": "--45k", "--45k": "--85k", "--25k": "--85k", "--12k": "--85k"}
VALUE_CHANGES = {
    "--speed": {"8": "6", "7": "6", "6": "8"},
    "--package": {"CABGA756": "CABGA381", "CABGA381": "CABGA756", "CABGA554": "CABGA756"},
    "--placer": {"static": "heap", "heap": "static", "sa": "heap"},
    "--router": {"router2": "router1", "router1": "router2"},
}
ADDED_OPTIONS = {"nextpnr-ecp5": ["--timing-allow-fail", "--lpf-allow-unconstrained"]}
SHELL_WORDS = {"if", "then", "else", "elif", "fi", "for", "foreach", "while", "do", "done", "case", "esac",
               "}", "{", "proc", "return", "exit"}


def flow_words(code):
    return [(m.start(), m.end(), m.group()) for m in re.finditer(r"\S+", code)]


def flow_command_line(context, index):
    """A line that holds one whole command: no continuation either side."""
    lines = context["masked"]
    previous = lines[index - 1].rstrip() if index > 0 else ""
    return not previous.endswith("\\") and not lines[index].rstrip().endswith("\\")


def op_option_changed(code, text, start, context):
    words = flow_words(code)
    spans = []
    for n, (a, b, word) in enumerate(words):
        if word in DEVICE_CHANGES:
            spans.append((a, b, DEVICE_CHANGES[word]))
        if word in VALUE_CHANGES and n + 1 < len(words):
            value = words[n + 1]
            if value[2] in VALUE_CHANGES[word]:
                spans.append((value[0], value[1], VALUE_CHANGES[word][value[2]]))
    return edits(text, spans)


# Options of the flow tools that take no value.
FLOW_SWITCHES = {"--quiet", "--verbose", "--debug", "--Werror", "--timing-allow-fail",
                 "--lpf-allow-unconstrained", "--ignore-loops", "--ignore-rel-clk",
                 "--out-of-context", "--no-tmdriv", "--detailed-timing-report",
                 "--12k", "--25k", "--45k", "--85k", "-q", "-check", "-nowidelut", "-noflatten",
                 "-abc9", "-import", "-p", "-e", "-u", "-eu", "-x"}


def op_option_removed(code, text, start, context):
    if context["file"].endswith("Makefile") and not text.startswith("\t"):
        return []
    words = flow_words(code)
    spans = []
    for n, (a, b, word) in enumerate(words):
        if not re.match(r"--?[A-Za-z0-9]", word):
            continue
        end = b
        if word not in FLOW_SWITCHES and n + 1 < len(words):
            value = words[n + 1][2]
            balanced = value.count("[") == value.count("]") and value.count("{") == value.count("}")
            if not value.startswith("-") and value != "\\" and balanced:
                end = words[n + 1][1]
        if char_at(text, end) == " ":
            end += 1
        elif char_at(text, a - 1) == " ":
            a -= 1
        spans.append((a, end, ""))
    return edits(text, spans)


def op_option_added(code, text, start, context):
    spans = []
    for a, b, word in flow_words(code):
        for option in ADDED_OPTIONS.get(Path(word).name, []):
            spans.append((b, b, " " + option))
    return edits(text, spans)


def op_command_removed(code, text, start, context):
    stripped = code.strip()
    if not stripped or stripped.startswith("#!") or stripped.split()[0] in SHELL_WORDS:
        return []
    if context["file"].endswith("Makefile") and not text.startswith("\t"):
        return []
    if not flow_command_line(context, context["index"]):
        return []
    return [""]


FLOW_OPERATORS = {
    "option_changed": op_option_changed,
    "option_removed": op_option_removed,
    "option_added": op_option_added,
    "command_removed": op_command_removed,
}

OPERATORS = {"sv": SV_OPERATORS, "lpf": LPF_OPERATORS, "flow": FLOW_OPERATORS}


# ---------------------------------------------------------------- candidates
def file_context(root, path):
    lines = (root / path).read_text().splitlines()
    kind = language(path)
    masked = mask_sv(lines) if kind == "sv" else mask_hash(lines)
    return {"file": path, "lines": lines, "masked": masked, "masked_text": "\n".join(masked),
            "language": kind}


def line_candidates(context, index):
    """Operator name to the list of replacement lines (stripped) for a line."""
    text = context["lines"][index]
    code = context["masked"][index]
    if not code.strip() or "\t" in text.strip():
        return {}
    kind = context["language"]
    start = sv_region(code) if kind == "sv" else 0
    if start is None:
        return {}
    context["index"] = index
    found = {}
    for name, operator in OPERATORS[kind].items():
        replacements = []
        for new in operator(code, text, start, context):
            new = new.strip()
            if new != text.strip() and new not in replacements:
                replacements.append(new)
        if replacements:
            found[name] = replacements
    return found


def occurrence_of(lines, index):
    anchor = lines[index].strip()
    return sum(1 for line in lines[:index] if line.strip() == anchor)


def locate(lines, anchor, occurrence):
    seen = -1
    for index, line in enumerate(lines):
        if line.strip() == anchor:
            seen += 1
            if seen == occurrence:
                return index
    return None


# ---------------------------------------------------------------- table
class TableError(Exception):
    pass


def read_table(path=TABLE):
    if not path.exists():
        return []
    rows, header = [], None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != COLUMNS:
                raise TableError(f"{path}:{number}: header {header}, expected {COLUMNS}")
            continue
        if len(fields) != len(COLUMNS):
            raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            row["occurrence"] = int(row["occurrence"])
        except ValueError:
            raise TableError(f"{path}:{number}: occurrence {row['occurrence']!r} is not a number")
        row["line"] = number
        rows.append(row)
    if header is None:
        raise TableError(f"{path}: no header row")
    return rows


def append_rows(rows, comment, path=TABLE):
    path.parent.mkdir(parents=True, exist_ok=True)
    new = not path.exists()
    with open(path, "a") as handle:
        if new:
            handle.write("\n".join(TABLE_BANNER) + "\n")
            handle.write("\t".join(COLUMNS) + "\n")
        handle.write(f"# {comment}\n")
        for row in rows:
            handle.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")


def open_row(row):
    return row["status"] == "open"


def apply_row(root, row):
    """Writes the row's fault into the tree at root. Returns the line number."""
    path = root / row["file"]
    if not path.is_file():
        raise TableError(f"{row['id']}: file {row['file']} is missing")
    text = path.read_text()
    lines = text.splitlines()
    index = locate(lines, row["anchor"], row["occurrence"])
    if index is None:
        raise TableError(f"{row['id']}: anchor not found in {row['file']} (occurrence {row['occurrence']}): "
                         f"{row['anchor']!r}; re-anchor the row by hand")
    original = lines[index]
    indent = original[:len(original) - len(original.lstrip())]
    lines[index] = indent + row["replacement"] if row["replacement"] else ""
    path.write_text("\n".join(lines) + ("\n" if text.endswith("\n") else ""))
    return index + 1


# ---------------------------------------------------------------- tree copies
def tree_files():
    def listing(*options):
        result = subprocess.run(["git", "ls-files", "-z", *options], cwd=ROOT, capture_output=True)
        if result.returncode != 0:
            raise TableError(f"git ls-files failed: {result.stderr.decode().strip()}")
        return [name for name in result.stdout.decode().split("\0") if name]

    # Untracked files that are not ignored are copied too, so that a working
    # tree is judged as it stands; in a clean checkout the list is empty.
    files = set(listing()) | set(listing("--others", "--exclude-standard"))
    for list_file in ("flow/rtl.f", "flow/sim.f"):
        path = ROOT / list_file
        if path.is_file():
            for line in path.read_text().splitlines():
                line = line.split("#", 1)[0].strip()
                if line and not line.startswith("-"):
                    files.add(line)
    return sorted(name for name in files if (ROOT / name).is_file() or (ROOT / name).is_symlink())


def copy_tree(destination, files):
    if destination.exists():
        shutil.rmtree(destination)
    for name in files:
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target, follow_symlinks=False)


# ---------------------------------------------------------------- commands
# A pytest check loads mutate_outcomes.py, which writes one record per failed
# test. The plugin is copied to a folder of its own to keep the rest of flow/
# off the path of the check.
PLUGIN = Path(__file__).resolve().with_name("mutate_outcomes.py")


def run_command(command, cwd, timeout, log, outcomes=None):
    env = dict(os.environ, PYTHONPATH=str(cwd / "model"), PYTHONDONTWRITEBYTECODE="1")
    env.pop("MAKEFLAGS", None)
    if outcomes is not None:
        plugin = WORK / "plugin"
        plugin.mkdir(parents=True, exist_ok=True)
        shutil.copy(PLUGIN, plugin / PLUGIN.name)
        env["PYTHONPATH"] += os.pathsep + str(plugin)
        env["PYTEST_ADDOPTS"] = (env.get("PYTEST_ADDOPTS", "") + " -p mutate_outcomes").strip()
        env["MUTATE_OUTCOMES"] = str(outcomes)
        Path(outcomes).unlink(missing_ok=True)
    started = time.monotonic()
    with open(log, "w") as handle:
        handle.write(f"$ {command}\n")
        handle.flush()
        process = subprocess.Popen(["bash", "-c", command], cwd=cwd, env=env, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.monotonic() - started, Path(log).read_text(errors="replace")


def read_outcomes(path):
    if not Path(path).is_file():
        return []
    return [json.loads(line) for line in Path(path).read_text().splitlines() if line.strip()]


# A test that fails inside a build step of its own, or with the output of a
# compiler that gave up, tested nothing. Helpers are matched by name, so any
# function called build or build_... or ..._build counts as a build step.
BUILD_STEP = re.compile(r"^(build|build_\w+|\w+_build)$")
BUILD_OUTPUT = re.compile(r"build failed|verilator failed|%Error: Exiting due to|"
                          r"error\(s\) during elaboration|I give up|syntax error")


def build_failure(failure):
    return (any(BUILD_STEP.match(name) for name in failure.get("functions", []))
            or bool(BUILD_OUTPUT.search(failure.get("message", ""))))


def judge(command, code, output, failures=()):
    """caught, build failure, survived, timeout or crash for a check run on a fault.

    failures holds the records of mutate_outcomes.py for a pytest check."""
    if code is None:
        return "timeout"
    if code == 0:
        return "survived"
    if "pytest" in command:
        summary = output.strip().splitlines()[-1] if output.strip() else ""
        if code != 1 or not re.search(r"\b\d+ failed\b", summary) or not failures:
            return "crash"
        if any(failure.get("when", "call") == "call" and not build_failure(failure) for failure in failures):
            return "caught"
        return "build failure"
    if 1 <= code <= 125 and "Traceback (most recent call last)" not in output:
        return "caught"
    return "crash"


# ---------------------------------------------------------------- draw
def expand(patterns):
    files = set()
    for pattern in patterns:
        matches = glob.glob(str(ROOT / pattern))
        if not matches:
            raise TableError(f"no file matches {pattern}")
        files.update(str(Path(match).resolve().relative_to(ROOT)) for match in matches)
    return sorted(files)


def screen(root, screens, log):
    for command in screens:
        code, _, _ = run_command(command, root, 300, log)
        if code != 0:
            return False
    return True


def command_draw(args):
    rows = read_table(args.table)
    files = expand(args.files)
    rng = random.Random(args.seed)

    pool = []
    contexts = {}
    for path in files:
        if language(path) is None:
            raise TableError(f"{path}: no operators for this kind of file")
        check, _ = check_for(path)
        if args.check is None and check is None:
            raise TableError(f"{path}: no check is known for this file, give --check")
        contexts[path] = file_context(ROOT, path)
        for index in range(len(contexts[path]["lines"])):
            if line_candidates(contexts[path], index):
                pool.append((path, index))
    rng.shuffle(pool)

    taken = {(row["file"], row["anchor"], row["occurrence"]) for row in rows}
    numbers = [int(row["id"][1:]) for row in rows if re.fullmatch(r"M\d+", row["id"])]
    next_number = max(numbers, default=0) + 1
    scratch = WORK / "draw" / "tree"
    scratch_ready = False
    drawn = []
    for path, index in pool:
        if len(drawn) == args.count:
            break
        context = contexts[path]
        anchor = context["lines"][index].strip()
        occurrence = occurrence_of(context["lines"], index)
        if (path, anchor, occurrence) in taken:
            continue
        candidates = line_candidates(context, index)
        names = sorted(candidates)
        rng.shuffle(names)
        check, screens = check_for(path)
        check = args.check or check
        chosen = None
        for name in names:
            options = list(candidates[name])
            rng.shuffle(options)
            for new in options:
                row = {"id": f"M{next_number:03d}", "file": path, "anchor": anchor,
                       "occurrence": occurrence, "operator": name, "replacement": new,
                       "check": check, "status": "open"}
                if screens:
                    if not scratch_ready:
                        copy_tree(scratch, tree_files())
                        scratch_ready = True
                    saved = (scratch / path).read_bytes()
                    apply_row(scratch, row)
                    built = screen(scratch, screens, WORK / "draw" / "screen.log")
                    (scratch / path).write_bytes(saved)
                    if not built:
                        print(f"draw: {path}:{index + 1} {name} does not build, passed over")
                        continue
                chosen = row
                break
            if chosen:
                break
        if chosen is None:
            continue
        drawn.append(chosen)
        taken.add((path, anchor, occurrence))
        next_number += 1
        print(f"draw: {chosen['id']} {path}:{index + 1} {chosen['operator']}: {chosen['replacement']}")
    if len(drawn) < args.count:
        raise TableError(f"only {len(drawn)} of {args.count} faults could be drawn from {args.files}")
    comment = f"draw --seed {args.seed} --count {args.count} --files {' '.join(args.files)}"
    if args.check:
        comment += f" --check '{args.check}'"
    append_rows(drawn, comment, args.table)
    return 0


# ---------------------------------------------------------------- check-table
def command_check_table(args):
    problems = []
    try:
        rows = read_table(args.table)
    except TableError as error:
        print(f"mutate: FAIL: {error}")
        return 1
    if not args.table.exists():
        problems.append(f"{args.table} is missing")
    seen = set()
    for row in rows:
        where = f"{row['id']} ({args.table.name}:{row['line']})"
        if not re.fullmatch(r"M\d{3,}", row["id"]) or row["id"] in seen:
            problems.append(f"{where}: id is malformed or repeated")
        seen.add(row["id"])
        if not (row["status"] == "open" or re.fullmatch(r"equivalent: \S.*", row["status"])):
            problems.append(f"{where}: status {row['status']!r} is neither open nor 'equivalent: reason'")
        if not row["check"].strip():
            problems.append(f"{where}: no check command")
        kind = language(row["file"])
        if kind is None or row["operator"] not in OPERATORS[kind]:
            problems.append(f"{where}: operator {row['operator']} does not apply to {row['file']}")
            continue
        if not (ROOT / row["file"]).is_file():
            problems.append(f"{where}: file {row['file']} is missing")
            continue
        context = file_context(ROOT, row["file"])
        index = locate(context["lines"], row["anchor"], row["occurrence"])
        if index is None:
            problems.append(f"{where}: anchor not found in {row['file']}: {row['anchor']!r}")
            continue
        if row["replacement"] not in line_candidates(context, index).get(row["operator"], []):
            problems.append(f"{where}: replacement is not a {row['operator']} fault of line {index + 1}")
    open_rows = [row for row in rows if open_row(row)]
    constraint_rows = [row for row in open_rows
                       if any(fnmatch.fnmatch(row["file"], pattern) for pattern in CONSTRAINT_OR_FLOW)]
    if len(open_rows) < 3:
        problems.append(f"{len(open_rows)} open rows, at least 3 are needed")
    if not constraint_rows:
        problems.append("no open row in the constraints or flow settings")
    for message in problems:
        print(f"mutate: FAIL: {message}")
    if problems:
        return 1
    print(f"mutate: table PASS {len(rows)} rows, {len(open_rows)} open, "
          f"{len(constraint_rows)} in constraints or flow settings")
    return 0


# ---------------------------------------------------------------- run
def command_run(args):
    rows = read_table(args.table)
    if args.id:
        unknown = set(args.id) - {row["id"] for row in rows}
        if unknown:
            raise TableError(f"no rows {sorted(unknown)}")
        rows = [row for row in rows if row["id"] in args.id]
    selected = [row for row in rows if open_row(row)]
    if not selected:
        raise TableError("no open rows to run")
    files = tree_files()
    WORK.mkdir(parents=True, exist_ok=True)

    # Each check also runs on an unchanged copy of its own. These runs share
    # the pool with the faults and are queued after them, because a fault
    # that stalls a testbench runs until a time-out and should start early.
    commands = sorted({row["check"] for row in selected})

    def unchanged(number):
        command = commands[number]
        directory = WORK / "baseline" / str(number)
        copy_tree(directory / "tree", files)
        screens = sorted({s for row in selected if row["check"] == command for s in check_for(row["file"])[1]})
        built = screen(directory / "tree", screens, directory / "screen.log")
        code, seconds, _ = run_command(command, directory / "tree", args.timeout, directory / "check.log")
        return command, built and code == 0, seconds

    def one(row):
        directory = WORK / row["id"]
        copy_tree(directory / "tree", files)
        try:
            number = apply_row(directory / "tree", row)
        except TableError as error:
            return row, "anchor missing", 0.0, str(error)
        screens = check_for(row["file"])[1]
        if not screen(directory / "tree", screens, directory / "screen.log"):
            return row, "no build", 0.0, f"{row['file']}:{number}"
        outcomes = directory / "outcomes.jsonl"
        code, seconds, output = run_command(row["check"], directory / "tree", args.timeout,
                                            directory / "check.log", outcomes)
        result = judge(row["check"], code, output, read_outcomes(outcomes))
        return row, result, seconds, f"{row['file']}:{number}"

    if (WORK / "baseline").exists():
        shutil.rmtree(WORK / "baseline")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        faults = [pool.submit(one, row) for row in selected]
        baselines = [pool.submit(unchanged, number) for number in range(len(commands))]
        baseline_results = {}
        for future in baselines:
            command, passed, seconds = future.result()
            baseline_results[command] = passed
            print(f"baseline  {'pass' if passed else 'FAIL':8s} {seconds:6.1f} s  {command}", flush=True)
        results = [future.result() for future in faults]

    print()
    print(f"{'id':6s} {'result':14s} {'time':>7s}  {'operator':20s} where")
    failed = [command for command, passed in baseline_results.items() if not passed]
    for row, result, seconds, where in results:
        print(f"{row['id']:6s} {result:14s} {seconds:6.1f}s  {row['operator']:20s} {where}")
    for row in rows:
        if not open_row(row):
            print(f"{row['id']:6s} {'not run':14s} {'':7s}  {row['operator']:20s} {row['status']}")
    missed = [row["id"] for row, result, _, _ in results if result != "caught"]
    for row, result, _, where in results:
        if result == "anchor missing":
            print(f"mutate: FAIL: {where}")
    if failed:
        print(f"mutate: FAIL: the check fails on the unchanged tree: {failed}")
    if missed:
        print(f"mutate: FAIL: faults not caught: {' '.join(missed)} (logs in {WORK}/<id>/)")
    if failed or missed:
        return 1
    print(f"mutate: PASS {len(results)} faults caught")
    return 0


def main():
    global WORK
    parser = argparse.ArgumentParser(description="planted faults for the checks of the design and flow")
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--work", type=Path, default=WORK, help="folder for the copies and logs")
    verbs = parser.add_subparsers(dest="verb", required=True)
    draw = verbs.add_parser("draw", help="append faults drawn at random from the given files")
    draw.add_argument("--seed", type=int, required=True)
    draw.add_argument("--count", type=int, required=True)
    draw.add_argument("--files", nargs="+", required=True, help="paths or globs from the repository root")
    draw.add_argument("--check", help="check command, when the file has none in CHECKS")
    run = verbs.add_parser("run", help="run every open row in its own copy of the tree")
    run.add_argument("--id", nargs="+")
    # The longest check took 126 s in CI with the testbenches beside it, and
    # 215 s when the route also ran there. A time-out counts as not caught, so
    # the bound lies well above what machine load alone can reach.
    run.add_argument("--timeout", type=float, default=480, help="seconds per check")
    run.add_argument("--jobs", type=int, default=1)
    verbs.add_parser("check-table", help="find every anchor and confirm every replacement")
    args = parser.parse_args()
    args.table = args.table.resolve()
    WORK = args.work.resolve()

    try:
        if args.verb == "draw":
            return command_draw(args)
        if args.verb == "run":
            return command_run(args)
        return command_check_table(args)
    except TableError as error:
        print(f"mutate: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
