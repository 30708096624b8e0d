# ----------------------------------------------------------------------------
# station.py  whole-station run and expected frames per port
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field

import numpy as np

from . import beams, covariance, ddc, packets, requant
from .constants import (BEAMS, BLOCK_RECORDS, CONVERTERS, DECIMATION, ELEMENTS,
                        INT_LENGTH_RESET, PACKET_SAMPLES, REQUANT_SHIFT_RESET)


@dataclass
class RunConfig:
    first_count: int
    weight_re: np.ndarray
    weight_im: np.ndarray
    swap_at: tuple = ()
    int_length: int = INT_LENGTH_RESET
    shifts: tuple = (REQUANT_SHIFT_RESET,) * BEAMS
    dumps_enabled: bool = True
    station_id: int = 0
    ports: tuple = field(default_factory=lambda: (packets.PortConfig(), packets.PortConfig(
        src_mac=0x02_00_00_00_00_02, src_ip=0xC0_A8_01_0B)))


@dataclass
class ExpectedFrame:
    kind: int
    count: int
    index: int
    ready_sample: int
    payload: bytes = field(repr=False)
    frame: bytes = field(repr=False)


@dataclass
class StationResult:
    ddc: ddc.DdcOutput
    beam_sample: np.ndarray
    beam_re: np.ndarray
    beam_im: np.ndarray
    beam_mask: np.ndarray
    beam_bank: np.ndarray
    quant_re: np.ndarray
    quant_im: np.ndarray
    saturated: np.ndarray
    saturations: np.ndarray
    dumps: list
    unfinished_snapshots: int
    beam_packets: list
    frames: tuple
    dropped: tuple


def converter_mask(converter_valid):
    valid = np.asarray(converter_valid, dtype=bool)
    weights = 1 << np.arange(CONVERTERS)
    return ((~valid).astype(np.int64) * weights).sum(axis=-1)


def packet_blocks(beam_sample):
    """Start b of every whole 512-sample block inside the run."""
    if beam_sample.size == 0:
        return []
    first = -(-int(beam_sample[0]) // PACKET_SAMPLES) * PACKET_SAMPLES
    last = int(beam_sample[-1])
    return list(range(first, last - PACKET_SAMPLES + 2, PACKET_SAMPLES))


def run_station(element_samples, converter_valid, config, continued=0):
    """element_samples (N, 32) carry counts config.first_count + n and
    converter_valid (N, 4). The run starts at a restart. The first
    `continued` samples come before a restart that keeps the count: the
    downconverter runs over them, and the outputs start after them."""
    weight_shape = np.shape(config.weight_re)
    if weight_shape != (2, BEAMS, ELEMENTS) or len(config.shifts) != BEAMS:
        raise ValueError("a station run needs (2, %d, 32) weights and %d shifts" % (BEAMS, BEAMS))
    output = ddc.downconvert_array(element_samples, config.first_count, converter_valid)
    if continued:
        keep = output.beam_sample * DECIMATION >= config.first_count + continued
        for name in ("beam_sample", "re", "im", "valid", "accumulator_re", "accumulator_im"):
            setattr(output, name, getattr(output, name)[keep])
    beam_sample = output.beam_sample
    bank = beams.bank_schedule(beam_sample, config.swap_at)
    beam_re, beam_im = beams.form_beams(output.re, output.im,
                                        config.weight_re, config.weight_im, bank)
    quant_re, quant_im, saturated, saturations = requant.requantize_beams(
        beam_re, beam_im, config.shifts)
    mask = converter_mask(output.valid)
    dumps, unfinished = covariance.integrate(beam_sample, output.re, output.im,
                                             output.valid, config.int_length)

    beam_packets = []
    for start in packet_blocks(beam_sample):
        rows = slice(start - int(beam_sample[0]), start - int(beam_sample[0]) + PACKET_SAMPLES)
        for port in range(packets.PORTS):
            beam_packets.append(packets.port_packet(
                packets.TYPE_BEAM, port, start * DECIMATION,
                int(np.bitwise_or.reduce(mask[rows])), int(bank[rows][0]), config.station_id,
                quant_re[rows], quant_im[rows]))

    frames, dropped = expected_frames(beam_packets, dumps, config)
    return StationResult(ddc=output, beam_sample=beam_sample, beam_re=beam_re, beam_im=beam_im,
                         beam_mask=mask, beam_bank=bank, quant_re=quant_re, quant_im=quant_im,
                         saturated=saturated, saturations=saturations, dumps=dumps,
                         unfinished_snapshots=unfinished, beam_packets=beam_packets,
                         frames=frames, dropped=dropped)


def transient_block(result, block, station_id):
    """Port A and port B transient packets of ring block m, formed from the
    run's records, or None when the run did not form all 512 records. The
    mask and bank come from the records as the block's metadata holds them."""
    first = block * BLOCK_RECORDS - int(result.beam_sample[0]) if result.beam_sample.size else -1
    if first < 0 or first + BLOCK_RECORDS > result.beam_sample.size:
        return None
    rows = slice(first, first + BLOCK_RECORDS)
    bank = result.beam_bank[rows]
    if np.any(bank != bank[0]):
        raise ValueError("block %d holds two weight banks" % block)
    return packets.transient_packets(block, int(np.bitwise_or.reduce(result.beam_mask[rows])),
                                     int(bank[0]), station_id, result.quant_re[rows],
                                     result.quant_im[rows])


def expected_frames(beam_packets, dumps, config):
    """Frames per port in nominal order: each item goes out when its last
    sample is ready, beam frames ahead of dump frames ready at the same
    sample. The hardware may place dump frames later among the beam frames
    of port A (see check_port_frames)."""
    queues = ([], [])
    for packet in beam_packets:
        payload = packets.build_beam_payload(packet)
        ready = packet.count // DECIMATION + PACKET_SAMPLES - 1
        queues[packet.port].append((ready, 0, packets.TYPE_BEAM, packet.count, packet.first_beam, payload))
    if config.dumps_enabled:
        for dump in dumps:
            for packet in packets.dump_packets(dump, config.station_id):
                payload = packets.build_dump_payload(packet)
                queues[0].append((dump.last_beam_sample, 1, packets.TYPE_DUMP, packet.count,
                                  packet.index, payload))

    frames, dropped = [], []
    for port_number, queue in enumerate(queues):
        port = config.ports[port_number]
        queue.sort(key=lambda item: (item[0], item[1]))
        port_frames = []
        if port.enable:
            identification = port.first_identification
            for ready, _, kind, count, index, payload in queue:
                udp_ports = port.beam_ports if kind == packets.TYPE_BEAM else port.dump_ports
                frame = packets.build_frame(payload, port, udp_ports, identification)
                port_frames.append(ExpectedFrame(kind=kind, count=count, index=index,
                                                 ready_sample=ready, payload=payload, frame=frame))
                identification = (identification + 1) & 0xFFFF
        frames.append(port_frames)
        dropped.append(0 if port.enable else len(queue))
    return tuple(frames), tuple(dropped)


def check_port_frames(received, expected, port, preamble=False):
    """Compares frames received on one port with the expected list. Beam
    frames and dump frames must each arrive complete and in order, dump
    frames may sit anywhere among the beam frames, and the IPv4
    identification must rise by one per frame from its first value.
    Returns a list of faults, empty when the port matches."""
    faults = []
    parsed = []
    for number, data in enumerate(received):
        try:
            parsed.append(packets.parse_frame(data, preamble=preamble))
        except packets.PacketError as error:
            faults.append("frame %d: %s" % (number, error))
    if faults:
        return faults

    for number, frame in enumerate(parsed):
        if frame.identification != (parsed[0].identification + number) & 0xFFFF:
            faults.append("frame %d: identification %d" % (number, frame.identification))
        if (frame.dst_mac, frame.src_mac, frame.src_ip, frame.dst_ip) != \
                (port.dst_mac, port.src_mac, port.src_ip, port.dst_ip):
            faults.append("frame %d: addresses" % number)

    for kind, udp_ports, name in ((packets.TYPE_BEAM, port.beam_ports, "beam"),
                                  (packets.TYPE_DUMP, port.dump_ports, "dump")):
        got = [frame for frame in parsed if frame.payload[8] == kind]
        want = [frame for frame in expected if frame.kind == kind]
        if len(got) != len(want):
            faults.append("%d %s frames, expected %d" % (len(got), name, len(want)))
        for number, (frame, reference) in enumerate(zip(got, want)):
            if (frame.src_port, frame.dst_port) != tuple(udp_ports):
                faults.append("%s frame %d: UDP ports" % (name, number))
            if frame.payload != reference.payload:
                faults.append("%s frame %d (count %d): payload differs" %
                              (name, number, reference.count))
    other = [frame for frame in parsed if frame.payload[8] not in (packets.TYPE_BEAM,
                                                                   packets.TYPE_DUMP)]
    if other:
        faults.append("%d frames of another type" % len(other))
    return faults
