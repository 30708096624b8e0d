# Converter Capture on the Real Pins

## 1 Two Converters per Bank

The first run placed the converter input cells alone on the pins of
`constraints/bfc_top.lpf`, to confirm that banks 7 and 2 carry two converters each
before any capture logic was written. The probe design `flow/ooc/capture_io_probe.sv`
takes all 40 LVDS pairs. Each data and frame lane passes through its own DELAYF into an
IDDRX2F, each bit clock (DCO) drives an ECLKSYNCB and a CLKDIVF dividing by two, and
the nibbles are registered on the geared clock. The run was `sh
flow/ooc/capture_io_probe.sh` (Yosys 0.69 `synth_ecp5`, nextpnr-ecp5 0.11.1 `--85k
--package CABGA756 --speed 8`, seed 1). It placed and routed without error.

The clock resources it used are listed below, from the nextpnr log.

| Resource | Used | In device |
|---|---|---|
| IOLOGIC (DELAYF with IDDRX2F) | 36 | 224 |
| ECLKSYNCB | 4 | 10 |
| TRELLIS_ECLKBUF | 4 | 8 |
| CLKDIVF | 4 | 4 |
| DCCA (geared clocks) | 4 | 56 |

The edge clocks went to both edge clock trees of each bank:

    Info: Promoted 'g_converter[0].edge_clock' to bank 7 ECLK0.
    Info: Promoted 'g_converter[1].edge_clock' to bank 7 ECLK1.
    Info: Promoted 'g_converter[2].edge_clock' to bank 2 ECLK0.
    Info: Promoted 'g_converter[3].edge_clock' to bank 2 ECLK1.

Converters 1 and 3 sit on the C/D pairs (PIOC sites of rows 17 to 44), and nextpnr
accepted LVDS inputs with IDDRX2F there. Every DCO reaches its ECLKSYNCB through the
dedicated PCLK path and no general routing, for example `adc_dco[0]`: `JPADDIA_PIO`,
`JPADDI`, `JINCK`, `G_JPCLKT71`, `ECLKI0`, `ECLKI_ECLKSYNC0`. Banks 7 and 2 therefore
carry two converters each, and the pin plan stands. All four CLKDIVF of the device are
taken by the converters, so no later unit can have one.

## 2 Capture Unit at a Third Above Rate

The capture unit was then run on the same pins inside the top level, with
`rtl/top/bfc_core_stub.sv` in place of the array core. The stub holds the capture array,
a slot grid started by PPS with the read phase in slot cycle 3, and the power-on reset,
and it keeps every capture output without a load (`keep`), so the timing is that of the
capture logic. The run is `SEED=n sh flow/ooc/capture.sh`. It multiplies every
FREQUENCY of the LPF by 4/3, so the reference is 13.33 MHz, the array clock 133.3 MHz,
each DCO 200 MHz and each geared clock 100 MHz, and it judges the report with
`flow/check_timing.py`.

The figures below are of the capture unit with the realignment of section 4 (the clock
gate, the retry from the test-mode write, the word check and the guard). The port now
uses `rtl/common/bfc_gray_counter_sync.sv`, so the file list `flow/ooc/capture.f` needs
that file after `rtl/common/bfc_reset_sync.sv`. The working copy of
`rtl/top/bfc_top.sv` passes parameters that the stub does not declare, so these runs
took `bfc_top.sv` as of commit b4830d4 together with the current stub. Both changes
were made in a copy of the script and its file list for these runs.

| Seed | clk (target 133.3 MHz) | Geared clocks 0..3 (target 100 MHz) | Verdict |
|---|---|---|---|
| 1 | 167.53 MHz, slack 1.531 ns | 136.24, 139.06, 137.12, 142.33 MHz | met |
| 2 | 162.95 MHz, slack 1.363 ns | 144.15, 147.02, 139.35, 130.38 MHz | met |

The worst path of clk in seed 1 runs from the registered SPI enable of converter 3
(`u_port.spi_enable`) through the job selection of the converter SPI sequencer. In the
geared domains it is still the eye scan record update (`u_align.state` and the LUT
memory `records` into the run length adder). The clock crossings report as follows
(seed 1, worst routed path per pair of clocks).

| Crossing | Worst path | Method |
|---|---|---|
| geared clock n to clk | 1.56 to 1.70 ns, `mailbox_entry` to `read_word` and `read_locked` | mailbox, read 30 to 60 ns after the write |
| clk to geared clock n | 3.61 to 4.98 ns, array reset into `u_count_reset` | reset synchronizer of the geared clock counter |
| clk to ECLKSYNCB STOP, SDIO enable | 3.87 ns | asynchronous stop of the edge clock, pin |

The 4-bit Gray count of each geared clock is taken by two flops per bit, and its
routed paths are shorter than the mailbox paths above, well inside one geared period.
The PPS register was packed into the input cell, the SDRAM outputs into the output
registers of banks 4 and 3, and the PLL was placed at `EHXPLL_LL`, as in the first runs.

Utilization from the seed 1 log and from Yosys on `bfc_capture_array` alone is listed
below against the planning estimate of the Station Beamformer Architecture, section 3.

| Resource | Capture array (Yosys) | Whole stub design (nextpnr) | Plan estimate |
|---|---|---|---|
| LUT4 | 4,205 | 5,666 TRELLIS_COMB | 3,200 |
| CCU2C | 390 | | |
| TRELLIS_DPR16X4 | 32 | 32 TRELLIS_RAMW | 0 |
| TRELLIS_FF | 5,838 | 5,928 | |
| Block RAM, multipliers | 0 | 0 | 0 |

The capture array is 31% over the plan estimate in LUT4. Before the realignment
changes it took 3,590 LUT4, 214 CCU2C and 5,515 TRELLIS_FF. The increase is the gate
counter and timer of each port (21 bits each), the guard timer, the word check of eight
lanes against the pattern and the wider alignment state.

### 2.1 Replicated inputs (commit b1cf87b)

In the full-size run R21 (commit 94a4c6b) one `slot_strobe` flop of the timing unit
reached the held-valid logic and the output word clear of every port (12.14 ns, nets of
7.61 and 3.96 ns), one `por_n` flop reached the converter SPI sequencer and every
port, and the SPI enable of converter 2 reached the sequencer's job selection across
the die (11.28 ns). From commit b1cf87b each port and the count line take their own
copy of the power-on reset, `slot_strobe` and the running flag, and the sequencer
registers the four port enables before the job selection. The stub makes the same
copies from its own slot grid, each in its own kept process. The stub was also given
the two parameters that `bfc_top.sv` passes, so the committed script and file list run
as they are. The runs were `SEED=1 sh flow/ooc/capture.sh` and `SEED=2 sh
flow/ooc/capture.sh`.

| Seed | clk (target 133.3 MHz) | Geared clocks 0..3 (target 100 MHz) | Verdict |
|---|---|---|---|
| 1 | 155.45 MHz, slack 1.067 ns | 134.21, 141.60, 150.06, 148.88 MHz | met |
| 2 | 155.59 MHz, slack 1.073 ns | 134.63, 145.31, 146.71, 142.05 MHz | met |

On both seeds the worst path of clk now stays inside the converter SPI sequencer, from
its request synchronizer through the job selection to the `bit_index` enable (6.43 ns,
1.48 ns of logic). The whole stub design took 5,660 TRELLIS_COMB and 5,939 TRELLIS_FF.
Out of context the capture unit has no long route to the timing unit, so these runs
show that the copies and the enable register cost no timing inside the unit, not the
gain at full size, which was not run.

### 2.2 Narrow lane check and one-word hold line (commit 6402148)

The full-size routes of the design with the transient unit stalled in the two top
corners, where the converter pins enter, and the capture alignment nets held a large
share of the overuse there (`runs/full_size_pnr.md` sections 13 and 14). The lane check
multiplexed eight 24-bit lane histories into its comparators; the checked lane's
nibbles now enter a 21-bit history of their own through a four-bit multiplexer, and
the first two emits after each change of lane are not checked, so the data lanes keep
16 history bits. The port's hold line moves its words at the read strobe, which takes
one 96-bit register per converter out with the same latency and valid flags. The runs
were `sh flow/ooc/capture.sh` (seed 1) and `SEED=2 sh flow/ooc/capture.sh`.

| Seed | clk (target 133.3 MHz) | Geared clocks 0..3 (target 100 MHz) | Verdict |
|---|---|---|---|
| 1 | 145.35 MHz, slack 0.620 ns | 137.46, 143.70, 143.93, 136.52 MHz | met |
| 2 | 173.13 MHz, slack 1.724 ns | 131.73, 144.59, 141.54, 142.03 MHz | met |

The whole stub design took 5,149 TRELLIS_COMB and 5,484 TRELLIS_FF, against 5,660 and
5,939 before. On seed 1 the worst path of clk is a slot strobe copy that the placer
stretched from converter 0's port to converter 3's held-valid logic (5.22 ns, 4.83 ns
of it one net). In the whole design's synthesis the change takes 460 flip-flops and
400 LUT4 out (59,514 TRELLIS_FF and 32,260 LUT4 against 59,974 and 32,660 for commit
464775a). The capture testbench passes; its `capture_reset` scenario now resets
converter 3 after it has joined, because the alignment takes 0.64 us longer and the
fixed reset time of 130 us had fallen before the join.

## 3 Changes That the Runs Forced

The first full runs missed 133.3 MHz on the array clock. The stub's own observation
network (an XOR of every output into the MISO pin) was the worst path three times, and
was replaced by kept outputs. The capture logic itself needed four changes: the slot
verdict was moved to the cycle after the read, the drop and rejoin counts were latched
one cycle after the verdict so that no comparator drives 64 enables, the held words
were given an enable of their own instead of one combined with the array reset and the
running flag, and the output words were cleared through the synchronous clear of their
register without the array reset. The first realignment RTL then put the slot verdict
back in front of the start sequence, and the restart request was registered and the
edge clock, divider and alignment controls were made registered decodes of the start
state. The before-and-after figures are below (seed 1 unless marked).

| Run | clk Fmax | Worst path | Change for the next run |
|---|---|---|---|
| 1 | 108.80 MHz | stub observation XOR | observation registered per converter |
| 2 | 120.00 MHz | `arrivals` to `window_ok`, `join_now`, `held_valid` | verdict one cycle after the read |
| 3 | 110.25 MHz | `read_locked` to `join_now` and 64 count enables | counts latched a cycle later |
| 4 | 125.19 MHz | stub observation XOR across the device | second observation register |
| 5 | 118.20 MHz | array reset and `running` to the held-word enables | held words on `read_pending` alone |
| 6 | 122.55 MHz | stub observation XOR across the device | outputs kept without a load |
| 7 | 127.52 MHz | array reset to the clear of `sample_word` | no reset on the output words |
| 8 | 138.75 MHz | met | area reduction of the alignment logic |
| 9 | 142.07 MHz | met | realignment of section 4 |
| 10 | 111.14 MHz (seed 2 115.70 MHz) | `read_locked` through `loss` and the restart to the `divider_reset` enable | restart registered, controls decoded from the state |
| 11 | 167.53 MHz (seed 2 162.95 MHz) | met | final |

Synthesis of the first alignment logic gave 2,145 LUT4 and 323 CCU2C per converter,
about three times the plan. The eye scan records were moved into a LUT memory updated
one lane per cycle, the eye centre and the delay moves were made serial over the lanes,
the lane check was made serial over the data lanes, the 32-bit integer arithmetic of the
centre was narrowed to 8 bits, and each data lane was given a 0 to 3 bit delay into a
short second history so that its word is taken without a shifter. The alignment logic
was then 691 LUT4 and 42 CCU2C per converter, at the cost of one more geared cycle (13.3
ns) from the pins to the mailbox.

## 4 Realignment in Simulation

The realignment follows the steps of the specification, section 12.3. Each port holds
its alignment in reset until one whole gate of `CLOCK_GATE_CYCLES` array cycles (1 ms)
has counted the geared clock within 1% of 75,000 edges, and only then lets the
sequencer write the test mode. Any failure of the eye scan, the word boundary, the lane
check or the word check, a bit clock that stays absent and every loss restart the port
from the edge clock start and a new gate. The sequencer forgets the converter's mode
while the port is not past its gate and cuts a job whose converter leaves that state,
so every attempt begins with the four test-mode writes. After the transfer write that
restores normal data, the port keeps the converter invalid for 64 samples plus 24
array cycles from the rise of its chip select, then waits for the arrival window.

The testbench `rtl/capture/tb/bfc_capture_tb.sv` runs the four converters at bit level
with a shortened gate of 1,000 cycles, a test-pattern settle of 300 cycles and a
converter model that delivers the previous mode for 63 samples after each transfer and
applies no transfer while its bit clock is stopped or off rate. In every scenario it
checks each valid word against the word sent, its constant delay, the drop and rejoin
counts, that no valid sample left the pins within 64 samples after test mode off, that
every converter SPI frame is one of the five expected writes, and that no frame went
to a converter whose bit clock had not been good for nine tenths of a gate. The run is
`sh rtl/capture/tb/run_capture_tb.sh` (Verilator 5.046, three scenarios at a time),
also called by `tests/capture/test_capture.py`, and took 1 min 46 s. Its scenarios
and results are listed below.

| Scenario | Seed | Fault | Expected | Result |
|---|---|---|---|---|
| nominal | 1 to 4 | none | PASS | PASS |
| drift | 5 | converter 2 at -50 ppm | PASS, converter 2 lost and realigned | PASS, 1 loss |
| dco_stop | 6 | converter 1 bit clock stopped for 2 us | PASS, one loss | PASS |
| capture_reset | 7 | converter 3 capture reset for 1 us | PASS, one loss | PASS |
| lane_retry | 9 | converter 0 loses its first two pattern register writes | PASS after a second test-mode write | PASS, 2 pattern transfers |
| clock_return | 10 | converter 1 bit clock stopped for 30 us, then 20% slow for 30 us | PASS, no write before a good gate | PASS, 1 loss |
| stuck_lane | 8 | converter 0 lane 3 stuck low after alignment | FAIL | FAIL |
| lane_dead | 11 | converter 0 loses every pattern register write | FAIL | FAIL, never aligned |
| tail_beyond_guard | 12 | converter 2 delivers the pattern for 160 samples after test mode off | FAIL | FAIL, pattern words valid |

In lane_retry the alignment of converter 0 was traced once: it reached the lane check,
failed there on the constant zero pattern, restarted from the gate, wrote the test mode
again and locked on the second attempt. In the passing scenarios the first valid sample
after test mode off left the pins 3,316 to 3,347 ns after the chip select rise, against
the 2,560 ns of the rule.

Each new check was seen to fail on a faulty copy of the design: the sources were
copied, one edit was made, and the testbench was built from the copy and run on the
scenario named. The faults and results are listed below.

| Fault planted | Scenario | Result |
|---|---|---|
| gate accepts any rate (`if (1'b1)`) | clock_return | FAIL, four frames to converter 1 while its clock was 20% slow |
| a failure retries the scan without a restart or a new write | lane_retry | FAIL, converter 0 never valid, one pattern transfer |
| `GUARD_SAMPLES` 16 | nominal | FAIL, pattern words read as valid |
| `GUARD_SAMPLES` 16, converter pipeline 0 (`+pipeline=0`) | nominal | FAIL, valid samples 1,427 ns after test mode off |
| `TEST_PATTERN` 0xAAA | nominal | FAIL, rotation check and wrong words |

A fault that keeps the sequencer's mode through a restart was not caught by
lane_retry. It is equivalent there, because the alignment reset lowers the pattern
request, so the sequencer writes test mode off and then on again.

## 5 Not Run or Not Checked

nextpnr does not time the edge clock into the IDDRX2F cells, the gearing between the
edge and geared clocks inside the cells, or the data pins against the DCO. The data
eye is found at run time by the DELAYF scan, and the edge and geared clocks are started
in a fixed order (divider released while the edge clock is stopped), but neither was
checked against silicon. No hold analysis was run on the crossings, and the crossing
bounds above are read from the report by hand, not by `flow/check_crossings.py`. Only
seeds 1 and 2 were run.

The full 1 ms gate and the 2,000-cycle settle were not simulated. From the shortened
runs, a realignment at full parameters is estimated at about 1.2 ms (gate 1 ms, SPI
writes and settle 30 us, eye scan 140 us, centring up to 30 us, checks, test mode off
and guard about 15 us), and each failed attempt costs as much again. The word check (step 4) has no
scenario that fails it: no converter model fault passes the lane check and then fails
the words. A fault on one data lane between realignments is not detected, as the
specification states.
