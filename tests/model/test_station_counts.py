# ----------------------------------------------------------------------------
# test_station_counts.py  sample counts, packet grid, swaps and restarts
# ----------------------------------------------------------------------------
import numpy as np
import pytest

from bfc_model import beams, ddc, packets, station

SLOTS_PER_SECOND = 25_000_000
PACKET_SAMPLES = 512
FRAME_PERIODS = 6
ELEMENTS = 32
CONVERTERS = 4
BEAM_COUNT = 9


def configuration(generator, first_count, **settings):
    weight_re, weight_im = generator.integers(-32768, 32768, (2, 2, BEAM_COUNT, ELEMENTS))
    return station.RunConfig(first_count=first_count, weight_re=weight_re, weight_im=weight_im,
                             **settings)


def run(generator, first_count, total, **settings):
    samples = generator.integers(-2048, 2048, (total, ELEMENTS))
    valid = np.ones((total, CONVERTERS), dtype=bool)
    return station.run_station(samples, valid, configuration(generator, first_count, **settings))


def next_packet_sample(first_count):
    first_output = -(-first_count // 4)
    return -(-first_output // PACKET_SAMPLES) * PACKET_SAMPLES


# ---------------------------------------------------------------- counts
@pytest.mark.parametrize("first_count", (0, 1, 2, 3, 4 * 1_000_003 + 2))
def test_beam_sample_number_is_count_over_four(generator, first_count):
    samples = generator.integers(-2048, 2048, 301)
    output = ddc.downconvert(samples, first_count)
    last_count = first_count + 300
    expected = [b for b in range(first_count // 4, last_count // 4 + 1) if first_count <= 4 * b]
    assert list(output.beam_sample) == expected
    assert np.array_equal(output.count, 4 * output.beam_sample)


@pytest.mark.parametrize("first_count", (0, 100, 2048 * 7 + 1, 2048 * 7 + 2047))
def test_beam_packets_start_on_b_multiple_of_512(generator, first_count):
    result = run(generator, first_count, 3 * 2048 + 50)
    counts = [packet.count for packet in result.beam_packets]
    assert counts
    for packet in result.beam_packets:
        assert (packet.count // 4) % PACKET_SAMPLES == 0 and packet.count % 4 == 0
    first = 4 * next_packet_sample(first_count)
    by_port = {0: [], 4: []}
    for packet in result.beam_packets:
        by_port[packet.first_beam].append(packet.count)
    for port_counts in by_port.values():
        assert port_counts == list(range(first, first + 2048 * len(port_counts), 2048))
    assert by_port[0] == by_port[4]


# ---------------------------------------------------------------- restart at PPS
def test_pps_count_is_64_past_a_packet_boundary():
    assert SLOTS_PER_SECOND % 2048 == 64
    assert next_packet_sample(SLOTS_PER_SECOND) * 4 == 25_001_984


@pytest.mark.parametrize("seconds", (1, 2, 5, 31, 32))
def test_restart_at_pps_starts_first_packet_at_next_multiple_of_512(generator, seconds):
    first_count = seconds * SLOTS_PER_SECOND
    first_packet = next_packet_sample(first_count)
    total = 4 * first_packet - first_count + 2048 + 40
    result = run(generator, first_count, total)

    assert result.beam_packets[0].count == 4 * first_packet
    assert (first_count // 4) % PACKET_SAMPLES == (16 * seconds) % PACKET_SAMPLES
    assert [packet.first_beam for packet in result.beam_packets] == [0, 4]
    payload = packets.build_beam_payload(result.beam_packets[0])
    assert int.from_bytes(payload[0:8], "big") == 4 * first_packet

    # a packet that starts at the restart holds outputs without a full span
    assert result.beam_packets[0].mask == (0xF if first_packet * 4 == first_count else 0)


def test_integrations_align_to_frame_multiples_and_first_is_partial(generator):
    int_length = 4
    first_count = SLOTS_PER_SECOND
    first_sample = first_count // 4
    assert first_sample % FRAME_PERIODS == 4
    first_frame = -(-first_sample // FRAME_PERIODS)
    assert first_frame % int_length == 3
    total = 4 * FRAME_PERIODS * (first_frame + 3 * int_length + 1) - first_count + 20
    result = run(generator, first_count, total, int_length=int_length)

    dumps = result.dumps
    assert len(dumps) == 4 and result.unfinished_snapshots == 1
    assert dumps[0].partial and not any(dump.partial for dump in dumps[1:])
    assert (dumps[0].first_frame, dumps[0].last_frame, dumps[0].frames) == \
        (first_frame, first_frame, 1)
    assert dumps[0].first_count == 4 * FRAME_PERIODS * first_frame == 25_000_008
    for number, dump in enumerate(dumps[1:]):
        start = first_frame + 1 + int_length * number
        assert start % int_length == 0
        assert (dump.first_frame, dump.last_frame, dump.frames) == \
            (start, start + int_length - 1, int_length)
        assert dump.first_count == 4 * FRAME_PERIODS * start
        assert dump.int_length == int_length


def test_port_b_beam_packets_carry_five_beams(generator):
    result = run(generator, 4 * 8 * PACKET_SAMPLES, 2048 + 40)
    port_a, port_b = result.beam_packets
    assert (port_a.first_beam, port_a.quant_re.shape, port_a.port) == (0, (PACKET_SAMPLES, 4), 0)
    assert (port_b.first_beam, port_b.quant_re.shape, port_b.port) == (4, (PACKET_SAMPLES, 5), 1)
    rows = slice(int(port_a.count // 4 - result.beam_sample[0]), None)
    assert np.array_equal(port_b.quant_re[:, 4], result.quant_re[rows][:PACKET_SAMPLES, 8])
    assert [len(frames) for frames in result.frames] == [1, 1]
    assert len(result.frames[1][0].frame) == 5182 and len(result.frames[0][0].frame) == 4158


def test_nine_shifts_and_weights_are_required(generator):
    weight_re, weight_im = generator.integers(-32768, 32768, (2, 2, 8, ELEMENTS))
    samples = generator.integers(-2048, 2048, (100, ELEMENTS))
    valid = np.ones((100, CONVERTERS), dtype=bool)
    config = station.RunConfig(first_count=0, weight_re=weight_re, weight_im=weight_im)
    with pytest.raises(ValueError):
        station.run_station(samples, valid, config)


# ---------------------------------------------------------------- weight bank swaps
@pytest.mark.parametrize("offset", (1, 4, 256, 511, -1))
def test_swap_refused_unless_b_is_multiple_of_512(generator, offset):
    swap = 9 * PACKET_SAMPLES + offset
    with pytest.raises(ValueError):
        beams.bank_schedule(np.arange(8000), [swap])
    with pytest.raises(ValueError):
        run(generator, 4 * 8 * PACKET_SAMPLES, 3 * 2048, swap_at=(swap,))


def test_swap_at_multiple_of_512_changes_bank_on_a_packet_boundary(generator):
    first_count = 4 * 8 * PACKET_SAMPLES
    swap = 9 * PACKET_SAMPLES
    result = run(generator, first_count, 3 * 2048 + 40, swap_at=(swap,))
    assert np.array_equal(result.beam_bank, (result.beam_sample >= swap).astype(int))
    for packet in result.beam_packets:
        first = packet.count // 4
        assert packet.bank == int(first >= swap)
        rows = (result.beam_sample >= first) & (result.beam_sample < first + PACKET_SAMPLES)
        assert len(set(result.beam_bank[rows])) == 1
        flags = packets.build_beam_payload(packet)[13]
        assert flags & 0x01 == packet.bank
