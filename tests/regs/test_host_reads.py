# ----------------------------------------------------------------------------
# test_host_reads.py  converter counts and management frames, host view
# ----------------------------------------------------------------------------
import pytest

from test_regs import BUILD, icarus, passed


# tb_converter_counts reads CONV_DROP and CONV_REJOIN by HI, LO and HI with
# a carry into HI inside the first pass. tb_mdio_frame times a frame against
# busy and cuts one with the power-on reset.
@pytest.mark.parametrize("top", ["tb_converter_counts", "tb_mdio_frame"])
def test_icarus_host_reads(top):
    text = icarus(top, BUILD / "icarus")
    assert passed(top, text), text[-3000:]
