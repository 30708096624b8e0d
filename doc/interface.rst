=====================
hualpen-bfc Interface
=====================

1 Design
========

The station beamformer connects to four octal converters over LVDS, to two
gigabit PHYs over RGMII, to a 32-bit SDR SDRAM, and to the station timing
and control system through a 10 MHz reference, PPS, a trigger input and an
SPI slave. The station controller sets and reads the design through 32-bit
registers reached over SPI. Nine beams, covariance dumps and transient
records leave as UDP frames of format version 2. The frame and packet
layouts are given in the *hualpen-bfc Station Beamformer Specification*,
section 7, and section 5 below lists what each port carries.

This document gives what is seen at the pins and registers, and the outcome
wherever two requests can meet on one address or resource. Pins are those of
``constraints/bfc_top.lpf``.

2 Pins
======

2.1 Banks
---------

The pins use the banks below. Bank 8 is left to configuration. The package
has 365 user pins, of which the design uses 180.

====  ============  =====  ====  =========  ====================================================
Bank  Side          VCCIO  Used  Available  Use
====  ============  =====  ====  =========  ====================================================
0     top           2.5 V  14    56         PHY A, RGMII and MDIO, RXC on a PCLK pin
1     top           2.5 V  14    48         PHY B, RGMII and MDIO, RXC on a PCLK pin
2     right, upper  2.5 V  40    48         converters 2 and 3, 20 LVDS pairs, DCO on PCLK pairs
3     right, lower  3.3 V  36    64         SDRAM data and masks
4     bottom        3.3 V  21    24         SDRAM address, bank, command and clock
6     left, lower   3.3 V  15    64         reference, PPS, trigger, both SPI buses, PHY resets
7     left, upper   2.5 V  40    48         converters 0 and 1, 20 LVDS pairs, DCO on PCLK pairs
====  ============  =====  ====  =========  ====================================================

2.2 Station, control and converter SPI pins
-------------------------------------------

The reference, timing, station SPI, converter SPI and PHY reset pins are in
bank 6.

===================  =====  ===  ====  =====  ========  ============================================
Port                 Dir    Pin  Bank  VCCIO  Standard  Use
===================  =====  ===  ====  =====  ========  ============================================
``ref_clk_10m``      in     AD1  6     3.3 V  LVCMOS33  station reference, PLL and ``ref_sample``
``pps_in``           in     AB1  6     3.3 V  LVCMOS33  PPS, I/O register, used at ``ref_phase`` 2
``trigger_in``       in     AC1  6     3.3 V  LVCMOS33  transient trigger, rising edge
``spi_sck``          in     P5   6     3.3 V  LVCMOS33  station SPI clock
``spi_cs_n``         in     P4   6     3.3 V  LVCMOS33  station SPI chip select
``spi_mosi``         in     R7   6     3.3 V  LVCMOS33  station SPI data in
``spi_miso``         out    T7   6     3.3 V  LVCMOS33  station SPI data out
``adc_spi_sclk``     out    R6   6     3.3 V  LVCMOS33  converter SPI clock
``adc_spi_sdio``     inout  T6   6     3.3 V  LVCMOS33  converter SPI data, pull-up
``adc_spi_cs_n[0]``  out    U6   6     3.3 V  LVCMOS33  converter 0 SPI select
``adc_spi_cs_n[1]``  out    U7   6     3.3 V  LVCMOS33  converter 1 SPI select
``adc_spi_cs_n[2]``  out    R4   6     3.3 V  LVCMOS33  converter 2 SPI select
``adc_spi_cs_n[3]``  out    T5   6     3.3 V  LVCMOS33  converter 3 SPI select
``phy_a_reset_n``    out    T4   6     3.3 V  LVCMOS33  PHY A reset
``phy_b_reset_n``    out    U5   6     3.3 V  LVCMOS33  PHY B reset
===================  =====  ===  ====  =====  ========  ============================================

2.3 Converter pins
------------------

Each converter pin is an LVDS input with the on-chip 100 ohm differential
termination enabled, in a 2.5 V bank. Only the P pin of each pair is placed
in the constraints, and the N pin follows from the pair. Converter n drives
elements 8n to 8n + 7 on ``adc_data[8n + l]``, lane l.

================  =====  =====  ====  ====  ========================
Port              P pin  N pin  Bank  Pair  Signal
================  =====  =====  ====  ====  ========================
``adc_dco[0]``    N6     N7     7     A/B   bit clock (PCLKT7_1)
``adc_fco[0]``    N3     N4     7     A/B   frame clock (GR_PCLK7_1)
``adc_data[0]``   K6     K7     7     A/B   element 0
``adc_data[1]``   H6     H5     7     A/B   element 1
``adc_data[2]``   L2     L3     7     A/B   element 2
``adc_data[3]``   K2     J1     7     A/B   element 3
``adc_data[4]``   H2     H3     7     A/B   element 4
``adc_data[5]``   F2     E1     7     A/B   element 5
``adc_data[6]``   F3     E3     7     A/B   element 6
``adc_data[7]``   B1     C2     7     A/B   element 7
``adc_dco[1]``    P6     P7     7     C/D   bit clock (PCLKT7_0)
``adc_fco[1]``    L7     L6     7     C/D   frame clock (GR_PCLK7_0)
``adc_data[8]``   K5     L4     7     C/D   element 8
``adc_data[9]``   J7     J6     7     C/D   element 9
``adc_data[10]``  J4     K4     7     C/D   element 10
``adc_data[11]``  K1     L1     7     C/D   element 11
``adc_data[12]``  J3     K3     7     C/D   element 12
``adc_data[13]``  F1     H1     7     C/D   element 13
``adc_data[14]``  C1     D1     7     C/D   element 14
``adc_data[15]``  D3     D2     7     C/D   element 15
``adc_dco[2]``    N27    N26    2     A/B   bit clock (PCLKT2_1)
``adc_fco[2]``    N30    N29    2     A/B   frame clock (GR_PCLK2_1)
``adc_data[16]``  K27    K26    2     A/B   element 16
``adc_data[17]``  H27    H28    2     A/B   element 17
``adc_data[18]``  L31    L30    2     A/B   element 18
``adc_data[19]``  K31    J32    2     A/B   element 19
``adc_data[20]``  H31    H30    2     A/B   element 20
``adc_data[21]``  F31    E32    2     A/B   element 21
``adc_data[22]``  F30    E30    2     A/B   element 22
``adc_data[23]``  B32    C31    2     A/B   element 23
``adc_dco[3]``    P27    P26    2     C/D   bit clock (PCLKT2_0)
``adc_fco[3]``    L26    L27    2     C/D   frame clock (GR_PCLK2_0)
``adc_data[24]``  K28    L29    2     C/D   element 24
``adc_data[25]``  J26    J27    2     C/D   element 25
``adc_data[26]``  J29    K29    2     C/D   element 26
``adc_data[27]``  K32    L32    2     C/D   element 27
``adc_data[28]``  J30    K30    2     C/D   element 28
``adc_data[29]``  F32    H32    2     C/D   element 29
``adc_data[30]``  C32    D32    2     C/D   element 30
``adc_data[31]``  D30    D31    2     C/D   element 31
================  =====  =====  ====  ====  ========================

2.4 Ethernet pins
-----------------

PHY A is on bank 0 and PHY B on bank 1. Outputs use fast slew.

================  =====  ===  ====  =====  ========  ================================
Port              Dir    Pin  Bank  VCCIO  Standard  Note
================  =====  ===  ====  =====  ========  ================================
``eth_a_rxc``     in     C17  0     2.5 V  LVCMOS25  receive clock, PCLK pin
``eth_a_rx_ctl``  in     D17  0     2.5 V  LVCMOS25
``eth_a_rxd[0]``  in     A17  0     2.5 V  LVCMOS25
``eth_a_rxd[1]``  in     B17  0     2.5 V  LVCMOS25
``eth_a_rxd[2]``  in     B16  0     2.5 V  LVCMOS25
``eth_a_rxd[3]``  in     A16  0     2.5 V  LVCMOS25
``eth_a_txc``     out    D16  0     2.5 V  LVCMOS25  transmit clock from ``clk_tx90``
``eth_a_tx_ctl``  out    C16  0     2.5 V  LVCMOS25
``eth_a_txd[0]``  out    F16  0     2.5 V  LVCMOS25
``eth_a_txd[1]``  out    E16  0     2.5 V  LVCMOS25
``eth_a_txd[2]``  out    C15  0     2.5 V  LVCMOS25
``eth_a_txd[3]``  out    A15  0     2.5 V  LVCMOS25
``eth_a_mdc``     out    F15  0     2.5 V  LVCMOS25  management clock, 2.5 MHz
``eth_a_mdio``    inout  D15  0     2.5 V  LVCMOS25  management data, pull-up
``eth_b_rxc``     in     E17  1     2.5 V  LVCMOS25  receive clock, PCLK pin
``eth_b_rx_ctl``  in     F17  1     2.5 V  LVCMOS25
``eth_b_rxd[0]``  in     A18  1     2.5 V  LVCMOS25
``eth_b_rxd[1]``  in     C18  1     2.5 V  LVCMOS25
``eth_b_rxd[2]``  in     D18  1     2.5 V  LVCMOS25
``eth_b_rxd[3]``  in     F18  1     2.5 V  LVCMOS25
``eth_b_txc``     out    A19  1     2.5 V  LVCMOS25  transmit clock from ``clk_tx90``
``eth_b_tx_ctl``  out    B19  1     2.5 V  LVCMOS25
``eth_b_txd[0]``  out    C19  1     2.5 V  LVCMOS25
``eth_b_txd[1]``  out    D19  1     2.5 V  LVCMOS25
``eth_b_txd[2]``  out    E19  1     2.5 V  LVCMOS25
``eth_b_txd[3]``  out    F19  1     2.5 V  LVCMOS25
``eth_b_mdc``     out    A20  1     2.5 V  LVCMOS25  management clock, 2.5 MHz
``eth_b_mdio``    inout  C20  1     2.5 V  LVCMOS25  management data, pull-up
================  =====  ===  ====  =====  ========  ================================

2.5 SDRAM pins
--------------

All SDRAM pins are LVCMOS33 with fast slew, in 3.3 V banks.

===================  =====  ====  ================================================================
Port                 Dir    Bank  Pins, most significant bit first
===================  =====  ====  ================================================================
``sdram_clk``        out    4     AH28
``sdram_cke``        out    4     AH30
``sdram_cs_n``       out    4     AG30
``sdram_ras_n``      out    4     AK29
``sdram_cas_n``      out    4     AK30
``sdram_we_n``       out    4     AH32
``sdram_ba[1:0]``    out    4     AJ28 AG29
``sdram_a[12:0]``    out    4     AG28 AL32 AM31 AJ31 AK31 AL30 AM30 AJ32 AK32 AK28 AL28 AM29 AM28
``sdram_dqm[3:0]``   out    3     AE32 AD30 AE27 Y29
``sdram_dq[31:24]``  inout  3     AD32 AC32 AB32 AE31 AC31 AB31 AC30 AE30
``sdram_dq[23:16]``  inout  3     Y32 W31 AD29 AC28 AB29 AB30 AE29 AE28
``sdram_dq[15:8]``   inout  3     AD27 AD26 AC26 AB27 AB28 AC27 AB26 W29
``sdram_dq[7:0]``    inout  3     W28 Y28 Y27 Y26 W32 V32 U32 T32
===================  =====  ====  ================================================================

2.6 Pin behaviour
-----------------

The pins behave as below in this release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Behaviour
   * - ``spi_miso``
     - driven at all times, so one board is connected per MISO line. Its
       value outside the four data bytes of a read is not defined.
   * - ``trigger_in``
     - a rising edge is a trigger. The pin passes a two-stage synchronizer
       on the array clock, so it must stay high and low for at least two
       array cycles. The trigger takes the count at the converter pins in
       the third array cycle after the first edge that samples it.
   * - ``eth_*_txc``
     - 125 MHz from ``clk_tx90`` through an output DDR cell, running through
       a transmit reset
   * - ``eth_*_tx_ctl``, ``eth_*_txd``
     - low between frames and during a transmit reset
   * - ``eth_*_mdc``, ``eth_*_mdio``
     - IEEE 802.3 clause 22 management frames on the host's request
       (section 4.4). Outside a frame MDC is low and MDIO is not driven, so
       the pull-up holds it high. The PHYs start in their strapped mode.
   * - ``phy_a_reset_n``, ``phy_b_reset_n``
     - low during the power-on reset, high afterwards
   * - ``sdram_clk``
     - 100 MHz from ``clk`` through an output DDR cell, high in the first
       half of each ``clk`` cycle. It runs through every reset except a
       power-on reset caused by a loss of PLL lock, in which it follows the
       PLL output and can stop at either level or run off frequency until
       the PLL locks again.
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``, ``sdram_ba``, ``sdram_a``, ``sdram_dqm``
     - changed on the falling edge of ``clk`` by the output registers of
       their I/O cells. From configuration to the end of the power-on
       reset CKE is low, CS_n, RAS_n, CAS_n, WE_n and DQM are high. A
       power-on reset caused by a loss of PLL lock sets these values as it
       is asserted, without an edge of ``sdram_clk``, so every SDRAM clock
       edge of the reset sees them. BA and A keep their last value in the
       reset. After the reset the power-up sequence, bursts and a refresh
       at most 7.7 us after the one before follow (*hualpen-bfc Station
       Beamformer Specification*, section 10.3), through array resets too.
       DQM stays low after the power-up sequence. The SDRAM contents are
       not kept through a power-on reset.
   * - ``sdram_dq``
     - released from configuration on, driven only for the 256 words of a
       write burst, changed 5.25 ns after a ``clk`` rising edge, and
       sampled 5.25 ns after a ``clk`` rising edge by the input registers.
       Record bursts are written while the data path runs, and read bursts
       follow a trigger. After a loss of PLL lock inside a write burst DQ
       stays driven until 5.25 ns after the second rising edge of ``clk``
       once the clock returns.
   * - ``adc_spi_*``
     - driven by the converter SPI sequencer at power-on and during
       realignment with 24-bit write frames (*hualpen-bfc Station
       Beamformer Specification*, section 12.3), idle (chip selects high)
       otherwise. A frame to converter n that is in progress when its
       capture reset asserts or the converter returns to step 1 of its
       realignment (a loss of its clock, for example) is cut, and
       ``adc_spi_cs_n[n]`` rises after fewer than 24 bits. The converter
       is assumed to discard such a frame, and step 1 writes it again.

3 SPI Frame
===========

The station SPI slave uses mode 0 (SCK idles low, data is taken on the
rising edge and changed on the falling edge), MSB first, with SCK up to
25 MHz. Each frame, from ``spi_cs_n`` falling to ``spi_cs_n`` rising, carries
one access. The bits of a frame are as below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Line
     - Content
   * - 1-8
     - MOSI
     - command, 0x80 write or 0x00 read. Any other value makes the frame do
       nothing.
   * - 9-24
     - MOSI
     - word address, 16 bits
   * - 25-56
     - MOSI
     - write only, data bits 31 to 0
   * - 25-32
     - MISO
     - read only, turnaround, value not defined
   * - 33-64
     - MISO
     - read only, data bits 31 to 0

The access takes place at the points below.

- ``spi_cs_n`` falls at least half an SCK period before the first rising
  edge and stays high for at least one SCK period between frames.
- A read is performed when SCK falls after bit 24. Its side effects (a
  LO read latching HI) happen then, even if the frame ends before the data
  has been shifted out. The data is loaded for the falling edge after bit
  32, which leaves the register bus 8 SCK periods (320 ns at 25 MHz).
- A write is performed when SCK falls after bit 56. A frame that ends before
  that has no effect. A performed write completes even when ``spi_cs_n``
  rises at once.
- Bits after bit 56 of a write or bit 64 of a read are ignored.
- Accesses are performed in frame order, so a read in the frame after a
  write to the same address returns the written value.

A read of an unmapped or write-only address returns 0. A write to an
unmapped or read-only address has no effect, except that a write to a
"write clears" counter clears it whatever the data.

4 Registers
===========

4.1 Conventions
---------------

Registers are 32-bit words at 16-bit word addresses. The register file runs
on the array clock and is reset only by the power-on reset, so all registers
can be read and written during any other reset. Reserved bits read 0 and
ignore writes. The access types are as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Access
     - Meaning
   * - RW
     - read and write, reads return the last value written
   * - RO
     - read only
   * - RO, WC
     - read only, a write of any value clears the counter
   * - WO
     - write only, reads return 0
   * - CMD
     - a write starts an action, a read returns its status

Counters are 32 bits. A counter that a write clears stops at 0xFFFFFFFF. The
counters DUMPS_SENT, FRAMES_SENT and RX_FRAMES cannot be cleared and wrap
modulo 2^32. An event in the same cycle as a clearing write is counted after
the clear, so the counter then reads 1.

A 64-bit value is split into LO (bits 31:0) and HI (bits 63:32). For
PPS_COUNT, SAMPLE_COUNT, CONV_DROP and CONV_REJOIN, reading LO latches HI,
and a read of HI returns the value latched by the last LO read of the same
register (0 until the first one after the power-on reset), so a LO read
followed by a HI read gives one 64-bit value. A HI read alone latches
nothing.

4.2 Register map
----------------

The register map is as below. The addresses of per-converter, per-port and
per-beam registers are given for converter n = 0 to 3, port p = 0 (A) or
1 (B) and beam k = 0 to 8. Each array of registers lies in an address block
of its own, and the register file checks at elaboration that no two blocks
overlap. The blocks of REQUANT_SHIFT (0x0C0 to 0x0CF) and SATURATIONS (0x0D0
to 0x0DF) have room for sixteen beams. Addresses 0x028 to 0x037, which held
these arrays for eight beams in version 1.0, are unmapped, so they read 0
and ignore writes, and 0x0C9 to 0x0CF and 0x0D9 to 0x0DF are unmapped as
well.

.. list-table::
   :header-rows: 1
   :widths: 13 21 10 12 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x42464331
     - "BFC1"
   * - 0x001
     - VERSION
     - RO
     - 0x00020000
     - [31:16] major, [15:0] minor
   * - 0x002
     - CONTROL
     - RW
     - 0
     - [0] array_reset, [7:4] capture_reset, [8] tx_reset, [9] rx_reset_a,
       [10] rx_reset_b, [16] pps_arm, [17] pps_acquire
   * - 0x003
     - STATUS
     - RO
     - 
     - [0] pll_lock, [1] running, [2] pps_armed, [7:4] converter_aligned,
       [8] link_a, [9] link_b, [10] swap_pending, [11] active_bank,
       [12] pps_missing, [13] pps_error, [14] pps_locked
   * - 0x004, 0x005
     - TIME_LOAD_LO, HI
     - RW
     - 0
     - count loaded at the armed PPS edge
   * - 0x006, 0x007
     - PPS_COUNT_LO, HI
     - RO
     - 0
     - pps_count, c at the latest expected PPS cycle
   * - 0x008, 0x009
     - SAMPLE_COUNT_LO, HI
     - RO
     - 0
     - c of the latest converter sample read
   * - 0x00A
     - PPS_PERIOD
     - RO
     - 0
     - array cycles between the last two PPS edges seen, on time or not
       (100,000,000 nominal)
   * - 0x00B
     - PPS_ERRORS
     - RO, WC
     - 0
     - off-time PPS edges, missing PPS edges and reference phase errors
   * - 0x010-0x016
     - CLOCK_RATE[0-6]
     - RO
     - 0
     - edges per 1 ms gate, in kHz. 0 to 3, converter geared clocks
       (75,000). 4, ``eth_a_rxc``. 5, ``eth_b_rxc``. 6, ``clk_tx``
       (125,000 each).
   * - 0x020
     - INT_LENGTH
     - RW
     - 104167
     - [20:0] frames per integration, one snapshot each, 1 to 1,041,667
       (0.96 us to 1 s, 104,167 for 0.1 s)
   * - 0x021, 0x022
     - SWAP_AT_LO, HI
     - RW
     - 0
     - beam sample number b of the next swap. Writing HI requests the swap.
   * - 0x023
     - BANK
     - RO
     - 0
     - [0] active_bank, [1] swap_pending
   * - 0x024
     - WEIGHT_REFUSED
     - RO, WC
     - 0
     - weight writes refused while a swap was pending
   * - 0x025
     - SWAP_REFUSED
     - RO, WC
     - 0
     - swap requests refused for b mod 512 not 0
   * - 0x026
     - STATION_ID
     - RW
     - 0
     - [15:0] station ID, bytes 14-15 of each packet header
   * - 0x038
     - DUMP_CONTROL
     - RW
     - 1
     - [0] dumps enabled
   * - 0x039
     - DUMPS_SENT
     - RO
     - 0
     - dumps whose three frames were all taken by port A
   * - 0x03A
     - DUMPS_DROPPED
     - RO, WC
     - 0
     - dumps replaced before they were read out
   * - 0x040 + 8n
     - CONV_STATUS[n]
     - RO
     - 
     - [0] aligned, [1] lost, [2] clock present, [3] arrival in window,
       [5:4] arrival phase, [11:8] bitslip, [22:16] frame lane delay
   * - 0x041 + 8n
     - CONV_LOSSES[n]
     - RO, WC
     - 0
     - loss events
   * - 0x042 + 8n, 0x043 + 8n
     - CONV_DROP_LO, HI[n]
     - RO
     - 0
     - c of the first invalid sample of the latest loss
   * - 0x044 + 8n, 0x045 + 8n
     - CONV_REJOIN_LO, HI[n]
     - RO
     - 0
     - c of the first valid sample after it
   * - 0x060
     - TRANSIENT_CONTROL
     - WO
     - 
     - [0] trigger, [1] abort. A write of 1 acts once, in the cycle of the
       write.
   * - 0x061
     - TRANSIENT_WINDOW
     - RW
     - 0
     - [12:0] P, blocks before the trigger block, [28:16] Q, blocks from
       the trigger block on. P is cut to 3,640 and Q to 3,640 - P as they
       are written, and the register reads back the cut sizes.
   * - 0x062
     - TRANSIENT_STATUS
     - RO
     - 0
     - [0] window open, [1] clearing pass (after every array reset,
       armed restart and power-on reset, and at every start of the data
       path, section 6.2), [2] a block was
       dropped since the last trigger that opened a window, [3] buffered,
       a transient frame waits in the transient buffer of port A or B until
       that port's frame writer has read it out or dropped it
   * - 0x063
     - TRANSIENT_DROPPED
     - RO, WC
     - 0
     - blocks dropped by the writer
   * - 0x064
     - TRANSIENT_OMITTED
     - RO, WC
     - 0
     - window blocks omitted by the readout (invalid, stale, below the
       restart block, or unsent at an abort)
   * - 0x065
     - TRIGGERS_IGNORED
     - RO, WC
     - 0
     - triggers ignored
   * - 0x066 + p
     - TRANSIENT_PACKETS_DROPPED[p]
     - RO, WC
     - 0
     - transient packets dropped because port p could not take frames.
       They also count in FRAMES_DROPPED[p].
   * - 0x080 + 32p
     - NET_CONTROL[p]
     - RW
     - 0
     - [0] enable
   * - 0x081 + 32p
     - SRC_MAC_HI[p]
     - RW
     - 0
     - [15:0] source MAC bits 47:32
   * - 0x082 + 32p
     - SRC_MAC_LO[p]
     - RW
     - 0
     - source MAC bits 31:0
   * - 0x083 + 32p
     - DST_MAC_HI[p]
     - RW
     - 0
     - [15:0] destination MAC bits 47:32
   * - 0x084 + 32p
     - DST_MAC_LO[p]
     - RW
     - 0
     - destination MAC bits 31:0
   * - 0x085 + 32p
     - SRC_IP[p]
     - RW
     - 0
     - source IPv4 address
   * - 0x086 + 32p
     - DST_IP[p]
     - RW
     - 0
     - destination IPv4 address
   * - 0x087 + 32p
     - BEAM_PORTS[p]
     - RW
     - 0
     - [31:16] source, [15:0] destination UDP port of beam frames
   * - 0x088
     - DUMP_PORTS
     - RW
     - 0
     - as BEAM_PORTS, dump frames, port A only (0x0A8 is unmapped)
   * - 0x089 + 32p
     - TRANSIENT_PORTS[p]
     - RW
     - 0
     - as BEAM_PORTS, transient frames
   * - 0x08A + 32p
     - FRAMES_SENT[p]
     - RO
     - 0
     - frames sent whole on the RGMII pins while the link was up
   * - 0x08B + 32p
     - FRAMES_DROPPED[p]
     - RO, WC
     - 0
     - frames offered to the port and not sent (section 5)
   * - 0x08C + 32p
     - RX_FRAMES[p]
     - RO
     - 0
     - frames started on the receive pins
   * - 0x08D + 32p
     - LINK_STATUS[p]
     - RO
     - 0
     - [0] link up, [2:1] speed (0 10 Mb/s, 1 100 Mb/s, 2 1,000 Mb/s),
       [3] full duplex, from the RGMII in-band status. 0 while the port's
       receive clock is absent (STATUS.link_a, link_b)
   * - 0x08E + 32p
     - MDIO_ADDRESS[p]
     - RW
     - 0
     - [4:0] PHY address, [12:8] PHY register address
   * - 0x08F + 32p
     - MDIO_WRITE_DATA[p]
     - RW
     - 0
     - [15:0] data of the next management write
   * - 0x090 + 32p
     - MDIO_CONTROL[p]
     - CMD
     - 0
     - write: [0] start read, [1] start write. Read: [0] busy, [1] ignored
       (section 4.4)
   * - 0x091 + 32p
     - MDIO_READ_DATA[p]
     - RO
     - 0
     - [15:0] data of the last management read
   * - 0x0C0 + k
     - REQUANT_SHIFT[k]
     - RW
     - 16
     - [4:0] shift of beam k, k = 0 to 8
   * - 0x0D0 + k
     - SATURATIONS[k]
     - RO, WC
     - 0
     - beam samples of beam k, k = 0 to 8, with I or Q saturated
   * - 0x400 + 32k + e
     - WEIGHT[k][e]
     - WO
     - 
     - [31:16] hr, [15:0] hi of beam k = 0 to 8, element e = 0 to 31, into
       the shadow bank

4.3 Field details
-----------------

The fields below need more than their name.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Meaning
   * - CONTROL.array_reset, capture_reset, tx_reset, rx_reset_a, rx_reset_b
     - level resets, asserted while the bit is 1 (section 6)
   * - CONTROL.pps_arm
     - writing 1 arms the next expected PPS cycle whose latch point, 1,000
       array cycles before it, follows the write. TIME_LOAD is taken at that
       latch point. Reads 0. The other CONTROL bits are written in the same
       access, so the host keeps them.
   * - CONTROL.pps_acquire
     - writing 1 while array_reset is 1 (in the same access or earlier)
       drops the PPS lock. The reference phase is taken again at the next
       reference rise and the next PPS edge becomes the acquisition edge.
       Written while array_reset is 0 it has no effect. Reads 0.
   * - STATUS.pps_armed
     - 1 from the arming write until the armed expected cycle
   * - STATUS.running
     - the data path has started at an expected PPS cycle and is not in
       reset
   * - STATUS.pps_locked
     - an acquisition edge has fixed the expected PPS cycles, one every
       100,000,000 array cycles. 0 after the power-on reset and after
       pps_acquire until the next PPS edge.
   * - STATUS.pps_missing
     - the latest expected cycle had no PPS edge. Cleared by the next
       on-time edge.
   * - STATUS.pps_error
     - PPS_ERRORS is not zero
   * - STATUS.converter_aligned[n], CONV_STATUS[n].aligned
     - the last alignment of converter n has locked its lanes and restored
       normal data (*hualpen-bfc Station Beamformer Specification*, section
       12.3, steps 2 to 5), no realignment has started since, and its clock
       is present. Its samples are used only while CONV_STATUS[n].lost is 0.
   * - STATUS.link_a, link_b
     - the port can take frames: LINK_STATUS[p] reads link up, 1,000 Mb/s
       and full duplex (0xD), and the clock monitor counts the port's
       receive clock (the clock is absent after 4 array cycles without an
       edge)
   * - CONV_STATUS.lost
     - the converter is not joined to the running data path, and its
       elements are zero. This holds from the power-on reset, from an array
       reset or a start of the stopped data path until the converter joins,
       and from a loss until it rejoins. A converter whose arrival stays
       outside the window stays lost.
   * - CONV_STATUS.clock present
     - the clock monitor sees edges of the converter's geared clock (the
       clock is absent after 4 array cycles without an edge). The capture
       unit stops the geared clock during a capture reset and for 34 array
       cycles before each 1 ms gate of an alignment (*hualpen-bfc Station
       Beamformer Specification*, section 12.3, step 1), so the bit also
       reads 0 for most of that time.
   * - CONV_STATUS.arrival phase
     - cycle of the four-cycle slot in which the converter's latest sample
       was seen in the array domain
   * - CONV_STATUS.bitslip, frame lane delay
     - word alignment and DELAYF tap of the frame lane from the
       converter's last completed alignment. Both change only when the
       lanes lock, together with the rise of CONV_STATUS.aligned, and keep
       their values through a loss, a capture or array reset and a
       realignment until it locks the lanes again. 0 until the first
       alignment after the power-on reset.
   * - SAMPLE_COUNT
     - c of the latest converter sample read at the read phase. It holds its
       last value while STATUS.running is 0.
   * - PPS_PERIOD
     - 0 until two PPS edges have been seen. PPS is used once per reference
       period, so the value is a multiple of 10.
   * - PPS_ERRORS
     - counts one for each PPS edge outside an expected cycle, each expected
       cycle without an edge, and each reference period in which
       ``ref_sample`` rises at a phase other than 0 or does not rise at
       phase 0

4.4 PHY management
------------------

Each port has a clause 22 management master on its own MDC and MDIO pins.
MDC runs at the array clock divided by 40 (2.5 MHz) during a frame. A frame
is 64 MDC periods (25.6 us): 32 preamble ones, start 01, the operation (10
read, 01 write), the PHY address, the register address, the turnaround and
16 data bits, most significant bit first. MDIO changes 200 ns before each
rising MDC edge and holds for 200 ns after it. In a read, the last register
address bit is held for 40 ns after its rising MDC edge, and MDIO is then
released for both turnaround bits and the data. Each data bit is taken
380 ns after the rising MDC edge that precedes it, so the PHY may take up to
380 ns to drive it (clause 22 allows 300 ns). A PHY that does not answer
reads 0xFFFF through the pull-up.

A write to MDIO_CONTROL that starts a frame sets MDIO_CONTROL.busy at the
sixth rising edge of the array clock after the falling SCK edge that performs
the write (section 3). The station drives the first preamble bit on MDIO at
the seventh edge, 60 to 70 ns after that SCK edge, and MDC first rises at the
27th edge, 200 ns after the first bit. The SPI request crosses into the array
clock through a two-stage synchronizer, so a SCK edge that falls within its
setup window can add one cycle (10 ns) to each figure. The register block
testbench (tb_bfc_regs in ``tests/regs``) checks the three edge counts
exactly.

A management access is made in the order below.

1. Write MDIO_ADDRESS[p], and for a write MDIO_WRITE_DATA[p].
2. Write MDIO_CONTROL[p] with 1 to read or 2 to write. MDIO_CONTROL.busy
   reads 1 from this write until the frame ends, and the fields of step 1
   are taken at this write.
3. Read MDIO_CONTROL[p] until busy is 0, then read MDIO_READ_DATA[p] after
   a read.

A start written while busy is 1 is ignored, sets MDIO_CONTROL.ignored and
leaves the frame in progress unchanged. The next start that is taken clears
ignored. A write of 3 or 0 to MDIO_CONTROL starts nothing. MDIO_ADDRESS and
MDIO_WRITE_DATA can be written while busy and apply to the next start.
MDIO_READ_DATA keeps its value until the next read frame ends. The power-on
reset stops a frame at once, releases MDIO and clears these registers. No
other reset acts on them, so the host can manage a PHY while its port is in
a receive or transmit reset.

5 Data Output
=============

Each port sends the frames below, all with format version 0x02 in byte 9
of the UDP payload. Bytes 10 and 11 give the first beam and the beam count,
and a five-beam transient frame lists beams 0, 1, 2, 3 and 8 in that order.
Frame sizes include the FCS.

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 10 10 15 15

   * - Port
     - Frame (type)
     - Beams, in payload order
     - Byte 10
     - Byte 11
     - UDP payload
     - Frame
   * - A
     - beam (0x01)
     - 0, 1, 2, 3
     - 0
     - 4
     - 4,112 B
     - 4,158 B
   * - A
     - dump (0x02)
     - 
     - 0 to 2
     - 176
     - 2,880 B
     - 2,926 B
   * - A
     - transient (0x03)
     - 0, 1, 2, 3, 8
     - 0
     - 5
     - 5,136 B
     - 5,182 B
   * - B
     - beam (0x01)
     - 4, 5, 6, 7, 8
     - 4
     - 5
     - 5,136 B
     - 5,182 B
   * - B
     - transient (0x03)
     - 4, 5, 6, 7
     - 4
     - 4
     - 4,112 B
     - 4,158 B

The receiver must accept frames of 5,182 B on both ports. Each frame
carries its count in bytes 0 to 7 of the UDP payload, and receivers use that
count. The delay from a sample at the converter pins to the frame that
carries it is constant but is not part of this interface. A port takes
frames only while it is enabled and its link is up (STATUS.link_a or
link_b). Each port sends 12,207 beam frames per second, and at the shortest
normal integration (0.1 s, INT_LENGTH 104,167) port A adds three dump
frames ten times per second. Every dump leaves during full beam traffic
down to integrations of 160 frames (153.6 us). Transient frames leave on
both ports behind beam and dump frames, and while they do, dumps are
specified down to integrations of 240 frames (230.4 us). Beside dumps
transient frames leave at less than the beam rate. A trigger window of half
the ring is read whole before new data overwrites its blocks beside
integrations of 320 frames (307.2 us) or longer. The *hualpen-bfc Station
Beamformer Specification*, sections 8.1 and 9.3, gives the rule and says
which of these figures are still to be measured.

Every frame offered to a port is counted once, in FRAMES_SENT when it left
whole on the pins while the link was up, and in FRAMES_DROPPED otherwise.
FRAMES_DROPPED counts the frames below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Frame
     - Counted
   * - offered while the port cannot take it whole (disabled, link down,
       transmitter in reset or not yet alive, no room in the FIFO)
     - when it is offered
   * - being written into the FIFO at a transmit reset
     - when the FIFO reports the reset
   * - in the FIFO or on the wire at a transmit reset
     - within 24 array cycles of the assertion
   * - a beam block or staged dump packet waiting for its port at an array
       reset
     - within 24 array cycles of the assertion
   * - sent on the pins while the link was down at any time from its
       preamble to its FCS
     - a few cycles after its FCS
   * - transient frame whose buffer is full while the port cannot take it
     - when the frame is dropped, at the next frame boundary
   * - transient packet that the readout dropped because the port could
       not take frames
     - a few cycles after the readout drops it

A reset written through CONTROL lasts at least one SPI frame, so a read of
FRAMES_DROPPED in the first cycle after the reset ends includes the frames
that the reset lost.

After each restart that moves the count, the 7 or 8 beam samples whose
downconverter span reaches back before the first converter sample of the
new count are zero. After a start from a stopped data path (power-on or
array reset), the converters also join only after 17 reads, so the 11 or 12
beam samples with 4b from c0 - 3 to c0 + 43 are zero. A packet that holds
any of these samples has all four converter mask bits set. A restart that
keeps the count (TIME_LOAD equal to PPS_COUNT + 25,000,000 at the latch
point) zeroes no sample. The first beam frame after a start or a restart is
the first whole packet, which starts at the first beam sample of the run
when its b is a multiple of 512.

6 Requests That Meet
====================

6.1 Order of requests
---------------------

Host accesses are serialized by the SPI frame, so two host requests do not
meet in one cycle. The outcomes below cover a host request against the
design's events, and events against each other.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Weight write while a swap is pending
     - refused, WEIGHT_REFUSED + 1, weights unchanged
   * - Weight write during an array reset
     - taken into the shadow bank as when running, unless a swap is pending
   * - Swap request (SWAP_AT_HI write) with b mod 512 not 0
     - refused, SWAP_REFUSED + 1, a pending swap stays as it was
   * - Swap request during an array reset
     - taken into the pending-swap register as when running, and applied
       at the first packet edge at or after SWAP_AT once the data path runs
   * - Swap request while another is pending
     - replaces it, the earlier b is dropped
   * - Swap request for a b already passed
     - the swap takes place at the next packet edge, the first b >= SWAP_AT
       with b mod 512 = 0
   * - Swap pending at an array reset
     - kept, and applied at the first packet edge at or after SWAP_AT once
       the data path runs again
   * - Integration ends while the previous dump is not yet read out
     - the new dump replaces it, DUMPS_DROPPED + 1. Frames of the old dump
       already staged are still sent, and a receiver keeps only dumps whose
       three packets carry the same count.
   * - DUMP_CONTROL written during a dump
     - taken at the start of each dump, a dump in progress finishes as it
       began
   * - INT_LENGTH written while running
     - reads back at once, applied at the first restart whose latch point
       (1,000 array cycles before its expected PPS cycle) follows the
       write. A value of 0 or above 1,041,667 is ignored and the register
       keeps its value.
   * - CONTROL.pps_arm or TIME_LOAD written after the latch point of an
       expected cycle
     - that cycle is handled as the state at the latch point gives, and
       the write applies from the next expected cycle
   * - Expected PPS cycle while the data path waits after power-on or an
       array reset release
     - start in that cycle (armed or not, edge seen or missing),
       STATUS.running = 1. An expected cycle while the array reset is still
       asserted updates only PPS_COUNT and the armed state.
   * - Armed expected PPS cycle while running
     - restart in that cycle with c = TIME_LOAD. The open integration and
       the beam packet in progress are abandoned without a dump, a frame or
       a count.
   * - PPS edge outside an expected cycle
     - ignored except by PPS_PERIOD, PPS_ERRORS + 1
   * - Expected PPS cycle without a PPS edge
     - handled as with the edge (pps_count, arm, start), PPS_ERRORS + 1,
       STATUS.pps_missing = 1 until the next on-time edge
   * - PPS edges before STATUS.pps_locked is 1
     - the first one is the acquisition edge: pps_count + 25,000,000, no arm
       taken, no start
   * - Clearing write to a counter in the same cycle as an event
     - the event counts after the clear, the counter reads 1
   * - MAC, IP, UDP port or STATION_ID written during a frame
     - the frame in progress keeps the values taken at its start, the next
       frame uses the new ones
   * - REQUANT_SHIFT written
     - beam sample b takes the new shift when the count at the converter
       pins reached 4b less than 96 array cycles before the falling SCK edge
       that performs the write (section 3), or after that edge. It keeps the
       old shift when the count reached 4b 97 or more cycles before the
       edge, and between the two either shift can apply. One packet can
       therefore carry two scalings. The header does not carry the shift.
   * - NET_CONTROL.enable cleared during a frame
     - the frame in progress is sent whole, later frames are dropped and
       counted
   * - Link drops during a frame
     - the frames already taken are sent whole. Those that meet the link
       down on the pins count in FRAMES_DROPPED, not in FRAMES_SENT. Frames
       offered while the link is down are dropped and counted.
   * - Transmit reset during a frame
     - the frame is cut on the wire. It and every frame still in the FIFO
       count in FRAMES_DROPPED.
   * - Capture reset during a realignment
     - the realignment stops and starts again after release
   * - Trigger while a window is open, while the data path is stopped,
       during the clearing pass of 8,192 cycles after an array reset
       release or a power-on reset, from the expected PPS cycle of every
       start of the data path and every armed restart to the end of the
       clearing pass that begins three array cycles later, or in the cycle
       of an abort, a restart or an array reset release
     - ignored and counted in TRIGGERS_IGNORED
   * - Trigger taken
     - the window holds the P blocks before and the Q blocks from the block
       of the count at the converter pins in the trigger's cycle. Blocks
       leave in order at up to the beam rate, one transient packet per port
       each. TRANSIENT_STATUS.window_open reads 1 until the last block has
       been omitted or its words are in the transient buffer of every port
       that takes it, so it can fall while that block's frames still wait
       there. Every frame of the window has left the buffers, into the
       transmit FIFO or dropped and counted, once a read shows window_open
       and buffered both 0.
   * - TRANSIENT_CONTROL.abort while a window is open
     - the frame in progress is finished, every unsent block of the window
       is counted in TRANSIENT_OMITTED, and the window closes. With no
       window open the abort has no effect.
   * - TRANSIENT_CONTROL with trigger and abort both 1
     - the trigger is ignored and counted, and the abort acts on a window
       that is open
   * - Array reset or armed restart during transient readout
     - the frame in progress is finished, the window ends, and its other
       blocks are neither sent nor counted. A later window omits and counts
       every block below the restart block.
   * - Transient readout while a port cannot take frames
     - that port's packet of each block is dropped and counted in
       FRAMES_DROPPED and TRANSIENT_PACKETS_DROPPED, and the readout goes
       on. Whether a port can take frames is decided once per block, and
       the readout waits only until the transient buffer of each port that
       can take frames is free. A port that stops taking frames after the
       readout has started its frame drops that frame and counts it in
       FRAMES_DROPPED only.
   * - LO read of a 64-bit register while its value changes
     - LO and the latched HI are taken in the same cycle and belong together
   * - MDIO_CONTROL start while a management frame is in progress
     - ignored, MDIO_CONTROL.ignored = 1, the frame in progress is not
       changed

6.2 Resets at the interface
---------------------------

All registers can be accessed during any reset except the power-on reset.
What is seen during each reset and in the first cycle after it ends is as
below. The internal effects are given in the *hualpen-bfc Station Beamformer
Specification*, section 13.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Seen while asserted
     - First cycle after release
   * - Power-on
     - SPI frames have no effect, reads return 0, pins as in section 2.6
     - registers hold their reset values. A request whose last bit arrived
       during the reset is dropped. One completed after release is served,
       including a management start in the first cycle, which begins its
       frame at once. The clearing pass of the array reset follows every
       power-on reset, because the metadata table of the transient ring
       keeps its contents through the reset: TRANSIENT_STATUS.clearing = 1
       for 8,192 array cycles from at most 8 array cycles after the
       release, and a trigger in that time is ignored and counted in
       TRIGGERS_IGNORED.
   * - Array
     - STATUS.running = 0, SAMPLE_COUNT holds. No beam or dump frames.
       Beam blocks and a staged dump packet that wait for their port are
       dropped and counted in FRAMES_DROPPED, frames already in a transmit
       FIFO are sent. A transient frame in progress is finished, and the
       window closes (TRANSIENT_STATUS.window_open = 0). Weight writes and
       swap requests are taken as when running. Registers, PPS_COUNT, the
       PPS lock, the weights and the transient counters are kept.
     - the data path waits for the next expected PPS cycle, and the first
       beam frame is the first whole packet after it.
       TRANSIENT_STATUS.clearing = 1 for 8,192 array cycles, and a trigger
       in that time is ignored and counted in TRIGGERS_IGNORED
   * - Capture n
     - CONV_STATUS[n].aligned = 0, lost = 1, CONV_LOSSES + 1 at assertion
       if the converter was valid. Converter n's elements are zero and its
       mask bit set in each packet.
     - the converter starts aligning and joins the running data path after
       its realignment. CONV_REJOIN is latched at that join only if a loss
       was counted since the converter last joined.
   * - Transmit
     - the frames in both FIFOs and on the wire are discarded and counted,
       and each frame offered is dropped and counted on both ports
     - frames are still dropped and counted until the transmitter reports
       alive, a few array cycles after release, then taken normally
   * - Receive A or B
     - LINK_STATUS[p] = 0, RX_FRAMES[p] = 0, so port p drops and counts
       each frame
     - the link reads down until the next in-band status from the PHY, and
       RX_FRAMES[p] counts from 0
   * - SPI, ``spi_cs_n`` high
     - no access, a frame cut short has no effect
     - the first rising SCK edge after ``spi_cs_n`` falls is bit 1
