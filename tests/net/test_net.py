# ----------------------------------------------------------------------------
# test_net.py  network unit testbench runs and their checks
# ----------------------------------------------------------------------------
import fcntl
import hashlib
import os
import pathlib
import subprocess
import sys

import numpy as np
import pytest

import net_frames as nf

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from bfc_model import packets as model_packets  # noqa: E402
from bfc_model import requant as model_requant  # noqa: E402

BUILD = ROOT / "build" / "net"
# BFC_NET_RTL points the testbench at a copy of rtl/net, for planted faults.
RTL_NET = pathlib.Path(os.environ.get("BFC_NET_RTL", ROOT / "rtl" / "net"))
COMMON = [ROOT / "rtl" / "common" / name
          for name in ("bfc_sync_bit.sv", "bfc_reset_sync.sv", "bfc_gray_counter_sync.sv")]
RTL = [ROOT / "rtl" / "bfc_pkg.sv"] + COMMON + sorted(RTL_NET.glob("*.sv"))
BENCH = [ROOT / "sim" / "ecp5" / "ODDRX1F.sv", ROOT / "sim" / "ecp5" / "IDDRX1F.sv",
         ROOT / "tests" / "net" / "tb_net.sv"]

BEAMS = 9
BEAM_WIDTH = 38
BASELINES = 528
MAX_DUMPS = 4
SHIFTS = (0, 1, 5, 16, 31, 20, 12, 8, 24)
STATION_ID = 0x5A3C
DUMP_PORTS = 0xB000B001
PORTS = (
    {"src_mac": 0x02424643000A, "dst_mac": 0x02000000010A, "src_ip": 0x0A010002,
     "dst_ip": 0x0A010001, "ports": 0xC000C001, "transient_ports": 0xD000D001},
    {"src_mac": 0x02424643000B, "dst_mac": 0x02000000010B, "src_ip": 0x0A020002,
     "dst_ip": 0x0A020001, "ports": 0xC004C005, "transient_ports": 0xD006D007},
)
MAX_TRANSIENT = 64
TRANSIENT_STRIDE = 1280
FIFO_DEPTH = 12288
SIM_TIMEOUT = 900


# ==================================================================== build
def build(depth, latency):
    """Verilate the testbench once per FIFO depth and dump ready latency and
    return the binary."""
    variant = "" if RTL_NET == ROOT / "rtl" / "net" else "_" + RTL_NET.name
    target = BUILD / "obj" / f"depth{depth}_ready{latency}{variant}"
    binary = target / "Vtb_net"
    command = ["verilator", "--binary", "--timing", "--no-sched-zero-delay",
               "--timescale-override", "1ns/1fs", "-j", "2", "-O2", "--top-module", "tb_net",
               f"-GFIFO_DEPTH={depth}", f"-GDUMP_READY_LATENCY={latency}",
               "-Mdir", str(target)] + [str(p) for p in RTL + BENCH]
    stamp = target / "command.txt"
    sources = "".join(p.read_text() for p in RTL + BENCH)
    key = " ".join(command) + "\n" + hashlib.sha256(sources.encode()).hexdigest()
    target.mkdir(parents=True, exist_ok=True)
    # Workers of pytest -n share the build folder, so one builds while the
    # others wait on the lock.
    with open(target.parent / f"{target.name}.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.exists() and stamp.exists() and stamp.read_text() == key:
            return binary
        if stamp.exists():
            stamp.unlink()
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            pytest.fail(f"verilator failed:\n{result.stdout[-4000:]}\n{result.stderr[-4000:]}")
        stamp.write_text(key)
    return binary


@pytest.fixture(scope="session")
def binaries():
    return {}


def binary_for(binaries, depth, latency=0):
    if (depth, latency) not in binaries:
        binaries[(depth, latency)] = build(depth, latency)
    return binaries[(depth, latency)]


# ==================================================================== stimulus
class Scenario:
    """Beam samples in segments of contiguous counts, dumps and timed events."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.samples = []
        self.segment_starts = []
        self.events = []
        self.dumps = []
        self.dumps_enabled = 1
        self.dump_enabled_at = {}
        self.transients = []

    def segment(self, base, length):
        """Samples b = base .. base+length-1, appended after any earlier ones.
        Each segment is a run, and its first sample carries the run mark."""
        self.segment_starts.append(len(self.samples))
        masked = set()
        for _ in range(3):
            start = int(self.rng.integers(0, length))
            masked.update(range(start, start + int(self.rng.integers(5, 60))))
        for i in range(length):
            b = base + i
            mask = int(self.rng.integers(1, 16)) if i in masked else 0
            bank = (b // 512 // 3) % 2
            re = [self.value(SHIFTS[k]) for k in range(BEAMS)]
            im = [self.value(SHIFTS[k]) for k in range(BEAMS)]
            self.samples.append((4 * b, mask, bank, re, im))

    def value(self, shift):
        low, high = -(1 << (BEAM_WIDTH - 1)), (1 << (BEAM_WIDTH - 1)) - 1
        pick = self.rng.random()
        if pick < 0.01:
            return int(self.rng.choice([low, high, low + 1, -high]))
        if pick < 0.04:
            return int(np.clip(int(self.rng.integers(-400, 400)) << shift, low, high))
        if pick < 0.12 and shift > 0:
            return int(np.clip((2 * int(self.rng.integers(-140, 140)) + 1) << (shift - 1), low, high))
        return int(np.clip(int(self.rng.normal() * 40.0 * (1 << shift)), low, high))

    def transient(self, port, earliest, spacing=3, first=1):
        """A transient frame for port p, started by the stand-in readout at
        beam sample `earliest` or once the port's buffer is free, with its
        first word offered `first` idle cycles after the start and a word
        every `spacing` cycles. Its 512 records carry all nine beams."""
        records = self.rng.integers(-128, 128, size=(nf.PACKET_SAMPLES, BEAMS, 2))
        block = int(self.rng.integers(0, 1 << 51))
        frame = {"port": port, "earliest": earliest, "spacing": spacing, "first": first,
                 "count": 2048 * block, "mask": int(self.rng.integers(0, 16)),
                 "bank": int(self.rng.integers(0, 2)), "records": records,
                 "words": nf.transient_words(records, port)}
        self.transients.append(frame)
        assert len(self.transients) <= MAX_TRANSIENT
        return len(self.transients) - 1

    def event(self, sample, action, a=0, b=0):
        self.events.append((sample, action, a, b))

    def dump(self, sample, partial=False):
        number = len(self.dumps)
        assert number < MAX_DUMPS
        limit = 1 << 53
        words = [(int(self.rng.integers(-limit, limit)), int(self.rng.integers(-limit, limit)))
                 for _ in range(BASELINES)]
        words[0] = (limit - 1, -limit)
        frames = int(self.rng.integers(100, 125000))
        pair_valid = [frames] * 10
        if partial:
            pair_valid[4] = frames - 7
            pair_valid[5] = frames - 7
            pair_valid[9] = frames - 1
        info = {"count": int(self.rng.integers(0, 1 << 62)) * 4, "frames": frames,
                "length": 125000, "pair_valid": pair_valid, "partial": int(partial)}
        self.dumps.append((words, info))
        self.event(sample, "dump", number, 0)
        return number

    # ---------------------------------------------------------------- files
    def write(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        with open(directory / "samples.hex", "w") as handle:
            for index, (count, mask, bank, re, im) in enumerate(self.samples):
                first = int(index in self.segment_starts)
                fields = [f"{count:016x}", f"{(first << 5) | (bank << 4) | mask:02x}"]
                fields += [f"{v & ((1 << 40) - 1):010x}" for v in re + im]
                handle.write("".join(fields) + "\n")
        with open(directory / "dumps.hex", "w") as handle:
            for number in range(MAX_DUMPS):
                words = self.dumps[number][0] if number < len(self.dumps) else [(0, 0)] * BASELINES
                for re, im in words:
                    handle.write(f"{re & (2**64 - 1):016x}{im & (2**64 - 1):016x}\n")
        with open(directory / "info.hex", "w") as handle:
            for number in range(MAX_DUMPS):
                if number < len(self.dumps):
                    info = self.dumps[number][1]
                    text = f"{info['partial']:01x}{info['count']:016x}{info['frames']:08x}{info['length']:08x}"
                    text += "".join(f"{v:08x}" for v in reversed(info["pair_valid"]))
                else:
                    text = "0" * 113
                handle.write(text + "\n")
        with open(directory / "config.txt", "w") as handle:
            handle.write(f"{len(self.samples)} {STATION_ID:04x} {self.dumps_enabled:b} 11 {DUMP_PORTS:08x}\n")
            for port in PORTS:
                handle.write(f"{port['src_mac']:012x} {port['dst_mac']:012x} {port['src_ip']:08x} "
                             f"{port['dst_ip']:08x} {port['ports']:08x} "
                             f"{port['transient_ports']:08x}\n")
            handle.write(" ".join(str(s) for s in SHIFTS) + "\n")
        with open(directory / "transient.txt", "w") as handle:
            handle.write(f"{len(self.transients)}\n")
            for frame in self.transients:
                handle.write(f"{frame['port']} {frame['earliest']} {frame['spacing']} "
                             f"{frame['first']} {frame['count']:016x} {frame['mask']} "
                             f"{frame['bank']}\n")
        with open(directory / "transient.hex", "w") as handle:
            for frame in self.transients:
                words = frame["words"] + [0] * (TRANSIENT_STRIDE - len(frame["words"]))
                handle.write("".join(f"{word:08x}\n" for word in words))
        with open(directory / "events.txt", "w") as handle:
            for sample, action, a, b in sorted(self.events, key=lambda e: e[0]):
                handle.write(f"{sample} {action} {a} {b}\n")

    # ---------------------------------------------------------------- expectations
    def blocks(self):
        """Every complete 512-sample block on the packet grid, by first count."""
        starts = self.segment_starts + [len(self.samples)]
        found = {}
        for first, end in zip(starts[:-1], starts[1:]):
            for i in range(first, end - 511):
                count = self.samples[i][0]
                if (count // 4) % 512 == 0:
                    found[count] = (i, i + 512)
        return found

    def quantized(self):
        """Requantized samples and saturation counts from the model, checked
        against the independent reference in net_frames."""
        re = np.array([sample[3] for sample in self.samples], dtype=np.int64)
        im = np.array([sample[4] for sample in self.samples], dtype=np.int64)
        quant_re, quant_im, _flags, totals = model_requant.requantize_beams(re, im, SHIFTS)
        for k in range(BEAMS):
            for values, quant in ((re[:, k], quant_re[:, k]), (im[:, k], quant_im[:, k])):
                own = [nf.requantize(int(v), SHIFTS[k])[0] for v in values]
                assert own == [int(q) for q in quant], f"model and reference differ on beam {k}"
        return quant_re, quant_im, [int(t) for t in totals]


def run(binaries, scenario, depth=FIFO_DEPTH, tx_ppm=100, latency=0, single_offers=False, records=False):
    binary = binary_for(binaries, depth, latency)
    directory = BUILD / "cases" / scenario.name
    scenario.write(directory)
    out = directory / "frames.txt"
    if out.exists():
        out.unlink()
    arguments = [f"+stim={directory}", f"+out={out}", f"+tx_ppm={tx_ppm}"]
    if single_offers:
        arguments.append("+single_offers")
    if records:
        arguments.append("+records")
    result = subprocess.run([str(binary)] + arguments,
                            cwd=directory, capture_output=True, text=True, timeout=SIM_TIMEOUT)
    log = result.stdout + result.stderr
    (directory / "sim.log").write_text(log)
    if result.returncode != 0 or "%Error" in log or "%Fatal" in log:
        pytest.fail(f"simulation failed ({result.returncode}):\n{log[-3000:]}")
    return parse(out.read_text())


def parse(text):
    record = {"frames": [], "ends": [], "counts": {}, "events": [], "timing": [],
              "transient": [], "records": []}
    ended = False
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "FRAME":
            data = bytes.fromhex(words[6]) if len(words) > 6 else b""
            record["frames"].append((int(words[1]), float(words[2]), int(words[4]), data,
                                     int(words[5])))
            record["ends"].append((int(words[1]), float(words[2]), float(words[3])))
        elif words[0] == "COUNT":
            record["counts"][(words[1], int(words[2]))] = int(words[3])
        elif words[0] == "EVENT":
            record["events"].append(words[1:])
        elif words[0] == "TRANSIENT":
            record["transient"].append((words[1], int(words[2]), int(words[3]), float(words[-1])))
        elif words[0] == "RECORD":
            record["records"].append((int(words[1], 16), int(words[2]), int(words[3]),
                                      int(words[4], 16)))
        elif words[0] == "TIMING":
            record["timing"].append(line)
        elif words[0] == "END":
            ended = True
        else:
            raise AssertionError(f"unparsed testbench line: {line}")
    assert ended, "testbench output has no END line"
    return record


# ==================================================================== checks
def check(scenario, record, truncated_allowed=(0, 0), identification_restarts=False,
          dump_frames_expected=None, rx_reset_ports=(), dumps_cut=False):
    """Check every frame on the pins byte for byte and balance frames offered
    against frames received and frames counted as dropped, per port. A frame
    that meets a link down on the pins is lost in the PHY, so it must be
    counted as dropped, not received. With dumps_cut an array reset ends a
    dump, and only the packets the packetizer staged are offered."""
    blocks = scenario.blocks()
    quant_re, quant_im, saturations = scenario.quantized()
    assert record["timing"] == [], record["timing"][:5]
    assert record["counts"][("timing_errors", 0)] == 0
    assert record["counts"][("buffered_mismatch", 0)] == 0, \
        "transient_buffered does not follow the buffers"

    dump_offered = set()
    for number, (_words, _info) in enumerate(scenario.dumps):
        if scenario.dump_enabled_at.get(number, True):
            dump_offered.update((number, p) for p in range(3))

    # inter-frame gap of at least 12 bytes at the fastest transmit clock
    for port in (0, 1):
        spans = sorted((start, end) for p, start, end in record["ends"] if p == port)
        for (_s0, end), (start, _e1) in zip(spans, spans[1:]):
            assert start - end >= 12 * 8.0 / (1 + 200e-6) - 0.01, \
                f"port {port}: gap of {start - end:.3f} ns before the frame at {start:.1f} ns"

    summary = {}
    for port in (0, 1):
        settings = PORTS[port]
        received_beams, received_dumps, truncated, link_lost = [], [], 0, 0
        received_transients = []
        identifications = []
        for frame_port, _time, error_flag, raw, link_kept in record["frames"]:
            if frame_port != port:
                continue
            assert error_flag == 0, "TX_ER seen on the pins"
            try:
                fields = nf.decode_frame(raw)
            except nf.FrameError as error:
                truncated += 1
                assert truncated <= truncated_allowed[port], f"port {port}: bad frame ({error})"
                continue
            assert fields["dst_mac"] == settings["dst_mac"] and fields["src_mac"] == settings["src_mac"]
            assert fields["src_ip"] == settings["src_ip"] and fields["dst_ip"] == settings["dst_ip"]
            assert fields["station"] == STATION_ID
            identifications.append(fields["identification"])
            lengths = (fields["ip_length"], fields["udp_length"], fields["frame_bytes"])
            assert lengths == nf.LENGTHS[(port, fields["kind"])], \
                f"port {port}: lengths {lengths} of a frame of type {fields['kind']}"
            if fields["kind"] == nf.TYPE_BEAM:
                assert (fields["src_port"] << 16 | fields["dst_port"]) == settings["ports"]
                check_beam(scenario, blocks, port, fields)
                expected = model_beam_frame(scenario, blocks, quant_re, quant_im, port, fields)
                received_beams.append(fields["count"])
            elif fields["kind"] == nf.TYPE_TRANSIENT:
                assert (fields["src_port"] << 16 | fields["dst_port"]) == settings["transient_ports"]
                received_transients.append(check_transient(scenario, port, fields))
                expected = model_transient_frame(scenario, received_transients[-1], port, fields)
            else:
                assert port == 0, "dump frame on port B"
                assert (fields["src_port"] << 16 | fields["dst_port"]) == DUMP_PORTS
                received_dumps.append(check_dump(scenario, fields))
                expected = model_dump_frame(scenario, received_dumps[-1], fields)
            assert raw[8:] == expected, f"port {port}: frame differs from the model's frame"
            if not link_kept:
                link_lost += 1
                if fields["kind"] == nf.TYPE_BEAM:
                    received_beams.pop()
                elif fields["kind"] == nf.TYPE_TRANSIENT:
                    received_transients.pop()
                else:
                    received_dumps.pop()

        # order, identification
        assert received_beams == sorted(set(received_beams)), f"port {port}: beam packets out of order"
        for before, after in zip(identifications, identifications[1:]):
            step = (after - before) & 0xFFFF
            if identification_restarts and after == 0:
                continue
            if truncated_allowed[port]:
                assert step >= 1
            else:
                assert step == 1, f"port {port}: identification {before} -> {after}"

        # frames offered, seen and dropped
        offered = len(blocks)
        seen = len(received_beams)
        if port == 0:
            assert len(received_dumps) == len(set(received_dumps))
            assert set(received_dumps) <= dump_offered
            for number in {n for n, _p in received_dumps}:
                packets = sorted(p for n, p in received_dumps if n == number)
                assert packets == list(range(len(packets))), f"dump {number} packets {packets}"
            if dump_frames_expected is not None:
                assert len(received_dumps) == dump_frames_expected
            staged = record["counts"][("dump_staged", 0)]
            if dumps_cut:
                assert staged <= len(dump_offered)
            else:
                assert staged == len(dump_offered), f"{staged} dump packets staged"
            offered += staged
            seen += len(received_dumps)

        # transient frames: every planned frame filled once, in plan order.
        # A word held while ready was low must be written once, which the
        # bit-exact frame check shows.
        planned = [n for n, frame in enumerate(scenario.transients) if frame["port"] == port]
        filled = [n for kind, p, n, _t in record["transient"] if kind == "filled" and p == port]
        pulses = len([n for kind, p, n, _t in record["transient"] if kind == "dropped" and p == port])
        assert filled == planned, f"port {port}: transient frames filled {filled}, planned {planned}"
        assert received_transients == sorted(set(received_transients)), \
            f"port {port}: transient frames {received_transients}"
        assert record["counts"][("transient_free", port)] == 1
        offered += len(filled) + pulses
        seen += len(received_transients)

        dropped = record["counts"][("dropped", port)]
        assert offered == seen + dropped, \
            f"port {port}: offered {offered}, received {seen}, dropped {dropped}"
        good = len(received_beams) + len(received_transients) + (len(received_dumps) if port == 0 else 0)
        assert record["counts"][("frames_sent", port)] == good
        counted = record["counts"][("rx_counted", port)]
        if port in rx_reset_ports:
            assert record["counts"][("rx_sent", port)] > counted
            assert counted - 1 <= record["counts"][("rx_frames", port)] <= counted
        else:
            assert record["counts"][("rx_sent", port)] == counted
            assert record["counts"][("rx_frames", port)] == counted
        assert record["counts"][("rx_sent", port)] > 0
        assert record["counts"][("link_status", port)] == 0b1101
        held = len([t for t in record["transient"] if t[0] == "held" and t[1] == port])
        summary[port] = {"offered": offered, "seen": seen, "dropped": dropped, "held": held,
                         "lost": record["counts"][("lost", port)], "link_lost": link_lost,
                         "truncated": truncated, "beams": received_beams,
                         "transients": received_transients, "transient_pulses": pulses,
                         "dumps": received_dumps if port == 0 else []}

    for k in range(BEAMS):
        assert record["counts"][("saturations", k)] == saturations[k], f"beam {k} saturations"
    # a shift of 31 leaves at most 64 from a 38-bit sum, so it can never saturate
    assert all(saturations[k] > 0 for k in range(BEAMS) if SHIFTS[k] <= 30), saturations
    return summary


def model_port(port):
    settings = PORTS[port]
    return model_packets.PortConfig(src_mac=settings["src_mac"], dst_mac=settings["dst_mac"],
                                    src_ip=settings["src_ip"], dst_ip=settings["dst_ip"])


def model_beam_frame(scenario, blocks, quant_re, quant_im, port, fields):
    """The frame of this block from the model's requantized samples and the
    model's framing, with the identification seen."""
    first, end = blocks[fields["count"]]
    mask = 0
    for sample in scenario.samples[first:end]:
        mask |= sample[1]
    beams = nf.BEAM_BEAMS[port]
    samples = [([int(v) for v in quant_re[i]], [int(v) for v in quant_im[i]]) for i in range(first, end)]
    payload = (nf.app_header(fields["count"], nf.TYPE_BEAM, nf.FIRST_BEAM[port], len(beams), mask,
                             scenario.samples[first][2], STATION_ID)
               + nf.beam_payload(samples, beams))
    ports = PORTS[port]["ports"]
    return model_packets.build_frame(payload, model_port(port), (ports >> 16, ports & 0xFFFF),
                                     fields["identification"])


def model_dump_frame(scenario, received, fields):
    number, index = received
    words, info = scenario.dumps[number]
    payload = (nf.app_header(info["count"], nf.TYPE_DUMP, index, nf.PACKET_BASELINES,
                             nf.dump_mask(info), info["partial"] << 1, STATION_ID)
               + nf.dump_payload(info, words, index))
    return model_packets.build_frame(payload, model_port(0), (DUMP_PORTS >> 16, DUMP_PORTS & 0xFFFF),
                                     fields["identification"])


def check_beam(scenario, blocks, port, fields):
    count = fields["count"]
    assert count in blocks, f"port {port}: beam packet {count:#x} matches no complete block"
    first, end = blocks[count]
    samples = scenario.samples[first:end]
    mask = 0
    for _c, sample_mask, _bank, _re, _im in samples:
        mask |= sample_mask
    assert fields["field10"] == nf.FIRST_BEAM[port] and fields["field11"] == len(nf.BEAM_BEAMS[port])
    assert fields["mask"] == mask, f"mask {fields['mask']:#x} expected {mask:#x}"
    assert fields["flags"] == samples[0][2]
    quantized = []
    for _c, _m, _b, re, im in samples:
        quantized.append(([nf.requantize(v, SHIFTS[k])[0] for k, v in enumerate(re)],
                          [nf.requantize(v, SHIFTS[k])[0] for k, v in enumerate(im)]))
    expected = nf.beam_payload(quantized, nf.BEAM_BEAMS[port])
    got = fields["payload"][16:]
    if got != expected:
        offset = next(i for i in range(len(expected)) if got[i] != expected[i])
        raise AssertionError(f"port {port} packet {count:#x}: payload byte {offset} "
                             f"is {got[offset]:#04x}, expected {expected[offset]:#04x}")


def check_transient(scenario, port, fields):
    """A transient frame against the plan frame of its count: the beam layout
    with header type 0x03, beams 0 to 3 and 8 of the block's records on port
    A and beams 4 to 7 on port B."""
    matches = [n for n, frame in enumerate(scenario.transients)
               if frame["port"] == port and frame["count"] == fields["count"]]
    assert len(matches) == 1, f"port {port}: transient count {fields['count']:#x} matches no frame"
    frame = scenario.transients[matches[0]]
    beams = nf.TRANSIENT_BEAMS[port]
    assert fields["field10"] == nf.FIRST_BEAM[port] and fields["field11"] == len(beams)
    assert fields["mask"] == frame["mask"], f"mask {fields['mask']:#x} expected {frame['mask']:#x}"
    assert fields["flags"] == frame["bank"]
    samples = [([int(v) for v in record[:, 0]], [int(v) for v in record[:, 1]])
               for record in frame["records"]]
    expected = nf.beam_payload(samples, beams)
    got = fields["payload"][16:]
    if got != expected:
        offset = next(i for i in range(len(expected)) if got[i] != expected[i])
        raise AssertionError(f"port {port} transient frame {matches[0]}: payload byte {offset} "
                             f"is {got[offset]:#04x}, expected {expected[offset]:#04x}")
    return matches[0]


def model_transient_frame(scenario, number, port, fields):
    """The transient frame of this plan frame, its payload halfwords taken
    from the plan's readout words rather than from its records, with the
    model's framing and the identification seen."""
    frame = scenario.transients[number]
    beams = nf.TRANSIENT_BEAMS[port]
    body = bytearray()
    for word in frame["words"]:
        for halfword in (word & 0xFFFF, word >> 16):
            body += halfword.to_bytes(2, "big")
    payload = nf.app_header(frame["count"], nf.TYPE_TRANSIENT, nf.FIRST_BEAM[port], len(beams),
                            frame["mask"], frame["bank"], STATION_ID) + bytes(body)
    ports = PORTS[port]["transient_ports"]
    return model_packets.build_frame(payload, model_port(port), (ports >> 16, ports & 0xFFFF),
                                     fields["identification"])


def check_dump(scenario, fields):
    matches = [n for n, (_w, info) in enumerate(scenario.dumps) if info["count"] == fields["count"]]
    assert len(matches) == 1, f"dump count {fields['count']:#x} matches no dump"
    number = matches[0]
    words, info = scenario.dumps[number]
    packet = fields["field10"]
    assert packet in (0, 1, 2) and fields["field11"] == nf.PACKET_BASELINES
    assert fields["mask"] == nf.dump_mask(info)
    assert fields["flags"] == (info["partial"] << 1)
    assert fields["payload"][16:] == nf.dump_payload(info, words, packet), f"dump {number} packet {packet}"
    return (number, packet)


def event_times(record, name):
    return [float(e[-1]) for e in record["events"] if e[0] == name]


def check_losses_counted_by_release(record, kind):
    """Every loss of a reset is in the count read in the first cycle after
    the reset ends: no loss pulse (bit 1) comes after that cycle."""
    releases = [e for e in record["events"] if e[0] == "released" and e[1] == kind]
    assert len(releases) == 1, releases
    _name, _kind, _d0, _d1, lost_a, lost_b, _time = releases[0]
    assert [int(lost_a), int(lost_b)] == [record["counts"][("lost", p)] for p in (0, 1)], \
        f"losses after the {kind} reset ended: {releases[0]}, final {record['counts']}"
    return int(lost_a), int(lost_b)


# ==================================================================== scenarios
def base_scenario(name, seed, blocks=14):
    scenario = Scenario(name, seed)
    scenario.segment(3 * 6_250_000 + 440, 24 + 512 * blocks + 100)
    return scenario


@pytest.mark.parametrize("tx_ppm", [100, -100])
def test_traffic(binaries, tx_ppm):
    """Full beam traffic on both ports with two dumps on port A, transmit clock
    100 ppm fast or slow. Nothing may be dropped."""
    scenario = base_scenario(f"traffic_{'fast' if tx_ppm > 0 else 'slow'}", 11 + (tx_ppm > 0))
    scenario.dump(1000)
    scenario.dump(4000, partial=True)
    record = run(binaries, scenario, tx_ppm=tx_ppm)
    summary = check(scenario, record, dump_frames_expected=6)
    assert summary[0]["dropped"] == 0 and summary[1]["dropped"] == 0
    assert summary[0]["seen"] == 14 + 6 and summary[1]["seen"] == 14
    assert record["counts"][("dumps_sent", 0)] == 2


def test_dumps_at_shortest_integration(binaries):
    """Dumps every 128 us (160 frames, the shortest integration of the
    specification's link budget) during full beam traffic: every dump leaves
    before the next one starts and no beam frame is dropped. Each word is
    offered for single cycles, as the engine array's dump reader does."""
    scenario = base_scenario("dump_rate", 13)
    for number in range(4):
        scenario.dump(1000 + 800 * number)
    record = run(binaries, scenario, single_offers=True)
    summary = check(scenario, record, dump_frames_expected=12)
    assert summary[0]["dropped"] == 0 and summary[1]["dropped"] == 0
    assert record["counts"][("dumps_sent", 0)] == 4
    starts = [float(e[-1]) for e in record["events"] if e[0] == "dump" and e[2] != "done"]
    done = [float(e[-1]) for e in record["events"] if e[0] == "dump" and e[2] == "done"]
    assert len(starts) == 4 and len(done) == 4
    for number in range(3):
        assert done[number] < starts[number + 1], f"dump {number} still read at the next dump"


def test_traffic_ready_latency_one(binaries):
    """Two dumps with a sender that acts on its own registered copy of
    dump_ready."""
    scenario = base_scenario("ready_one", 17, blocks=6)
    scenario.dump(700)
    scenario.dump(2400)
    record = run(binaries, scenario, latency=1)
    summary = check(scenario, record, dump_frames_expected=6)
    assert summary[0]["dropped"] == 0 and summary[1]["dropped"] == 0
    assert record["counts"][("dumps_sent", 0)] == 2


def test_link_drop(binaries):
    """Link loss in mid-frame on each port, a port disabled, and a dump while
    port A is down: whole frames only, every missing frame counted."""
    scenario = base_scenario("link_drop", 21)
    scenario.event(1500, "link_busy", 0, 1500)
    scenario.dump(2600)
    scenario.event(3600, "link", 0, 1)
    scenario.dump(5000)
    scenario.event(3000, "enable", 1, 0)
    scenario.event(4300, "enable", 1, 1)
    scenario.event(5600, "link_busy", 1, 3000)
    scenario.event(6300, "link", 1, 1)
    record = run(binaries, scenario)
    summary = check(scenario, record, dump_frames_expected=3)
    assert summary[0]["dropped"] >= 2 + 3 and summary[1]["dropped"] >= 3
    # the frames cut by the link drop went out whole and are counted as lost
    assert summary[0]["link_lost"] >= 1 and summary[1]["link_lost"] >= 1
    for port in (0, 1):
        assert summary[port]["lost"] == summary[port]["link_lost"]
    assert record["counts"][("dumps_sent", 0)] == 1
    dropped_at = event_times(record, "link_dropped")
    assert len(dropped_at) == 2


def test_tx_reset(binaries):
    """Transmitter reset in mid-frame, released in the cycle a beam frame is
    offered: that frame is dropped and counted, later frames are whole. The
    frame cut on the wire and every frame left in the FIFOs are counted by
    the first cycle after the release."""
    scenario = base_scenario("tx_reset", 31)
    scenario.event(1500, "txreset_busy", 0, 2000)
    scenario.event(2400, "release_on_request", 0, 0)
    scenario.dump(4000)
    record = run(binaries, scenario)
    summary = check(scenario, record, truncated_allowed=(1, 1), dump_frames_expected=3)
    assert summary[0]["truncated"] == 1
    lost = check_losses_counted_by_release(record, "tx")
    assert lost[0] >= 1 and lost[1] >= 1, lost
    released = [e for e in record["events"] if e[0] == "reset_released_with_request"]
    assert len(released) == 1
    released_at = float(released[0][-1])
    asserted_at = event_times(record, "tx_reset_asserted")[0]
    for port in (0, 1):
        after = [t for p, t, _e, _raw, _link in record["frames"] if p == port and t > released_at]
        before = [t for p, t, _e, _raw, _link in record["frames"] if p == port and asserted_at < t < released_at]
        assert before == [], f"port {port}: frame started while the transmitter was in reset"
        assert after, f"port {port}: no frame after the reset"
        # the frame offered with the release is dropped, so the next frame on
        # the pins starts one block later
        assert after[0] - released_at > 8192 * 10 * 0.9
    assert record["counts"][("dumps_sent", 0)] == 1


def test_array_reset(binaries):
    """Array reset while both framers write into their FIFOs and while a dump is
    being staged. The partial frames never reach the pins, the dump stream is
    resynchronized at the next dump, and the counts restart on a new base."""
    scenario = Scenario("array_reset", 41)
    scenario.segment(3 * 6_250_000 + 440, 24 + 512 * 4 + 40)
    scenario.dump(24 + 512 * 4 - 20)
    scenario.event(24 + 512 * 4 + 40, "arrayreset", 20, 0)
    scenario.segment(4 * 6_250_000 + 416, 32 + 512 * 6 + 60)
    scenario.dump(24 + 512 * 4 + 40 + 1000)
    record = run(binaries, scenario)
    writing = [e for e in record["events"] if e[0] == "array_reset_writing"]
    assert writing and writing[0][1] == "1" and writing[0][2] == "1", writing
    summary = check(scenario, record, identification_restarts=True, dumps_cut=True)
    lost = check_losses_counted_by_release(record, "array")
    assert lost[0] >= 1 and lost[1] >= 1, lost
    assert [n for n, _p in summary[0]["dumps"]].count(1) == 3
    assert record["counts"][("dumps_sent", 0)] >= 1
    second = [c for c in summary[1]["beams"] if c >= 4 * 4 * 6_250_000]
    assert len(second) == 6


def test_restart_ends_block(binaries):
    """A restart in mid-block whose first sample number happens to follow the
    last one: the block in progress is abandoned without a frame or a count,
    and the first whole block of the new run is sent."""
    scenario = Scenario("restart", 45)
    scenario.segment(3 * 6_250_000 + 440, 24 + 512 * 2 + 200)
    last = scenario.samples[-1][0] // 4
    base = 5 * 6_250_000 + 120 + 3 * 512
    assert base % 512 == (last + 1) % 512
    scenario.segment(base, 312 + 512 * 2 + 50)
    record = run(binaries, scenario)
    summary = check(scenario, record)
    for port in (0, 1):
        assert summary[port]["dropped"] == 0
        assert summary[port]["seen"] == 4
        assert [c for c in summary[port]["beams"] if c > 4 * last] == \
            [4 * (base + 312), 4 * (base + 312 + 512)]


def test_rx_reset_and_disabled_dumps(binaries):
    """Receiver reset on port B drops its frames until the in-band status is
    seen again. A dump with dumps disabled is drained without a frame."""
    scenario = base_scenario("rx_reset", 51)
    scenario.event(500, "dumps", 0, 0)
    scenario.dump(600)
    scenario.dump_enabled_at[0] = False
    scenario.event(1800, "dumps", 0, 1)
    scenario.event(2000, "rxreset", 1, 1)
    scenario.event(2600, "release_on_request", 1, 0)
    scenario.dump(4000)
    record = run(binaries, scenario)
    summary = check(scenario, record, dump_frames_expected=3, rx_reset_ports=(1,))
    assert summary[0]["dropped"] == 0
    assert summary[1]["dropped"] >= 2
    assert record["counts"][("dumps_sent", 0)] == 1
    released = [e for e in record["events"] if e[0] == "reset_released_with_request"]
    assert len(released) == 1
    released_at = float(released[0][-1])
    after = [t for p, t, _e, _raw, _link in record["frames"] if p == 1 and t > released_at]
    assert after and after[0] - released_at > 8192 * 10 * 0.9


def test_no_room(binaries):
    """A FIFO of 4,096 bytes can never take a beam frame of 4,154 or 5,178
    bytes, so every beam frame is dropped for lack of room, while dump frames
    still pass."""
    scenario = base_scenario("no_room", 61, blocks=6)
    scenario.dump(700)
    record = run(binaries, scenario, depth=4096)
    summary = check(scenario, record, dump_frames_expected=3)
    assert summary[0]["beams"] == [] and summary[1]["beams"] == []
    assert summary[0]["dropped"] == 6 and summary[1]["dropped"] == 6
    assert record["counts"][("dumps_sent", 0)] == 1


def check_records(scenario, record, quant_re, quant_im):
    """One record per beam sample, in order: count b, mask, bank, and beam k
    of the requantized sample in bits 16k + 15 to 16k with I in the upper
    byte."""
    assert len(record["records"]) == len(scenario.samples)
    for index, (count, mask, bank, data) in enumerate(record["records"]):
        sample_count, sample_mask, sample_bank, _re, _im = scenario.samples[index]
        expected = 0
        for k in range(BEAMS):
            expected |= ((int(quant_re[index, k]) & 0xFF) << 8 | (int(quant_im[index, k]) & 0xFF)) << (16 * k)
        assert (count, mask, bank) == (sample_count // 4, sample_mask, sample_bank), f"record {index}"
        assert data == expected, f"record {index}: {data:036x} expected {expected:036x}"


def test_transient_frames(binaries):
    """One transient frame on each port at once, then one on each port with
    a word every 8 cycles, beside beam traffic: each is sent bit-exact with
    the TRANSIENT_PORTS UDP ports. The records follow the requantized beams."""
    scenario = base_scenario("transient_frames", 81, blocks=6)
    scenario.transient(0, 100)
    scenario.transient(1, 100)
    scenario.transient(0, 1500, spacing=8)
    scenario.transient(1, 1600, spacing=8)
    record = run(binaries, scenario, records=True)
    summary = check(scenario, record)
    assert summary[0]["transients"] == [0, 2] and summary[1]["transients"] == [1, 3]
    assert summary[0]["dropped"] == 0 and summary[1]["dropped"] == 0
    quant_re, quant_im, _totals = scenario.quantized()
    check_records(scenario, record, quant_re, quant_im)


def test_transient_word_held_until_ready(binaries):
    """A readout that offers the first word in the cycle after the start
    holds it while the ready it sees is still low, for two cycles, and the
    buffer must write it once. The second frame on each port starts on a
    buffer that has just been read out."""
    scenario = base_scenario("transient_held", 83, blocks=6)
    for port in range(2):
        scenario.transient(port, 100, first=0)
        scenario.transient(port, 100, spacing=4, first=0)
    record = run(binaries, scenario)
    summary = check(scenario, record)
    assert summary[0]["transients"] == [0, 1] and summary[1]["transients"] == [2, 3]
    assert summary[0]["held"] == 4 and summary[1]["held"] == 4
    assert summary[0]["dropped"] == 0 and summary[1]["dropped"] == 0


def test_transient_at_load(binaries):
    """The load of the specification's link budget: beams on both ports,
    transient readout at the beam rate on both (a word every 6 cycles, one
    frame per 512 samples) and two dumps on port A. Nothing is dropped."""
    scenario = base_scenario("transient_load", 83)
    for number in range(13):
        for port in (0, 1):
            scenario.transient(port, 200 + 512 * number, spacing=6)
    scenario.dump(1000)
    scenario.dump(4000, partial=True)
    record = run(binaries, scenario)
    summary = check(scenario, record, dump_frames_expected=6)
    for port in (0, 1):
        assert summary[port]["dropped"] == 0
        assert len(summary[port]["transients"]) == 13
    assert record["counts"][("dumps_sent", 0)] == 2
    assert record["counts"][("buffered_high", 0)] > 0


def test_transient_saturated(binaries):
    """Transient frames as fast as the buffers free (a word every 3 cycles)
    beside beams and four dumps on port A at 240-frame integrations, offered
    for single cycles: the transient frames wait for FIFO room behind beam
    and dump frames, every dump is read out before the next one starts, and
    no frame is dropped."""
    scenario = base_scenario("transient_saturated", 85, blocks=16)
    for number in range(28):
        for port in (0, 1):
            scenario.transient(port, 0)
    for number in range(4):
        scenario.dump(1000 + 1200 * number)
    record = run(binaries, scenario, single_offers=True)
    summary = check(scenario, record, dump_frames_expected=12)
    for port in (0, 1):
        assert summary[port]["dropped"] == 0
        assert len(summary[port]["transients"]) == 28
    assert record["counts"][("dumps_sent", 0)] == 4
    starts = [float(e[-1]) for e in record["events"] if e[0] == "dump" and e[2] != "done"]
    done = [float(e[-1]) for e in record["events"] if e[0] == "dump" and e[2] == "done"]
    for number in range(3):
        assert done[number] < starts[number + 1], f"dump {number} still read at the next dump"


def test_transient_link_down(binaries):
    """Port A loses its link while a transient frame is filled: every word is
    still taken, the frame is dropped and counted, and the next frame goes
    once the link is back. Port B's readout drops three packets of its own,
    counted in its FRAMES_DROPPED."""
    scenario = base_scenario("transient_link", 87, blocks=8)
    scenario.transient(0, 600)
    scenario.event(600, "link_in_transient", 0, 300)
    scenario.event(1400, "link", 0, 1)
    scenario.transient(0, 2000)
    scenario.transient(1, 600)
    scenario.event(900, "transient_drop", 1, 3)
    record = run(binaries, scenario)
    summary = check(scenario, record)
    assert summary[0]["transients"] == [1]
    assert summary[1]["transients"] == [2]
    assert summary[1]["transient_pulses"] == 3 and summary[1]["dropped"] == 3
    assert any(e[0] == "link_dropped_in_transient" for e in record["events"])
    # beam frames are dropped while the link is down, the transient frame too
    assert summary[0]["dropped"] >= 1 + 1


def test_transient_tx_reset(binaries):
    """A transmit reset while port B's transient frame is filled: the frame
    is full while the port cannot take frames, so it is dropped and counted,
    and the next one goes after the release."""
    scenario = base_scenario("transient_tx_reset", 95, blocks=6)
    scenario.transient(1, 600)
    scenario.event(650, "txreset", 1, 0)
    scenario.event(900, "txreset", 0, 0)
    scenario.transient(1, 1500)
    record = run(binaries, scenario)
    summary = check(scenario, record, truncated_allowed=(1, 1))
    assert summary[1]["transients"] == [1]
    filled = [t for kind, p, n, t in record["transient"] if kind == "filled" and n == 0]
    released = [float(e[-1]) for e in record["events"] if e[0] == "txreset" and e[1] == "0"]
    assert filled and released and filled[0] < released[0], "frame 0 not full inside the reset"


def test_transient_array_reset(binaries):
    """An array reset while port A's transient frame is filled and port B's
    waits to be sent: the buffers are not reset, both frames go out after
    the release, and nothing else of them is counted."""
    scenario = Scenario("transient_array_reset", 89)
    scenario.segment(3 * 6_250_000 + 440, 24 + 512 * 3 + 40)
    scenario.transient(1, 24 + 512 * 3 + 30)
    scenario.transient(0, 24 + 512 * 3 + 39, spacing=6)
    scenario.event(24 + 512 * 3 + 40, "arrayreset", 400, 0)
    scenario.segment(4 * 6_250_000 + 416, 32 + 512 * 3 + 60)
    record = run(binaries, scenario)
    summary = check(scenario, record, identification_restarts=True)
    assert summary[0]["transients"] == [1] and summary[1]["transients"] == [0]


def test_icarus_four_state(binaries):
    """A short run under Icarus, four-state, with a transient frame on each
    port: no unknown value reaches the pins, the status outputs or the
    frames, and the frames pass the same checks."""
    scenario = base_scenario("icarus", 71, blocks=3)
    scenario.dump(300)
    scenario.transient(0, 200)
    scenario.transient(1, 400)
    directory = BUILD / "cases" / scenario.name
    scenario.write(directory)
    timescale = BUILD / "icarus_timescale.sv"
    timescale.write_text("`timescale 1ns / 1fs\n")
    image = BUILD / "icarus" / "tb_net.vvp"
    image.parent.mkdir(parents=True, exist_ok=True)
    # The primitive models carry their own timescale, so the testbench's
    # femtosecond precision is set in a file compiled after them.
    sources = BENCH[:2] + [timescale] + RTL + BENCH[2:]
    result = subprocess.run(["iverilog", "-g2012", "-s", "tb_net", "-o", str(image)]
                            + [str(p) for p in sources], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    out = directory / "frames.txt"
    result = subprocess.run(["vvp", "-n", str(image), f"+stim={directory}", f"+out={out}"],
                            cwd=directory, capture_output=True, text=True, timeout=SIM_TIMEOUT)
    assert result.returncode == 0 and "ERROR" not in result.stdout, result.stdout[-3000:]
    text = out.read_text()
    lines = [line for line in text.splitlines() if line.startswith(("FRAME", "COUNT"))]
    assert not any(set(word) & set("xXzZ") for line in lines for word in line.split()[1:]
                   if word not in ("frames_sent", "rx_frames", "rx_sent", "rx_counted",
                                   "link_status", "saturations", "dumps_sent", "dropped",
                                   "lost", "dump_staged", "timing_errors", "take_queued_max")), \
        "unknown value in the testbench output"
    summary = check(scenario, parse(text), dump_frames_expected=3)
    assert summary[0]["dropped"] == 0 and len(summary[1]["beams"]) == 3
    assert summary[0]["transients"] == [0] and summary[1]["transients"] == [1]


def test_checker_rejects_bad_frames():
    """The frame checks fail on a corrupted byte, a wrong checksum and a
    requantizer that rounds ties up."""
    good = bytes(nf.PREAMBLE) + build_frame()
    nf.decode_frame(good)
    corrupted = bytearray(good)
    corrupted[100] ^= 0x01
    with pytest.raises(nf.FrameError, match="FCS"):
        nf.decode_frame(bytes(corrupted))
    bad_checksum = bytearray(build_frame(checksum_error=True))
    with pytest.raises(nf.FrameError, match="checksum"):
        nf.decode_frame(bytes(nf.PREAMBLE) + bytes(bad_checksum))
    assert nf.requantize(-3, 1) == (-2, False)
    assert nf.requantize(3, 1) == (2, False)
    assert nf.requantize(-254, 1) == (-127, False)
    assert nf.requantize(-255, 1) == (-127, True)
    assert nf.requantize(128, 0) == (127, True)


def test_checker_rejects_bad_transient():
    """The transient frame check fails on a word whose two beams leave in the
    wrong order, on a wrong converter mask and on a wrong weight bank."""
    scenario = Scenario("checker_transient", 93)
    number = scenario.transient(1, 0)
    frame = scenario.transients[number]
    raw = model_transient_frame(scenario, number, 1, {"identification": 9})
    fields = nf.decode_frame(bytes(nf.PREAMBLE) + raw)
    assert check_transient(scenario, 1, fields) == number
    swapped = bytearray(fields["payload"])
    swapped[36:38], swapped[38:40] = swapped[38:40], swapped[36:38]
    with pytest.raises(AssertionError, match="payload byte 20 "):
        check_transient(scenario, 1, dict(fields, payload=bytes(swapped)))
    with pytest.raises(AssertionError, match="mask"):
        check_transient(scenario, 1, dict(fields, mask=frame["mask"] ^ 1))
    with pytest.raises(AssertionError):
        check_transient(scenario, 1, dict(fields, flags=frame["bank"] ^ 1))


def build_frame(checksum_error=False):
    import struct
    import zlib
    payload = bytes(nf.DUMP_PAYLOAD_BYTES)
    ip = bytearray(struct.pack(">BBHHHBBHII", 0x45, 0, 20 + 8 + len(payload), 7, 0x4000, 64, 17, 0,
                               0x0A010002, 0x0A010001))
    checksum = 0xFFFF - nf.ones_complement_sum(bytes(ip))
    ip[10:12] = struct.pack(">H", checksum ^ (1 if checksum_error else 0))
    payload = bytearray(payload)
    payload[8] = nf.TYPE_DUMP
    payload[9] = nf.FORMAT_VERSION
    frame = (bytes(6) + bytes(6) + struct.pack(">H", 0x0800) + bytes(ip)
             + struct.pack(">HHHH", 1, 2, 8 + len(payload), 0) + bytes(payload))
    return frame + zlib.crc32(frame).to_bytes(4, "little")



def test_model_payloads_at_format_version_2():
    """The model's beam and transient payloads equal those of net_frames for
    every beam and transient packet of both ports, five-beam ones included."""
    rng = np.random.default_rng(101)
    quant = rng.integers(-127, 128, size=(nf.PACKET_SAMPLES, BEAMS, 2))
    samples = [([int(v) for v in sample[:, 0]], [int(v) for v in sample[:, 1]]) for sample in quant]
    for kind, layout in ((nf.TYPE_BEAM, nf.BEAM_BEAMS), (nf.TYPE_TRANSIENT, nf.TRANSIENT_BEAMS)):
        for port in (0, 1):
            beams = list(layout[port])
            packet = model_packets.BeamPacket(count=2048 * 77, first_beam=nf.FIRST_BEAM[port], mask=5,
                                              bank=1, station_id=STATION_ID,
                                              quant_re=quant[:, beams, 0], quant_im=quant[:, beams, 1],
                                              kind=kind)
            expected = (nf.app_header(2048 * 77, kind, nf.FIRST_BEAM[port], len(beams), 5, 1, STATION_ID)
                        + nf.beam_payload(samples, beams))
            assert model_packets.build_beam_payload(packet) == expected, (kind, port)


def test_checker_rejects_wrong_lengths():
    """A five-beam frame passes with port B's beam lengths and fails against
    port A's, and one whose IPv4 total length keeps the four-beam 4,140 is
    rejected."""
    import struct
    import zlib
    payload = nf.app_header(0, nf.TYPE_BEAM, 4, 5, 0, 0, STATION_ID) + bytes(nf.beam_payload_bytes(5) - 16)
    frame = model_packets.build_frame(payload, model_port(1), (1, 2), 3)
    fields = nf.decode_frame(nf.PREAMBLE + frame)
    lengths = (fields["ip_length"], fields["udp_length"], fields["frame_bytes"])
    assert lengths == nf.LENGTHS[(1, nf.TYPE_BEAM)] == (5164, 5144, 5182)
    assert lengths != nf.LENGTHS[(0, nf.TYPE_BEAM)]
    bad = bytearray(frame[:-4])
    bad[16:18] = struct.pack(">H", 4140)
    bad[24:26] = b"\x00\x00"
    bad[24:26] = struct.pack(">H", 0xFFFF - nf.ones_complement_sum(bytes(bad[14:34])))
    bad = bytes(bad) + zlib.crc32(bytes(bad)).to_bytes(4, "little")
    with pytest.raises(nf.FrameError, match="IPv4 total length 4140"):
        nf.decode_frame(nf.PREAMBLE + bad)
