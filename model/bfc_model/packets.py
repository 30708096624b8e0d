# ----------------------------------------------------------------------------
# packets.py  beam, dump and transient payloads, UDP framing
# ----------------------------------------------------------------------------
from dataclasses import dataclass, field

import numpy as np

from .constants import (BASELINES, BEAMS, CONVERTER_PAIRS, DECIMATION, FORMAT_VERSION,
                        PACKET_SAMPLES, PORT_A_BEAMS)

# ---------------------------------------------------------------- header fields
HEADER_BYTES = 16
TYPE_BEAM = 0x01
TYPE_DUMP = 0x02
TYPE_TRANSIENT = 0x03
FLAG_BANK = 0x01
FLAG_PARTIAL = 0x02
FLAG_INCOMPLETE = 0x04

# ---------------------------------------------------------------- port layout
PORTS = 2
BEAM_PORT_BEAMS = (tuple(range(PORT_A_BEAMS)), tuple(range(PORT_A_BEAMS, BEAMS)))
TRANSIENT_PORT_BEAMS = (BEAM_PORT_BEAMS[0] + (BEAMS - 1,), BEAM_PORT_BEAMS[1][:-1])
FIRST_BEAM = (0, PORT_A_BEAMS)

DUMP_PACKETS = 3
DUMP_BASELINES = BASELINES // DUMP_PACKETS
DUMP_INFO_BYTES = 8 + 4 * len(CONVERTER_PAIRS)
DUMP_PAYLOAD_BYTES = HEADER_BYTES + DUMP_INFO_BYTES + DUMP_BASELINES * 16

# ---------------------------------------------------------------- framing
PREAMBLE = bytes([0x55] * 7 + [0xD5])
MIN_GAP_BYTES = 12
ETHERTYPE_IPV4 = 0x0800
ETHERNET_HEADER_BYTES = 14
IPV4_HEADER_BYTES = 20
UDP_HEADER_BYTES = 8
FCS_BYTES = 4
IPV4_FLAGS_DF = 0x4000
IPV4_TTL = 64
IPV4_PROTOCOL_UDP = 17


class PacketError(ValueError):
    pass


def frame_bytes(payload_bytes):
    return ETHERNET_HEADER_BYTES + IPV4_HEADER_BYTES + UDP_HEADER_BYTES + payload_bytes + FCS_BYTES


def length_fields(payload_bytes):
    """UDP length and IPv4 total length of a payload."""
    udp_length = UDP_HEADER_BYTES + payload_bytes
    return udp_length, IPV4_HEADER_BYTES + udp_length


# ---------------------------------------------------------------- crc32
def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ 0xEDB88320 if value & 1 else value >> 1
        table.append(value)
    return tuple(table)


CRC_TABLE = _crc_table()


def crc32(data):
    value = 0xFFFFFFFF
    for byte in bytes(data):
        value = CRC_TABLE[(value ^ byte) & 0xFF] ^ (value >> 8)
    return value ^ 0xFFFFFFFF


def ipv4_checksum(header):
    header = bytes(header)
    total = sum(int.from_bytes(header[i:i + 2], "big") for i in range(0, len(header), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


# ---------------------------------------------------------------- common header
@dataclass
class Header:
    count: int
    kind: int
    index: int
    size: int
    mask: int
    flags: int
    station_id: int


def build_header(header):
    return (header.count.to_bytes(8, "big") +
            bytes([header.kind, FORMAT_VERSION, header.index, header.size,
                   header.mask & 0x0F, header.flags]) +
            header.station_id.to_bytes(2, "big"))


def parse_header(payload):
    if len(payload) < HEADER_BYTES:
        raise PacketError("payload shorter than the header")
    if payload[9] != FORMAT_VERSION:
        raise PacketError("format version 0x%02x" % payload[9])
    if payload[12] & 0xF0:
        raise PacketError("converter mask has bits above 3")
    return Header(count=int.from_bytes(payload[0:8], "big"), kind=payload[8],
                  index=payload[10], size=payload[11], mask=payload[12],
                  flags=payload[13], station_id=int.from_bytes(payload[14:16], "big"))


# ---------------------------------------------------------------- beam payload
def port_beams(kind, port):
    """Beams of a beam or transient packet of a port, in payload order."""
    if kind == TYPE_BEAM:
        return BEAM_PORT_BEAMS[port]
    if kind == TYPE_TRANSIENT:
        return TRANSIENT_PORT_BEAMS[port]
    raise PacketError("header type 0x%02x has no beams" % kind)


def packet_port(kind, first_beam, beam_count):
    """Port of a beam or transient packet from header bytes 10 and 11."""
    for port in range(PORTS):
        if first_beam == FIRST_BEAM[port] and beam_count == len(port_beams(kind, port)):
            return port
    raise PacketError("beam fields %d, %d in header type 0x%02x" % (first_beam, beam_count, kind))


def beam_payload_bytes(beam_count):
    return HEADER_BYTES + PACKET_SAMPLES * beam_count * 2


def payload_bytes(kind, port):
    """UDP payload of a frame kind on a port: 4,112 B for four beams,
    5,136 B for five, 2,880 B for a dump."""
    if kind == TYPE_DUMP:
        return DUMP_PAYLOAD_BYTES
    return beam_payload_bytes(len(port_beams(kind, port)))


@dataclass
class BeamPacket:
    count: int
    first_beam: int
    mask: int
    bank: int
    station_id: int
    quant_re: np.ndarray
    quant_im: np.ndarray
    kind: int = TYPE_BEAM
    incomplete: bool = False

    @property
    def port(self):
        return packet_port(self.kind, self.first_beam, np.shape(self.quant_re)[1])

    @property
    def beams(self):
        return port_beams(self.kind, self.port)


def port_packet(kind, port, count, mask, bank, station_id, quant_re, quant_im):
    """Packet of one port from (512, 9) requantized beams of all beams."""
    columns = list(port_beams(kind, port))
    return BeamPacket(count=count, first_beam=FIRST_BEAM[port], mask=mask, bank=bank,
                      station_id=station_id, quant_re=np.asarray(quant_re)[:, columns],
                      quant_im=np.asarray(quant_im)[:, columns], kind=kind)


def transient_packets(block, mask, bank, station_id, quant_re, quant_im):
    """Port A and port B transient packets of ring block m (count 2,048 m)
    from its 512 records as (512, 9) requantized beams."""
    count = block * PACKET_SAMPLES * DECIMATION
    return tuple(port_packet(TYPE_TRANSIENT, port, count, mask, bank, station_id,
                             quant_re, quant_im) for port in range(PORTS))


def build_beam_payload(packet):
    quant_re = np.asarray(packet.quant_re, dtype=np.int64)
    quant_im = np.asarray(packet.quant_im, dtype=np.int64)
    if quant_re.ndim != 2 or quant_re.shape[0] != PACKET_SAMPLES or quant_im.shape != quant_re.shape:
        raise PacketError("beam packet needs (512, beams) samples")
    beam_count = quant_re.shape[1]
    packet_port(packet.kind, packet.first_beam, beam_count)
    flags = (FLAG_BANK if packet.bank else 0) | (FLAG_INCOMPLETE if packet.incomplete else 0)
    header = Header(count=packet.count, kind=packet.kind, index=packet.first_beam,
                    size=beam_count, mask=packet.mask, flags=flags,
                    station_id=packet.station_id)
    body = np.stack([quant_re, quant_im], axis=2).astype(np.int8).tobytes()
    return build_header(header) + body


def parse_beam_payload(payload):
    header = parse_header(payload)
    if header.kind not in (TYPE_BEAM, TYPE_TRANSIENT):
        raise PacketError("header type 0x%02x is not a beam packet" % header.kind)
    packet_port(header.kind, header.index, header.size)
    if len(payload) != beam_payload_bytes(header.size):
        raise PacketError("beam payload of %d bytes for %d beams" % (len(payload), header.size))
    body = np.frombuffer(payload[HEADER_BYTES:], dtype=np.int8).reshape(
        PACKET_SAMPLES, header.size, 2).astype(np.int64)
    return BeamPacket(count=header.count, first_beam=header.index, mask=header.mask,
                      bank=header.flags & FLAG_BANK, station_id=header.station_id,
                      quant_re=body[:, :, 0], quant_im=body[:, :, 1], kind=header.kind,
                      incomplete=bool(header.flags & FLAG_INCOMPLETE))


# ---------------------------------------------------------------- dump payload
@dataclass
class DumpPacket:
    count: int
    index: int
    mask: int
    partial: bool
    station_id: int
    int_length: int
    frames: int
    pair_valid: tuple
    re: np.ndarray
    im: np.ndarray


def dump_packets(dump, station_id):
    packets = []
    for index in range(DUMP_PACKETS):
        span = slice(index * DUMP_BASELINES, (index + 1) * DUMP_BASELINES)
        packets.append(DumpPacket(count=dump.first_count, index=index, mask=dump.converter_mask,
                                  partial=bool(dump.partial), station_id=station_id,
                                  int_length=dump.int_length, frames=dump.frames,
                                  pair_valid=tuple(dump.pair_valid),
                                  re=np.asarray(dump.re[span]), im=np.asarray(dump.im[span])))
    return packets


def build_dump_payload(packet):
    header = Header(count=packet.count, kind=TYPE_DUMP, index=packet.index,
                    size=DUMP_BASELINES, mask=packet.mask,
                    flags=FLAG_PARTIAL if packet.partial else 0, station_id=packet.station_id)
    info = packet.int_length.to_bytes(4, "big") + packet.frames.to_bytes(4, "big")
    info += b"".join(int(count).to_bytes(4, "big") for count in packet.pair_valid)
    body = bytearray()
    for re, im in zip(packet.re, packet.im):
        body += int(re).to_bytes(8, "big", signed=True) + int(im).to_bytes(8, "big", signed=True)
    return build_header(header) + info + bytes(body)


def parse_dump_payload(payload):
    header = parse_header(payload)
    if header.kind != TYPE_DUMP:
        raise PacketError("header type 0x%02x is not a dump packet" % header.kind)
    if len(payload) != DUMP_PAYLOAD_BYTES:
        raise PacketError("dump payload of %d bytes" % len(payload))
    if header.index >= DUMP_PACKETS or header.size != DUMP_BASELINES:
        raise PacketError("dump fields %d, %d" % (header.index, header.size))
    if header.flags & ~FLAG_PARTIAL:
        raise PacketError("dump flags 0x%02x" % header.flags)
    offset = HEADER_BYTES
    int_length = int.from_bytes(payload[offset:offset + 4], "big")
    frames = int.from_bytes(payload[offset + 4:offset + 8], "big")
    pair_valid = tuple(int.from_bytes(payload[offset + 8 + 4 * i:offset + 12 + 4 * i], "big")
                       for i in range(len(CONVERTER_PAIRS)))
    body = np.frombuffer(payload[HEADER_BYTES + DUMP_INFO_BYTES:], dtype=">i8").reshape(-1, 2)
    return DumpPacket(count=header.count, index=header.index, mask=header.mask,
                      partial=bool(header.flags & FLAG_PARTIAL), station_id=header.station_id,
                      int_length=int_length, frames=frames, pair_valid=pair_valid,
                      re=body[:, 0].astype(np.int64), im=body[:, 1].astype(np.int64))


def parse_payload(payload):
    if len(payload) < HEADER_BYTES:
        raise PacketError("payload shorter than the header")
    if payload[8] == TYPE_DUMP:
        return parse_dump_payload(payload)
    if payload[8] in (TYPE_BEAM, TYPE_TRANSIENT):
        return parse_beam_payload(payload)
    raise PacketError("unknown header type 0x%02x" % payload[8])


# ---------------------------------------------------------------- port settings
@dataclass
class PortConfig:
    enable: bool = True
    src_mac: int = 0x02_00_00_00_00_01
    dst_mac: int = 0x02_00_00_00_00_F0
    src_ip: int = 0xC0_A8_01_0A
    dst_ip: int = 0xC0_A8_01_F0
    beam_ports: tuple = (0x4000, 0x4000)
    dump_ports: tuple = (0x4001, 0x4001)
    transient_ports: tuple = (0x4002, 0x4002)
    first_identification: int = 0


# ---------------------------------------------------------------- frames
def build_frame(payload, port, udp_ports, identification):
    """Ethernet II frame from destination MAC to FCS, without preamble."""
    payload = bytes(payload)
    udp_length, total_length = length_fields(len(payload))
    ip_header = bytearray(
        bytes([0x45, 0x00]) + total_length.to_bytes(2, "big") +
        (identification & 0xFFFF).to_bytes(2, "big") + IPV4_FLAGS_DF.to_bytes(2, "big") +
        bytes([IPV4_TTL, IPV4_PROTOCOL_UDP, 0, 0]) +
        port.src_ip.to_bytes(4, "big") + port.dst_ip.to_bytes(4, "big"))
    ip_header[10:12] = ipv4_checksum(ip_header).to_bytes(2, "big")
    udp_header = (udp_ports[0].to_bytes(2, "big") + udp_ports[1].to_bytes(2, "big") +
                  udp_length.to_bytes(2, "big") + bytes(2))
    frame = (port.dst_mac.to_bytes(6, "big") + port.src_mac.to_bytes(6, "big") +
             ETHERTYPE_IPV4.to_bytes(2, "big") + bytes(ip_header) + udp_header + payload)
    return frame + crc32(frame).to_bytes(4, "little")


def wire_bytes(frame):
    return PREAMBLE + bytes(frame)


@dataclass
class ParsedFrame:
    dst_mac: int
    src_mac: int
    identification: int
    src_ip: int
    dst_ip: int
    src_port: int
    dst_port: int
    payload: bytes = field(repr=False)


def parse_frame(data, preamble=False):
    """Checks preamble (optional), FCS, IPv4 header and checksum, UDP and
    lengths, and raises PacketError on the first fault."""
    data = bytes(data)
    if preamble:
        if data[:len(PREAMBLE)] != PREAMBLE:
            raise PacketError("bad preamble or SFD")
        data = data[len(PREAMBLE):]
    if len(data) < 64:
        raise PacketError("frame of %d bytes is a runt" % len(data))
    body, fcs = data[:-FCS_BYTES], data[-FCS_BYTES:]
    if crc32(body).to_bytes(4, "little") != fcs:
        raise PacketError("bad FCS")
    if int.from_bytes(body[12:14], "big") != ETHERTYPE_IPV4:
        raise PacketError("ethertype 0x%04x" % int.from_bytes(body[12:14], "big"))
    ip_header = body[14:34]
    if ip_header[0] != 0x45 or ip_header[1] != 0:
        raise PacketError("IPv4 version, IHL or DSCP")
    if ipv4_checksum(ip_header) != 0:
        raise PacketError("bad IPv4 header checksum")
    total_length = int.from_bytes(ip_header[2:4], "big")
    if total_length != len(body) - ETHERNET_HEADER_BYTES:
        raise PacketError("IPv4 total length %d for %d bytes" %
                          (total_length, len(body) - ETHERNET_HEADER_BYTES))
    if int.from_bytes(ip_header[6:8], "big") != IPV4_FLAGS_DF:
        raise PacketError("IPv4 flags or fragment offset")
    if ip_header[8] != IPV4_TTL or ip_header[9] != IPV4_PROTOCOL_UDP:
        raise PacketError("IPv4 TTL or protocol")
    udp_header = body[34:42]
    if int.from_bytes(udp_header[4:6], "big") != total_length - IPV4_HEADER_BYTES:
        raise PacketError("UDP length")
    if udp_header[6:8] != bytes(2):
        raise PacketError("UDP checksum must be zero")
    return ParsedFrame(dst_mac=int.from_bytes(body[0:6], "big"),
                       src_mac=int.from_bytes(body[6:12], "big"),
                       identification=int.from_bytes(ip_header[4:6], "big"),
                       src_ip=int.from_bytes(ip_header[12:16], "big"),
                       dst_ip=int.from_bytes(ip_header[16:20], "big"),
                       src_port=int.from_bytes(udp_header[0:2], "big"),
                       dst_port=int.from_bytes(udp_header[2:4], "big"),
                       payload=body[42:])


def split_wire_stream(data, enable):
    """Cuts a transmit byte stream (one data byte and one enable per byte
    time) into frames with preamble, and checks the gap between frames."""
    frames, current, gap = [], bytearray(), None
    for byte, active in zip(bytes(data), enable):
        if active:
            if not current and gap is not None and gap < MIN_GAP_BYTES:
                raise PacketError("inter-frame gap of %d bytes" % gap)
            current.append(byte)
            gap = 0
        else:
            if current:
                frames.append(bytes(current))
                current = bytearray()
            if gap is not None:
                gap += 1
    if current:
        frames.append(bytes(current))
    return frames
