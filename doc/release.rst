==========================================
hualpen-bfc Station Beamformer Release 2.0
==========================================

1 Image
=======

Release 2.0 is the production image of the station beamformer for one
LFE5U-85F-8BG756 on the station board. It forms nine beams, the ninth an
interference reference, and the covariance on one sample in six, on the pins
and clocks of release 1.0 (``git diff 792afde -- constraints/bfc_top.lpf
flow/clocks.tsv`` prints nothing). It is built from the commit named in
section 3 by the commands of section 2, and the bitstream of the released
seed is identified by its SHA-256. The bitstream itself is not kept in the
repository, so it is rebuilt from that commit and checked against the
checksum.

2 Building the Image
====================

2.1 Tools
---------

The image and its checks were built with the tools below. Other versions can
place and route differently, so a different checksum is expected from them.
Every tool of the table must be on the ``PATH``, and the Python packages are
those of ``requirements.txt``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Tool
     - Version
   * - Yosys (with read_slang)
     - 0.69+post
   * - nextpnr-ecp5
     - nextpnr-0.11.1
   * - ecppack (Project Trellis)
     - as installed beside nextpnr-ecp5
   * - Verilator (with ``verilator_coverage``)
     - 5.046
   * - Icarus Verilog (``iverilog``, ``vvp``)
     - 13.0
   * - Python
     - 3.11.7 with NumPy 2.4.6, pytest 9.2.0 and pytest-xdist 3.9.0
   * - GNU Make
     - 4.4.1
   * - GNU coreutils (``timeout``)
     - as installed

2.2 Commands
------------

The image is built on a new machine by the commands below, with the tools of
section 2.1 installed. The Python packages are installed first, into the
Python that runs the flow (``PYTHON``, ``python3`` by default).

.. code-block:: sh

   git clone <repository> hualpen-bfc
   cd hualpen-bfc
   git checkout <commit of section 3>
   python3 -m pip install -r requirements.txt
   make release

``make release`` first checks every tool and Python package that it needs
(``flow/check_tools.py``). A missing one stops it before synthesis, with the
name of what is missing and, for a package, the install command for that
Python (``PYTHON -m pip install -r requirements.txt``). It then synthesizes the design, places, routes and packs
it on four seeds side by side, runs every timing, crossing, hold and
interface-budget check on each, and runs the coverage, netlist and
four-state checks of the testbench beside them. Its verdict, with the
placement and route checksums of nextpnr and the SHA-256 of each bitstream,
is written to ``build/release/summary.txt``. The run times of the table were
measured on a machine with 15 cores.

.. list-table::
   :header-rows: 1
   :widths: 32 46 22

   * - Command
     - Result
     - Run time
   * - ``make ci``
     - lint, pin plan, model, unit and top-level testbenches, planted bugs,
       synthesis and the device pack with the real pins
     - 15.5 minutes on an idle machine (run C5, commit 329493e)
   * - ``make pack-ci``
     - synthesis, placement, route and pack without timing
     - 35 minutes after synthesis (run C1, beside the testbenches for its first 8 minutes)
   * - ``make release``
     - the release image and every release check
     - 64 minutes beside the testbenches (R59)
   * - ``make pnr SEED=4``
     - the released seed alone, with its checks
     - about 30 minutes
   * - ``make pack SEED=4``
     - the released bitstream, ``build/pnr/seed4/bfc_top.bit``
     - about 30 minutes

The bitstream is produced by ``ecppack --compress`` from the routed
configuration of ``flow/pnr.sh``. Router1, the router of the flow, gave
another route of one placement when the locale or the text of nextpnr's
arguments changed (``runs/full_size_pnr.md``, section 16), so ``flow/pnr.sh``
runs nextpnr in a fixed environment and the Makefile gives it the same
relative paths in every build. From commit 7651fa4 on, the same commit, seed
and tools give the same bitstream in every clean checkout (R50). The
release 1.0 bitstream of section 3.2 was built before that change, so a
rebuild of commit 792afde can differ from its checksum while meeting the
same checks. Each nextpnr call of ``make release`` is bounded at 90 minutes,
because the static placer's legalisation can stall on a full die (section 4).

3 Released Figures
==================

3.1 Release 2.0
---------------

The figures below come from run R59, ``make release`` from a clean clone of
commit 88c3031 with an empty HOME (``runs/full_size_pnr.md``, section 19). The
committed seed is 4, and every check was met on all four seeds. This image
replaces that of commit f0ec891 (run R58, SHA-256 aa1abc80...), which took a
trigger between a start and its start strobe without counting it
(``runs/trigger_at_start.md``), and that of commit 2bd994f (run R57, SHA-256
faad50ab...), whose receive status and register read faults are recorded in
``runs/receive_status.md``. All three images read VERSION 0x00020000.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Commit
     - 88c3031
   * - Released seed
     - 4
   * - Bitstream
     - ``build/pnr/seed4/bfc_top.bit``, 1,604,268 bytes
   * - SHA-256
     - 6458f1a6a46e3ddb4c1fb770395b2eff875e04e081b2b0dbd5c83fe349bc9241
   * - Generator
     - ``make pack SEED=4`` (``sh flow/pnr.sh 4`` then
       ``ecppack --compress``)

The utilization of the released seed is given below, from the placement log.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Resource
     - Used
     - Share of the device
   * - TRELLIS_COMB (LUT4 and carry halves)
     - 62,049
     - 74%
   * - TRELLIS_FF
     - 57,761
     - 69%
   * - TRELLIS_RAMW (LUT RAM write ports)
     - 1,611
     - 15%
   * - DP16KD
     - 109
     - 52%
   * - MULT18X18D
     - 104
     - 66%
   * - TRELLIS_IO, IOLOGIC, SIOLOGIC
     - 140, 73, 43
     - 38%, 32%, 30%

The frequency of every clock on each seed is given below in MHz.

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``clk`` (array, SDRAM)
     - 100
     - 106.76
     - 109.41
     - 107.52
     - 105.71
   * - ``clk_tx``
     - 125
     - 174.67
     - 142.25
     - 162.87
     - 148.39
   * - ``geared_clock[0]`` to ``[3]``
     - 75.01
     - 99.84 and above
     - 104.57 and above
     - 100.32 and above
     - 118.68 and above
   * - ``eth_a_rxc``, ``eth_b_rxc``
     - 125
     - 199.00 and above
     - 219.25 and above
     - 233.54 and above
     - 223.66 and above
   * - ``spi_sck``
     - 25
     - 104.67
     - 102.63
     - 92.71
     - 111.78

The other release checks are summarized below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Check
     - Result
   * - Same-clock hold (``flow/check_hold.py``)
     - met on every clock of all four seeds, worst slack 0.017 ns after
       the assumed 0.3 ns skew
   * - Clock crossings (``flow/check_crossings.py``)
     - every listed crossing within its bound on all four seeds; the SDRAM
       capture crossings 0.60 to 2.32 ns
   * - Interface budgets (``flow/check_io.py``)
     - met on all four seeds; SDRAM pin reset release 0.684 to 2.204 ns
       against 4.60 ns, reference phase 3.53 to 5.54 ns against 2.00 to
       8.00 ns
   * - Line coverage
     - 97.1% of the lines of ``rtl/`` over every top-level run
   * - Netlist smoke test
     - met: the nine-beam basic scenario bit-exact on the synthesized
       netlist (13 and 13 beam frames, three complete dumps), inverted pin
       reported
   * - Four-state run
     - no unknown control output after reset to 600 us, planted fault
       reported
   * - Converter training faults
     - 11 cases pass, CONV_STATUS keeping the last alignment's fields


3.2 Release 1.0
---------------

Release 1.0 was the eight-beam image. Its figures are kept below as history.
The figures below come from run R49, ``make release`` from a clean clone of
commit 792afde with an empty HOME (``runs/full_size_pnr.md``, section 15.4).
The committed seed is 3. Every check was met on all four seeds.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Commit
     - 792afde
   * - Released seed
     - 3
   * - Bitstream
     - ``build/pnr/seed3/bfc_top.bit``, 1,588,743 bytes
   * - SHA-256
     - 5787657ab4bffaf96f05f72e09f0d1616d21c736f845381adfa45620ad05cfda
   * - Generator
     - ``make pack SEED=3`` (``sh flow/pnr.sh 3`` then
       ``ecppack --compress``)

The utilization of the released seed is given below, from the placement log.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Resource
     - Used
     - Share of the device
   * - TRELLIS_COMB (LUT4 and carry halves)
     - 60,022
     - 71%
   * - TRELLIS_FF
     - 59,502
     - 71%
   * - TRELLIS_RAMW (LUT RAM write ports)
     - 1,611
     - 15%
   * - DP16KD
     - 104
     - 50%
   * - MULT18X18D
     - 104
     - 66%
   * - TRELLIS_IO, IOLOGIC, SIOLOGIC
     - 140, 73, 43
     - 38%, 32%, 30%
   * - DCCA, EHXPLLL, CLKDIVF, ECLKSYNCB
     - 11, 1, 4, 4
     - 19%, 25%, 100%, 40%

The frequency of every clock on each seed is given below in MHz. Every clock
is constrained at its target, and no allow-fail or allow-unconstrained
option is used.

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``clk`` (array, SDRAM)
     - 100
     - 108.24
     - 114.05
     - 105.35
     - 111.50
   * - ``clk_tx``
     - 125
     - 168.86
     - 168.27
     - 178.19
     - 164.74
   * - ``geared_clock[0]`` to ``[3]``
     - 75.01
     - 87.80 and above
     - 92.47 and above
     - 95.63 and above
     - 86.93 and above
   * - ``eth_a_rxc``, ``eth_b_rxc``
     - 125
     - 183.45 and above
     - 216.59 and above
     - 190.08 and above
     - 202.10 and above
   * - ``spi_sck``
     - 25
     - 144.97
     - 162.44
     - 154.08
     - 162.55

The other release checks of R49 are summarized below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Check
     - Result
   * - Same-clock hold (``flow/check_hold.py``)
     - met on every clock of every seed, worst slack 0.059 ns after the
       assumed 0.3 ns skew
   * - Clock crossings (``flow/check_crossings.py``)
     - every listed crossing within its bound on every seed; the SDRAM
       capture crossings 0.71 to 1.92 ns against -4.25 to 4.75 ns on seed 3
   * - Interface budgets (``flow/check_io.py``)
     - met on every seed; SDRAM pin reset release 1.77 to 2.07 ns against
       4.60 ns, reference phase 3.76 to 4.94 ns against 2.00 to 8.00 ns
       (specification 10.4)
   * - Line coverage
     - 97.2% of the lines of ``rtl/`` over every top-level run
   * - Netlist smoke test
     - basic scenario bit-exact on the synthesized netlist (13 and 13 beam
       frames, three complete dumps), inverted pin reported
   * - Four-state run
     - no unknown control output after reset to 600 us, planted fault
       reported
   * - Converter training faults
     - four cases pass, one strict expected failure (CONV_STATUS fields
       during a realignment)

4 Known Limits of the Flow
==========================

nextpnr-ecp5 gives no clock skew, models no pad buffers and gives the global
clock networks zero delay. The hold and crossing checks therefore add
assumed skews (section 6), and the interface budgets of the specification
(section 10.4) carry assumed figures for the pad and board terms. The
asynchronous reset release of the SDRAM pin registers is not timed by
nextpnr and is bounded from the SDF by ``flow/check_io.py``. The same
netlist, seed and flow give the same route, but any change of the netlist
moves every figure, so the release requires every check on the committed
seed and on two of the three other seeds. The static placer's strict
legalisation stalled on every seed of the first nine-beam netlist (61,290
flip-flops) and legalised after the flip-flops were brought down to 57,917
(``runs/full_size_pnr.md``, section 17), so a netlist that grows by about a
thousand flip-flops may stall again.

5 Start-up Sequence
===================

The station controller brings a board into operation in the order below,
over the station SPI with the registers of the interface document (section
4). Every step after the first can be repeated at any time.

.. list-table::
   :header-rows: 1
   :widths: 6 28 66

   * - Step
     - Action
     - Registers and conditions
   * - 1
     - power-on and configuration
     - The power-on reset holds the design until the PLL locks. Read ID
       (0x42464331) and VERSION (0x00020000 for release 2.0).
   * - 2
     - PLL lock
     - Poll STATUS.pll_lock until it reads 1. A later loss of lock resets
       the whole design again.
   * - 3
     - converter set-up and alignment
     - The capture unit sets each converter's test pattern over the
       converter SPI, aligns its lanes and frame, and returns it to normal
       data by itself, at power-on and after every loss. Poll
       STATUS.converter_aligned until all four bits read 1, and read
       CONV_STATUS[n] for a converter that does not align. After the start
       (step 7), CONV_STATUS[n].lost reads 0 for every converter whose
       samples are used. A converter with lost 1 and arrival in window 0
       does not join.
   * - 4
     - PHY set-up
     - Read each PHY through MDIO_ADDRESS, MDIO_CONTROL and MDIO_READ_DATA
       (PHY addresses of the board), and wait for LINK_STATUS[p] to show a
       1,000 Mb/s full-duplex link.
   * - 5
     - PPS acquisition
     - Wait for STATUS.pps_locked. The first PPS edge after power-on is
       the acquisition edge and starts no data path.
   * - 6
     - configuration
     - Write INT_LENGTH (frames of six beam samples, 104,167 for 0.1 s, at
       most 1,041,667 for 1 s), STATION_ID, REQUANT_SHIFT[0-8] (0x0C0 to
       0x0C8), DUMP_CONTROL and, for each port, the MAC and IP addresses,
       BEAM_PORTS, DUMP_PORTS and TRANSIENT_PORTS. SATURATIONS[0-8] are read
       at 0x0D0 to 0x0D8.
   * - 7
     - time load and start
     - Write TIME_LOAD_LO and TIME_LOAD_HI, then CONTROL.pps_arm, on every
       board before the latch point of the same expected PPS cycle
       (1,000 cycles before it). The data path starts at that PPS edge
       with the loaded count, and STATUS.running reads 1.
   * - 8
     - weights
     - Write the 288 WEIGHT[k][e] words (beams 0 to 8) into the shadow bank, then
       SWAP_AT_LO and SWAP_AT_HI with a beam sample number that is a
       multiple of 512 and lies ahead. BANK.swap_pending reads 1 until the
       swap. A weight write while a swap is pending is refused and counted
       in WEIGHT_REFUSED.
   * - 9
     - port enables
     - Set NET_CONTROL[p].enable for each port. Beam frames (beams 0 to 3 on
       port A, 4 to 8 on port B, format version 2), and on port A the
       covariance dumps, are sent from the next packet. The back end must
       accept frames of 5,182 B.
   * - 10
     - trigger and readout
     - Write TRANSIENT_WINDOW (P + Q at most 3,640 blocks of the 7,281-block
       ring), then TRANSIENT_CONTROL.trigger, or use the trigger pin. Port A
       carries beams 0 to 3 and 8 of each block, port B beams 4 to 7. TRANSIENT_STATUS bit 0 reads 1 while the window is
       read out, and the window's frames have left the transient buffers
       once bits 0 and 3 both read 0. TRANSIENT_OMITTED and
       TRANSIENT_DROPPED count the blocks that could not be sent.

6 Figures to Be Confirmed on the Board
======================================

The figures below are assumed in the specification and the checks. Each must
be confirmed by the board owner before deployment. Release 2.0 uses the pins,
clocks and board of release 1.0 and adds no assumed board figure.

The timing figures are given once, with their values, in the table at the
end of section 10.4 of the specification, and the SDRAM terms in section 10.3.
The items below are the groups that the board owner must confirm, each with
the place where its figures are given.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Item
     - Figures
     - Given in
   * - Board delays: converter lanes, reference and PPS, station SPI,
       RGMII, MDC and MDIO, SDRAM traces
     - up to 20 ns each way on MDC and MDIO, the rest as listed
     - specification 10.3 and 10.4
   * - Clock skew within one global network and between two networks fed
       by the PLL
     - 0.3 ns and 0.5 ns, round planning figures, since nextpnr gives no
       skew and no data-sheet figure is cited
     - specification 10.2
   * - Converter register map: user pattern registers, test mode, transfer,
       and that a transfer needs the sample clock
     - 0x019, 0x01A, 0x00D, 0x0FF
     - specification 12.3
   * - Converter output pipeline after the test-mode-off transfer
     - fewer than 64 samples
     - specification 12.3
   * - PHY addresses, identifier and strap delays (RXC delay added by the
       PHY)
     - addresses 1 and 3 in the testbench, 2.0 ns RXC delay
     - interface document 4.4, specification 10.4
   * - SDRAM part timing (tAC, tOH, tHZ, set-up) and the capture phase
     - as listed
     - specification 10.3
   * - Start values after configuration: every flip-flop at its set or
       reset value, LUT RAM contents loaded
     - not confirmed on a board
     - specification 13.1
