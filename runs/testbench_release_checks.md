# Testbench Release Checks

The three release checks of the top-level testbench were run on commit b67fe14 and
its successors on this branch, whose RTL is that of commit c9497db. The tools were
Verilator 5.046, Icarus Verilog 13.0 and Yosys 0.69. The commands and what each
judges are described in `tb/README.md`, section 7.

## 1 Line Coverage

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
