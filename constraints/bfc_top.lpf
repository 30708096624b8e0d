# ----------------------------------------------------------------------------
# bfc_top.lpf  pins, I/O standards and clocks of the station beamformer
# ----------------------------------------------------------------------------
BLOCK RESETPATHS;
BLOCK ASYNCPATHS;

# ----------------------------------------------------------------------------
# station reference and PLL outputs
# ----------------------------------------------------------------------------
LOCATE COMP "ref_clk_10m"            SITE "AD1";
IOBUF  PORT "ref_clk_10m"            IO_TYPE=LVCMOS33;
FREQUENCY PORT "ref_clk_10m"         10 MHZ;
FREQUENCY NET  "clk"                 100 MHZ;
FREQUENCY NET  "clk_tx"              125 MHZ;
FREQUENCY NET  "clk_tx90"            125 MHZ;
FREQUENCY NET  "clk_sdram_capture"   100 MHZ;

# ----------------------------------------------------------------------------
# station timing inputs, bank 6 (array clock)
# ----------------------------------------------------------------------------
LOCATE COMP "pps_in"                 SITE "AB1";
LOCATE COMP "trigger_in"             SITE "AC1";
IOBUF  PORT "pps_in"                 IO_TYPE=LVCMOS33;
IOBUF  PORT "trigger_in"             IO_TYPE=LVCMOS33;

# ----------------------------------------------------------------------------
# station controller SPI, bank 6 (spi_sck)
# ----------------------------------------------------------------------------
LOCATE COMP "spi_sck"                SITE "P5";
LOCATE COMP "spi_cs_n"               SITE "P4";
LOCATE COMP "spi_mosi"               SITE "R7";
LOCATE COMP "spi_miso"               SITE "T7";
IOBUF  PORT "spi_sck"                IO_TYPE=LVCMOS33;
IOBUF  PORT "spi_cs_n"               IO_TYPE=LVCMOS33;
IOBUF  PORT "spi_mosi"               IO_TYPE=LVCMOS33;
IOBUF  PORT "spi_miso"               IO_TYPE=LVCMOS33;
FREQUENCY PORT "spi_sck"             25 MHZ;

# ----------------------------------------------------------------------------
# converter SPI and PHY resets, bank 6 (array clock)
# ----------------------------------------------------------------------------
LOCATE COMP "adc_spi_sclk"           SITE "R6";
LOCATE COMP "adc_spi_sdio"           SITE "T6";
LOCATE COMP "adc_spi_cs_n[0]"        SITE "U6";
LOCATE COMP "adc_spi_cs_n[1]"        SITE "U7";
LOCATE COMP "adc_spi_cs_n[2]"        SITE "R4";
LOCATE COMP "adc_spi_cs_n[3]"        SITE "T5";
LOCATE COMP "phy_a_reset_n"          SITE "T4";
LOCATE COMP "phy_b_reset_n"          SITE "U5";
IOBUF  PORT "adc_spi_sclk"           IO_TYPE=LVCMOS33;
IOBUF  PORT "adc_spi_sdio"           IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF  PORT "adc_spi_cs_n[0]"        IO_TYPE=LVCMOS33;
IOBUF  PORT "adc_spi_cs_n[1]"        IO_TYPE=LVCMOS33;
IOBUF  PORT "adc_spi_cs_n[2]"        IO_TYPE=LVCMOS33;
IOBUF  PORT "adc_spi_cs_n[3]"        IO_TYPE=LVCMOS33;
IOBUF  PORT "phy_a_reset_n"          IO_TYPE=LVCMOS33;
IOBUF  PORT "phy_b_reset_n"          IO_TYPE=LVCMOS33;

# ----------------------------------------------------------------------------
# converter 0, bank 7, A/B pairs (adc_dco[0])
# ----------------------------------------------------------------------------
LOCATE COMP "adc_dco[0]"             SITE "N6";
LOCATE COMP "adc_fco[0]"             SITE "N3";
LOCATE COMP "adc_data[0]"            SITE "K6";
LOCATE COMP "adc_data[1]"            SITE "H6";
LOCATE COMP "adc_data[2]"            SITE "L2";
LOCATE COMP "adc_data[3]"            SITE "K2";
LOCATE COMP "adc_data[4]"            SITE "H2";
LOCATE COMP "adc_data[5]"            SITE "F2";
LOCATE COMP "adc_data[6]"            SITE "F3";
LOCATE COMP "adc_data[7]"            SITE "B1";
IOBUF  PORT "adc_dco[0]"             IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_fco[0]"             IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[0]"            IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[1]"            IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[2]"            IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[3]"            IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[4]"            IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[5]"            IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[6]"            IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[7]"            IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc_dco[0]"          150 MHZ;

# ----------------------------------------------------------------------------
# converter 1, bank 7, C/D pairs (adc_dco[1])
# ----------------------------------------------------------------------------
LOCATE COMP "adc_dco[1]"             SITE "P6";
LOCATE COMP "adc_fco[1]"             SITE "L7";
LOCATE COMP "adc_data[8]"            SITE "K5";
LOCATE COMP "adc_data[9]"            SITE "J7";
LOCATE COMP "adc_data[10]"           SITE "J4";
LOCATE COMP "adc_data[11]"           SITE "K1";
LOCATE COMP "adc_data[12]"           SITE "J3";
LOCATE COMP "adc_data[13]"           SITE "F1";
LOCATE COMP "adc_data[14]"           SITE "C1";
LOCATE COMP "adc_data[15]"           SITE "D3";
IOBUF  PORT "adc_dco[1]"             IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_fco[1]"             IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[8]"            IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[9]"            IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[10]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[11]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[12]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[13]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[14]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[15]"           IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc_dco[1]"          150 MHZ;

# ----------------------------------------------------------------------------
# converter 2, bank 2, A/B pairs (adc_dco[2])
# ----------------------------------------------------------------------------
LOCATE COMP "adc_dco[2]"             SITE "N27";
LOCATE COMP "adc_fco[2]"             SITE "N30";
LOCATE COMP "adc_data[16]"           SITE "K27";
LOCATE COMP "adc_data[17]"           SITE "H27";
LOCATE COMP "adc_data[18]"           SITE "L31";
LOCATE COMP "adc_data[19]"           SITE "K31";
LOCATE COMP "adc_data[20]"           SITE "H31";
LOCATE COMP "adc_data[21]"           SITE "F31";
LOCATE COMP "adc_data[22]"           SITE "F30";
LOCATE COMP "adc_data[23]"           SITE "B32";
IOBUF  PORT "adc_dco[2]"             IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_fco[2]"             IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[16]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[17]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[18]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[19]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[20]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[21]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[22]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[23]"           IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc_dco[2]"          150 MHZ;

# ----------------------------------------------------------------------------
# converter 3, bank 2, C/D pairs (adc_dco[3])
# ----------------------------------------------------------------------------
LOCATE COMP "adc_dco[3]"             SITE "P27";
LOCATE COMP "adc_fco[3]"             SITE "L26";
LOCATE COMP "adc_data[24]"           SITE "K28";
LOCATE COMP "adc_data[25]"           SITE "J26";
LOCATE COMP "adc_data[26]"           SITE "J29";
LOCATE COMP "adc_data[27]"           SITE "K32";
LOCATE COMP "adc_data[28]"           SITE "J30";
LOCATE COMP "adc_data[29]"           SITE "F32";
LOCATE COMP "adc_data[30]"           SITE "C32";
LOCATE COMP "adc_data[31]"           SITE "D30";
IOBUF  PORT "adc_dco[3]"             IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_fco[3]"             IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[24]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[25]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[26]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[27]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[28]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[29]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[30]"           IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "adc_data[31]"           IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc_dco[3]"          150 MHZ;

# ----------------------------------------------------------------------------
# PHY A, RGMII and MDIO, bank 0 (eth_a_rxc, clk_tx)
# ----------------------------------------------------------------------------
LOCATE COMP "eth_a_rxc"              SITE "C17";
LOCATE COMP "eth_a_rx_ctl"           SITE "D17";
LOCATE COMP "eth_a_rxd[0]"           SITE "A17";
LOCATE COMP "eth_a_rxd[1]"           SITE "B17";
LOCATE COMP "eth_a_rxd[2]"           SITE "B16";
LOCATE COMP "eth_a_rxd[3]"           SITE "A16";
LOCATE COMP "eth_a_txc"              SITE "D16";
LOCATE COMP "eth_a_tx_ctl"           SITE "C16";
LOCATE COMP "eth_a_txd[0]"           SITE "F16";
LOCATE COMP "eth_a_txd[1]"           SITE "E16";
LOCATE COMP "eth_a_txd[2]"           SITE "C15";
LOCATE COMP "eth_a_txd[3]"           SITE "A15";
LOCATE COMP "eth_a_mdc"              SITE "F15";
LOCATE COMP "eth_a_mdio"             SITE "D15";
IOBUF  PORT "eth_a_rxc"              IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_a_rx_ctl"           IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_a_rxd[0]"           IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_a_rxd[1]"           IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_a_rxd[2]"           IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_a_rxd[3]"           IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_a_txc"              IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_a_tx_ctl"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_a_txd[0]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_a_txd[1]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_a_txd[2]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_a_txd[3]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_a_mdc"              IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_a_mdio"             IO_TYPE=LVCMOS25 PULLMODE=UP;
FREQUENCY PORT "eth_a_rxc"           125 MHZ;

# ----------------------------------------------------------------------------
# PHY B, RGMII and MDIO, bank 1 (eth_b_rxc, clk_tx)
# ----------------------------------------------------------------------------
LOCATE COMP "eth_b_rxc"              SITE "E17";
LOCATE COMP "eth_b_rx_ctl"           SITE "F17";
LOCATE COMP "eth_b_rxd[0]"           SITE "A18";
LOCATE COMP "eth_b_rxd[1]"           SITE "C18";
LOCATE COMP "eth_b_rxd[2]"           SITE "D18";
LOCATE COMP "eth_b_rxd[3]"           SITE "F18";
LOCATE COMP "eth_b_txc"              SITE "A19";
LOCATE COMP "eth_b_tx_ctl"           SITE "B19";
LOCATE COMP "eth_b_txd[0]"           SITE "C19";
LOCATE COMP "eth_b_txd[1]"           SITE "D19";
LOCATE COMP "eth_b_txd[2]"           SITE "E19";
LOCATE COMP "eth_b_txd[3]"           SITE "F19";
LOCATE COMP "eth_b_mdc"              SITE "A20";
LOCATE COMP "eth_b_mdio"             SITE "C20";
IOBUF  PORT "eth_b_rxc"              IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_b_rx_ctl"           IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_b_rxd[0]"           IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_b_rxd[1]"           IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_b_rxd[2]"           IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_b_rxd[3]"           IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_b_txc"              IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_b_tx_ctl"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_b_txd[0]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_b_txd[1]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_b_txd[2]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_b_txd[3]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_b_mdc"              IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_b_mdio"             IO_TYPE=LVCMOS25 PULLMODE=UP;
FREQUENCY PORT "eth_b_rxc"           125 MHZ;

# ----------------------------------------------------------------------------
# SDRAM address, bank, command and clock, bank 4 (clk)
# ----------------------------------------------------------------------------
LOCATE COMP "sdram_a[0]"             SITE "AM28";
LOCATE COMP "sdram_a[1]"             SITE "AM29";
LOCATE COMP "sdram_a[2]"             SITE "AL28";
LOCATE COMP "sdram_a[3]"             SITE "AK28";
LOCATE COMP "sdram_a[4]"             SITE "AK32";
LOCATE COMP "sdram_a[5]"             SITE "AJ32";
LOCATE COMP "sdram_a[6]"             SITE "AM30";
LOCATE COMP "sdram_a[7]"             SITE "AL30";
LOCATE COMP "sdram_a[8]"             SITE "AK31";
LOCATE COMP "sdram_a[9]"             SITE "AJ31";
LOCATE COMP "sdram_a[10]"            SITE "AM31";
LOCATE COMP "sdram_a[11]"            SITE "AL32";
LOCATE COMP "sdram_a[12]"            SITE "AG28";
LOCATE COMP "sdram_ba[0]"            SITE "AG29";
LOCATE COMP "sdram_ba[1]"            SITE "AJ28";
LOCATE COMP "sdram_clk"              SITE "AH28";
LOCATE COMP "sdram_cke"              SITE "AH30";
LOCATE COMP "sdram_cs_n"             SITE "AG30";
LOCATE COMP "sdram_ras_n"            SITE "AK29";
LOCATE COMP "sdram_cas_n"            SITE "AK30";
LOCATE COMP "sdram_we_n"             SITE "AH32";
IOBUF  PORT "sdram_a[0]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[1]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[2]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[3]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[4]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[5]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[6]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[7]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[8]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[9]"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[10]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[11]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_a[12]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_ba[0]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_ba[1]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_clk"              IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_cke"              IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_cs_n"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_ras_n"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_cas_n"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_we_n"             IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# ----------------------------------------------------------------------------
# SDRAM data and masks, bank 3 lower part (clk, clk_sdram_capture)
# ----------------------------------------------------------------------------
LOCATE COMP "sdram_dq[0]"            SITE "T32";
LOCATE COMP "sdram_dq[1]"            SITE "U32";
LOCATE COMP "sdram_dq[2]"            SITE "V32";
LOCATE COMP "sdram_dq[3]"            SITE "W32";
LOCATE COMP "sdram_dq[4]"            SITE "Y26";
LOCATE COMP "sdram_dq[5]"            SITE "Y27";
LOCATE COMP "sdram_dq[6]"            SITE "Y28";
LOCATE COMP "sdram_dq[7]"            SITE "W28";
LOCATE COMP "sdram_dqm[0]"           SITE "Y29";
LOCATE COMP "sdram_dq[8]"            SITE "W29";
LOCATE COMP "sdram_dq[9]"            SITE "AB26";
LOCATE COMP "sdram_dq[10]"           SITE "AC27";
LOCATE COMP "sdram_dq[11]"           SITE "AB28";
LOCATE COMP "sdram_dq[12]"           SITE "AB27";
LOCATE COMP "sdram_dq[13]"           SITE "AC26";
LOCATE COMP "sdram_dq[14]"           SITE "AD26";
LOCATE COMP "sdram_dq[15]"           SITE "AD27";
LOCATE COMP "sdram_dqm[1]"           SITE "AE27";
LOCATE COMP "sdram_dq[16]"           SITE "AE28";
LOCATE COMP "sdram_dq[17]"           SITE "AE29";
LOCATE COMP "sdram_dq[18]"           SITE "AB30";
LOCATE COMP "sdram_dq[19]"           SITE "AB29";
LOCATE COMP "sdram_dq[20]"           SITE "AC28";
LOCATE COMP "sdram_dq[21]"           SITE "AD29";
LOCATE COMP "sdram_dq[22]"           SITE "W31";
LOCATE COMP "sdram_dq[23]"           SITE "Y32";
LOCATE COMP "sdram_dqm[2]"           SITE "AD30";
LOCATE COMP "sdram_dq[24]"           SITE "AE30";
LOCATE COMP "sdram_dq[25]"           SITE "AC30";
LOCATE COMP "sdram_dq[26]"           SITE "AB31";
LOCATE COMP "sdram_dq[27]"           SITE "AC31";
LOCATE COMP "sdram_dq[28]"           SITE "AE31";
LOCATE COMP "sdram_dq[29]"           SITE "AB32";
LOCATE COMP "sdram_dq[30]"           SITE "AC32";
LOCATE COMP "sdram_dq[31]"           SITE "AD32";
LOCATE COMP "sdram_dqm[3]"           SITE "AE32";
IOBUF  PORT "sdram_dq[0]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[1]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[2]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[3]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[4]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[5]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[6]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[7]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[8]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[9]"            IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[10]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[11]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[12]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[13]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[14]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[15]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[16]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[17]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[18]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[19]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[20]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[21]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[22]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[23]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[24]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[25]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[26]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[27]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[28]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[29]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[30]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dq[31]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dqm[0]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dqm[1]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dqm[2]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF  PORT "sdram_dqm[3]"           IO_TYPE=LVCMOS33 SLEWRATE=FAST;
