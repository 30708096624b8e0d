# ----------------------------------------------------------------------------
# test_writer_model.py  frame writer take rules stepped over 200 packet periods
# ----------------------------------------------------------------------------
import pytest

import writer_model as wm

PERIODS = 200
PERIOD_US = wm.PERIOD_CYCLES * wm.CYCLE_NS / 1000.0
OLD_FIFO_BYTES = 10240
FIFO_BYTES = 12288
# beam-frame and transient-frame beams of each port
PORT_BEAMS = ((4, 5), (5, 4))
WARM_UP = 3


def keeps_beam_rate(result):
    """Every packet period after the first few takes exactly one beam frame
    and one transient frame, and no beam frame is dropped."""
    counts = result.frames_per_period(PERIODS)[WARM_UP:]
    return result.beam_dropped == 0 and all(count == [1, 1] for count in counts)


@pytest.fixture(scope="module")
def runs():
    return {(size, port): wm.run(size, *PORT_BEAMS[port], periods=PERIODS)
            for size in (OLD_FIFO_BYTES, FIFO_BYTES) for port in (0, 1)}


def test_take_thresholds(runs):
    """A transient frame is taken at up to 6,144 - 2,589 - 2,077 = 1,478
    queued words on both ports, because each port's transient frame and beam
    frame together hold one four-beam and one five-beam payload. The old
    FIFO of 5,120 words left 454."""
    assert [runs[(FIFO_BYTES, port)][1] for port in (0, 1)] == [1478, 1478]
    assert [runs[(OLD_FIFO_BYTES, port)][1] for port in (0, 1)] == [454, 454]


@pytest.mark.parametrize("port, loop_us", [(0, 93.7), (1, 88.6)])
def test_old_fifo_falls_below_beam_rate(runs, port, loop_us):
    """With 10,240 bytes a transient frame waits for the FIFO to drain to 454
    words, so the readout loop takes longer than a packet period (93.7 us on
    port A, 88.6 us on port B), and a beam frame taken during that wait costs
    a further wait. The readout then falls well below the beam rate."""
    result, _threshold = runs[(OLD_FIFO_BYTES, port)]
    intervals = result.intervals_us()
    assert result.beam_dropped == 0
    assert min(intervals) == pytest.approx(loop_us, abs=0.3)
    assert min(intervals) > PERIOD_US
    assert result.transient_frames < 0.85 * PERIODS
    assert not keeps_beam_rate(result)


@pytest.mark.parametrize("port", [0, 1])
def test_fifo_keeps_beam_rate(runs, port):
    """With 12,288 bytes each port takes one beam frame and one transient
    frame in every packet period. Port A's readout loop, 77.4 us without a
    beam frame in its wait, is shorter than the period, so the readout keeps
    the beam rate on both ports."""
    result, _threshold = runs[(FIFO_BYTES, port)]
    assert keeps_beam_rate(result), result.frames_per_period(PERIODS)[:12]
    assert result.transient_frames >= PERIODS - 1
    if port == 0:
        assert min(result.intervals_us()) == pytest.approx(77.4, abs=0.3)
    assert max(result.intervals_us()[WARM_UP:]) == pytest.approx(PERIOD_US, abs=0.05)


def test_beam_rate_check_rejects_a_missing_frame():
    """The beam-rate check fails on a run with one transient frame removed."""
    result, _threshold = wm.run(FIFO_BYTES, 4, 5, periods=PERIODS)
    assert keeps_beam_rate(result)
    del result.transient_taken[PERIODS // 2]
    assert not keeps_beam_rate(result)
