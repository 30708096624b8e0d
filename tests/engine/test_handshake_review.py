# ----------------------------------------------------------------------------
# test_handshake_review.py  dump and weight handshakes under stalls and resets
# ----------------------------------------------------------------------------
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine_case  # noqa: E402

# Cases of tests/cases/engine_array.json run again with the consumer's ready
# low in about half the cycles, so ready often falls in the cycle after a
# word was offered, and with a pause of 300 cycles after each packet of 176
# words. array_reset adds an array reset during a dump, and swap_and_dropout
# weight writes through the registered weight_ready.
VARIANTS = {
    "review_array_reset_stalled": ("array_reset", 50, 0),
    "review_swap_and_dropout_paused": ("swap_and_dropout", 50, 300),
}

MUTANT_BUILD = os.path.join(engine_case.ROOT, "build", "review", "engine")


def variant_loader(original):
    def load_case(name):
        base, stall, pause = VARIANTS[name]
        case, rng = original(base)
        case.name = name
        case.stall = stall
        case.pause = pause
        return case, rng
    return load_case


@pytest.mark.parametrize("name", sorted(VARIANTS))
def test_stalled_dump_and_weights(name, monkeypatch):
    monkeypatch.setattr(engine_case, "load_case", variant_loader(engine_case.load_case))
    problems, summary = engine_case.run(name)
    assert not problems, "\n".join(problems)
    assert summary["complete_dumps"] >= 2, summary


# The same run on a dump reader that takes a word as passed whenever it was
# offered, without the registered dump_ready, must lose words.
def test_stalled_run_rejects_reader_without_ready(monkeypatch):
    reader = os.path.join(engine_case.ROOT, "rtl", "engine", "bfc_dump_reader.sv")
    with open(reader) as handle:
        text = handle.read()
    original_line = "assign accepted = offered && ready_arrival;"
    assert text.count(original_line) == 1
    os.makedirs(MUTANT_BUILD, exist_ok=True)
    mutant = os.path.join(MUTANT_BUILD, "bfc_dump_reader.sv")
    with open(mutant, "w") as handle:
        handle.write(text.replace(original_line, "assign accepted = offered;"))

    sources = engine_case.sources

    def mutant_sources():
        return [mutant if path == reader else path for path in sources()]

    monkeypatch.setattr(engine_case, "sources", mutant_sources)
    monkeypatch.setattr(engine_case, "BUILD", MUTANT_BUILD)
    monkeypatch.setattr(engine_case, "load_case", variant_loader(engine_case.load_case))
    problems, _ = engine_case.run("review_array_reset_stalled")
    assert any("words differ" in text or "dump" in text for text in problems), problems
