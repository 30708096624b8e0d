# ----------------------------------------------------------------------------
# test_route_clocks.py  flow/route_clocks.py against a stand-in nextpnr context
# ----------------------------------------------------------------------------
import pathlib

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "route_clocks.py"


class Item:
    def __init__(self, name):
        self.first = name
        self.second = None


class Context:
    def __init__(self, names):
        self.nets = [Item(name) for name in names]
        self.clocks = {}

    def addClock(self, name, mhz):  # noqa: N802 - nextpnr's name
        self.clocks[name] = mhz


RELEASE_NETS = ["$glbnet$clk", "$glbnet$clk_tx", "$glbnet$clk_tx90", "$glbnet$clk_sdram_capture",
                "$glbnet$spi_sck$TRELLIS_IO_IN", "$glbnet$eth_a_rxc$TRELLIS_IO_IN",
                "$glbnet$eth_b_rxc$TRELLIS_IO_IN"] + \
               [f"$glbnet$u_core.geared_clock[{n}]" for n in range(4)] + ["u_core.clk_other"]


def run(names, monkeypatch):
    monkeypatch.chdir(ROOT)
    context = Context(names)
    exec(compile(SCRIPT.read_text(), str(SCRIPT), "exec"), {"ctx": context})
    return context.clocks


def test_release_clock_nets(monkeypatch):
    clocks = run(RELEASE_NETS, monkeypatch)
    assert clocks["$glbnet$clk"] == 100.0
    assert clocks["$glbnet$clk_sdram_capture"] == 100.0
    assert clocks["$glbnet$clk_tx"] == clocks["$glbnet$clk_tx90"] == 125.0
    assert clocks["$glbnet$eth_b_rxc$TRELLIS_IO_IN"] == 125.0
    assert clocks["$glbnet$spi_sck$TRELLIS_IO_IN"] == 25.0
    # 150 MHz is 6,666 ps, halved 13,332 ps, as packing derives it
    assert clocks["$glbnet$u_core.geared_clock[3]"] == pytest.approx(1e6 / 13332)
    assert "u_core.clk_other" not in clocks
    assert len(clocks) == 11


def test_unknown_global_clock_net_stops(monkeypatch):
    with pytest.raises(RuntimeError, match="no frequency"):
        run(RELEASE_NETS + ["$glbnet$u_core.mystery_clock"], monkeypatch)


def test_no_global_clock_net_stops(monkeypatch):
    with pytest.raises(RuntimeError, match="no global clock net"):
        run(["clk", "u_core.clk_other"], monkeypatch)
