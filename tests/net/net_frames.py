# ----------------------------------------------------------------------------
# net_frames.py  frame decoding and packet checks for the network unit
# ----------------------------------------------------------------------------
import struct
import zlib

PREAMBLE = bytes([0x55] * 7 + [0xD5])
ETHERTYPE_IPV4 = 0x0800
HEADER_BYTES = 42
APP_HEADER_BYTES = 16
PACKET_SAMPLES = 512
PACKET_BASELINES = 176
DUMP_PAYLOAD_BYTES = APP_HEADER_BYTES + 48 + PACKET_BASELINES * 16
TYPE_BEAM = 0x01
TYPE_DUMP = 0x02
TYPE_TRANSIENT = 0x03
FORMAT_VERSION = 0x02
QUANT_LIMIT = 127

# beams of each port, A = 0 and B = 1, in payload order
BEAM_BEAMS = ((0, 1, 2, 3), (4, 5, 6, 7, 8))
TRANSIENT_BEAMS = ((0, 1, 2, 3, 8), (4, 5, 6, 7))
FIRST_BEAM = (0, 4)

# IPv4 total length, UDP length and frame with FCS of each frame, as the
# specification's framing table gives them
LENGTHS = {
    (0, TYPE_BEAM): (4140, 4120, 4158),
    (0, TYPE_TRANSIENT): (5164, 5144, 5182),
    (0, TYPE_DUMP): (2908, 2888, 2926),
    (1, TYPE_BEAM): (5164, 5144, 5182),
    (1, TYPE_TRANSIENT): (4140, 4120, 4158),
}


def beam_payload_bytes(beams):
    return APP_HEADER_BYTES + PACKET_SAMPLES * beams * 2


FRAME_BYTES = {HEADER_BYTES + beam_payload_bytes(4) + 4, HEADER_BYTES + beam_payload_bytes(5) + 4,
               HEADER_BYTES + DUMP_PAYLOAD_BYTES + 4}


class FrameError(Exception):
    pass


def requantize(value, shift):
    """Shift right, round half away from zero, saturate to +/-127."""
    if shift == 0:
        rounded = value
    else:
        half = 1 << (shift - 1)
        rounded = (value + half) >> shift if value >= 0 else -((half - value) >> shift)
    saturated = rounded > QUANT_LIMIT or rounded < -QUANT_LIMIT
    return max(-QUANT_LIMIT, min(QUANT_LIMIT, rounded)), saturated


def ones_complement_sum(data):
    total = 0
    for (word,) in struct.iter_unpack(">H", data):
        total += word
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def decode_frame(raw):
    """Strip preamble and FCS, check every Ethernet, IPv4 and UDP field that
    does not depend on the port settings, and return the fields."""
    if raw[:8] != PREAMBLE:
        raise FrameError(f"preamble/SFD {raw[:8].hex()}")
    body = raw[8:]
    if len(body) not in FRAME_BYTES:
        raise FrameError(f"frame of {len(body)} bytes")
    fcs = int.from_bytes(body[-4:], "little")
    if zlib.crc32(body[:-4]) != fcs:
        raise FrameError("FCS mismatch")
    frame = body[:-4]

    dst_mac, src_mac, ethertype = frame[0:6], frame[6:12], struct.unpack(">H", frame[12:14])[0]
    if ethertype != ETHERTYPE_IPV4:
        raise FrameError(f"ethertype {ethertype:#06x}")

    ip = frame[14:34]
    (version_ihl, dscp_ecn, total_length, identification, flags_fragment,
     ttl, protocol, _checksum, src_ip, dst_ip) = struct.unpack(">BBHHHBBHII", ip)
    if version_ihl != 0x45 or dscp_ecn != 0 or flags_fragment != 0x4000:
        raise FrameError(f"IPv4 fields {version_ihl:#x} {dscp_ecn:#x} {flags_fragment:#x}")
    if ttl != 64 or protocol != 17:
        raise FrameError(f"TTL {ttl} protocol {protocol}")
    if ones_complement_sum(ip) != 0xFFFF:
        raise FrameError("IPv4 header checksum")
    if total_length != len(frame) - 14:
        raise FrameError(f"IPv4 total length {total_length} for {len(frame) - 14}")

    src_port, dst_port, udp_length, udp_checksum = struct.unpack(">HHHH", frame[34:42])
    if udp_length != len(frame) - 34 or udp_checksum != 0:
        raise FrameError(f"UDP length {udp_length} checksum {udp_checksum:#x}")

    payload = frame[42:]
    (count, kind, version, field10, field11, mask, flags, station) = struct.unpack(
        ">QBBBBBBH", payload[:16])
    if version != FORMAT_VERSION:
        raise FrameError(f"format version {version}")
    if mask & 0xF0:
        raise FrameError(f"mask byte {mask:#x}")
    if kind in (TYPE_BEAM, TYPE_TRANSIENT) and (
            field11 not in (4, 5) or len(payload) != beam_payload_bytes(field11)):
        raise FrameError(f"beam payload of {len(payload)} bytes for {field11} beams")
    if kind == TYPE_DUMP and len(payload) != DUMP_PAYLOAD_BYTES:
        raise FrameError("dump payload length")
    if kind not in (TYPE_BEAM, TYPE_DUMP, TYPE_TRANSIENT):
        raise FrameError(f"header type {kind}")

    return {
        "dst_mac": int.from_bytes(dst_mac, "big"),
        "src_mac": int.from_bytes(src_mac, "big"),
        "identification": identification,
        "src_ip": src_ip,
        "dst_ip": dst_ip,
        "src_port": src_port,
        "dst_port": dst_port,
        "count": count,
        "kind": kind,
        "field10": field10,
        "field11": field11,
        "mask": mask,
        "flags": flags,
        "station": station,
        "payload": payload,
        "ip_length": total_length,
        "udp_length": udp_length,
        "frame_bytes": len(body),
    }


def beam_payload(samples, beams):
    """Payload bytes after the header for 512 samples of (re[9], im[9]),
    the listed beams of each sample in turn."""
    data = bytearray()
    for re, im in samples:
        for k in beams:
            data += struct.pack(">bb", re[k], im[k])
    return bytes(data)


def app_header(count, kind, field10, field11, mask, flags, station):
    return struct.pack(">QBBBBBBH", count, kind, FORMAT_VERSION, field10, field11, mask, flags,
                       station)


def transient_words(records, port):
    """The words of port p's transient frame from 512 records of nine beams,
    records[r][k] = (I, Q). Halfword h = {I, Q} runs over the port's beams
    of each record in turn, and word w = {halfword 2w + 1, halfword 2w}."""
    halfwords = []
    for record in records:
        for k in TRANSIENT_BEAMS[port]:
            i, q = record[k]
            halfwords.append((int(i) & 0xFF) << 8 | (int(q) & 0xFF))
    return [halfwords[2 * w] | halfwords[2 * w + 1] << 16 for w in range(len(halfwords) // 2)]


def dump_payload(info, words, packet):
    data = bytearray(struct.pack(">II", info["length"], info["frames"]))
    for value in info["pair_valid"]:
        data += struct.pack(">I", value)
    for re, im in words[PACKET_BASELINES * packet:PACKET_BASELINES * (packet + 1)]:
        data += struct.pack(">qq", re, im)
    return bytes(data)


def dump_mask(info):
    mask = 0
    for converter, pair in enumerate((0, 4, 7, 9)):
        if info["pair_valid"][pair] != info["frames"]:
            mask |= 1 << converter
    return mask
