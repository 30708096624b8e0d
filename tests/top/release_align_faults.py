# ----------------------------------------------------------------------------
# release_align_faults.py  longer converter training fault runs
# ----------------------------------------------------------------------------
# Named outside the test_*.py pattern so that make tb does not collect it.
# make align-faults runs it by name.

from test_top_align_faults import alignment_fields_kept, run_align_case


def test_scan_errors_retried_until_the_eye_opens():
    assert run_align_case("scan_errors") == []


def test_frame_pattern_locks_after_it_returns():
    assert run_align_case("frame_unlocked") == []


def test_dead_lane_keeps_the_converter_out():
    assert run_align_case("lane_dead") == []


def test_dead_lane_keeps_the_fields_of_the_last_alignment():
    assert alignment_fields_kept("lane_dead", 500) == []


def test_bad_lane_keeps_the_fields_until_it_realigns():
    assert alignment_fields_kept("bad_lane", 500) == []
