# ----------------------------------------------------------------------------
# tb_harness.py  testbench build cache, runs and file formats
# ----------------------------------------------------------------------------
import fcntl
import hashlib
import os
import shlex
import shutil
import subprocess
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TB = ROOT / "tb"
BUILD = ROOT / "build" / "tb"

# ---------------------------------------------------------------- converter timing
FRAME_PERIOD_FS = 40_000_000
BITS = 12
LANES = 8
FLAG_CLOCK_STOP = 1
FLAG_FRAME_BROKEN = 2
FLAG_BIT_SLIP = 4
FLAG_LANE_STUCK = 8
FLAG_BIT_ERROR = 16
LANE_MASK_SHIFT = 8


class FeatureMissing(Exception):
    """A part of the design or model that a scenario needs is not built yet."""


class SimulationError(Exception):
    pass


# ---------------------------------------------------------------- design parameters
# The top level is built with a short start-up, a short second and a short
# converter clock gate, so that a run reaches traffic within a few hundred
# microseconds. 32,640 cycles is 326.4 us, and two seconds of 8,160 counts
# put the power-on start 64 counts before a packet edge.
TOP_PARAMETERS = {
    "STARTUP_CYCLES":    2_000,
    "CYCLES_PER_SECOND": 32_640,
    "COUNT_PER_SECOND":  8_160,
    "CLOCK_GATE_CYCLES": 2_000,
    "SPI_SETTLE":        200,
}


# ---------------------------------------------------------------- build cache
def make_variables(kind):
    if kind == "loopback":
        return ["DUT=bfc_tb_loopback"]
    return ["PARAMETERS=" + " ".join(f"{name}={value}" for name, value in TOP_PARAMETERS.items())]


def source_list(kind):
    target = "loopback-sources" if kind == "loopback" else "sources"
    result = subprocess.run(["make", "-s", "-f", str(TB / "Makefile"), target] + make_variables(kind),
                            capture_output=True, text=True, check=True, cwd=ROOT)
    return result.stdout.split()


def require_design():
    listed = (ROOT / "flow" / "rtl.f").read_text().split() if (ROOT / "flow" / "rtl.f").exists() else []
    if not (ROOT / "rtl" / "top" / "bfc_top.sv").exists() or "rtl/top/bfc_top.sv" not in listed:
        raise FeatureMissing("rtl/top/bfc_top.sv is not written or not listed in flow/rtl.f")


def tool_version(command):
    return subprocess.run(command, capture_output=True, text=True).stdout.strip()


def build_digest(kind, simulator, sources):
    hasher = hashlib.sha256()
    hasher.update(f"{kind} {simulator} {make_variables(kind)}\n".encode())
    if simulator == "verilator":
        hasher.update(tool_version(["verilator", "--version"]).encode())
    else:
        hasher.update(tool_version(["iverilog", "-V"]).splitlines()[0].encode()
                      if tool_version(["iverilog", "-V"]) else b"iverilog")
    hasher.update((TB / "Makefile").read_bytes())
    for word in sources:
        hasher.update(word.encode() + b"\0")
        if not word.startswith(("+", "-")):
            path = Path(word)
            if not path.is_file():
                raise SimulationError(f"testbench source {word} is missing")
            hasher.update(path.read_bytes())
    return hasher.hexdigest()[:16]


def build(kind="top", simulator="verilator"):
    """Builds the testbench once per source content and returns the
    executable (Verilator) or the compiled image (Icarus)."""
    if kind == "top":
        require_design()
    sources = source_list(kind)
    digest = build_digest(kind, simulator, sources)
    objects = BUILD / f"{kind}_{simulator}_{digest}"
    product = objects / ("Vbfc_tb_top" if simulator == "verilator" else "bfc_tb_top.vvp")
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / ".build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if product.exists():
            return product
        if objects.exists():
            shutil.rmtree(objects)
        if simulator == "verilator":
            target = "loopback" if kind == "loopback" else "sim"
        else:
            target = "icarus-loopback" if kind == "loopback" else "icarus"
        command = ["make", "-f", str(TB / "Makefile"), target, f"OBJ={objects}"] + make_variables(kind)
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        (BUILD / f"{kind}_{simulator}_{digest}.build.txt").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not product.exists():
            raise SimulationError(f"testbench build failed ({' '.join(command)}):\n"
                                  + (result.stdout + result.stderr)[-4000:])

        # Builds of older sources are never used again
        for stale in BUILD.glob(f"{kind}_{simulator}_*"):
            if stale.name.startswith(objects.name):
                continue
            if stale.is_dir():
                shutil.rmtree(stale, ignore_errors=True)
            else:
                stale.unlink()
    return product


# ---------------------------------------------------------------- runs
@dataclass
class Run:
    directory: Path
    plusargs: dict = field(default_factory=dict)
    returncode: int = 0
    output: str = ""

    def path(self, name):
        return self.directory / name

    def log(self):
        return parse_log(self.path("events.txt"))


def run_directory(name):
    """A fresh folder for one run. Under pytest-xdist every worker builds its
    own module fixtures, so the folder carries the worker name."""
    worker = os.environ.get("PYTEST_XDIST_WORKER")
    directory = BUILD / "runs" / (f"{name}_{worker}" if worker else name)
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    return directory


def simulate(product, directory, plusargs, timeout=1200, simulator="verilator", seed=1):
    arguments = [f"+{key}={value}" if value is not None else f"+{key}"
                 for key, value in plusargs.items()]
    if simulator == "verilator":
        command = [str(product), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] + arguments
    else:
        command = ["vvp", "-n", str(product)] + arguments
    (directory / "command.txt").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=directory,
                                timeout=timeout)
    except subprocess.TimeoutExpired as error:
        raise SimulationError(f"simulation ran past {timeout} s in {directory}") from error
    output = result.stdout + result.stderr
    (directory / "simulator.txt").write_text(output)
    run = Run(directory=directory, plusargs=plusargs, returncode=result.returncode, output=output)
    if result.returncode != 0:
        raise SimulationError(f"simulator exit code {result.returncode} in {directory}:\n"
                              + output[-3000:])
    return run


# ---------------------------------------------------------------- event log
@dataclass
class Event:
    time_ps: int
    kind: str
    fields: list


def parse_log(path):
    events = []
    for number, line in enumerate(Path(path).read_text().splitlines()):
        words = line.split()
        if not words:
            continue
        try:
            events.append(Event(int(words[0]), words[1], words[2:]))
        except (ValueError, IndexError) as error:
            raise SimulationError(f"{path}:{number + 1}: unparsed line {line!r}") from error
    return events


def check_script_finished(events):
    """The script must reach its finish command: a timeout, an error or a
    log that just stops is a failed run."""
    faults = [f"{event.time_ps} ps: {event.kind} {' '.join(event.fields)}"
              for event in events if event.kind in ("error", "timeout")]
    faults += [f"{event.time_ps} ps: poll of {event.fields[0]} timed out"
               for event in events if event.kind == "poll" and event.fields[-1] != "done"]
    if not events or events[-1].kind != "finish":
        faults.append("script did not reach finish")
    return faults


def reads(events):
    """(time, address, value) of every register read."""
    return [(event.time_ps, int(event.fields[0], 16), int(event.fields[1], 16))
            for event in events if event.kind in ("read", "poll")]


# ---------------------------------------------------------------- script
class Script:
    """Timed command list for the testbench's script reader. Times in ps."""

    def __init__(self):
        self.lines = []

    def at(self, time_ps):
        self.lines.append(f"at {int(time_ps)}")

    def wait(self, time_ps):
        self.lines.append(f"wait {int(time_ps)}")

    def spi_timing(self, half_period_ps, gap_ps):
        self.lines.append(f"spi {int(half_period_ps)} {int(gap_ps)}")

    def write(self, address, value):
        self.lines.append(f"write {address:04x} {value & 0xFFFFFFFF:08x}")

    def read(self, address):
        self.lines.append(f"read {address:04x}")

    def poll(self, address, mask, value, interval_ps, timeout_ps):
        self.lines.append(f"poll {address:04x} {mask:08x} {value:08x} {int(interval_ps)} {int(timeout_ps)}")

    def abort(self, address, value, bits):
        self.lines.append(f"abort {address:04x} {value:08x} {bits}")

    def link(self, port, up, speed=2, duplex=1):
        self.lines.append(f"link {port} {int(up)} {speed} {duplex}")

    def rx_clock(self, port, running):
        self.lines.append(f"rxclock {port} {int(running)}")

    def rx_frames(self, port, count, size):
        self.lines.append(f"rxframes {port} {count} {size}")

    def trigger(self, level):
        self.lines.append(f"trigger {int(level)}")

    def mark(self, word):
        if any(character.isspace() for character in word):
            raise ValueError("a mark is one word")
        self.lines.append(f"mark {word}")

    def finish(self):
        self.lines.append("finish")

    def save(self, path):
        Path(path).write_text("\n".join(self.lines) + "\n")


# ---------------------------------------------------------------- converter stimulus
@dataclass
class ConverterStream:
    """Frames of one converter in transmission order. labels and flags are
    (N,), words (N, 8) in 0..4095."""
    start_ps: int
    frame_period_fs: int
    labels: list
    flags: list
    words: list
    lane_skew_ps: tuple = (0,) * (LANES + 1)
    dco_skew_ps: int = 0

    def frame_start_fs(self, n):
        return self.start_ps * 1000 + n * self.frame_period_fs

    def save(self, path):
        if len(self.lane_skew_ps) != LANES + 1:
            raise ValueError("lane skew needs eight lanes and FCO")
        with open(path, "w") as handle:
            handle.write(f"start_ps {self.start_ps}\n")
            handle.write(f"frame_period_fs {self.frame_period_fs}\n")
            handle.write(f"dco_skew_ps {self.dco_skew_ps}\n")
            handle.write("lane_skew_ps " + " ".join(str(int(v)) for v in self.lane_skew_ps) + "\n")
            handle.write("frames\n")
            for label, flag, word in zip(self.labels, self.flags, self.words):
                handle.write(f"{int(label) & (2**64 - 1):x} {int(flag):x} "
                             + " ".join(f"{int(value) & 0xFFF:03x}" for value in word) + "\n")


def period_for_ppm(ppm):
    """Frame period in fs for a converter clock ppm above nominal."""
    return round(FRAME_PERIOD_FS / (1 + ppm * 1e-6))


# ---------------------------------------------------------------- PPS schedule
@dataclass
class PpsSchedule:
    edges: list                      # (reference edge index, offset ps, width ns)
    ref_start_ps: int = 100_000
    ref_period_fs: int = 100_000_000

    def edge_time_ps(self, index):
        return self.ref_start_ps + index * self.ref_period_fs // 1000

    def save(self, path):
        with open(path, "w") as handle:
            handle.write(f"ref_start_ps {self.ref_start_ps}\nref_period_fs {self.ref_period_fs}\nedges\n")
            for index, offset, width in self.edges:
                handle.write(f"{index} {offset} {width}\n")


# ---------------------------------------------------------------- RGMII capture
@dataclass
class CapturedFrame:
    start_ps: int
    idle_cycles: int
    preamble: int
    flags: int
    data: bytes


FLAG_NO_SFD = 1
FLAG_TX_ER = 2
FLAG_IDLE_ER = 4
FLAG_OVERLENGTH = 8


def parse_capture(path):
    frames = []
    path = Path(path)
    if not path.exists():
        raise SimulationError(f"capture file {path} was not written")
    for number, line in enumerate(path.read_text().splitlines()):
        words = line.split()
        try:
            start, idle, preamble, flags, length = (int(word) for word in words[:5])
            data = bytes.fromhex(words[5]) if len(words) > 5 else b""
        except (ValueError, IndexError) as error:
            raise SimulationError(f"{path}:{number + 1}: unparsed capture line") from error
        if len(data) != length:
            raise SimulationError(f"{path}:{number + 1}: {len(data)} bytes for length {length}")
        frames.append(CapturedFrame(start, idle, preamble, flags, data))
    return frames


def link_faults(frames, minimum_gap=12):
    """Preamble of seven bytes and the SFD, no TX_ER, and at least the
    minimum inter-frame gap (in TXC cycles, one byte each at 1 Gb/s)."""
    faults = []
    for number, frame in enumerate(frames):
        if frame.preamble != 7:
            faults.append(f"frame {number}: preamble of {frame.preamble} bytes")
        if frame.flags:
            faults.append(f"frame {number}: capture flags {frame.flags:#x}")
        if number > 0 and frame.idle_cycles < minimum_gap:
            faults.append(f"frame {number}: gap of {frame.idle_cycles} bytes")
    return faults
