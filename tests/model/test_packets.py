# ----------------------------------------------------------------------------
# test_packets.py  format version 2 payloads, UDP framing and parsers
# ----------------------------------------------------------------------------
import zlib

import numpy as np
import pytest

from bfc_model import covariance, packets, ring

HEADER_BYTES = 16
FORMAT_VERSION = 0x02
PACKET_SAMPLES = 512
BEAMS = 9
DUMP_BASELINES = 176
DUMP_INFO_BYTES = 48
BEAM_UDP_LENGTH = 5144
BEAM_IPV4_LENGTH = 5164
BEAM_FRAME_BYTES = 5182
DUMP_UDP_PAYLOAD_BYTES = 2880
DUMP_FRAME_BYTES = 2926
CRC_RESIDUE = 0x2144DF1C
CONVERTERS = 4
CONVERTER_PAIRS = 10
COUNT = 0x0123_4567_89AB_C800

# frame kind and port: beams in payload order, byte 10, UDP payload,
# UDP length, IPv4 total length, frame with FCS
LAYOUT = {
    ("beam", 0):      ((0, 1, 2, 3),    0, 4112, 4120, 4140, 4158),
    ("beam", 1):      ((4, 5, 6, 7, 8), 4, 5136, 5144, 5164, 5182),
    ("transient", 0): ((0, 1, 2, 3, 8), 0, 5136, 5144, 5164, 5182),
    ("transient", 1): ((4, 5, 6, 7),    4, 4112, 4120, 4140, 4158),
}
KINDS = {"beam": 0x01, "transient": 0x03}

PORT = packets.PortConfig(src_mac=0x0200_0000_0A01, dst_mac=0x0200_0000_0BF0,
                          src_ip=0x0A00_0001, dst_ip=0x0A00_00F0,
                          beam_ports=(0x4000, 0x4010), dump_ports=(0x4001, 0x4011))


def big_endian(data, start, size, signed=False):
    return int.from_bytes(data[start:start + size], "big", signed=signed)


def ones_complement_sum(data):
    total = 0
    for offset in range(0, len(data), 2):
        total += big_endian(data, offset, 2)
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def beam_packet(generator, first_beam=4, mask=0b1010, bank=1):
    beam_count = 5 if first_beam else 4
    quant_re, quant_im = generator.integers(-127, 128, (2, PACKET_SAMPLES, beam_count))
    return packets.BeamPacket(count=COUNT, first_beam=first_beam, mask=mask,
                              bank=bank, station_id=0xBEEF, quant_re=quant_re, quant_im=quant_im)


def records(generator):
    """512 records of nine beams, with the int8 extremes in place."""
    quant_re, quant_im = generator.integers(-127, 128, (2, PACKET_SAMPLES, BEAMS))
    quant_re[0, :], quant_im[0, :] = 127, -127
    quant_re[1, :], quant_im[1, :] = -127, 127
    quant_re[2, :], quant_im[2, :] = -1, 0
    return quant_re, quant_im


def expected_payload(kind, port, quant_re, quant_im, mask, flags, station_id, count=COUNT):
    """Payload written out byte by byte from the layout table."""
    beams, first_beam, size = LAYOUT[(kind, port)][:3]
    payload = bytearray(size)
    payload[0:8] = count.to_bytes(8, "big")
    payload[8:16] = bytes([KINDS[kind], FORMAT_VERSION, first_beam, len(beams), mask, flags,
                           station_id >> 8, station_id & 0xFF])
    for s in range(PACKET_SAMPLES):
        for j, beam in enumerate(beams):
            payload[16 + 2 * len(beams) * s + 2 * j] = int(quant_re[s, beam]) & 0xFF
            payload[17 + 2 * len(beams) * s + 2 * j] = int(quant_im[s, beam]) & 0xFF
    return bytes(payload)


def dump_record(generator):
    """One completed integration from the model, with values at the 64-bit word edges."""
    frames = 6
    sample_re, sample_im = generator.integers(-32767, 32768, (2, frames, 32))
    valid = np.ones((frames, CONVERTERS), dtype=bool)
    valid[2, 1] = False
    dumps, _ = covariance.integrate(np.arange(frames) * 6 + 7 * 6 * frames, sample_re, sample_im,
                                    valid, frames)
    dump = dumps[0]
    dump.re[0], dump.im[0] = -(1 << 53), (1 << 53) - 1
    dump.re[527], dump.im[527] = -1, 1
    return dump


def frame_of(payload, identification=0x1234):
    return packets.build_frame(payload, PORT, PORT.beam_ports, identification)


def refresh_checksum_and_fcs(frame):
    body = bytearray(frame[:-4])
    body[24:26] = b"\x00\x00"
    body[24:26] = (~ones_complement_sum(body[14:34]) & 0xFFFF).to_bytes(2, "big")
    return bytes(body) + zlib.crc32(bytes(body)).to_bytes(4, "little")


# ---------------------------------------------------------------- beam payload
def test_beam_header_fields_at_specified_offsets(generator):
    packet = beam_packet(generator)
    payload = packets.build_beam_payload(packet)
    assert big_endian(payload, 0, 8) == 0x0123_4567_89AB_C800
    assert payload[8] == 0x01 and payload[9] == 0x02
    assert payload[10] == 4 and payload[11] == 5
    assert payload[12] == 0b1010
    assert payload[13] == 0x01
    assert big_endian(payload, 14, 2) == 0xBEEF

    payload = packets.build_beam_payload(beam_packet(generator, first_beam=0, mask=0, bank=0))
    assert payload[9] == 0x02 and payload[10] == 0 and payload[11] == 4
    assert payload[12] == 0 and payload[13] == 0


@pytest.mark.parametrize("first_beam, stride", ((0, 8), (4, 10)))
def test_beam_payload_holds_sample_s_beam_j_at_16_plus_stride_s_plus_2j(generator, first_beam,
                                                                        stride):
    packet = beam_packet(generator, first_beam=first_beam)
    payload = packets.build_beam_payload(packet)
    beam_count = stride // 2
    assert len(payload) == HEADER_BYTES + PACKET_SAMPLES * stride
    for s in range(PACKET_SAMPLES):
        for j in range(beam_count):
            offset = HEADER_BYTES + stride * s + 2 * j
            assert big_endian(payload, offset, 1, signed=True) == packet.quant_re[s, j]
            assert big_endian(payload, offset + 1, 1, signed=True) == packet.quant_im[s, j]

    parsed = packets.parse_payload(payload)
    assert np.array_equal(parsed.quant_re, packet.quant_re)
    assert np.array_equal(parsed.quant_im, packet.quant_im)
    assert (parsed.count, parsed.first_beam, parsed.mask, parsed.bank, parsed.station_id) == \
        (packet.count, first_beam, 0b1010, 1, 0xBEEF)
    assert parsed.port == first_beam // 4 and parsed.beams == tuple(range(first_beam,
                                                                           first_beam + beam_count))


# ---------------------------------------------------------------- format version 2, every byte
@pytest.mark.parametrize("kind, port", sorted(LAYOUT))
def test_every_byte_of_beam_and_transient_packets_of_both_ports(generator, kind, port):
    quant_re, quant_im = records(generator)
    beams = LAYOUT[(kind, port)][0]
    if kind == "beam":
        packet = packets.port_packet(packets.TYPE_BEAM, port, COUNT, 0b0101, 1, 0xBEEF,
                                     quant_re, quant_im)
    else:
        packet = packets.transient_packets(COUNT // 2048, 0b0101, 1, 0xBEEF,
                                           quant_re, quant_im)[port]
    assert packet.beams == beams and packet.port == port
    payload = packets.build_beam_payload(packet)
    assert payload == expected_payload(kind, port, quant_re, quant_im, 0b0101, 0x01, 0xBEEF)

    parsed = packets.parse_payload(payload)
    assert (parsed.kind, parsed.first_beam, parsed.port, parsed.beams) == \
        (KINDS[kind], LAYOUT[(kind, port)][1], port, beams)
    assert np.array_equal(parsed.quant_re, quant_re[:, list(beams)])
    assert np.array_equal(parsed.quant_im, quant_im[:, list(beams)])


def test_port_a_transient_packet_puts_beam_8_fifth(generator):
    quant_re, quant_im = records(generator)
    port_a, port_b = packets.transient_packets(3, 0, 0, 0, quant_re, quant_im)
    payload = packets.build_beam_payload(port_a)
    assert payload[8:12] == bytes([0x03, 0x02, 0, 5])
    for s in (0, 1, 2, 255, 511):
        assert payload[16 + 10 * s + 8] == quant_re[s, 8] & 0xFF
        assert payload[17 + 10 * s + 8] == quant_im[s, 8] & 0xFF
        assert payload[16 + 10 * s + 6] == quant_re[s, 3] & 0xFF
    payload = packets.build_beam_payload(port_b)
    assert payload[8:12] == bytes([0x03, 0x02, 4, 4])
    assert payload[16 + 8 * 7 + 6] == quant_re[7, 7] & 0xFF
    assert int.from_bytes(payload[0:8], "big") == 3 * 2048


@pytest.mark.parametrize("kind, port", sorted(LAYOUT))
def test_length_fields_follow_the_payload_of_kind_and_port(generator, kind, port):
    _, _, size, udp_length, ipv4_length, frame_length = LAYOUT[(kind, port)]
    quant_re, quant_im = records(generator)
    packet = packets.port_packet(KINDS[kind], port, COUNT, 0, 0, 0, quant_re, quant_im)
    payload = packets.build_beam_payload(packet)
    assert len(payload) == size == packets.payload_bytes(KINDS[kind], port)
    assert packets.length_fields(size) == (udp_length, ipv4_length)
    assert packets.frame_bytes(size) == frame_length

    udp_ports = PORT.transient_ports if kind == "transient" else PORT.beam_ports
    frame = packets.build_frame(payload, PORT, udp_ports, 1)
    assert len(frame) == frame_length
    assert big_endian(frame, 16, 2) == ipv4_length
    assert big_endian(frame, 38, 2) == udp_length
    assert packets.parse_frame(frame).payload == payload


def test_dump_length_fields_and_version(generator):
    assert packets.payload_bytes(packets.TYPE_DUMP, 0) == DUMP_UDP_PAYLOAD_BYTES
    assert packets.length_fields(DUMP_UDP_PAYLOAD_BYTES) == (2888, 2908)
    assert packets.frame_bytes(DUMP_UDP_PAYLOAD_BYTES) == DUMP_FRAME_BYTES
    payload = packets.build_dump_payload(packets.dump_packets(dump_record(generator), 0)[1])
    frame = packets.build_frame(payload, PORT, PORT.dump_ports, 2)
    assert payload[8:10] == bytes([0x02, 0x02])
    assert (big_endian(frame, 16, 2), big_endian(frame, 38, 2), len(frame)) == \
        (2908, 2888, DUMP_FRAME_BYTES)


def test_transient_payload_from_readout_words_equals_packet(generator):
    quant_re, quant_im = records(generator)
    words = ring.block_words(quant_re, quant_im)
    for port, packet in enumerate(packets.transient_packets(12_207, 0b1000, 1, 0x0B1C,
                                                            quant_re, quant_im)):
        port_words = ring.port_words(words, port)
        assert len(port_words) == (1280, 1024)[port]
        assert ring.transient_payload(port_words, port, 12_207, 0b1000, 1, 0x0B1C) == \
            packets.build_beam_payload(packet)


@pytest.mark.parametrize("kind, first_beam, beam_count", (
    (0x01, 4, 4), (0x01, 0, 5), (0x03, 0, 4), (0x03, 4, 5), (0x01, 8, 1), (0x03, 1, 4)))
def test_beam_fields_outside_the_version_2_layout_are_refused(generator, kind, first_beam,
                                                              beam_count):
    quant = np.zeros((PACKET_SAMPLES, beam_count), dtype=np.int64)
    packet = packets.BeamPacket(count=0, first_beam=first_beam, mask=0, bank=0, station_id=0,
                                quant_re=quant, quant_im=quant, kind=kind)
    with pytest.raises(packets.PacketError):
        packets.build_beam_payload(packet)

    # a good packet of the same size with the bad fields written in
    port = 0 if beam_count == (4 if kind == 0x01 else 5) else 1
    good = packets.build_beam_payload(packets.port_packet(kind, port, 0, 0, 0, 0,
                                                          *records(generator)))
    packets.parse_payload(good)
    forged = bytearray(good)
    forged[10], forged[11] = first_beam, beam_count
    with pytest.raises(packets.PacketError):
        packets.parse_payload(bytes(forged))


def test_format_version_1_is_refused(generator):
    payload = bytearray(packets.build_beam_payload(beam_packet(generator)))
    packets.parse_payload(bytes(payload))
    payload[9] = 0x01
    with pytest.raises(packets.PacketError, match="format version"):
        packets.parse_payload(bytes(payload))


# ---------------------------------------------------------------- dump payload
def test_dump_header_info_and_baselines_at_specified_offsets(generator):
    dump = dump_record(generator)
    pair_valid = dump.pair_valid
    assert len(pair_valid) == CONVERTER_PAIRS
    assert pair_valid[1] == dump.frames - 1 and pair_valid[0] == dump.frames

    for index, packet in enumerate(packets.dump_packets(dump, 0x0A0B)):
        payload = packets.build_dump_payload(packet)
        assert len(payload) == DUMP_UDP_PAYLOAD_BYTES
        assert big_endian(payload, 0, 8) == dump.first_count
        assert payload[8] == 0x02 and payload[9] == 0x02
        assert payload[10] == index and payload[11] == DUMP_BASELINES
        assert payload[12] == 0b0010
        assert payload[13] == (0x02 if dump.partial else 0x00)
        assert big_endian(payload, 14, 2) == 0x0A0B

        assert big_endian(payload, 16, 4) == dump.int_length
        assert big_endian(payload, 20, 4) == dump.frames
        for pair in range(CONVERTER_PAIRS):
            assert big_endian(payload, 24 + 4 * pair, 4) == pair_valid[pair]

        for k in range(DUMP_BASELINES):
            n = DUMP_BASELINES * index + k
            offset = HEADER_BYTES + DUMP_INFO_BYTES + 16 * k
            assert big_endian(payload, offset, 8, signed=True) == dump.re[n]
            assert big_endian(payload, offset + 8, 8, signed=True) == dump.im[n]


def test_dump_partial_flag_is_bit_1(generator):
    dump = dump_record(generator)
    for partial in (False, True):
        dump.partial = partial
        payload = packets.build_dump_payload(packets.dump_packets(dump, 0)[0])
        assert payload[13] == (0x02 if partial else 0x00)
        assert packets.parse_payload(payload).partial == partial


# ---------------------------------------------------------------- framing
def test_five_beam_and_dump_frames_are_5182_and_2926_bytes(generator):
    beam = frame_of(packets.build_beam_payload(beam_packet(generator)))
    assert len(beam) == BEAM_FRAME_BYTES
    assert big_endian(beam, 16, 2) == BEAM_IPV4_LENGTH
    assert big_endian(beam, 38, 2) == BEAM_UDP_LENGTH

    dump_payload = packets.build_dump_payload(packets.dump_packets(dump_record(generator), 0)[2])
    dump = packets.build_frame(dump_payload, PORT, PORT.dump_ports, 7)
    assert len(dump) == DUMP_FRAME_BYTES
    assert big_endian(dump, 38, 2) == DUMP_UDP_PAYLOAD_BYTES + 8


def test_ethernet_ipv4_udp_headers_as_specified(generator):
    payload = packets.build_beam_payload(beam_packet(generator))
    frame = frame_of(payload, identification=0xFFFE)
    assert big_endian(frame, 0, 6) == PORT.dst_mac and big_endian(frame, 6, 6) == PORT.src_mac
    assert big_endian(frame, 12, 2) == 0x0800

    ip = frame[14:34]
    assert ip[0] == 0x45 and ip[1] == 0x00
    assert big_endian(ip, 4, 2) == 0xFFFE
    assert big_endian(ip, 6, 2) == 0x4000
    assert ip[8] == 64 and ip[9] == 17
    assert big_endian(ip, 12, 4) == PORT.src_ip and big_endian(ip, 16, 4) == PORT.dst_ip

    udp = frame[34:42]
    assert big_endian(udp, 0, 2) == 0x4000 and big_endian(udp, 2, 2) == 0x4010
    assert big_endian(udp, 6, 2) == 0
    assert frame[42:-4] == payload


def test_ipv4_header_checksum_sums_to_ffff(generator):
    frame = frame_of(packets.build_beam_payload(beam_packet(generator)))
    assert ones_complement_sum(frame[14:34]) == 0xFFFF
    header = bytearray(frame[14:34])
    header[10:12] = b"\x00\x00"
    assert big_endian(frame, 24, 2) == ~ones_complement_sum(header) & 0xFFFF


def test_fcs_is_ieee_crc32_sent_low_byte_first(generator):
    frame = frame_of(packets.build_beam_payload(beam_packet(generator)))
    assert frame[-4:] == zlib.crc32(frame[:-4]).to_bytes(4, "little")
    assert zlib.crc32(frame) == CRC_RESIDUE


def test_wire_bytes_start_with_seven_0x55_and_sfd_0xd5(generator):
    frame = frame_of(packets.build_beam_payload(beam_packet(generator)))
    wire = packets.wire_bytes(frame)
    assert wire[:8] == bytes([0x55] * 7 + [0xD5]) and wire[8:] == frame
    assert packets.parse_frame(wire, preamble=True).payload == frame[42:-4]


# ---------------------------------------------------------------- parser faults
def test_parser_accepts_good_frames(generator):
    payload = packets.build_beam_payload(beam_packet(generator))
    parsed = packets.parse_frame(frame_of(payload, identification=9))
    assert parsed.payload == payload and parsed.identification == 9
    assert (parsed.src_port, parsed.dst_port) == PORT.beam_ports


def test_parser_rejects_bad_fcs(generator):
    frame = bytearray(frame_of(packets.build_beam_payload(beam_packet(generator))))
    for position in (0, 30, 2000, len(frame) - 5, len(frame) - 1):
        damaged = bytearray(frame)
        damaged[position] ^= 0x10
        with pytest.raises(packets.PacketError):
            packets.parse_frame(bytes(damaged))


def test_parser_rejects_bad_ipv4_checksum(generator):
    frame = bytearray(frame_of(packets.build_beam_payload(beam_packet(generator))))
    frame[25] ^= 0x01
    frame[-4:] = zlib.crc32(bytes(frame[:-4])).to_bytes(4, "little")
    with pytest.raises(packets.PacketError, match="checksum"):
        packets.parse_frame(bytes(frame))


def test_parser_rejects_bad_lengths(generator):
    payload = packets.build_beam_payload(beam_packet(generator))
    frame = frame_of(payload)

    # IPv4 total length off by one, checksum and FCS made good again
    wrong_total = bytearray(frame)
    wrong_total[16:18] = (BEAM_IPV4_LENGTH - 1).to_bytes(2, "big")
    with pytest.raises(packets.PacketError):
        packets.parse_frame(refresh_checksum_and_fcs(wrong_total))

    # IPv4 total length and UDP length agree but not with the frame
    both_short = bytearray(frame)
    both_short[16:18] = (BEAM_IPV4_LENGTH - 2).to_bytes(2, "big")
    both_short[38:40] = (BEAM_UDP_LENGTH - 2).to_bytes(2, "big")
    with pytest.raises(packets.PacketError):
        packets.parse_frame(refresh_checksum_and_fcs(both_short))

    # UDP length off by one
    wrong_udp = bytearray(frame)
    wrong_udp[38:40] = (BEAM_UDP_LENGTH + 1).to_bytes(2, "big")
    with pytest.raises(packets.PacketError):
        packets.parse_frame(refresh_checksum_and_fcs(wrong_udp))

    # beam payload one byte short in a frame that is otherwise consistent
    short = frame_of(payload[:-1])
    packets.parse_frame(short)
    with pytest.raises(packets.PacketError):
        packets.parse_payload(packets.parse_frame(short).payload)

    # dump payload one baseline long
    dump_payload = packets.build_dump_payload(packets.dump_packets(dump_record(generator), 0)[0])
    with pytest.raises(packets.PacketError):
        packets.parse_payload(dump_payload + bytes(16))


def test_split_stream_requires_12_byte_gap():
    frame = bytes(range(70))
    for gap, accepted in ((12, True), (11, False)):
        data = frame + bytes(gap) + frame
        enable = [1] * len(frame) + [0] * gap + [1] * len(frame)
        if accepted:
            assert packets.split_wire_stream(data, enable) == [frame, frame]
        else:
            with pytest.raises(packets.PacketError):
                packets.split_wire_stream(data, enable)
