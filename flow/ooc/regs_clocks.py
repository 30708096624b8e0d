# ----------------------------------------------------------------------------
# regs_clocks.py  register block clocks at a third above nominal
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- array clock, 100 MHz
ctx.addClock("clk", 133.333)

# ---------------------------------------------------------------- station SPI, 25 MHz
ctx.addClock("spi_sck", 33.333)

# ---------------------------------------------------------------- converter geared clocks, 75 MHz
for n in range(4):
    ctx.addClock(f"geared_clock[{n}]", 100.000)

# ---------------------------------------------------------------- RGMII clocks, 125 MHz
ctx.addClock("rxc_a", 166.667)
ctx.addClock("rxc_b", 166.667)
ctx.addClock("clk_tx", 166.667)
