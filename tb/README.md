# Top-level testbench

## 1 Design

`bfc_tb_top` drives every pin of the design under test from bus functional models and records what the design sends. The design is `bfc_top` from the flow's file lists by default. The make variables `DUT` (module name) and `DUT_FILES` (file list) select another, such as the stand-in `bfc_tb_loopback` that the harness checks use, or a synthesized netlist with its cell models. Such a design has no parameters and is built with `FIXED=1`.

The models are listed below.

| Model | Pins | Behaviour |
|---|---|---|
| `bfc_adc_bfm` (4) | `adc_dco`, `adc_fco`, `adc_data`, converter SPI | 12-bit words MSB first at 300 Mb/s DDR, DCO edges in the centre of each bit, FCO six ones and six zeros. Own start phase and frame period (ppm), skew per lane, frames with the bit clock stopped, the frame pattern broken or the data slipped by one bit. Three-wire SPI slave with test mode (0x00D), user patterns (0x019 to 0x01C) and transfer (0x0FF). |
| `bfc_ref_bfm` | `ref_clk_10m`, `pps_in` | 10 MHz reference, PPS edges at a signed offset from a numbered reference edge, and an outage on request in which the reference has no edges, so the PLL model drops lock |
| `bfc_spi_master` | station SPI | mode 0 at 25 MHz, write, read and cut frames, chip select gap set per run |
| `bfc_rgmii_monitor` (2) | `eth_*_txc`, `eth_*_tx_ctl`, `eth_*_txd`, `phy_*_reset_n` | samples both TXC edges, strips preamble and SFD, writes each frame with its FCS, gap and error flags. Like a PHY in reset it takes nothing while `phy_*_reset_n` is low. |
| `bfc_rgmii_source` (2) | `eth_*_rxc`, `eth_*_rx_ctl`, `eth_*_rxd` | RXC with centred data, in-band link status between frames, counted frames on request, RXC stopped low |
| `bfc_sdram_model` | `sdram_*` | 512 Mbit x32 SDR SDRAM with the timing and board budget of the specification, section 10.3 (section 6). Verilator builds only. |
| `bfc_sdram_monitor` | `sdram_*` except DQ | one log line per read or write burst and per refresh, with `+sdram_log=FILE` only (section 6.1). Verilator builds only. |
| `bfc_mdio_phy` (2) | `eth_*_mdc`, `eth_*_mdio`, `phy_*_reset_n` | clause 22 management side of a gigabit PHY at its own address, with the link state of the port's in-band status, checking every frame on the pins (section 9) |

The simulator starts every flop that declares no start value at a random value (`--x-initial unique`), from the seed that each run gives. The device instead starts every flop at its configuration value, and the design declares the start values that it relies on (specification, section 13.1), so the reset tree is asserted and the SDRAM and RGMII pins are idle from the start of a run as well. The PHY reset gate of the RGMII monitor matters only at power-on.

## 2 Runs

The pytest driver in `tests/top` builds the Verilator model once per source content and parameter set under `build/tb/`, writes the stimulus of each scenario from the bit-exact model, runs it and compares every captured frame with the model. An unconnected port anywhere in the design fails the Verilator build (`PINMISSING` is an error).

| Command | Result |
|---|---|
| `make tb` | all top-level tests, six at a time |
| `make -f tb/Makefile sim OBJ=DIR PARAMETERS="NAME=VALUE ..."` | Verilator build of `bfc_top` |
| `make -f tb/Makefile loopback OBJ=DIR` | Verilator build of the stand-in |
| `make -f tb/Makefile icarus DUT=NAME DUT_FILES="..." OBJ=DIR` | Icarus build of any design |

A run takes plusargs that name its files: `adc0` to `adc3` (converter stimulus), `pps` (reference and PPS schedule), `script` (timed host actions), `log` (event log), `eth_a` and `eth_b` (captured frames) and `stop_ns` (time limit, after which the log ends in `timeout`). Under pytest-xdist each run folder carries the worker name. `simulate` in `tb_harness.py` passes `+verilator+seed+N +verilator+rand+reset+2` with N = 1 unless a test gives another seed, and the command of each run is kept in its folder as `command.txt`.

## 3 Script

The script is read line by line. Times are in ps, addresses and data in hexadecimal.

| Command | Action |
|---|---|
| `at T`, `wait T` | wait until time T, or for T |
| `write A D`, `read A` | SPI access, logged with its start time |
| `poll A M V I T` | read A every I until (data and M) equals V, logged `done` or `timeout` after T |
| `abort A D N` | write frame cut after N bits |
| `spi H G` | SCK half period H and chip select gap G |
| `link P U S D`, `rxclock P R`, `rxframes P N L` | in-band status, RXC running (R = 1) or stopped, N frames of L bytes on port P. A stopped RXC ends its high phase on time and stays low, while RX_CTL and RXD go on with the status and queued frames. |
| `trigger L`, `mark W`, `finish` | trigger pin level, log mark, end of run |
| `hold K F T` | the next held action waits until a burst of kind K (`read` or `write`) on the SDRAM pins is in cycle F to T after its column command, or with K `por` until the power-on reset is released, and then acts 2 ns after that array clock edge |
| `hwrite A D`, `habort A D N` | a write whose performing SCK fall, or a cut frame whose chip select rise, is held as `hold` sets, logged `held` with the burst at that instant |
| `hrefstop T` | held as `hold` sets, then no reference edge until time T |
| `pulse N W` | trigger pin high for W from the Nth SDRAM clock edge on |

A held action gives up after 100 us without its burst and logs an error. With the RTL as the design under test the log also carries a `probe` line at each change of the power-on reset, the controller's `init_done`, the transient unit's array reset and trigger inputs, the array-side copies of the capture 1, transmit and receive resets and their own-domain resets, each with the burst on the SDRAM pins. Two pin checks write their own lines: `refresh_gap` for an AUTO REFRESH more than 770 cycles after the one before (specification, section 10.3), and `reset_pins` for an SDRAM clock edge of a power-on reset after the first at which CKE is high, a command is issued or DQM is low (interface, section 2.6). The power-on reset at configuration is left out, because the simulator draws the configured values of the pin registers at random.

## 4 Station Timing

### 4.1 Short second

The design is built with the parameters below, which `TOP_PARAMETERS` in `tests/top/tb_harness.py` sets for every top-level run. Only these values differ from the device build.

| Parameter | Device | Testbench | Effect |
|---|---|---|---|
| STARTUP_CYCLES | 65,536 | 2,000 | power-on reset ends 20 us after PLL lock |
| CYCLES_PER_SECOND | 100,000,000 | 32,640 | PPS flywheel period 326.4 us |
| COUNT_PER_SECOND | 25,000,000 | 8,160 | pps_count step per second, a quarter of the period |
| CLOCK_GATE_CYCLES | 100,000 | 2,000 | converter clock rate gate of the realignment, 20 us |
| SPI_SETTLE | 2,000 | 200 | wait after the converter test pattern is selected, 2 us |

Two seconds of 8,160 counts put the power-on start (c = 16,320) 64 counts before a packet edge, like the TIME_LOAD of 75,001,792 that most scenarios arm. The clock rate gate and the SPI settle time are shortened so that a converter realigns in about 200 us. The rate limits of the gate scale with it, and the converter model applies a transfer at once.

### 4.2 PPS and starts

The reference starts at 100 ns with a 100 ns period, and the PLL model puts a `clk` edge on every reference edge. The used PPS sample (reference phase 2) is therefore taken by the array edge 20 ns after the reference edge, so a PPS rising from 80 ns before to 20 ns after that edge is taken there. The first PPS edge, at reference edge 300 (30.1 us), is the acquisition edge, and further edges follow every 3,264 reference edges. The expected cycle E_k opens at the array edge 20 ns after the reference edge of the k-th edge after acquisition, so E_1 is at 356.52 us and each later one 326.4 us on.

The driver follows the flywheel of the specification, section 2.4. An arm is written 10 us before the latch point of its expected cycle and then restarts the data path with c0 = TIME_LOAD. Without an arm the data path starts at the first expected cycle after power-on or after an array reset, with c0 = pps_count + COUNT_PER_SECOND. An array reset asserted in an expected cycle prevents the start, and the plan refuses a scenario with an array reset edge within 20 us of an expected cycle.

### 4.3 Counts at the pins

E_k is slot phase 0 of the slot with count c0. A converter sample with count c has its first bit at the pins `pin_offset_ps` (16.2 ns) after the start of slot c, plus the phase of its converter. This is the centre of the band of 7.8 to 24.5 ns that the capture read phase accepts. The data path reads c0 - 3 first, so the three samples at the pins before E_k carry the new counts. After a start from a stopped data path, every converter has its arrival checked for one read without a window and 16 reads in it before it joins, so samples c0 - 3 to c0 + 13 are invalid in the model. The partial first dump of the basic run matches the model only with this rule, since its pair counts leave out the snapshots of the first 17 reads.

### 4.4 Host script

The station settings in `tests/cases/top/station.json` are shared by every scenario. Times in the scenario files are in us from power-on. The host polls PLL lock from 3 us, writes the configuration, polls converter alignment from 100 us and arms each restart. Weights are written once the data path runs, and each set is followed by a swap request at the first packet edge that reaches the pins at least 5 us after the request. The final reads start 177 us before the end of the run.

A frame is required when its last sample reached the pins at least 100 us (beam) or 400 us (dump) before the end of its epoch, and outside the optional windows of its scenario. A beam frame is written into its FIFO at one byte per array cycle (41.6 us) and then takes 33.3 us on the wire. The identification sequence may restart once at each transmit reset and at each array reset, since the framer restarts it there and the specification leaves that open.

## 5 Scenarios

Each scenario file in `tests/cases/top` overrides the station settings. The results below are from `python3 -m pytest -q -n 5 tests/top` on commit 9542c0b, the nine-beam design with every unit merged. It ran 148 tests in 11 min 36 s with every build cached, on a machine shared with other jobs, and gave 145 passes, the expected failure of the load case and two failures of section 5.1, since fixed (see below).

| Test | Case | Simulated | Result |
|---|---|---|---|
| `test_basic_beams_and_dumps` | basic, steering weights, INT_LENGTH 400 | 1.55 ms | pass, 13 beam frames per port, 3 dumps |
| `test_converter_dropout_and_recovery` | dropout, INT_LENGTH 400 | 1.30 ms | pass |
| `test_phase_sweep_keeps_pin_to_beam_delay` | phase_sweep, two phase sets | 1.56 ms | pass (2) |
| `test_phase_sweep_after_array_resets` | phase_sweep_reset | 1.90 ms | pass |
| `test_pps_at_window_edges` | pps_window, PPS 3 and 12 ns after the reference edge | 0.80 ms | pass |
| `test_drifting_converter_zeroed_before_misindexing` | drift | 1.00 ms | pass |
| `test_link_drop_on_port_b` | link_drop | 1.00 ms | pass |
| `test_reset_alone_in_traffic` | reset, one run per reset, start without an arm | 1.00 ms | pass |
| `test_first_output_of_a_start_is_formed` | first_output, INT_LENGTH 161 | 0.80 ms | pass |
| `test_saturation_counts_of_nine_beams` | saturation, shift 18, INT_LENGTH 400 | 1.55 ms | pass |
| `test_weight_swap_at_packet_edge` | weight_swap | 1.10 ms | pass |
| `test_weight_write_refused_while_swap_pending` | weight_refused | 1.05 ms | pass |
| `test_dump_during_full_beam_traffic` | dump_traffic, INT_LENGTH 200 | 1.40 ms | pass |

Every scenario runs on the short second and start-up of section 4.1, with nine beams, a few beam packets per port and INT_LENGTH 8 unless the table says otherwise. With INT_LENGTH 8 a dump is replaced every 7.7 us, so mostly the first packet of a dump leaves. These frames are compared with the model but not required, and only the scenarios with 200 or 400 snapshots require whole dumps. The expected dump frames come from the model's run of each epoch from its first read c0 - 3 (`tb_expect.py`), so their first snapshot is that of the first frame f with 6f at or above b1 = ceil((c0 - 3) / 4), the epoch's first beam sample, and the partial first dump is labelled 24f (specification 6.2). phase_sweep_reset makes every restart follow an array reset, while phase_sweep arms its restarts at E2 and E4 with the data path running.

Port A carries beams 0 to 3 and port B beams 4 to 8, and the sparse weights take element e to beam e mod 9. Every captured frame is first checked against the sizes of its kind on its port, which `tb_expect.py` types in from the packet format rather than taking them from the model, so a framer and a model that shared a four-beam constant would still fail. The sizes are listed below, with header bytes 10 and 11 and format version 0x02 in byte 9.

| Frame | Port | UDP payload | UDP length | IPv4 length | Frame with FCS | Bytes 10, 11 |
|---|---|---|---|---|---|---|
| beam | A | 4,112 | 4,120 | 4,140 | 4,158 | 0, 4 |
| beam | B | 5,136 | 5,144 | 5,164 | 5,182 | 4, 5 |
| dump | A | 2,880 | 2,888 | 2,908 | 2,926 | 0 to 2, 176 |
| transient | A | 5,136 | 5,144 | 5,164 | 5,182 | 0, 5 |
| transient | B | 4,112 | 4,120 | 4,140 | 4,158 | 4, 4 |

`test_length_fields_of_every_frame_kind` changes each field of each kind in turn, and `test_port_check_catches` plants a port B beam frame cut to four beams with every length field consistent, which the sizes report and the model's own parser does not.

SATURATIONS of every beam is compared with the model's saturated samples whose count reached the pins up to 5 us before its read and up to the end of its read frame. The saturation case saturates seven beams on every sample and beams 5 and 8 on some, so each of the nine counters and their pulses from the requantizers is seen. A scenario whose model saturates nowhere must read 0 in all nine.

Each scenario also logs the SDRAM bursts on the pins (`+sdram_log`) and writes the model's contents at the end (`+sdram_dump`), and the ring layout is checked as in section 5.1.

The plan refuses a reset that the script reaches more than 1 us after its planned time, because the SPI bus is still busy with weight writes, since the station timeline would then not be the planned one.

The dump-traffic case passes since the framer writes two bytes per array cycle (specification 8.1). Before that, port A's frame writer took one byte per cycle, and beam frames and the three frames of each dump of 200 snapshots needed 105.7% of its time.

### 5.1 Transient ring

The transient scenarios of `test_top_transient.py` take their cases from `tests/cases/top/transient`. Each case adds a list of timed host actions to the station settings, and the plan places each action in the script as a mark that is then replaced by its commands. Dumps are off except in the load case, so that port A's frame writer serves only beam and transient frames. The actions are listed below.

| Action | Commands |
|---|---|
| `ports` | TRANSIENT_PORTS of both ports (16387 on port A, 16388 on port B) |
| `window` | TRANSIENT_WINDOW with P and Q |
| `trigger`, `abort`, `trigger_abort` | TRANSIENT_CONTROL with 1, 2 or 3 |
| `trigger_pin` | `trigger_in` high for 100 ns |
| `read` | reads at a time, with the value and mask each must show |

`tb_transient_expect.py` builds the expectation from the model and the rules of the specification, sections 9.3 and 9.4, without reference to the RTL. The records of an epoch are the model's requantized beam samples with their converter mask and weight bank, and a block is whole when all 512 of its records were formed in one epoch and complete before its end. A transient payload is the block's records for the port's transient beams in the beam layout (beams 0 to 3 and 8 on port A, byte 10 = 0 and byte 11 = 5, beams 4 to 7 on port B, byte 10 = 4 and byte 11 = 4), with header type 0x03, the OR of the record masks and the block's bank. `tb_transient_expect.py` builds it from the model's requantized values itself, from the packet format. The triggers are then followed in time. A trigger while a window is open, while the data path is stopped, in a clearing pass or together with an abort is ignored. A taken trigger opens the blocks P before and Q from the block of the count at the pins. Each block is omitted when it lies below the restart block, was not whole, or was released or cleared by an earlier window or abort, and is sent otherwise. An abort counts every block not yet taken, and an array reset or a restart ends the window uncounted.

The readout timing is not specified to the cycle, so the expectation carries bounds for the time at which each block is taken. A scenario whose trigger, abort, reset, restart or link change falls within 3 us of a bound is refused before any run, since either outcome would then be correct. The bounds are given below.

| Bound | Value |
|---|---|
| block complete after its newest sample at the pins | 0 to 10 us |
| next block taken after a sent block | 23.04 to 90 us (2,304 SDRAM words at one word per cycle, and a beam frame between) |
| a port holds a frame after the readout's decision | up to 90 us (filling its buffer and waiting behind beam and dump frames) |
| decision after the block is ready | up to 3 us |
| port able again after link up or a receive or transmit reset | 5 us |

The service bound holds only with dumps off. In the load cases port A sends its transient frames behind beam frames and dumps, 176 to 212 us apart at 240 frames, and because no event follows their trigger only the window's close before the final reads depends on it. A port that stops taking frames while it holds a frame drops that frame itself, and only FRAMES_DROPPED counts it, so a port that becomes unable within the hold after a decision may or may not show the block. Where a window is cut, the frames show how many blocks it took, and that number must lie within the bounds. The counters then follow from it: TRANSIENT_OMITTED, TRIGGERS_IGNORED, TRANSIENT_PACKETS_DROPPED of each port (less up to three frames lost in a transmit reset and the missing frames whose port decision could go either way), TRANSIENT_DROPPED and TRANSIENT_STATUS at zero after the last window, and FRAMES_DROPPED between the port's missing transient frames plus its missing beam frames and that figure plus the frames that a reset or the dead link may take. The transient registers are read just before the final reads, which must end while the converters still send.

`test_transient_case_prepares` runs every case through the plan and the expectation without the design, feeds the comparison with the frames and counters of a design that does exactly what the expectation says, and checks that a wrong ignored-trigger count, mask or bank planted in the expectation is reported. Each scenario repeats the three plants against its own run once the run has matched. `test_port_comparison_hands_over_transient_frames` writes such frames into a capture file and checks that `compare_port` passes them to the transient comparison instead of reporting them, which it did on their UDP ports before this check was written.

The ring has 7,281 blocks of 512 records of 18 B (specification 9.5). Block m sits in slot m mod 7,281 with the epoch tag (m div 7,281) mod 8, slot s takes SDRAM words 2,304 s to 2,304 s + 2,303, its nine bursts of 256 words are bursts 9 s to 9 s + 8, and burst q lies in bank q[2:1], row q[15:3] and from column 256 q[0]. Within a block halfword 9 r + k holds {I, Q} of beam k of record r, and word w is {halfword 2 w + 1, halfword 2 w}. `sdram_faults` checks this layout on the pins of every scenario run: each write burst lies in the slot of a block that one of the run's epochs reaches, the write bursts are consecutive except at a start, each read is the nine bursts of one slot in order, of a block that a window sends, every block seen in a transient frame was read from its own slot, and the stored words of every whole block that no later epoch can overwrite equal the model's records packed as above. `test_sdram_layout_check` feeds it a made-up log and contents, and slots of an 8,192-block ring, two read bursts swapped and halfwords swapped in the stored words are each reported.

The writer drops a block only when it returns to a frozen block a ring pass (0.596 s) after writing it, or in the other cases of the specification, section 9.8, which need the controller to hold a burst. The readout waits only for the transient buffer of a port that can take frames, and the framer always empties it. No short top-level run can therefore make the writer drop blocks, and TRANSIENT_DROPPED is expected at zero in every scenario. The unit testbench covers the drops (`readout_held_off`, `buffer_overflow`). The scenario `before_start` instead shows invalid blocks omitted and counted and never sent under another count.

On commit 9542c0b, `test_ignored_triggers` and the restart_readout run of `test_array_reset_and_restart_during_readout` failed on one count only: TRANSIENT_DROPPED read 1 where no block was frozen, after a restart armed while the data path ran (E2, 682.92 us). The last records of the old run reached the transient writer after the start strobe, which had already moved its block tracker to the restart block, so the first of them was dropped and counted. The writer now keeps the previous run's tracker for those records (commit f841928, `tests/transient/test_restart_in_flight.py`), and both cases pass with their expected-failure markers removed.

With eight beams, the scenarios below ran as follows. The 14 runs took 1 min 39 s with six workers on the RTL of commit 841783a, the longest 41 s, and 13 of them pass bit-exact. The load case is a strict expected failure (`raises=AssertionError`) with its cause in the test: at INT_LENGTH 160 beam frames and dumps take 96% of port A's wire (specification 8.1), transient frames are sent only after both, and the readout waits for both ports, so port A sent one block and port B two of the window's six before the final reads, and TRANSIENT_STATUS still showed the window open. The interface document specifies dumps beside transient frames down to 240 frames, and the case at that length passes. `make tb` took 3 min 35 s for 100 passes and that expected failure on the same RTL, a fresh Verilator build included, against 3 min 35 s for 86 passes and 13 expected failures on commit 8909ad5, before the unit was connected (both with six workers on a machine shared with other jobs).

| Test | Case | Simulated |
|---|---|---|
| `test_readout_with_port_b_link_down` | link_down, port B down from 560 to 650 us, window P 3, Q 2 | 1.15 ms |
| `test_invalid_blocks_omitted_and_counted` | before_start, P 40, Q 1 reaching past the first start | 0.98 ms |
| `test_stored_mask_and_bank_in_headers` | mask_bank, converter 2 dropout and a swap inside a window of P 2, Q 4 | 1.31 ms |
| `test_array_reset_and_restart_during_readout` | reset_readout and restart_readout, a second window below the restart block | 1.28 and 1.30 ms |
| `test_ignored_triggers` | ignored, four ignored triggers and two windows | 1.28 ms |
| `test_host_abort` | abort, a second window over the aborted blocks | 1.43 ms |
| `test_beams_dumps_and_readout_at_load` | load, INT_LENGTH 160 and a window of P 3, Q 3 | 1.40 ms |
| `test_beams_dumps_and_readout_at_240_frames` | load_240, INT_LENGTH 240 and a window of P 3, Q 1 | 1.60 ms |
| `test_two_boards_rejoin_on_grid` | rejoin, board A and board B (section 5.1.1), window P 1, Q 2 | 1.75 ms each |
| `test_reset_alone_with_transient_traffic` | reset_busy over the five cases of reset, window P 3, Q 2 | 1.13 ms each |
| `test_reset_alone_during_sdram_bursts` | sdram_resets, array, capture 1, transmit, receive A and B and SPI resets inside SDRAM bursts (section 5.3), window P 3, Q 2 | 1.13 ms each |
| `test_power_on_reset_during_sdram_bursts` | sdram_power_on, reference outage inside a read burst and a second start (section 5.3) | 1.61 ms |

### 5.1.1 Two boards

`test_two_boards_rejoin_on_grid` runs the case `rejoin` twice, as board B with an array reset from 802 to 815 us and as board A without it, on the same converter stimulus. The scene of the case is rendered once over every count (`"continuous"`), so a count carries the same sample on both boards. Both boards are armed with TIME_LOAD 24,983,680 at E1 and run INT_LENGTH 104,167, the device's 0.1 s. The flywheel runs the short second of section 4.1, and two of its seconds of 8,160 counts bring pps_count to 25,000,000 at E3 (1,009.32 us), where board B starts again without an arm, as a board does one device second after its acquisition. The restart count is the worked case of the specification: slot c0 mod 24 = 16, frame (c0 div 24) mod 104,167 = 104,163, restart block 12,207 in ring slot 4,926 of epoch 1. Each board must match the model on its own, with its transient window of P 1 and Q 2 from a trigger at 1,230 us. Every beam and transient frame that board B sends after the rejoin must also be byte for byte the frame of board A with the same count, each board sends exactly one dump of integration 9, partial and with INT_LENGTH 104,167 (board B's holds at most the 4 frames left of it), and none of integration 10. Board B's first write burst after the rejoin must lie in slot 4,926 or 4,927. A partial dump carries the count of its first snapshot, so the labels of the two dumps differ, and the end of integration 9 at frame 1,041,669 shows only through the sums, which the model takes over exactly the snapshots of frames 1,041,667 to 1,041,669 on board B. Integration 10 would need 0.1 s of simulation and is not run.

### 5.2 PHY management

`test_phy_management_and_link_status` in `test_top_mdio.py` runs the design without converter stimulus or PPS, since the management masters and the link status do not depend on the data path. Port A's link is up at 1,000 Mb/s full duplex and port B's at 100 Mb/s full duplex. The host writes MDIO_ADDRESS, MDIO_WRITE_DATA and MDIO_CONTROL of both ports, so their frames run at the same time, polls busy every microsecond and reads MDIO_READ_DATA. The steps are listed below.

| Step | Checked |
|---|---|
| STATUS and LINK_STATUS after the power-on reset | link_a 1, link_b 0 (100 Mb/s), LINK_STATUS 0xD and 0xB |
| basic status twice, advertisement, partner ability, 1000BASE-T control and status on both PHYs | link latched low from the PHY reset, then up; the registers resolve to 1,000 Mb/s full duplex on A and 100 Mb/s full duplex on B |
| identifier, basic control, extended status | reset values |
| write of the advertisement (A) and of basic status (B), then both read back | 0x0DE1 taken, basic status unchanged |
| a start while busy, a write of 3 | MDIO_CONTROL reads 3 (busy, ignored), then 2, then 0 after the next start; a write of 3 starts no frame |
| MDIO_READ_DATA after a write frame, MDIO_ADDRESS written while busy | the last read value kept; the frame in progress keeps its address |
| each port reads the other PHY's address | 0xFFFF, the PHY does not answer |
| soft reset of PHY A, a vendor register written on B, B down, then up at 1,000 Mb/s | reset values back on A, STATUS link_b 0 then 1, B's link status latched low once, 1000BASE-T status 0x3800 |

The expected values come from the interface document (register fields and section 4.4) and from the IEEE 802.3 register definitions of section 9 below, not from the RTL. Every register read of the run and every frame that the PHY models logged are compared with them, and the run fails on any model error. `test_mdio_expectation_resolves_the_link_state` checks the expectation without the design, and that a changed data bit, a frame missing at PHY B and a model error are reported.

The run makes 34 management frames and 75 register reads in 825 us simulated, in 8.3 s. Run once with PHY A strapped to address 2 (`+mdio_a_address=2`), it reported 16 faults, every read of PHY A returning 0xFFFF, and with PHY B at address 1 it reported 16 as well. `make tb` took 3 min 15 s for 102 passes and the expected failure, against 3 min 9 s for 100 passes and the expected failure on commit 3822a5a, both with six workers and every build cached, on a machine shared with other jobs. With the loopback builds fresh the two took 3 min 25 s and 3 min 32 s, and with every build fresh the branch took 4 min 11 s.

### 5.3 Resets during SDRAM bursts

`test_top_sdram_resets.py` asserts each reset of the specification's reset table alone while the writer writes record bursts and the readout reads the window of a trigger at 560 us (P 3, Q 2), and places an access in the first cycle after the release. The instants are taken from the SDRAM pins with the held actions of section 3, and the expectation is then built from the instants that the run logged, with the rules of section 5.1. The runs are listed below.

| Reset | Asserted | Released | Access after the release |
|---|---|---|---|
| array | CONTROL write, read burst cycle 96 to 160 | after 1 us, in a read burst of the frame that the readout finishes | trigger pulse in the first array cycle, ignored and counted, TRANSIENT_STATUS clearing, a weight write and BANK |
| capture 1 | as above | after 10 us, write burst cycle 96 to 160 | trigger pulse in the first array cycle, ignored and counted because the window is open, CONV_STATUS and CONV_LOSSES of converter 1, TRANSIENT_STATUS with the window open |
| transmit | as above | as above | trigger pulse as above, TRANSIENT_STATUS with the window open, FRAMES_SENT of both ports read |
| receive A, receive B | as above | as above | trigger pulse as above, LINK_STATUS reads down and RX_FRAMES 0 |
| SPI | an abort write cut after 40 bits, chip select rising in read burst cycle 96 to 160 | chip select falls one SCK period later | the next frame, whose first rising SCK edge is bit 1, reads the window still open |
| power-on | reference outage from read burst cycle 96 to 160 until two seconds after the first reference edge | start-up counter | a write whose last bit arrives in the first array cycle, then the reset values, TRANSIENT_STATUS with the clearing pass |

The probes check that each reset reaches its unit inside the burst of its kind and that the trigger reaches the transient unit in the cycle in which the unit's copy of the reset is first seen released. The trigger pulse starts 4 SDRAM clock edges after the releasing frame for the array reset and 3 for the others, and a pulse at 0 edges was reported 4 and 3 cycles early. Each run also checks the frames of both ports, the transient frames and counters, the follow-up reads, and no `refresh_gap` line, so refresh continues at its rate through every reset.

In the power-on run the reference stops inside a read burst. The PLL model keeps the clocks for the rest of the reference period and drops lock 200 ns after the last edge, which asserts the power-on reset with the SDRAM clock stopped. The reference returns on edge 6,528, two short seconds after the first edge, so the PLL locks, the power-on reset ends and the station repeats the first start of the run exactly 652.8 us later, counts, weights, swap and window included. The run passes `+sdram_restart`, and the SDRAM model must see one new power-up (section 6). During the reset a read of ID returns 0 and a write of STATION_ID has no effect. After it, TRANSIENT_WINDOW is written in the first array cycle and read back, the registers read their reset values, `init_done` rises again after the power-up sequence, and the frames and the window of the second start are compared with the model as in any other run. The beam frames and transient frames captured before the outage are compared with the first start.

The six runs of `test_reset_alone_during_sdram_bursts` and the power-on run pass. The power-on run was a strict expected failure on two counts. The first SDRAM clock edge after the PLL locked again took the NOP left on the pins inside the reset (`654700000 reset_pins cke 1 command 0111 dqm 0`), because the pin registers changed only on clock edges and the clock had stopped with the reference. The CKE, command and DQM registers now take the power-on reset asynchronously (specification, section 10.3). After the release TRANSIENT_STATUS read 2, the clearing pass of the array reset that the power-on reset holds, where the expectation had the reset value 0. The interface document now gives that pass after every power-on reset (section 6.2 there), and the expectation follows it: a read whose frame lies within the 8,192 cycles that start at most 8 cycles after the release must show the clearing bit, a read that starts after the pass has surely ended must not, and a frame that meets either end may show either value. The start-up runs of section 5.4 check their TRANSIENT_STATUS reads in the same way.

On the branch that removes the expected failure of the power-on run, `python3 -m pytest -n 4 tests/top` took 6 min 15 s for 124 passes and the expected failure of the load case of section 5.1, with every build cached, and the power-on run took 46 s of test time. With every build cached, `python3 -m pytest -n 4 tests/top` took 7 min 24 s for 116 passes and the two expected failures, against 5 min 37 s for 102 passes and one expected failure on commit 484c34b, run one after the other on a machine shared with other jobs. The seven new runs took 296 s of test time (the power-on run 56 s, the others 35 to 43 s). The runs common to both took 10% longer in wall time but only 1.5% more simulator CPU time, because the load average rose from about 22 to 33 during the second measurement. Spread over four workers the new runs account for about 74 s of the 107 s, and the rest is the load. With the pin check `refresh_gap` planted at 520 cycles instead of 770 in a copy of the testbench, the array reset run reported gaps of 524 to 692 cycles.

`test_burst_checks_report_misplaced_resets` and `test_power_on_checks_report_faults` feed the log checks made-up logs without the design. A reset outside a burst, a release in the wrong kind of burst, a trigger one cycle late, a late refresh, a reference stop outside a read burst, a missing second `init_done`, a model without a new power-up and a held write one cycle late are each reported. `test_power_on_status_follows_the_clearing_pass` checks that a TRANSIENT_STATUS read of 0 or 3 inside the clearing pass and of 2 after it are reported.

### 5.4 Start from random values

`test_top_start.py` runs the design from power-on without converter stimulus or PPS, with both links up, on Verilator seeds 1 to 4. The host polls PLL lock and reads two rounds of registers, at 30 us (in the transient unit's clearing pass) and at 240 us, after the SDRAM power-up sequence, with VERSION (0x00020000) and INT_LENGTH (104,167) among them. From 310 us it checks the nine-beam register map: a write of 1,041,668 to INT_LENGTH is ignored and one of 1,041,667 is taken, REQUANT_SHIFT[0] to [8] at 0x0C0 to 0x0C8 read 16 and [8] takes a write, SATURATIONS[0] to [8] at 0x0D0 to 0x0D8 read 0, and 0x028, 0x02F, 0x030, 0x037, 0x0C9 and 0x0D9 read 0 after a write. The run ends at 480 us. It passes when no design or model check fires (the SDRAM model checks every command from the first clock edge), every read shows its reset value, with the clearing bit of TRANSIENT_STATUS set in the first round because the clearing pass follows the power-on reset (section 5.3), STATUS shows PLL lock and both links with no converter aligned, each CONV_STATUS shows its converter neither aligned nor clocked, and neither port sends a frame. `test_basic_traffic_from_seed_2` runs the basic scenario of section 5 on seed 2. `test_start_checks_reject_bad_runs` feeds the comparison a converter read as aligned, TRANSIENT_STATUS read as 0 in the clearing pass, a log without the release of the power-on reset, a frame on port B, an SDRAM model error and a run without the model's summary, and each must be reported.

The results below are from the commit that adds the scenario. Before its fixes every run on seeds 2 to 4 stopped within 1.81 us of power-on, about 11 array cycles after PLL lock, and once the SDRAM and reset faults were fixed the unclocked converters read aligned at random (STATUS 0x3C1, 0x3F1 and 0x3D1 on seeds 1, 3 and 4).

| Test | Seed | Before | After |
|---|---|---|---|
| `test_start_from_random_values` | 1 | STATUS.converter_aligned 0xC | pass |
| `test_start_from_random_values` | 2 | SDRAM model `CKE`: READ with CKE low at the previous edge (1,806.6 ns) | pass |
| `test_start_from_random_values` | 3 | transient buffer of port B: release of a buffer that is not full (1,810 ns) | pass |
| `test_start_from_random_values` | 4 | SDRAM model `CKE`: BURST TERMINATE with CKE low at the previous edge (1,806.6 ns) | pass |
| `test_basic_traffic_from_seed_2` | 2 | as seed 2 above | pass, frames and event log equal to those of seed 1 |

With four workers and every build cached, `python3 -m pytest -q -n 4 tests/top` took 5 min 11 s twice for 108 passes and the expected failure on commit 0323686, against 4 min 57 s and 5 min 5 s for 102 passes and the expected failure on commit 484c34b, run alternately on a machine shared with other jobs (load average 20 to 24).

The faults before are those of the basic scenario's stimulus run to 30 us on the RTL before the fixes. Seeds 5 to 16 of the same run after the fixes all pass, and the basic scenario gave the same frames on both ports and the same event log on seeds 1 to 4. Seed 7 failed once in between on the MAC's check that its FIFO ran dry inside a frame, at the first `clk_tx` edge, because the MAC's asynchronous reset had not yet acted there, which the MAC's start values fixed.

### 5.5 Receive status, link loss and reads in reset

`test_top_link_and_reads.py` checks the receive status of each port and the register reads of the power-on reset against the interface document (sections 4.3, 6.1 and 6.2), the specification (sections 12.4 and 13) and the release document's start-up sequence. The expected values are taken from these documents, not from the RTL. The runs are listed below.

| Test | Run | Checked |
|---|---|---|
| `test_receive_reset_clears_rx_frames` | port A or B, RXC running or stopped across the receive reset, no converter stimulus or PPS, 91 to 115 us | RX_FRAMES[p] reads 3 after three frames, 0 about 2 us and 22 us after the CONTROL write asserts rx_reset and in the first read after the release, and 2 after two new frames. LINK_STATUS[p] reads 0 in the reset and 0xD after it, and the other port's count stays 1. With RXC running two frames arrive during the reset. With RXC stopped the count still reads 3 before the reset, and 0 after the release until new frames, also 10 us later and once RXC runs again. |
| `test_frame_decision_follows_status_link` | station with dumps off, RXC of one port stopped for 45 us with its in-band status left at 0xD, 1 ms | as below |
| `test_reads_return_zero_while_pll_unlocked` | station running, the last read before the stop of STATUS, reference stopped in a write burst after 470 us until 500.05 us | ID, INT_LENGTH and STATUS read 0 from 2 us after the stop, ID reads 0 in the start-up count after the PLL locks again, and after the power-on reset ID, VERSION and INT_LENGTH (104,167) read their reset values and STATUS shows pll_lock with running, pps_armed, swap_pending, active_bank and pps_locked at 0 |

The clock-stop runs place the stop against the packet grid of the station timeline. With E1 at 356.52 us the newest sample of beam packet k is at the pins at 440.86 + 81.92 k us, and the packet's last beam sample is formed about 0.9 us later (three slots to the read, 23 cycles in the downconverter and 54 in the engine array), where the framer decides on it. In `packet_after_stop` the RXC of port B stops at 600.10 us, 5.5 us before packet 2 (count 75,005,952) is formed, and returns at 645.10 us. In `frame_on_wire` the RXC of port A stops at 655.32 us, 4.5 us before the planned end of the same packet's frame on the wire (20.9 us of writer and 33.3 us of wire, specification 8.1), and returns at 700.32 us. Each run checks the items below.

- STATUS.link of the port reads 0 within 5 us of the stop and 3 us before the return, and 1 within 10 us of the return.
- No frame starts on the port's pins while its link is down, and no packet formed while the clock is stopped is sent.
- In `packet_after_stop` the packet is formed 3 to 8 us after the stop with the port's wire idle, and in `frame_on_wire` a frame is on the wire with 2 to 8 us left at the stop.
- FRAMES_SENT and FRAMES_DROPPED of the port, read after the first frame sent after the return and at least 1 us from every packet decision and FCS, equal the frames sent whole with the link up and the other frames offered, and add up to the frames offered.
- Every captured frame matches the model, every packet formed after the return is required, and the final registers pass the checks of section 5 with FRAMES_DROPPED exactly 1 on port B or 2 on port A (the frame on the wire and the packet formed in the outage) and 0 on the other port.

`test_read_list_check_catches_faults`, `test_clock_stop_check_catches_faults` and `test_outage_check_catches_faults` run the checks without the design. A count read as 3 in the reset, a missing read, a timeout, a packet sent after the stop, the frame on the wire counted as sent, STATUS.link staying 1, an SPI read returning the last word in the power-on reset, a reset asserted after the first read and reset values read before the release are each reported.

On commit 0eb3903 `python3 -m pytest -n 3 tests/top/test_top_link_and_reads.py` passed all 11 tests in 3 min 9 s, a fresh Verilator build included, on a machine shared with a release run and a long simulation. Each run fails on a design with the faults that it targets (`runs/receive_status.md`).

### 5.6 Trigger pin edges at a start

`test_top_trigger_at_start.py` drives `trigger_in` across the expected cycles in which the data path starts, with the case `trigger_at_start`. The station runs without converter stimulus, with dumps off, TRANSIENT_WINDOW at P = 1 and Q = 1 and both links up. Each rising edge near a start falls while the data path is stopped, between the start and its start strobe, in the strobe's cycle or in the clearing pass that follows, so every one must be ignored and counted in TRIGGERS_IGNORED (interface document, section 6.1, specification, section 9.3, rules 4 and 5).

Cycle n of a start is the array cycle that begins n edges after the edge that opens E_k. The timing unit raises running at that edge and sends the start strobe three cycles later, and both reach the transient unit one cycle later, so running is seen from cycle 1 and the strobe in cycle 4. A pin edge reaches the unit in the third cycle after the first array edge that samples it. An edge t ns after E_k is therefore seen in cycle floor(t / 10) + 3, and the edges at -15, -5 and 5 ns fall in cycles 1, 2 and 3. The plan refuses an edge within 2 ns of an array edge, a pulse high or low for less than two array cycles, and an edge before an armed restart, which would open a window. The sweeps are listed below, each pulse 40 ns high.

| Start | Time | Kind | Rising edges (ns from E_k) | Cycles |
|---|---|---|---|---|
| E1 | 356.52 us | first start after power-on | -85, -15, 85 | -6, 1, 11 |
| E2 | 682.92 us | armed, TIME_LOAD 24,480 (no count jump) | 5, 85 | 3, 11 |
| E3 | 1,009.32 us | after the array reset at 800 us | -85, -5, 85 | -6, 2, 11 |
| E4 | 1,335.72 us | armed, TIME_LOAD 40,800 (no count jump) | -15, 85 | 1, 11 |
| E5 | 1,662.12 us | after the array reset at 1,453 us | -85, 5, 85 | -6, 3, 11 |
| E6 | 1,988.52 us | armed, TIME_LOAD 75,001,792 | -5, 85 | 2, 11 |

Each array reset is held for 3 us and released about 200 us before the next expected cycle, so its clearing pass has ended and the data path starts unarmed there. TRIGGERS_IGNORED is read 12 us before E_k, TRANSIENT_STATUS and TRIGGERS_IGNORED 300 ns after the last pulse, and both again 100 us after E_k, once the clearing pass has ended. The script finishes at 2.11 ms, and the run fails on any of the items below.

- TRIGGERS_IGNORED advances over a sweep by other than its number of rising edges, or changes between sweeps.
- TRANSIENT_STATUS reads other than 0x2 (clearing) after the pulses or other than 0 after the clearing pass.
- A `probe trigger` rise of the log lies in another cycle than planned, so the sweep covers every cycle that it names.
- A transient frame leaves either port, or TRANSIENT_OMITTED, TRANSIENT_DROPPED or TRANSIENT_PACKETS_DROPPED is not 0 at the end.
- STATUS does not show running at the end, a read is missing or the script does not finish.

A run that a design check stops is reported with the sweeps that it completed. `test_trigger_sweep_checks_catch_faults` feeds the checks the log of a design that ignores every edge and then plants an edge counted one short (the result before the fix below), a window shown open after the pulses and after the clearing pass, a count between sweeps, a probe one cycle late, a transient frame on port B, TRANSIENT_OMITTED at 1, a log without finish and a log that stops after E3. Each must be reported, and the log without plants must pass.

The runs on the design before and after the change that made these edges count are recorded in `runs/trigger_at_start.md`.

The run simulates 2.11 ms. It took 46 to 61 s of test time per run on a machine shared with other simulations, about 45 us of simulated time per second at best. It is not among the long runs that `tests/top/conftest.py` starts first.

`tests/transient/test_start_pending.py` checks the same rule on the unit alone. The bench holds `start_pending` high for 40 cycles (`pending 40`) while the data path runs and no window is open, and a register trigger and a pin trigger inside those cycles must both be ignored and counted, while a register trigger after them opens the window of blocks 1 and 2, which are sent. With `!start_pending` removed from `trigger_taken`, the first trigger opened a window and the test failed.

## 6 SDRAM Model

`bfc_sdram_model` stands for the board's 512 Mbit x32 SDR SDRAM. Its ports carry the names of the design's `sdram_*` pins, so `bfc_sdram_model sdram (.*);` connects it, as in `bfc_tb_top`, where any broken rule stops the top-level run. It stores written words in an associative array and returns reads at the CAS latency, burst length and burst type of the mode register, full page and single-location writes included. Its timing figures are parameters with the assumed values of the specification, section 10.3, and `POWER_UP_NS` shortens the power-up wait for simulation (the self-test uses 2,000 ns).

The device edge is `sdram_clk` at the FPGA pins delayed by `CLOCK_DELAY_MAX_NS`, and commands, DQM and DQ are taken there after `OUTPUT_DELAY_MAX_NS`. Setup and hold are checked at the pins for every pair of delays in the budget, which forbids a change from 3.8 ns before to 3.1 ns after each rising edge of `sdram_clk`. Read data is valid at the pins only from 14.1 to 18.1 ns after the launching array edge and carries the complement of the word for the rest of its drive time, so a capture outside the eye reads wrong data.

In the top-level runs the model takes the writer's record bursts while the data path runs and serves the readout's read bursts after a trigger, for example 26,624 words written and 10,240 read in the abort scenario, and every run ends with no broken rule. Icarus does not parse the model, so an Icarus build of `bfc_tb_top` leaves the SDRAM pins open. The design then still drives the commands and the DQ bus of its write bursts, and DQ floats otherwise, so a read burst would return unknown words. The four-state run issues no trigger and makes no read burst.

Each broken rule is reported by `$error` with a message that starts `sdram TAG:` and is counted in `error_count`, which a testbench can read in a final block. Under Verilator the first `$error` stops the run unless `+verilator+error+limit+N` is given. The model's final block prints `INSTANCE: N errors, R reads, W writes`. The tags are listed below.

| Tag | Fails on |
|---|---|
| `tRCD`, `tRP`, `tRC`, `tRRD`, `tWR`, `tRFC`, `tMRD` | a command sooner than the figure after the command it follows, per bank where the figure is per bank |
| `tRAS` | PRECHARGE sooner than `T_RAS_MIN_NS` after ACTIVE, or a row open longer than `T_RAS_MAX_NS` |
| `refresh` | more than `REFRESH_POSTPONE_MAX` refreshes owed against one per `REFRESH_INTERVAL_NS` from the first command |
| `power-up` | a command within `POWER_UP_NS` of the first clock edge, a first command other than PRECHARGE ALL, or ACTIVE, READ or WRITE before PRECHARGE ALL, `INIT_REFRESHES` AUTO REFRESH and LOAD MODE REGISTER |
| `clock` | a `sdram_clk` period outside `CLOCK_PERIOD_NS` within `CLOCK_TOLERANCE_NS` |
| `CKE` | a command with CKE low at the edge before, or CKE low after the mode register is loaded |
| `bank` | READ or WRITE to an idle bank, ACTIVE to an active bank, AUTO REFRESH or LOAD MODE REGISTER with a bank active |
| `unwritten` | an unmasked lane of a read word that was never written |
| `tIS`, `tIH`, `tDS`, `tDH` | a pin change inside the window of an edge that uses it |
| `contention` | write data taken on a lane that carried read data taken at that edge or the edge before |
| `mode` | a reserved mode register code, an interleaved full page, LOAD MODE REGISTER during a burst |
| `unsupported` | READ or WRITE with auto precharge |

A READ or WRITE goes to the row that is open in its bank, so an access meant for another row shows only as wrong data or as a read of an unwritten word. Auto precharge, power-down, self refresh and clock suspend are not modelled.

A run that passes `+sdram_restart` takes a clock period longer than `CLOCK_PERIOD_NS` plus `CLOCK_TOLERANCE_NS` as the loss of the board clock instead of failing `clock`. The device state is then unknown, so from the first edge after the stop the model wants a whole power-up again under the `power-up` rule (the wait, PRECHARGE ALL first, the refreshes and the mode register before any access), starts the refresh schedule again at the first command, takes every bank as idle and every stored word as lost, and prints `clock stopped for T, new power-up from T`. Bursts in flight end at the stop. Only the top-level power-on run passes the plusarg. The data windows are checked on the whole DQ bus, so a change on a masked lane near a write edge also fails `tDS` or `tDH`.

The self-test in `tests/sdram_model` drives the pins from a cycle script written by `sdram_script.py`, with its own reference memory for the expected reads. It runs a legal sequence that covers every burst mode, CAS latencies 2 and 3, interrupted bursts, masked beats and eight postponed refreshes, the same sequence captured at seven phases across and outside the eye, and one sequence per rule that must fail with exactly the tags listed for it. It builds the model with Verilator twice, the second time with a longer tRC, because tRC equals tRAS plus tRP in the assumed part and cannot be broken alone at 10 ns cycles. Five runs stop the clock for 2 us after a write: the legal restart passes with `+sdram_restart` and one new power-up, the same script fails `clock` and `CKE` without the plusarg, and an access after the wait without initialisation, a command inside the new wait and a read of a word written before the stop fail `power-up`, `power-up` and `unwritten`. It runs under `make unit-tests`.

### 6.1 Burst monitor

`bfc_sdram_monitor` sits on the same pins as the model and gives the rate figures of the full-length run from the pins rather than from the controller. It samples the command pins and DQM at each rising edge of `sdram_clk` at the FPGA pins, which the model's setup and hold checks keep still, and follows the mode register, the open row of each bank and every burst by the rules of the model. A WRITE takes a word at its own edge, READ, WRITE and BURST TERMINATE end a write burst without one, and a PRECHARGE of the bank takes one and ends it. A read word counts when DQM at the edge after its fetch leaves a lane open. The log lines are listed below, with times in ps at the column command.

| Line | Meaning |
|---|---|
| `T W BANK ROW COLUMN BEATS WORDS` | write burst, beats taken and words with a lane unmasked |
| `T R BANK ROW COLUMN BEATS WORDS` | read burst, beats fetched and words with a lane unmasked |
| `T F` | AUTO REFRESH |
| `T M CODE` | LOAD MODE REGISTER with its address bits |

A burst cut by the end of the run is written by the final block with the words it has, so the sums of the log equal the read and write counts that the model prints. `tests/full_length/test_sdram_monitor.py` runs the model's legal pin sequence of `tests/sdram_model` with the monitor beside it and requires the same sums, and the full-length checker compares them again for its own run. With the monitor in place, `python3 -m pytest -n 4 tests/top` on commit afe595f gave 102 passes and the one expected failure in 5 min 35 s, a fresh Verilator build included, on a machine shared with other jobs.

## 7 Release Checks

Four checks of the testbench run outside CI, from `make release` or alone. Each fails when its tool, run or report is missing, and the figures of the last run are in `runs/testbench_release_checks.md`.

| Command | Run | Fails on |
|---|---|---|
| `make coverage` | every top-level run (scenarios, transient, SDRAM resets, start-up, management, alignment faults), built with `--coverage-line` in `build/coverage/tb`, merged by `verilator_coverage` | RTL line coverage below 90% over `rtl/`, a failing run, or a run without coverage data |
| `make netlist-smoke` | the whole basic scenario on the whole-design netlist, compared bit-exact with the model, then an 800 us run with one bit of port A's transmit pins inverted | any frame or register fault in the first run, or no fault reported on port A's first frame in the second |
| `make fourstate` | Icarus from power-on to 600 us with the SDRAM responder on the pins and a transient window read back, then a planted fault run to 40 us | an output pin, or a valid, ready, strobe, enable or reset port of any unit, at X or Z while the resets of its unit are released, or unknown read data |
| `make align-faults` | the converter training fault cases of `tests/cases/top/align` | a retry, loss count, zeroed element or rejoin that differs from the specification |

The coverage build adds `COVERAGE=1` to the make variables of the harness, so it has its own cache key and folder and never replaces the build of `make tb`. A line is counted when a Verilator line or branch point spans it, so continuous assignments and instances are not counted. The report is `build/coverage/line_coverage.txt` and the annotated sources are in `build/coverage/annotated/`.

The netlist is synthesized by `flow/netlist_synth.sh` with the flow's `synth_ecp5 -nowidelut` and the short second and start-up of section 4.1, because the device values need a whole second before any traffic. It is simulated with Yosys's ECP5 models read in place from `yosys-config --datdir`, with the block RAM model of `tb/netlist/` (every width, INITVAL), a pad model for the SDRAM data pins, and the models of `sim/ecp5/` for the primitives that Yosys has only as black boxes. Flip-flops start at their REGSET value and LUT RAMs and block RAMs at their INITVAL, so the start values are those of the netlist. The generated C++ is compiled at `-O0`, which builds in about 5 minutes.

In the four-state run every port of `bfc_top` and every module below it is read from the compiled Icarus image, and only the ECP5 primitives are left out. A port whose name holds the word `rst` or `por` is a reset of its module, active low when it ends in `_n`. A signal is judged whenever every reset of its module is released, the output pins once every reset in the design is released, and a module without a reset input takes the resets of its nearest parent that has one. A bidirectional pin may float, so only X fails there. The ports `end_pair_valid` and `dump_info_pair_valid` are left out because they carry per-pair counts that are read only with a dump. The PLL model drives LOCK low in the same time step in which the processes start, so the run makes LOCK unknown at 1 ps and low at 2 ps to give the reset synchronizers their edge. `tb/bfc_sdram_responder.sv` answers the SDRAM commands in Icarus builds only and checks no timing. `flow/fourstate.py --plant` removes the reset and the start value of `tx_en` in `bfc_mac_tx` and passes only when that port is reported.

## 8 Full-Length Run

`make full-length` runs the whole design over one covariance integration of 0.1 s, outside CI and outside `make release`. It first runs `tests/full_length`, the checker's own test, and then `tests/full_length/full_length.py`, which plans the scenario `tests/cases/full_length/full_length.json` with the station timeline of section 4, writes the stimulus, builds `bfc_top` with Verilator on `THREADS` threads (6 by default) in `build/full_length/`, runs it and checks what the design sent on its pins and what the SDRAM pins carried. The figures and faults are written to `build/full_length/run_summary.json`, and the runs are recorded in `runs/full_length.md`. `make full-length-short` runs the case's short cut instead (section 8.2).

The build uses the device values of every parameter but the second, as listed below. The first start of the data path comes at the first expected PPS cycle, one second after the acquisition edge, so a second of 10^8 cycles would put ten times the integration ahead of the first sample.

| Parameter | Device | Full-length run |
|---|---|---|
| STARTUP_CYCLES | 65,536 | 65,536 |
| CYCLES_PER_SECOND | 100,000,000 | 32,640 |
| COUNT_PER_SECOND | 25,000,000 | 8,160 |
| CLOCK_GATE_CYCLES | 100,000 | 100,000 |
| SPI_SETTLE | 2,000 | 2,000 |

The PPS acquisition edge is placed at reference edge 17,500 (1.75 ms), after the power-on reset and the converters' clock rate gate, and the converters are aligned at 1.95 ms. The data path starts at 2.08 ms with c0 = 74,997,840, so a partial integration of 100 frames of 24 slots ends 96 us later and integration 30 (c = 75,000,240 to 77,500,247, INT_LENGTH 104,167) follows in full. The scene is one tone 0.5 MHz above fs/4 from the direction of beam 0 at 2,000 codes on every element, with the reference element gains of 0.80 to 1.20, so 13 of the 32 elements clip at the converter limits. The run ends 620 us after the integration, once its dump has left and the final registers are read, at 102.78 ms (10,277,652 array cycles).

### 8.1 Transient window

The host sets TRANSIENT_PORTS at 3.0 ms, writes TRANSIENT_WINDOW with P = 100 and Q = 860 at 3.01 ms and triggers through TRANSIENT_CONTROL at 12.0 ms, the action list of section 5.1. The trigger block is 36,741, so the window holds blocks 36,641 to 37,600 (c = 75,040,768 to 77,008,895), all written after the weight swap and inside integration 30. The readout sends one block per packet period on each port (section 5.1), so the window's 100 earlier blocks keep it 100 periods behind the writer, and the last block leaves at about 90.7 ms. The plan uses the readout bounds of section 5.1, under which the window closes by 101.3 ms, and is refused if it could still be open 20 us before the transient registers are read. A whole window of 3,640 blocks (0.298 s) could not be read back within a run of one 0.1 s integration.

The SDRAM rates are taken while the window is read out, because the specification's bandwidth budget (section 9.2) counts the record writes and the readout at the beam rate at the same time, 112.5 MB/s each with nine beams. The interval runs from the first READ of the window's first block to the first READ of its last block, which holds the reads of 959 blocks. The read rate is their words over the interval. The write rate is taken from the first to the last WRITE in the interval over the words of every write burst but the last, so that neither end counts a part of a burst period.

### 8.2 Checks

The run fails on any fault of the list below.

| Check | Source |
|---|---|
| Every captured frame equal to the model, every required beam and dump frame present, link framing, identification and addresses | `compare_port` of `tb_expect.py` on both ports |
| Final registers, no converter lost | `register_faults` and the drop and rejoin registers |
| Beam frames inside the integration window follow each other by exactly 2,048 counts, the same counts on both ports | capture start times and headers |
| Beam wire rate within 0.1% of 408.0 Mb/s on port A (4,178 B per 81.92 us) and 508.0 Mb/s on port B (5,202 B), and the beam payload of both ports 900 Mb/s within one frame per port | capture start times |
| Transient frames at no less than 508.0 Mb/s on port A and 408.0 Mb/s on port B less 0.1% from the first to the last, and every frame of a port over that span at no less than 916.0 Mb/s on port A and 916.0 Mb/s on port B less 1% | transient frames and capture start times |
| The whole integration's three dump packets present, INT_LENGTH and snapshots 104,167, not partial, every sum below 2^53 | dump packets on port A |
| Nine beams on every sample: beams 0 to 3 on port A and 4 to 8 on port B in every beam frame, and a beam frame in every packet period of the integration window but one | beam headers and capture start times |
| Every block of the window sent once on each port, in order, equal to the model's records, and the transient registers at the end (`transient_faults` of `tb_transient_expect.py`) | transient frames on both ports, registers 0x061 to 0x067 |
| SDRAM written within 0.1% of 900 Mb/s and read at no less than 900 Mb/s less 0.1% over the interval of section 8.1, data cycles at most 70% | burst monitor |
| Every burst of 256 words at a burst boundary, the write bursts in the interval at consecutive burst numbers, the read bursts exactly the nine bursts of each window block's slot in order, and the log's word sums equal to the device model's counts | burst monitor and the model's final line |

The transient expectation is formed from the model before the simulation, so that a window that the plan refuses costs no run. The rest of the model runs after the simulation, because it and the simulator together would need more than the six cores that the run may take. The checker's test builds captures from the model for a short cut of the same case and plants a changed beam byte, a changed dump sum, a missing beam frame, a beam spacing 0.2 us too long, a sum at the accumulator limit, beams 4 to 7 on port A, beam frames that stop before the window ends and a readout 0.2% slow or a port total 2% short. On a monitor log of a window of six blocks across the ring's end (blocks 7,279 to 7,284) it plants a missing write burst, a missing read burst, a burst of 255 words, all times 0.2% longer and shorter, and a missing log, model count or read. Each must be reported.

The short cut (`--short`, 6.54 ms) keeps the case but takes integrations of 2,000 frames and a window of P = 4 and Q = 8 with a trigger at 3.1 ms, and runs every check. On the nine-beam RTL of merge 6f971c7, with the register map's new addresses patched in locally before the register unit's own map was merged, it simulated 654,292 cycles in 493 s on four threads (1,327 cycles/s). Every frame of both ports, the 12 blocks of the window on both ports, the dumps and the registers matched, and only its rate checks failed: beams 409.87 and 515.09 Mb/s, transient frames 511.88 and 355.82 Mb/s, port B 879.39 Mb/s during the readout, SDRAM 904.12 Mb/s written and 807.36 Mb/s read. Over 23 beam frames and 12 blocks, a frame that waits behind a transient or dump frame moves a rate by more than 1%, and the readout loses the time of the dump of its interval, which it does not make up (specification 9.3), so the short cut shows that the run works but gives no rate figure. At that speed the whole run of 10.3 million cycles would take about 2.2 hours on four threads. It was not run on the nine-beam design.

## 9 PHY Management Model

`bfc_mdio_phy` stands for the management side of a 10/100/1000BASE-T PHY. `bfc_tb_top` places one on each port's `eth_*_mdc` and `eth_*_mdio` pins, behind the board pull-up, and takes its link, speed and duplex from the in-band status source of the same port, which the script's `link` command sets. The model parses every clause 22 frame on the pins, answers reads at its own address only and takes writes at that address. It starts in reset, and while `phy_*_reset_n` is low it ignores the pins and returns every register to its reset value.

The interface document names neither the PHY part nor its address strap, so the settings below are the model's own.

| Setting | Port A | Port B |
|---|---|---|
| PHY address, plusargs `mdio_a_address`, `mdio_b_address` | 1 | 3 |
| Identifier, registers 2 and 3 | 0x0BFC, 0xC011 | 0x0BFC, 0xC011 |

The registers are listed below. The partner's abilities follow the link state, so the highest mode that both ends advertise is the speed and duplex of the in-band status.

| Register | Name | Reset | Behaviour |
|---|---|---|---|
| 0 | basic control | 0x1140 | read and write. Bit 15 restores every reset value, and bits 15 and 9 read 0 |
| 1 | basic status | 0x7909 | read only. Bit 5 (autonegotiation complete) follows the link and bit 2 (link) latches low until read. Bit 6 is clear because the model needs the whole preamble |
| 2, 3 | identifier | 0x0BFC, 0xC011 | read only |
| 4 | advertisement | 0x01E1 | read and write |
| 5 | partner ability | 0x0000 | read only. 0xC001 at 1,000 Mb/s, otherwise 0x4001 with the partner's 10 or 100 Mb/s mode bit, 0 while the link is down |
| 6 | expansion | 0x0004 | read only, bit 0 set while the link is up |
| 7 | next page transmit | 0x2001 | read and write |
| 9 | 1000BASE-T control | 0x0300 | read and write |
| 10 | 1000BASE-T status | 0x0000 | read only. 0x3800 at 1,000 Mb/s full duplex, 0x3400 at half duplex, otherwise 0 |
| 15 | extended status | 0x3000 | read only |
| 8, 11, 12 | | 0x0000 | read only |
| 13, 14, 16 to 31 | | 0x0000 | read and write, no function |

Every figure is taken at the FPGA pins. With the PHY's 10 ns setup and hold and a board delay of up to 20 ns each way on MDC and MDIO (specification, section 10.4), station data must be stable from 30 ns before to 30 ns after each rising MDC edge. After each rising edge of a read the model releases MDIO for 150 ns, drives the complement of its next bit until 340 ns (the PHY's 300 ns output delay and both board delays) and then the bit until the next rising edge, so a station that takes read data early reads wrong bits. The release shows a station that drives MDIO low and the complement one that drives it high, because Verilator resolves two drivers on a net as their OR and has no unknown value.

The first turnaround bit of a read is probed the same way. Its hold ends 30 ns after the rising edge that takes the last register address bit, and from then on the station must not drive MDIO. The model checks the line released up to 150 ns after that edge, drives it low until 50 ns before the next rising edge and releases it again, so a station still driving either level in any part of the bit is reported. The design's master releases MDIO exactly at the end of the hold.

Each broken rule below writes `error mdio P: TEXT` into the event log, which fails the run's script check, and calls `$error`, which stops a Verilator run. Each frame is logged as `mdio P read|write PHY REGISTER DATA` in hexadecimal, with 0xFFFF for a read that no PHY answered. The final block prints `INSTANCE: N errors, R reads, W writes`.

| Rule | Fails on |
|---|---|
| preamble | a frame after fewer than 32 ones |
| start, operation | start bits 00, operation 00 or 11 |
| turnaround | a write whose turnaround is not 10, a read whose first turnaround bit is low at its rising edge, or MDIO driven by the station in a read from the end of the hold of the last register address bit to the edge that closes the first turnaround bit, at any PHY address |
| MDC | a period below 400 ns, high or low for less than 160 ns |
| setup and hold | station data changing within 30 ns of a rising MDC edge in a frame |
| read data | MDIO driven by the station from the edge that closes the first turnaround bit of a read to its last data edge, at any PHY address |

`tests/mdio_phy` (in `make unit-tests`) drives the model from a station bench whose frame timing is set by plusargs. Frames at the edges of the budget pass (data 30 ns either side of the edge, read data taken from 341 to 399 ns, MDC high or low for 160 ns, the release 30 ns after the last register address edge), a station that takes read data at 10, 149 or 339 ns reads wrong bits, and each of 17 faults stops the run with its own message. Three of them release MDIO late in a read: 31 ns and 200 ns after the last register address edge with that bit low, and 200 ns with it high (register 3), which is what the station did before its release was moved. With the old master the top-level management run stopped at its first read with `MDIO driven by the station in the first turnaround bit of a read (line 1, PHY drives 0)`.

The model leaves out clause 45 frames, preamble suppression, the autonegotiation process and its timing (the partner's abilities change with the link state at once), the page-received bit, the time a PHY needs after its reset before it answers, power-down and isolate, and every vendor register. It checks the timing at the worst case of the budget only, with no random board delays. The stand-in leaves the MDIO pins idle, and no Icarus run makes a management frame, although Icarus builds take the model.
