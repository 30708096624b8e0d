# Register Block

## 1 Design

The register block connects the station controller to the beamformer and keeps
station time. `bfc_regs` joins six units, listed below, and is also the top of
the out-of-context run.

| Module | Clock | Function |
|---|---|---|
| bfc_spi_slave | spi_sck | SPI mode 0 shift register, request hold, MISO shifter |
| bfc_register_bus | clk | request toggle synchronizer, one access at a time |
| bfc_register_file | clk | register map, weight handshake, event counters |
| bfc_timing | clk | PPS count, station count c, slot grid, frame phase divider |
| bfc_clock_monitor | clk and monitored clocks | edge rates and converter clock presence |
| bfc_reset_control | clk and reset domains | power-on reset and per-domain resets |

The common modules below are used by other units as well.

| Module | Location | Function |
|---|---|---|
| bfc_sync_bit | rtl/common | two-stage synchronizer with synchronous reset |
| bfc_reset_sync | rtl/common | asynchronous assertion, release after two destination edges |
| bfc_gray_counter_sync | rtl/common | event count carried across clocks in Gray code |
| bfc_clock_detect | rtl/regs | toggle-based clock loss detector for the capture unit |
| bfc_event_counter | rtl/regs | saturating counter with write clear |

## 2 SPI Access

The SCK domain shifts MOSI on rising edges and drives MISO from falling edges.
Bits are numbered from 1 at the first rising edge of a frame. The table below
gives the points of a frame that the array side depends on.

| Event | SCK edge | Array side |
|---|---|---|
| read request held | rising 24 | |
| read request toggled | falling after 24 | read word settled within 7 cycles (70 ns) |
| read word loaded into MISO | falling after 32 | |
| write request held | rising 56 | |
| write request toggled | falling after 56 | register written within 7 cycles |

At 25 MHz the read word has 320 ns against 70 ns needed, a margin of 250 ns.
Chip select high clears the frame state at once. Release needs a chip select
setup time before the first rising SCK edge, assumed here to be at least 5 ns.
A write frame shorter than 56 bits is discarded, bits beyond 56 are ignored,
and a command byte other than 0x80 or 0x00 makes no access and leaves MISO low.
MISO is driven at all times, because the board has one SPI slave.

The request toggle and the held request fields are outside every reset. The
held fields change only at bit 24 of a read or bit 56 of a write, at least 24
SCK periods after the previous request, and the register bus copies them
within 4 array cycles of the toggle. While the power-on reset is asserted the
register bus follows the toggle level, so a request that arrives in reset is
dropped and its read returns 0. A request seen in the first cycle after the
reset is served.

A weight write holds the register bus until the engine array asserts
weight_ready or weight_refused, the array reset asserts, or 64 cycles pass.
The bus is idle again at most 72 cycles (720 ns) after the write toggle, while
the next request can come no sooner than 24 SCK periods (960 ns at 25 MHz).
A read queued behind a weight write that times out has its word 760 ns after
the write toggle and loads it 32 SCK periods after that toggle, so it holds
for SCK up to 42 MHz with no chip select gap. The unit testbench passes at
45.5 MHz with a 60 ns chip select gap and fails at 50 MHz.

## 3 Register Behaviour

Register addresses, fields and reset values are those of the register map in
the interface specification. The access classes behave as follows.

| Class | Behaviour |
|---|---|
| RW | written value held and read back with unused bits 0, applied 2 cycles after the request reaches the register file |
| RO | input sampled when the read reaches the register file |
| RO, write clears | any write clears, an event in the clearing cycle is counted after the clear, saturates one step short of overflow |
| LO/HI pair, RO | reading LO latches HI in the same cycle, HI returns the latched word (0 after power-on reset) |
| WO (WEIGHT) | offered on the weight handshake, reads 0 |
| unmapped | reads 0, writes ignored |

Some registers have rules of their own, listed below.

| Register | Rule |
|---|---|
| CONTROL | pps_arm is a one-cycle pulse and reads 0 |
| STATUS | bit 12 pps_missing is set after 1.5 s without a PPS edge |
| INT_LENGTH | a write outside 1 to 1,250,000 is ignored |
| SWAP_AT_HI | a write raises swap_request with swap_sample one cycle later, or is refused and counted in SWAP_REFUSED during array reset |
| WEIGHT | beam from address bits 8:5, element from bits 4:0, hr from data bits 31:16, hi from bits 15:0, addresses from 0x500 ignored |
| WEIGHT_REFUSED | counts engine refusals, writes during array reset and writes not taken within 64 cycles |
| DUMPS_SENT | counts dump_sent pulses and wraps |
| FRAMES_DROPPED | counts the beam and dump packetizer drop pulses of the port, two per cycle at most |
| FRAMES_SENT, RX_FRAMES | 32-bit counts supplied in the array clock domain |

STATUS bit 0 reads 1 in every served read, since the power-on reset holds the
register block while the PLL is unlocked.

## 4 Station Timing

The PPS pin is registered in its I/O cell on clk and reaches `bfc_timing` as
pps_sample. A PPS edge is the first cycle with pps_sample high. At every edge
pps_count takes TIME_LOAD if the unit is armed and otherwise advances by
25,000,000. An arm and an edge in the same cycle leave that edge unarmed.

The data path restarts at the first edge after the power-on or array reset and
at every armed edge. The cycle of the restart edge is slot phase 0 of the slot
whose count c is the new pps_count, so the first restart after power-on has
c = 25,000,000. slot_count is the count of the slot at the converter pins less
PIN_LATENCY_SLOTS, and slot_strobe is high in slot phase READ_PHASE. An
unarmed edge while running advances pps_count only.

The frame phase comes from a sequential divider started by the restart. It
takes 2 cycles to form the read label and the dividend, 64 cycles to reduce
the count modulo 20 times INT_LENGTH and 26 cycles to divide the remainder by
20, 92 cycles in all. Its result describes the read count 32 slots after the
restart slot and is used 127 cycles after the edge. An elaboration check and
a testbench assertion hold the divider to this bound. running and
frame_phase_valid rise together at the first frame boundary at or after that
count, 32 to 51 slots after the edge, and no slot_strobe comes before them.
From then on integration_phase gives f mod INT_LENGTH for every strobe. The
INT_LENGTH in use is latched at the restart and output as int_length.

The parameters below are set at integration.

| Parameter | Default | Meaning |
|---|---|---|
| READ_PHASE | 2 | slot cycle in which the capture mailboxes are read |
| PIN_LATENCY_SLOTS | 4 | whole slots from the converter pins to the mailbox read |
| START_SLOTS | 32 | slots from the restart slot to the first use of the divider result |
| MISSING_CYCLES | 150,000,000 | cycles without a PPS edge before pps_missing |
| STARTUP_CYCLES | 65,536 | cycles of lock before the power-on reset is released |
| GATE_CYCLES | 100,000 | clock rate gate, 1 ms |
| WEIGHT_WAIT_CYCLES | 64 | longest wait for the engine array to take a weight |

## 5 Clock Monitors

Each monitored clock runs a 4-bit Gray counter that is synchronized into clk.
The array side adds up the steps over a 1 ms gate and presents edges per
millisecond, which is the rate in kHz. The steps are exact while fewer than 16
edges fall between two array samples, and a rate above 262 MHz wraps. A
stopped clock reads 0 after one full gate.

converter_clock_present falls after 4 array cycles without a step. A 75 MHz
clock sampled at 100 MHz never stands still for two samples in a row, and any
clock below about 25 MHz reads as absent. The flag falls at most 10 cycles
after the last edge of a lost clock, and 9 cycles were measured. The flag also
drives bit 2 of CONV_STATUS. `bfc_clock_detect` samples a toggle instead of a
count and falls at most 9 cycles after the last edge (8 measured).

## 6 Resets

The resets below come from `bfc_reset_control`. Each is asserted
asynchronously and released after two edges of its own clock.

| Reset | Clock | Asserted by |
|---|---|---|
| por_n | clk | PLL unlocked, then held for 65,536 cycles of lock |
| array_rst_n | clk | por_n or CONTROL.array_reset |
| capture_rst_n[n] | geared_clock[n] | por_n or CONTROL.capture_reset[n] |
| capture_array_rst_n[n] | clk | same as capture_rst_n[n] |
| tx_rst_n, tx_array_rst_n | clk_tx, clk | por_n or CONTROL.tx_reset |
| rx_a_rst_n, rx_a_array_rst_n | rxc_a, clk | por_n or CONTROL.rx_reset_a |
| rx_b_rst_n, rx_b_array_rst_n | rxc_b, clk | por_n or CONTROL.rx_reset_b |
| SPI frame state | spi_sck | chip select high |

Every reset request is a single flop in clk, so no glitch reaches another
domain. A domain whose clock is absent stays in reset until the clock returns.
The register file, the register bus and the PPS count are reset only by
por_n. The array reset clears the slot grid, slot_count and running, and the
restart waits for the next PPS edge.

## 7 Clock Crossings

The block has the crossings below.

| Crossing | Method | Bound |
|---|---|---|
| request toggle, spi_sck to clk | bfc_sync_bit | metastability only |
| request fields, spi_sck to clk | captured after the toggle passes two flops | 40 ns from field change to capture |
| read word, clk to spi_sck | loaded 8 SCK periods after the toggle | 250 ns at 25 MHz |
| edge counts, monitored clocks to clk | 4-bit Gray code and bfc_sync_bit | one source clock period of skew |
| reset requests, clk to other domains | bfc_reset_sync | asynchronous assertion |
| pll_lock to clk | bfc_reset_sync | asynchronous assertion |

## 8 Verification

The unit tests are `tests/regs/test_regs.py`. They lint the RTL with
Verilator, elaborate it in Yosys, run the three testbenches of `rtl/regs/tb`
in Icarus and in Verilator, run the SPI rate limit, and plant five faults in
copies of the RTL that the testbenches must catch.

| Testbench | Checks |
|---|---|
| tb_bfc_regs | every register class over SPI at 25 MHz with jittered SCK, cut-short frames and bad commands, weight handshake with refusal and time-out, swap requests, each reset alone during SPI traffic, power-on reset during a frame, reads swept around the power-on release, clock rates and loss latency, LO/HI pairs across a carry, unknown outputs after reset |
| tb_bfc_timing | slot_count, read phase, integration_phase and pps_count against a cycle model over 165 restarts, arming at each of the four slot phases, array reset with PPS during and after it, a PPS in the first cycle after each reset, random counts near wrap and lengths from 1 to 1,250,000, the divider bound, pps_missing and PPS_PERIOD |
| tb_bfc_register_file | weight writes and swaps decided in every cycle around the end of array reset, a read in the first cycle after power-on reset |

With `+full_second`, tb_bfc_timing spaces PPS edges by 100,000,000 cycles and
checks that every unarmed edge lands on a slot boundary carrying pps_count.
This run is not part of the unit tests because it takes several minutes.
