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
