# ----------------------------------------------------------------------------
# net.sdc  out-of-context clocks, a third above the array and transmit clocks
# ----------------------------------------------------------------------------
create_clock -period 7.500 -name clk    [get_ports clk]
create_clock -period 6.000 -name clk_tx [get_ports clk_tx]
