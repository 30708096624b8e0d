# Register Block

## 1 Design

The register block connects the station controller to the beamformer, keeps
station time and manages the two PHYs. `bfc_regs` joins the units listed
below and is also the top of the out-of-context run.

| Module | Clock | Function |
|---|---|---|
| bfc_spi_slave | spi_sck | SPI mode 0 shift register, request hold, MISO shifter |
| bfc_register_bus | clk | request toggle synchronizer, one access at a time |
| bfc_register_file | clk | register map, weight handshake, event counters |
| bfc_timing | clk | reference phase, PPS flywheel, station count c, slot grid, restart divider |
| bfc_clock_monitor | clk and monitored clocks | edge rates and converter clock presence |
| bfc_reset_control | clk and reset domains | power-on reset and per-domain resets |
| bfc_mdio_master | clk | clause 22 PHY management, one per port |

The common modules below are used by other units as well.

| Module | Location | Function |
|---|---|---|
| bfc_sync_bit | rtl/common | two-stage synchronizer with synchronous reset |
| bfc_reset_sync | rtl/common | asynchronous assertion, release after two destination edges |
| bfc_gray_counter_sync | rtl/common | event count carried across clocks in Gray code |
| bfc_clock_detect | rtl/regs | toggle-based clock loss detector, used by no unit of the design (only by tb_bfc_regs). Its output is free during and just after a reset. It falls while the monitored side is in reset, even with the clock running, and a clock that stopped with its toggle high reads present for four cycles after the clk-side reset |
| bfc_event_counter | rtl/regs | saturating counter with write clear |

## 2 SPI Access

The SCK domain shifts MOSI on rising edges and drives MISO from falling edges.
Bits are numbered from 1 at the first rising edge of a frame. The table below
gives the points of a frame that the array side depends on.

| Event | SCK edge | Array side |
|---|---|---|
| read request held | rising 24 | |
| read request toggled | falling after 24 | read word settled within 8 cycles (80 ns) |
| read word loaded into MISO | falling after 32 | |
| write request held | rising 56 | |
| write request toggled | falling after 56 | register written within 7 cycles |

At 25 MHz the read word has 320 ns against 80 ns needed, a margin of 240 ns.
The 8 cycles are two synchronizer flops, the request register of the bus,
the read address register, the block multiplexer register, the output
register and the bus read data register.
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
weight_ready or weight_refused, or 64 cycles pass. The array reset does not
cut the wait, because the weight path of the engine array is outside that
reset.
The bus is idle again at most 72 cycles (720 ns) after the write toggle, while
the next request can come no sooner than 24 SCK periods (960 ns at 25 MHz).
A read queued behind a weight write that times out has its word 770 ns after
the write toggle and loads it 32 SCK periods after that toggle, so it holds
for SCK up to 41 MHz with no chip select gap. The unit testbench passes at
45.5 MHz with chip select high for 30 ns between frames (fixed, so the
result does not hang on a random gap) and fails at 50 MHz.

## 3 Register Behaviour

Register addresses, fields and reset values are those of the register map in
the interface specification. The access classes behave as follows.

| Class | Behaviour |
|---|---|
| RW | written value held and read back with unused bits 0, applied 2 cycles after the request reaches the register file |
| RO | sampled a cycle after the read reaches the register file. Inputs from other units are registered on arrival, so for them this is the value of the cycle the read arrived |
| RO, write clears | any write clears, an event in the clearing cycle is counted after the clear, saturates one step short of overflow |
| LO/HI pair, RO | HI is latched in the cycle the LO word is taken, HI returns the latched word (0 after power-on reset) |
| WO (WEIGHT) | offered on the weight handshake, reads 0 |
| unmapped | reads 0, writes ignored |

Some registers have rules of their own, listed below.

| Register | Rule |
|---|---|
| CONTROL | pps_arm and pps_acquire are one-cycle pulses and read 0, and pps_acquire is sent only when bit 0 (array_reset) of the same write is 1 |
| STATUS | bits 8 and 9 (link_a, link_b) are 1 when LINK_STATUS[p] reads 0xD (link up, 1,000 Mb/s, full duplex) and the clock monitor sees that port's receive clock. Bits 12 pps_missing, 13 pps_error (PPS_ERRORS not zero) and 14 pps_locked, as in section 4 |
| PPS_ERRORS | counts off-time edges, missing edges and reference phase errors, up to two per cycle |
| INT_LENGTH | a write outside 1 to INT_LENGTH_MAX (1,041,667) is ignored, reset value 104,167 |
| SWAP_AT_HI | a write raises swap_request with swap_sample one cycle later, also during array reset |
| WEIGHT | beam from address bits 9:5, element from bits 4:0, hr from data bits 31:16, hi from bits 15:0, addresses from 0x520 ignored |
| REQUANT_SHIFT, SATURATIONS | one 16-word block each (0x0C0, 0x0D0), words beyond beam 8 unmapped; 0x028 to 0x037 are unmapped |
| TRANSIENT_WINDOW | P cut to RING_BLOCKS / 2 (3,640) and Q to 3,640 - P as written, both applied together one cycle later than the other RW registers |
| WEIGHT_REFUSED | counts engine refusals and writes not taken within 64 cycles |
| SWAP_REFUSED | counts engine refusals |
| SAMPLE_COUNT | slot_count of the latest slot_strobe, held while the data path is stopped |
| DUMPS_SENT | counts dump_sent pulses and wraps |
| FRAMES_DROPPED | counts the beam and dump packetizer drop pulses of the port, two per cycle at most |
| FRAMES_SENT, RX_FRAMES | 32-bit counts supplied in the array clock domain |
| MDIO_CONTROL | a write of 1 starts a read and 2 a write, other values start nothing. Reads give busy (bit 0) and ignored (bit 1), section 6 |

STATUS bit 0 reads 1 in every served read, since the power-on reset holds the
register block while the PLL is unlocked.

Every decoded block of the map is one row of the ADDRESS_MAP table in
`bfc_register_file`, with its base and size in words, and an elaboration
check stops every tool when two rows overlap. VERSION reads 0x00020000.

## 4 Station Timing

### 4.1 Reference phase and PPS samples

The reference pin drives the PLL and a plain fabric flop on clk in
`bfc_top`, whose output reaches `bfc_timing` as ref_sample. PPS is taken by
the input register of its I/O cell and arrives as pps_sample. Neither has a
synchronizer, because clk is locked to the reference.

The I/O cell is far from the timing unit, so pps_sample is registered again
in the unit together with the use flag of its cycle, and the edge below is
found a cycle after its edge cycle. The flywheel and PPS status registers
act on it then, and their outputs are taken from their next-state logic.
second_phase starts at 2 on an acquisition to make up the cycle. Every
output of the unit changes in the same cycle as with an unregistered
sample, which tb_bfc_timing checks in every cycle.

After the power-on reset and after pps_acquire, the cycle in which
ref_sample is first high after being low is reference phase 0, and the
counter ref_phase then runs from 0 to 9 freely. Each later reference period
must hold exactly one rise of ref_sample, at phase 0. Any other pattern is
one reference phase error, counted at phase 9 of that period, and ref_phase
is not moved.

Only the pps_sample of the cycle with ref_phase 2 is used. A PPS edge is a
used sample that is high after a used sample that was low. Before the
reference phase is taken no sample is used, and a PPS that is already high
then gives no edge.

### 4.2 Flywheel

The first PPS edge after the power-on reset or after pps_acquire is the
acquisition edge. It adds COUNT_PER_SECOND to pps_count, sets pps_locked and
makes its own cycle E_0. The expected cycles are
E_k = E_0 + k x CYCLES_PER_SECOND, and the latch point L_k lies 1,000 cycles
before E_k. The events below are judged against them.

| Event | Effect |
|---|---|
| edge in E_k | on time, clears pps_missing |
| edge in any other cycle | off time, PPS_ERRORS + 1, PPS_PERIOD only |
| E_k without an edge | PPS_ERRORS + 1, pps_missing set, E_k handled as with the edge |
| reference phase error | PPS_ERRORS + 1 |
| edge before pps_locked | acquisition edge as above, clears pps_missing, no arm taken, no start |

PPS_PERIOD is the number of cycles between the last two edges, on time or
not, so it is a multiple of 10. Errors are counted only while pps_locked is
1, apart from reference phase errors.

At L_k the unit takes the armed flag, TIME_LOAD and INT_LENGTH. The restart
count c0 is TIME_LOAD when armed and pps_count + COUNT_PER_SECOND otherwise.
An arm pulse in the latch cycle itself, or later, belongs to E_(k+1), and
STATUS.pps_armed stays 1 from the arm pulse until the expected cycle that
takes it. In E_k pps_count becomes c0, and the data path acts as below.

| Armed at L_k | Data path before E_k | Array reset in E_k - 1 | Action at E_k |
|---|---|---|---|
| no | running | released | none, c already equals c0 |
| no | stopped since a reset | released | start with c0 |
| yes | running or stopped | released | start or restart with c0 = TIME_LOAD |
| either | any | asserted | no start, the data path waits for the next E |

pps_acquire drops pps_locked and the reference phase in the cycle after
the pulse. An arm taken at a latch point whose expected cycle then never
comes is kept for the first latch point after the next acquisition.

### 4.3 Start and restart divider

A divider starts at every latch point. It loads c0 and the read label
c0 - PIN_LATENCY_SLOTS in one cycle, reduces c0 modulo FRAME_SLOTS x
INT_LENGTH in 64 cycles (FRAME_SLOTS = FRAME_CYCLES / SLOT_CYCLES, 24 with
nine beams), divides the remainder by FRAME_SLOTS in 26 and steps both results
back by PIN_LATENCY_SLOTS in one, 92 cycles in all against the 1,000
available. Its results are the slot within the frame and f mod INT_LENGTH of
the label, because integration_phase describes the frame of slot_count. c0
is divided rather than the label, since a label below 0 wraps to 2^64 - k,
and 2^64 is no multiple of 24 x INT_LENGTH. Release 1.0 divided the label, so
a start at c0 < PIN_LATENCY_SLOTS put the board on another frame grid.

The remainder is SLOT_WIDTH bits plus INT_LENGTH_WIDTH wide (26), so every
21-bit length divides without overflow. In the same 64 cycles the divider
reduces the restart block m0 = c0 div 2048 (the top 53 bits of c0) modulo
7,281 x 8, and the first three steps of the second pass split the result
into ring_slot0 = m0 mod 7,281 and ring_epoch0 = (m0 div 7,281) mod 8. Both
outputs change at the edge that starts the data path, before start_strobe,
and hold until the next start, also through an array reset. In `bfc_core`
the first sample read after a start carries c0 - 3. For c0 = 25,000,000 and
INT_LENGTH 104,167 the results are slot 16 and frame 104,163 of c0, slot 13
and frame 104,163 of that label, ring slot 4,926 and epoch 1.

The slot grid takes its start values at the clock edge that opens E_k. E_k
is slot phase 0 of the slot whose count at the pins is c0, slot_count is
c0 - PIN_LATENCY_SLOTS, and running and frame_phase_valid are 1 from E_k.
slot_strobe comes in slot phase READ_PHASE of every slot, and start_strobe
marks the first one after each start. The frame slot and integration_phase
then advance with slot_count. A running board therefore has
slot_count + PIN_LATENCY_SLOTS = pps_count in every expected cycle, and a
missing or extra PPS edge changes neither. The INT_LENGTH taken at the
latch point is output as int_length from the start.

The array reset stops the slot grid and clears running. slot_count, the
flywheel, pps_count, the arm and the reference phase are kept, and only the
power-on reset clears them. A count that passes 2^64 keeps its frame grid
from the restart, which is 2^64 / 25,000,000 s (over 23,000 years) away.

### 4.4 Parameters

The parameters below are set at integration. The design uses the values of
the `bfc_core` column.

| Parameter | `bfc_core` | Default | Meaning |
|---|---|---|---|
| READ_PHASE | 3 | 2 | slot cycle in which the capture mailboxes are read |
| PIN_LATENCY_SLOTS | 3 | 4 | slots from the slot in which a sample is at the converter pins to the slot in which it is read, so slot_count trails the count at the pins by this number |
| CYCLES_PER_SECOND | 100,000,000 | 100,000,000 | flywheel period in array cycles |
| COUNT_PER_SECOND | 25,000,000 | 25,000,000 | pps_count increment per flywheel period |
| STARTUP_CYCLES | 65,536 | 65,536 | cycles of lock before the power-on reset is released |
| GATE_CYCLES | 100,000 | 100,000 | clock rate gate, 1 ms |
| WEIGHT_WAIT_CYCLES | 64 | 64 | longest wait for the engine array to take a weight |

A simulation may shorten the second with CYCLES_PER_SECOND and
COUNT_PER_SECOND, for example to 30,000 cycles and 7,500 counts, so that
PPS edges come 300 us apart. CYCLES_PER_SECOND must be 4 x COUNT_PER_SECOND,
a multiple of 10 and at least 2,000, which an elaboration check enforces.
The PPS source must then place its edges exactly CYCLES_PER_SECOND cycles
apart, on the same phase of the 10 MHz reference.

## 5 Clock Monitors

Each monitored clock runs a 4-bit Gray counter that is synchronized into clk.
The array side adds up the steps over a 1 ms gate and presents edges per
millisecond, which is the rate in kHz. The steps are exact while fewer than 16
edges fall between two array samples, and a rate above 262 MHz wraps. A
stopped clock reads 0 after one full gate.

converter_clock_present falls after 4 array cycles without a step, and the
same rule gives the receive clock presence of each port for STATUS and for
the network unit's frame decision. A 75 MHz
clock sampled at 100 MHz never stands still for two samples in a row, and any
clock below about 25 MHz reads as absent. The flag falls at most 10 cycles
after the last edge of a lost clock, and 9 cycles were measured. The flag also
drives bit 2 of CONV_STATUS. `bfc_clock_detect` samples a toggle instead of a
count and falls at most 9 cycles after the last edge (8 measured).

## 6 PHY Management

Each port has a `bfc_mdio_master` on its MDC and MDIO pins, behind
MDIO_ADDRESS, MDIO_WRITE_DATA, MDIO_CONTROL and MDIO_READ_DATA. A start takes
the PHY address, register address and write data of that cycle and sends a
64-bit clause 22 frame (32 preamble ones, start, operation, addresses,
turnaround, 16 data bits) with MDC at clk / MDC_DIVIDE, 2.5 MHz with the
default of 40. The timing within a bit is as below.

| Point of a bit | Cycle of the bit (40 per bit) |
|---|---|
| MDC falls, MDIO changes or is released | 0 |
| MDC rises, read data bit taken from the synchronizer | 20 |
| read data at the pin when it is taken | 18, which is 380 ns after the previous rising edge |

A start written over SPI sets busy at the sixth array clock edge after the
falling SCK edge that performs the write, drives the first preamble bit at
the seventh and raises MDC first at the 27th.

MDIO is released in both turnaround bits and the data of a read, and
between frames. A start while busy is ignored and sets the ignored flag,
which the next accepted start clears. The masters are reset by por_n only.

## 7 Resets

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
domain. The power-on reset has one flop for each unit that takes it (each
capture port, the capture count line and converter SPI, the engines, the
network and this block), and the array reset has one second-stage flop for
each unit (the downconverters, the engines, the network and this block).
Each copy is its own process with the keep attribute, because synth_ecp5
merges identical flops, and `flow/ooc/regs_copies.py` fails when two copies
of a netlist share a flop. A domain whose clock is absent stays in reset until the clock returns.
The register file, the register bus, the weight handshake and the flywheel
are reset only by por_n. The array reset clears the slot grid and running,
and the data path starts again at the next expected PPS cycle.

## 8 Clock Crossings

The block has the crossings below.

| Crossing | Method | Bound |
|---|---|---|
| request toggle, spi_sck to clk | bfc_sync_bit | metastability only |
| request fields, spi_sck to clk | captured after the toggle passes two flops | 40 ns from field change to capture |
| read word, clk to spi_sck | loaded 8 SCK periods after the toggle, cleared by por_n without a clock edge | 240 ns at 25 MHz |
| edge counts, monitored clocks to clk | 4-bit Gray code and bfc_sync_bit | one source clock period of skew |
| reset requests, clk to other domains | bfc_reset_sync | asynchronous assertion |
| pll_lock to clk | bfc_reset_sync | asynchronous assertion |
| reference pin to clk | ref_sample flop in bfc_top, checked at ref_phase 0 each period | place-and-route condition, section 4.1 |
| PPS pin to clk | I/O cell register, used at ref_phase 2 only | interface budget |
| MDIO pin to clk | bfc_sync_bit, read data taken 380 ns after the rising MDC edge | 80 ns over the 300 ns a PHY may take |

## 9 Verification

The unit tests are `tests/regs/test_regs.py`, run with
`python3 -m pytest -q tests/regs`. They lint the RTL with Verilator,
elaborate it in Yosys, run the testbenches of `rtl/regs/tb` in Icarus and in
Verilator, run the SPI rate limit and a bad reference route, check the
replicated flops in a synth_ecp5 netlist, plant 25 faults in copies of
the RTL that the testbenches must catch, and elaborate a copy whose
SATURATIONS block overlaps REQUANT_SHIFT, which Verilator, Icarus and Yosys
must refuse. `tests/regs/test_restart_divider.py` runs 320 restarts (48
chosen counts, among them the counts near 0, 2^64 and the block and
integration edges, and 40 random 64-bit counts, each with INT_LENGTH 1,
104,167, 1,041,667 and 2^21 - 1) and compares every divider result with
integer arithmetic, and three planted divider faults must show there.
`tests/regs/test_rejoin.py` runs the two-board rejoin on a short second. tb_bfc_regs
takes about 90 s in Icarus, so Icarus only compiles it and Verilator runs it.

| Testbench | Checks |
|---|---|
| tb_bfc_timing | every output in every cycle against a model written in absolute cycles, with a 2,000-cycle second: reference phase acquisition, a PPS high at power-on, the acquisition edge at a PPS rising in any reference phase, missing edges, glitches and an early edge, a late reference rise and a moved reference, array reset released before, one cycle before and in an expected cycle, restart after a missing edge, arming at each slot phase and from 2 cycles before to 2 cycles after the latch point, an arm taken during array reset, INT_LENGTH written after the latch point, 24 armed restarts over all 20 frame slots with counts near 2^64 and lengths 1, 1,250,000 and random, pps_acquire with the PPS and the reference moved, power-on reset, the divider finished before each expected cycle. A check in `bfc_timing` stops the simulation in any cycle where a strobe or running copy differs from the slot grid |
| tb_bfc_timing_boards | two boards in real time on one reference, clk phases within 2 ns of the reference pin, PPS 3 ns and 12 ns after the reference edge, reference routes of 4 to 15 ns: both powered in one second start on one count grid, a board powered again after the start is 2 x COUNT_PER_SECOND behind once it starts, both armed with one TIME_LOAD restart on one grid again, no PPS errors, over six scenarios |
| tb_bfc_register_file | weight writes and swap requests in the cycles after the array reset is set and cleared, pps_acquire with and without array_reset, STATUS bits 12 to 14, PPS_ERRORS with a clear, SAMPLE_COUNT_HI latched by the LO read, a read in the first cycle after power-on reset, STATUS link bits with each term of LINK_STATUS and the receive clock alone, and PHY management against a clause 22 PHY model on each port (300 ns and 10 ns drive delays, MDC period and high and low times, setup, no contention): a read started in the first cycle after a power-on reset, a write and read back, a start while busy, both start bits, an absent PHY |
| tb_bfc_timing_divider | the divider results of a list of armed restarts, printed for the arithmetic of the test, divider idle before every expected cycle, ring start moved only at a start |
| tb_bfc_regs | every register class over SPI at 25 MHz with jittered SCK, cut-short frames and bad commands, weight handshake with refusal and time-out, swap requests, each reset alone during SPI traffic, weights and swaps taken during array reset, acquisition and start through the registers with a 4,000-cycle second, armed restart, missing PPS, restart without an edge, pps_acquire, power-on reset during a frame, reads swept around the power-on release, clock rates and loss latency, LO/HI pairs across a carry, unknown outputs after reset, every reset and strobe copy equal to its source in every cycle |

In Verilator tb_bfc_timing runs with READ_PHASE 0, PIN_LATENCY_SLOTS 4, a
4,000-cycle second and 200 restarts, and in Icarus with the core's values,
3 and 3. Each testbench accepts `+stop_on_error`, which the fault tests use.
The bad reference route puts the reference transition 1 ns from the clk
edges of both boards, and tb_bfc_timing_boards must then see the two count
grids a cycle apart.

With REJOIN set, tb_bfc_timing_boards starts board A at count 0 by an armed
TIME_LOAD of 0 while board B sits in array reset, and releases B during the
next second, so B restarts at c0 = COUNT_PER_SECOND. Every slot of both
boards is checked against the arithmetic of its start count (frame slot,
integration phase, ring slot and epoch), and the test checks the start
values and that both boards begin their integrations at the same labels.
`make timing-second` runs it at the device second (c0 = 25,000,000,
INT_LENGTH 104,167, 495 s in Verilator, 25,001,554 slots checked), and CI
runs it on a 4,000-cycle second with INT_LENGTH 7. tb_bfc_regs checks
VERSION, the nine REQUANT_SHIFT and SATURATIONS words, that 0x028 to 0x037
read 0 and clear nothing, the INT_LENGTH limits and the MDIO start delay
(busy, first bit and first rising MDC edge counted from the SCK edge).
