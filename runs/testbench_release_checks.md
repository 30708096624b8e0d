# Testbench Release Checks

The three release checks of the top-level testbench were run on commit b67fe14 and
its successors on this branch, whose RTL is that of commit c9497db. The tools were
Verilator 5.046, Icarus Verilog 13.0 and Yosys 0.69. The commands and what each
judges are described in `tb/README.md`, section 7.

## 1 Line Coverage

This section holds the figure of commit b67fe14, before the SDRAM controller and the
transient unit. Section 4 gives the figure of the release RTL.

`make coverage` (commit b67fe14) ran the 32 tests of `test_top_scenarios.py` with two
workers in 14 min 30 s, a fresh coverage build included. The 17 scenario runs gave 16
passes and the listed expected failure of the dump-traffic scenario, and all 17 runs
wrote coverage data. The merged line coverage over `rtl/` is 96.1% (2,333 of 2,427
lines), above the 90% of the requirements. The report of commit 48416b2 was made
again from the same merged data with `flow/line_coverage.py --report-only`.

The files under 100% are listed below with the lines that no scenario reached.

| File | Cover | Lines not reached |
|---|---|---|
| `rtl/capture/bfc_capture_align.sv` | 84.5% | retries of the frame and lane checks, training timeouts |
| `rtl/ddc/bfc_ddc_sequencer.sv` | 88.9% | 51 to 73, constant functions evaluated at elaboration only |
| `rtl/regs/bfc_event_counter.sv` | 81.8% | 35 and 36, a counter cleared to a step value |
| `rtl/net/bfc_dump_packetizer.sv` | 91.8% | 69, 126, 132 to 136, 165 |
| `rtl/capture/bfc_adc_spi.sv` | 92.4% | 127 to 132, 190 |
| `rtl/engine/bfc_dump_reader.sv` | 94.5% | 93, 94, 143 to 146, 161 |
| `rtl/regs/bfc_timing.sv` | 96.4% | 80, 81, 94, 197 to 199 |
| `rtl/regs/bfc_register_file.sv` | 96.8% | 361 to 363, 409 to 413 |
| `rtl/net/bfc_requant.sv` | 96.9% | 155 to 157 |
| `rtl/net/bfc_mac_tx.sv`, `bfc_tx_fifo.sv`, `bfc_channel_tile.sv`, `bfc_capture_port.sv` | 98.2% to 99.4% | one or two lines each |

The converter models never break the training pattern, so the retry paths of the
alignment are not reached. Only the lines of `bfc_capture_align.sv` and
`bfc_event_counter.sv` were read to give these causes, and the other misses were not
traced.

Verilator places line points only in procedural code, so continuous assignments and
instances are not counted, and files such as `bfc_core.sv` and `bfc_rgmii_tx.sv` have
no points. `rtl/regs/bfc_clock_detect.sv` is listed in `flow/rtl.f` but is
instantiated only by the register block's unit testbench, so its lines are outside
the figure.

## 2 Four-State Run

The first Icarus runs showed that the power-on reset never ran. The PLL model drives
LOCK low at time zero in the same step in which the reset synchronizers start, the
synchronizers missed that edge, and every reset went from X straight to released when
the PLL locked at 1.8 us. The engines' assertions then fired from 1.82 us on. The run
now makes LOCK unknown at 1 ps and low at 2 ps, and the power-on reset lasts 20 us as
intended.

The first run to 400 us, of the script just before commit b67fe14, took 873 s and
judged 501 signals. Without the count ports named below there are 495: 22 output
pins, 4 bidirectional pins and 469 unit ports, against 219 reset ports. The last reset to
end was each converter's alignment reset at 42.36 us. The only faults were the
per-pair counts of the dump reader (`end_pair_valid` and `dump_info_pair_valid`),
which hold X in most bits from the array reset until the first integration ends.
They are counts read only with a dump, not flags, so they are left out, and the same
data judged again gave no fault. The data path started at 357.5 us, and no frame
reached the Ethernet pins before 400 us, so the run was lengthened to 450 us.

The 450 us run of commit 48416b2 passed with 92 us of data path traffic. No Ethernet frame
left the pins in either run, because the first frame of the basic scenario is
ready at 604 us, so the transmit pins were judged only while idle. A run to 650 us
would take about 23 minutes and was not made.

| Run | Simulated | Time | Signals judged | Faults |
|---|---|---|---|---|
| before b67fe14, count ports still judged | 400 us | 873 s | 501 | 6, all on the per-pair counts |
| the same VCD judged again with commit 48416b2 | 400 us | (VCD of the run above) | 495 | 0 |
| 48416b2 | 450 us | 961 s | 495 | 0 |
| b67fe14, `--plant` | 40 us | 80 s | 423 | `tx_en` of both MACs and both RGMII transmitters |

The planted copy of `bfc_mac_tx.sv` drops `tx_en <= 1'b0` from the reset branch. The
check reported the MAC's `tx_en` as X at 21.864 us, the instant its reset ended, and
the RGMII transmitter's input at 21.840 us, so the self-test passed. The 40 us planted
run also reports every signal whose reset had not ended, which the self-test ignores.

The dump reader's check that two engines of one group never return in one cycle
fails under Icarus from the end of the array reset on (9,484 messages to 400 us and
10,744 to 450 us),
although `engine_valid` was 0 throughout in the VCD. Icarus prints 753 `sorry`
messages while compiling the design, for unique case and constant selects in
`always_comb`. The design's own assertions are not judged by this check.

### 2.1 With the SDRAM controller and the transient unit

After the SDRAM controller joined the design, Icarus no longer compiled it: named
and default assignment patterns in `bfc_sdram`, `bfc_sdram_controller` and
`bfc_transient_writer`, a field of an array element in the writer, enum values
from a conditional without a cast in the readout, and a default pattern for the
writer's half states (the last one crashed the code generator). `fourstate.py`
also passed the SDRAM model, which Icarus does not parse, to its build. Those
forms were rewritten and the model left out, so the SDRAM pins are open in this
run.

The first run of the connected design then failed on one signal:

    572 judged, 1 faults
    bfc_tb_top.dut.sdram_dq: x at 360.225 us, its reset ended at 42.385 us

The first write burst after the start carries the burst buffer's slots ahead of
the run's first record, which were never written. The device starts its block
RAMs from their configured contents, so the buffer now starts at zero in
simulation and synthesis alike (one DP16KD, as before). The run then passed.

| Run | Simulated | Time | Signals judged | Faults |
|---|---|---|---|---|
| 0ce3816 | 450 us | 334 s | 572 | 1, `sdram_dq` |
| d6bd745, burst buffer cleared | 450 us | 279 s | 572 | 0 |
| the same, `--plant` | 40 us | 16 s | 483 | `tx_en` of both MACs and both RGMII transmitters |

The run issues no trigger, so it makes no SDRAM read burst, and with the pins open
a read would return unknown words. The data path ran for about 92 us and the writer
wrote bursts from 360 us on. The run times were taken on a machine shared with
other jobs.

### 2.2 With an SDRAM responder on the pins

Icarus still does not parse the SDRAM device model, so the run now puts
`bfc_sdram_responder` on the SDRAM pins (Icarus builds with `BFC_SDRAM_RESPONDER`
only). It samples the pins just after each rising SDRAM clock edge, keeps the words
written (rows folded onto 20 address bits), returns a word never written as its own
index, and drives each word read from the edge after its launch edge, so that the
capture phase takes it as it takes the device's word behind the board delays. It
checks no timing. The stimulus is the basic scenario with sparse weights, so that the
SPI script reaches the trigger in time, and a transient window of one block before and
one from the trigger block, triggered through TRANSIENT_CONTROL at 480 us. The run is
600 us long and now fails unless the responder reports a read burst and no driven
word with an unknown bit. That check was seen to fail on a closing line with no read
burst, on one with three unknown words and on a missing line, given to
`responder_faults` alone, without a run.

The first two responders were wrong, and the check showed it:

    576 judged, 1 faults
    bfc_tb_top.dut.eth_b_txd: z at 539.040 us, its reset ended at 42.385 us

The first one ended a read burst at any command, so an activate of another bank cut
two bursts one word short. The second took the commands 5.45 ns after the rising edge,
like a device behind the board clock delay, but the controller changes its commands
on the falling edge, so the responder took every command one cycle early and drove
each word one cycle before the capture phase looked for it. The last word of every
burst was then captured from a floating bus, and port B, which carries the last word
of each record, sent Z for one nibble time every 512 bytes of its first transient
frame. Both faults were in the responder, not in the design.

The planted copy no longer failed once `bfc_mac_tx` declared start values (commit
0323686, after d6bd745): with `tx_en` starting at 0, a register without its reset
branch never reads X. The planted copy now drops the start value as well.

The runs are listed below, all on the RTL of commit 00d5aae from an empty
`build/fourstate` folder. The first four ran on the working tree before commit
1f938b9.

| Run | Simulated | Time | Signals judged | Faults | Read bursts, words |
|---|---|---|---|---|---|
| responder ends a burst at any command | 600 us | 5 min 34 s | 576 | 1, `eth_b_txd` | 16, 4,094 |
| burst ends only at a column command, terminate or precharge | 600 us | 6 min 22 s | 576 | 1, `eth_b_txd` | 16, 4,096 |
| commands sampled after the rising edge | 600 us | 386 s simulated | 576 | 0 | 16, 4,096 |
| the same, `--plant` removing the reset branch only | 40 us | 16 s simulated | 484 | no `tx_en` fault, self-test failed | |
| 1f938b9 | 600 us | 341 s simulated | 576 | 0 | 16, 4,096 |
| 1f938b9, `--plant` removing the reset branch and the start value | 40 us | 16 s simulated | 484 | `tx_en` of both MACs and both RGMII transmitters at 21.864 and 21.840 us | |

`make fourstate` on commit 1f938b9 ran both commands to a pass in 6 min 5 s, the two
Icarus builds included, after the coverage run of section 4 had emptied `build/`.

The data path started at 357.5 us, the first beam frames left both ports at 463.0 us,
and the first transient frames at 534.4 us, so the transmit pins were judged with
traffic this time. The 16 read bursts are the eight of each of the two window blocks.
The responder does not check the data of the read bursts against the writes, and the
run does not compare any frame with the model. The 251 reset ports are 32 more than
in the runs of section 2, for the SDRAM controller and the transient unit.

## 3 Netlist Smoke Test

The netlist smoke test has not been run to the end, so the netlist's result is
unknown. `flow/netlist_smoke.py --duration-us 800` (commit 48416b2) was stopped during
its Verilator build, because the build would have held the shared heavy-job lock for
more than another hour. The figures of the stages that ran are below.

| Stage | Result |
|---|---|
| Synthesis with the testbench parameters | 452.8 s, 1,281 MB peak, 96,369 cells (29,974 LUT4, 58,424 TRELLIS_FF, 6,738 CCU2C, 930 TRELLIS_DPR16X4, 93 DP16KD, 104 MULT18X18D) |
| Netlist written by Yosys | 49.6 MB of Verilog, no MULT18X18D C pins to remove |
| Verilator front end | about 8 minutes, 4.1 GB resident, 156 C++ files in 499 MB |
| C++ compile | 18 of 156 files in 10.5 minutes with three jobs, stopped there |

The largest generated files (up to 6 MB each) are compiled at `-Os`, which sets the
pace. A build at a lower C++ optimization level, or one that splits the netlist
module's functions further, was not tried. Nothing is known about the simulation
speed of the netlist.

An older whole-design netlist with the device parameters, of a commit that was not
recorded, was converted to Verilog and passed `verilator --lint-only` in the testbench
with the same models and waivers (19 s, 1.9 GB). That netlist still had inferred
multipliers with C pins, which the script removed (576 connections, all tied to 0).

The comparison that the smoke test uses was seen to fail on a bad input without a
netlist. `--replay-flipped` was run against the captures of the coverage build's basic
run (RTL, 1,550 us) with one bit of byte 20 of port A's first frame inverted. It
reported a bad FCS and a missing beam frame on port A, and the same captures without
the flip gave no fault. The `--invert` wrapper (one output bit of the netlist's top
level inverted) needs a second netlist build and was not run.

### 3.1 Run to a Result

`make netlist-smoke` was run from an empty `build/netlist` on commit b625d49 of this
branch, whose RTL is that of commit 00d5aae, with Verilator 5.046, Yosys 0.69 and
GCC 12.4, on a machine shared with other jobs. The whole basic scenario (1,550 us)
ran on the synthesized netlist, and every beam frame, dump frame and register read
matched the model. It took 22 min 34 s, and at most four cores were used.

| Stage | Result |
|---|---|
| Synthesis with the testbench parameters | 175.4 s, 1,632 MB peak, 101,115 cells (32,198 LUT4, 59,551 TRELLIS_FF, 7,405 CCU2C, 1,611 TRELLIS_DPR16X4, 104 DP16KD, 104 MULT18X18D), 52.8 MB of Verilog |
| DP16KD model check | 200,000 cycles, 0 errors, 4 s |
| Verilator front end | 194 s (elaboration 11.8 s), 4.8 GB, 219 C++ files in 289 MB |
| C++ compile, model code at `-O0`, four jobs | 118 s |
| Basic scenario, 1,550 us | 539 s (2.87 us/s), 13 beam frames on each port, 9 dump frames in 3 complete dumps, 0 faults |
| Planted pin fault, 800 us | 300 s, reported (below) |

The target was run again on commit 973bc49, whose script differs only in a comment,
with the synthesized netlist kept. The build took 340 s, the scenario 517 s and the
planted fault run 277 s, 19 min 7 s in all, with the same results and captures.
On commit 45e1ef4, with the netlist and the build kept, the scenario took 507 s and
the planted fault run 265 s, 13 min 6 s in all, again with the same results.

The build had stopped before because the generated C++ was compiled at `-Os`. The
netlist build now passes `OPT_FAST=-O0 OPT_SLOW=-O0` to the generated makefile and
compiles with four jobs, and the slower simulation that this gives still runs the
scenario in nine minutes. Hierarchical synthesis and Icarus were not needed and were
not tried.

| Build of the whole-design netlist | Before | Now |
|---|---|---|
| C++ optimization, jobs | `-Os`, 3 | `-O0`, 4 |
| C++ compile | 18 of 156 files in 10.5 min, stopped | 219 files in 118 s |
| Whole build | over 1.5 hours estimated | 325 s |

Three other problems stood in the way. Yosys 0.69 has no simulation model of DP16KD,
only a black box, and the project's model covers only the 512 x 36 mode of the tile
RAM. The netlist also holds 22 block RAMs at 18 bits read before write, four at
9 bits and the dump reader's 4-bit ROM with its contents in INITVAL.
`tb/netlist/DP16KD.sv` models every width with INITVAL. Before each build it is run
against four memories that Yosys maps into the same modes
(`tb/netlist/dp16kd_memories.sv`). With the nibbles of the 4-bit mode swapped, that
check reported 58,643 errors in 200,000 cycles. Yosys's TRELLIS_IO model compares T
with z, which Verilator refuses (`Unsupported: tristate in top-level IO: 'T'`), so
the 32 SDRAM data pads are renamed to `bfc_netlist_io` in the simulated copy. The
Diamond register and buffer wrappers in Yosys's `cells_ff.vh` and `cells_io.vh` have
the names of the project's primitive models, so `tb/netlist/cells.v` includes only
`common_sim.vh` and `ccu2c_sim.vh` with `NO_INCLUDES` defined.

The start values of the fabric come from the netlist. The 59,551 flip-flops start
at their REGSET value through the Yosys model (523 SET, 59,028 RESET), and the LUT
RAMs and block RAMs start from INITVAL. The primitives that keep the project's models
(known issue 9) start as those models do. Of the 1,611 LUT RAMs, 963 have no defined contents, and 648
have only some entries defined, such as entry 15 of the engine rings (known issue 26).
Undefined bits are built as 0 (`--x-assign 0`), because nextpnr writes every LUT RAM
of the routed netlist of R44 seed 3 with INITVAL 0. The build with Verilator's
default `--x-assign fast` gave the same captures.

The captures of the netlist run (`eth_a.txt`, `eth_b.txt`) are byte-identical to
those of `test_basic_beams_and_dumps` on the RTL of the same commit with the same
seed, and the event logs are identical apart from the probe lines of the RTL. That
RTL run was made on this branch beside the netlist runs and took 41 s, so the netlist
runs about 13 times slower.

The scenario cut to 800 us, as the target ran it before, cannot end its script,
because the weight writes go on to about 963 us and the final reads follow them, so
the first command now runs the whole scenario. The self-test runs the same image
to 800 us with bit 0 of port A's TXD inverted for one TXC half period, 5 us after the
start of the first frame of the run before (`tb/netlist/bfc_netlist_top.sv`,
`+flip_ns`). It passes only when port A's frame 0 is reported. The run reported:

    port a: frame 0: bad FCS
    port a: missing frame of kind 1, count 75001856, index 0

The other faults of the 800 us run (script not finished, no final reads) come from
the cut. The same cut run without the flip reported no frame fault. It was made on
the build with Verilator's default `--x-assign`, whose whole-scenario captures are
the same.
`--replay-flipped` and `--invert` are kept, but neither runs in the target. The
`--invert` copy needs a second netlist build and was not run.

### 3.2 Routed Netlist

The routed netlist of R44 seed 3 (`routed.json`, written by nextpnr) was read back
with `read_json` and written with `write_verilog -noattr` in 8.5 s (69 MB of
Verilog, 121,416 cells). It was not simulated, for the reasons below.

| Reason | Detail |
|---|---|
| Device parameters | `make synth` builds the device second and start-up, so the first data path start comes more than one second of simulated time after power-on. At 2.9 us/s that is about four days. |
| No models | IOLOGIC (73), SIOLOGIC (43), TRELLIS_RAMW (1,611) and TRELLIS_ECLKBUF (4) are defined nowhere in the Yosys data folder, and DCCA (11) is a black box only |
| Parameters the models lack | every TRELLIS_FF has `SD` (M or DI input), the Yosys model always takes DI; TRELLIS_IO has `DATAMUX_*` and `TRIMUX_TSREG`; DP16KD has input inverter settings such as `CEAMUX` and `ADA0MUX` |
| No ports | the module `top` has no ports, and the pins are nets at the TRELLIS_IO cells |

`verilator --lint-only` of the routed Verilog with the cell models stopped with
68,219 errors, all of them parameters or pins that the models lack (59,498 `SD`,
6,444 `WCKMUX` of the LUT RAM slices, 101 TRELLIS_IO pins from the I/O logic
(`IOLDO`, `IOLTO`), the rest DP16KD and TRELLIS_IO settings). It stops before it
looks for the modules that have no model. A routed netlist with the testbench
parameters would need its own full-size place and route, which was not run.

## 4 Line Coverage of the Release RTL

`make coverage` was run on commit 1f938b9, whose RTL is that of commit 00d5aae, the
RTL of the release netlist. It ran every top-level file that simulates `bfc_top`,
listed below, with three workers.

| File | Runs |
|---|---|
| `test_top_scenarios.py` | 17 scenario runs, the five reset runs among them |
| `test_top_transient.py` | 14 transient scenario runs, the five reset runs during readout among them |
| `test_top_sdram_resets.py` | 7 reset runs inside SDRAM bursts, the power-on reset from loss of PLL lock among them |
| `test_top_start.py` | 5 start-up runs (Verilator seeds 1 to 4, the basic run on seed 2) |
| `test_top_mdio.py` | 1 PHY management run |
| `test_top_align_faults.py`, `release_align_faults.py` | 4 converter training fault runs (section 5) |

Every run wrote its coverage data, and 96 tests passed with the two listed expected
failures (the transient run at 160-frame integrations and the alignment field check of
section 5). The load-balanced workers ran the dead-lane case twice, once for each of
its two tests, so 50 runs were merged. The merged line coverage over `rtl/` is 97.1%
(3,629 of 3,736 lines), against 90% required. The run took 10 min 6 s from an empty
`build/` folder, the Verilator build included, on a machine shared with other jobs.
An earlier run with the testbench of commit 6d860cf, before the SDRAM responder was
added to the Icarus builds, took 11 min 1 s and gave the same report line for line.

The check was seen to fail three ways. The same merged data judged with
`--minimum 99` gave exit status 1 and listed the 14 files under 99%. A simulation
that wrote no coverage data failed its test with `no coverage data written`, and a
listed file that ran no simulation gave `no simulation ran` and exit status 1.

The files under 100% are listed below. The other 30 files with line points are at
100%. Ten files have none: packages, modules of continuous assignments and instances
only, and `rtl/regs/bfc_clock_detect.sv`, which only the register block's unit
testbench instantiates.

| File | Hit | Lines | Cover |
|---|---|---|---|
| `rtl/regs/bfc_event_counter.sv` | 9 | 11 | 81.8% |
| `rtl/engine/bfc_dump_reader.sv` | 150 | 170 | 88.2% |
| `rtl/ddc/bfc_ddc_sequencer.sv` | 88 | 99 | 88.9% |
| `rtl/capture/bfc_capture_align.sv` | 217 | 243 | 89.3% |
| `rtl/transient/bfc_transient_readout.sv` | 144 | 156 | 92.3% |
| `rtl/capture/bfc_adc_spi.sv` | 93 | 100 | 93.0% |
| `rtl/transient/bfc_transient_writer.sv` | 168 | 176 | 95.5% |
| `rtl/net/bfc_requant.sv` | 96 | 99 | 97.0% |
| `rtl/transient/bfc_transient.sv` | 41 | 42 | 97.6% |
| `rtl/regs/bfc_timing.sv` | 204 | 209 | 97.6% |
| `rtl/regs/bfc_register_file.sv` | 361 | 366 | 98.6% |
| `rtl/net/bfc_dump_packetizer.sv` | 139 | 141 | 98.6% |
| `rtl/net/bfc_mac_tx.sv` | 69 | 70 | 98.6% |
| `rtl/net/bfc_tx_fifo.sv` | 160 | 162 | 98.8% |
| `rtl/capture/bfc_capture_port.sv` | 161 | 162 | 99.4% |
| `rtl/engine/bfc_channel_tile.sv` | 325 | 326 | 99.7% |

### 4.1 Lines not reached

Each of the 107 lines is traced below to its cause. The class is one of: unreachable
by design, not counted by the tool, a fault that no model makes, a run too short, or
a test missing.

| File | Lines | Cause | Class |
|---|---|---|---|
| `bfc_capture_align.sv` | 277-283 | case items of `capture_cycle` that end in `return`. The function runs every cycle (16,042,298 calls), but Verilator never counts its `return` lines | tool |
| `bfc_capture_align.sv` | 342, 491-492 | time-outs of the sequencer handshake (65,535 geared cycles for pattern on or off). The sequencer always answers within its turn on the SPI bus | design |
| `bfc_capture_align.sv` | 428-430, 444-446, 468-470, 485-487 | frame lane error after the word boundary was found, in the frame confirm, lane check, word check or pattern-off steps. The faults of section 5 break the frame lane from before the scan, so the boundary search fails first | fault |
| `bfc_capture_align.sv` | 473-475 | a data lane that passed its lane check and fails the word check. No model breaks a lane for only those 16 words | fault |
| `bfc_capture_align.sv` | 507 | `default` of a case over every state | design |
| `bfc_adc_spi.sv` | 149-154 | a job cut because its converter's enable fell during the frame (a loss or capture reset inside a 2.4 us SPI write) | test |
| `bfc_adc_spi.sv` | 212 | `default` of a case over every state | design |
| `bfc_ddc_sequencer.sv` | 51-54, 56 | `return` lines of `tap_of_step` (14,400 calls counted on its first line) | tool |
| `bfc_ddc_sequencer.sv` | 67-71, 73 | `kind_of_step`, evaluated at elaboration only | design |
| `bfc_dump_reader.sv` | 93-94 | an abandoned integration end while the reader's end timer runs (a restart within the timer after an integration end) | test |
| `bfc_dump_reader.sv` | 164-168 | a drop by an integration end while a dump is read, with no completed integration in the same cycle. Traced from the code only | test |
| `bfc_dump_reader.sv` | 184 | `default` of a unique case | design |
| `bfc_dump_reader.sv` | 197-204, 206, 260-262 | `member` and `order_steps`, evaluated at elaboration only | design |
| `bfc_event_counter.sv` | 35-36 | a write-to-clear of an event counter. No run clears a counter | test |
| `bfc_requant.sv` | 155-157 | a shifted value of exactly -128, limited to -127. No scene gives it | test |
| `bfc_dump_packetizer.sv` | 241 | a whole dump of 528 baselines drained while port A cannot take it | test |
| `bfc_dump_packetizer.sv` | 270 | `default` of a case over every state | design |
| `bfc_tx_fifo.sv` | 202-203 | every length slot in use. With the frame lengths of the design the data space fills first, which was not proven. Traced from the code only | test |
| `bfc_mac_tx.sv` | 126 | `default` of a case over every state | design |
| `bfc_capture_port.sv` | 170 | `default` of a case over every state | design |
| `bfc_channel_tile.sv` | 244 | the six-period branch of the nine-beam schedule, not built with eight beams | design |
| `bfc_register_file.sv` | 585-589 | time-out of a weight write. The engine array answers within 48 cycles | design |
| `bfc_timing.sv` | 83-84, 271-272 | CONTROL.pps_acquire. No run writes it | test |
| `bfc_timing.sv` | 97 | a reference rise at the wrong phase. The reference model has outages, not phase errors | fault |
| `bfc_transient_writer.sv` | 239, 244-246, 251-252, 420-421 | the writer drops a block (overflow or a full ring). That takes a ring pass of 0.671 s, which no top-level run makes | run |
| `bfc_transient.sv` | 284 | the drop flag set by a dropped block, as above | run |
| `bfc_transient_readout.sv` | 136-137, 143-144, 151-153 | an abort while the readout waits for a block, reads its table entry or checks it, and a stop in the check cycle. The host aborts of the transient scenarios fall in other states | test |
| `bfc_transient_readout.sv` | 184, 190-191 | an abort while a frame streams with the window open, and the pending abort at its end | test |
| `bfc_transient_readout.sv` | 205-206 | `default` of a case over every state | design |

By class, 12 lines are not counted by the tool, 35 are unreachable by design (18 in
functions evaluated at elaboration, 8 `default` branches, 8 time-outs and the
nine-beam branch), 16 need a fault that no model makes, 9 need a run longer than a
ring pass, and 35 need a test that is missing. Against the figure of section 1, the
alignment fault runs reached the scan, boundary search and lane check retries of
`bfc_capture_align.sv` (84.5% to 89.3%), and the management, SDRAM and transient runs
brought `bfc_mdio_master.sv` and the SDRAM controller to 100%.

## 5 Converter Training Faults

The converter model can break its training pattern. A stimulus frame carries flags for
a stuck-low data lane and for an inverted bit (bit 5 of the word) on the lanes of a
mask, and these act on the test pattern as on sampled data. With the bit clock stop
and the broken frame pattern that the model already had, four cases in
`tests/cases/top/align` break one converter in mid-run. In each case the converter
first loses its bit clock for 5 us at 500.3 us, or has its frame pattern broken, and
the host does nothing but read CONV_STATUS of that converter at 450 us and, in three
cases, during the fault, and the final registers.

The expectation is written from specification sections 12.1 to 12.3 and the interface
document's CONV_STATUS, CONV_LOSSES, CONV_DROP and CONV_REJOIN rows. Every run is
compared bit-exact with the model, with the converter's span taken from CONV_DROP and
CONV_REJOIN. On top of that, `realignment_faults` of `test_top_align_faults.py` checks
the items below.

| Check | Rule |
|---|---|
| one loss event, CONV_DROP at most 64 samples before the first corrupt sample | 12.1 |
| the test-mode selection (0x00D = 0x08, transfer) repeated at least once per expected failed attempt, the first one a whole clock gate after the loss | 12.3 steps 1 to 4 |
| one restore of normal data, after the last selection, and CONV_REJOIN after the last corrupt sample | 12.3 step 5 |
| the first valid sample at the pins at least 2.56 us after the restore transfer | 12.3 step 6 |
| CONV_STATUS lost = 1, aligned = 0 during the fault, aligned = 1, lost = 0 after the rejoin | interface, CONV_STATUS |
| the converter's mask bit set in every beam packet inside the loss and clear from 128 samples after the rejoin, and no other converter's bit | 12.2 |

The check was seen to fail on four bad inputs made from the bad-lane plan: a drop
1,000 samples early, a run with one selection only, a restore 1 us before the rejoin
sample and the mask bit left set after the rejoin. The cases and results of the runs
in the coverage build of section 4 are below. The same runs passed in the plain build
with `make align-faults`, and the bad-lane run with the other top-level tests
(`python3 -m pytest -n 2 tests/top`: 130 passed and the listed expected failure, in
13 min 31 s with two workers on the shared machine).

| Case | Fault | Test-mode selections, restore (us) | CONV_DROP, CONV_REJOIN | Result |
|---|---|---|---|---|
| `bad_lane` (`make tb`) | converter 2, lane 6 stuck low from 500.3 to 730 us | 549.10, 742.04, restore 910.68 | 75,005,384, 75,015,793 | pass |
| `scan_errors` | converter 3, lane 1 bit error in every seventh word from 505.3 to 720 us | 549.10, 722.09, restore 890.72 | 75,005,384, 75,015,294 | pass |
| `frame_unlocked` | converter 0, frame pattern broken from 500.3 to 760 us | 528.64, 716.46, restore 885.07 | 75,005,386, 75,015,153 | pass |
| `lane_dead` | converter 1, lane 3 stuck low to the end | 549.10, 739.76, 930.44, 1121.12, no restore | 75,005,384, reads 0 | pass |
| `lane_dead`, alignment fields | the same run | | | strict expected failure |

Successive selections were 173 to 193 us apart, most of it the delay scan. The
merged coverage shows one retry from the centring step (an eye under 16 taps, the bit
errors), one from the time-out of the boundary search (the broken frame pattern,
which passes the scan) and nine from the lane check (the stuck lanes: one attempt of
`bad_lane` and four of each `lane_dead` run). The converter rejoined without the host
in the three cases whose fault ends, and the other converters ran on bit-exact
throughout.

The interface document gives CONV_STATUS bitslip and frame lane delay as the values
of the last alignment. During a realignment the RTL reads 0 in both fields, so they
do not hold the last alignment. The dead-lane converter read 0x00400B2D before the
loss and 0x0000002E at the end, and the bad-lane converter 0x00400B2D before and
0x00000006 during its fault. The test stays a strict expected failure until the RTL
or the interface document is changed. CONV_REJOIN of a converter that
has not rejoined reads 0, which the interface document leaves open and the check
accepts.

The runs leave out bit errors on the frame lane, a lane that fails only in the word
check, a fault inside the 2.4 us of a converter SPI write, and a fault shorter than
one attempt, so the lines of section 4.1 marked as fault or test stay unreached.
`make tb` runs the bad-lane case (about 45 s of simulation), and `make align-faults`,
which `make release` runs, runs the other three and the field check.

## 6 Nine Beams

The release checks of the testbench were run again on the nine-beam design before the
release run.

The four-state run of commit dc7e0b4 failed on one signal of 577: `eth_a_txd` was
unknown from 499.704 us, inside port A's first covariance dump frame (498.798 us). With
six-period frames the first, partial integration now ends inside the 600 us run; with
eight beams it ended after it. All 2,816 B of sums and the FCS were unknown, the 64 B
header known. Each engine's `ring_write` counter has no reset and no start value, by
design, because it wraps from any value the device starts with; under Icarus it stays
unknown, so `ring_read`, the ring word and every covariance write-back were unknown.
Configuration loads the counter as 0 (specification 13.1), so `flow/fourstate.py` now
starts the 24 counters at 0 at time 0 and names them in its report; no other register is
given a value. On commit 6739d66 `make fourstate` passed both commands (600 us in
684 s, no unknown among 577 outputs, both dump frames known; the planted `tx_en` fault
reported at 21.864 us), in 12 min 12 s on a shared machine.

The netlist smoke test ran the nine-beam basic scenario on the synthesized netlist of
the merged design (commit 9542c0b): bit-exact, 13 and 13 beam frames and three dumps,
the inverted pin reported, build 405 s and run 929 s. The alignment-fault cases ran on
release 1.0's top level with the capture change of commit 2b5f6e3 (11 passed, 302 s),
the strict expected failure removed because CONV_STATUS now keeps the last alignment's
fields. The release run R55 runs all of them again on the release commit.
