# Transient Unit with the SDRAM Controller on Its Pins

## 1 Run

The transient unit (`rtl/transient/`) and the SDRAM controller were placed and
routed together on the real SDRAM pins of `constraints/bfc_top.lpf`, with the
reference and so both PLL outputs a third above their rate (133.33 MHz). A stimulus
in `flow/ooc/transient_ooc.sv` writes one record every 16 cycles and drives the
unit's control, window, port and clear inputs from a shift register, the trigger
comes from `trigger_in`, and every output is folded into one pin. The run was
`sh flow/ooc/transient.sh` (seed 1) on commit 710aec8 (Yosys 0.69 `synth_ecp5` with
`read_slang`, nextpnr-ecp5 0.11.1 `--85k --package CABGA756 --speed 8`,
timing-driven). It checks the array clock with `check_timing.py`, the two SDRAM
crossings against `flow/ooc/sdram_crossings.tsv` and same-clock hold with
`check_hold.py`. Every check passed.

The figures of the run are below.

| Item | Result |
|---|---|
| `clk` fmax, target 133.33 MHz | 142.21 MHz, slack 0.468 ns |
| Read word, capture to `clk` | 0.60 to 1.38 ns (limit -3.44 to 3.06) |
| Write word, `clk` to capture | 0.72 to 2.08 ns (limit -3.06 to 3.44) |
| Same-clock hold slack | 0.059 ns at an assumed skew of 0.30 ns |
| DP16KD | 7 (burst buffer 1, table 4, readout FIFOs 2) |
| LUT4, CCU2C, PFUMX, L6MUX21 | 1,415, 477, 145, 5 |
| TRELLIS_FF | 2,428 |

The cell counts are those of `synth_ecp5` for the unit, the controller and the
stimulus together. The controller and its source alone took 268 LUT4 and 579
TRELLIS_FF (`runs/ooc_sdram.md`), so the unit is about 1,100 LUT4 against the
plan's 2,700 for the controller and the DMA, and 7 of its 8 block RAMs.

The critical path runs from the writer's `decision_point` register through the
burst-gather enable into the clock enable of a `half_info` register (7.03 ns,
1.65 ns logic and 5.38 ns routing). Its fan-out of about 90 flip-flops is most of
the routing.

## 2 Runs That Decided Something

The four runs before the one above were made on the working tree between commits
ab16aed and 710aec8, with the same script and seed. Each failed the 133.33 MHz
target, and the fix that followed is given with it.

| Run | `clk` fmax | Worst path | Fix |
|---|---|---|---|
| 1 | 84.67 MHz | table read word (DP16KD clock-to-out 4.26 ns), multiplexer of the four blocks, entry test, release, clear into CEB, 11.81 ns | table word registered after the multiplexer, entry test registered, clear written one cycle after the release |
| 2 | 110.12 MHz | 62-bit count compare of the writer into the gather enable, 9.08 ns | compare registered in phase 0, decision moved to phase 3 from a registered freeze result |
| 3 | 112.02 MHz | record phase through decision, keep and overflow into the `half_info` enables, 8.93 ns | decision terms, burst end and the busy test of the fill half registered one cycle ahead |
| 4 | 125.58 MHz | window size cut (compare, subtract, compare, add) into `open_blocks`, 7.96 ns | cut sizes registered in two steps |

Yosys first mapped the metadata table to 132,836 LUT4, because it would not
merge the two write ports of a true dual-port block without knowing their
collision order. The table now carries `no_rw_check`, which is safe because the
two ports never meet on one entry in a cycle (specification 9.4, asserted by
the unit testbench), and it maps to four DP16KD.

### 2.1 After the connection at the top level

The unit now takes the trigger after the synchronizer of `bfc_top`, which the
stimulus reproduces, and a few assignments of the writer and the readout were
rewritten so that Icarus compiles them, with the burst buffer starting at zero.
The same script and seed on the working tree of commit 841783a gave the figures
below. Every check passed again.

| Item | 710aec8 | 841783a |
|---|---|---|
| `clk` fmax, target 133.33 MHz | 142.21 MHz | 150.31 MHz, slack 0.847 ns |
| Read word, capture to `clk` | 0.60 to 1.38 ns | 0.69 to 1.38 ns |
| Write word, `clk` to capture | 0.72 to 2.08 ns | 0.72 to 1.97 ns |
| Same-clock hold slack at 0.30 ns skew | 0.059 ns | 0.059 ns |
| DP16KD | 7 | 7 |
| LUT4, CCU2C, PFUMX, L6MUX21 | 1,415, 477, 145, 5 | 1,433, 477, 146, 8 |
| TRELLIS_FF | 2,428 | 2,431 |

The unit's logic is unchanged apart from the buffer's start value, so the higher fmax
is placement variation of one seed.

## 3 Not Run

Only seed 1 was run. The unit is in the top level now but has had no full-size
place and route, so the paths from the timing unit, the network's records and
ports and the register file, each through its arrival register in
`bfc_core`, are not timed. The stimulus drives the
window sizes from a shift register, while in the design they come from a
register that holds still.

## 4 Nine-Beam Unit

The transient unit of the nine-beam image (144-bit records, nine bursts per block, the
7,281-block ring kept by counters) was placed out of context at 133.33 MHz with
`SEED=n sh flow/ooc/transient.sh`. Three long paths were fixed at their cause before it
met the third of margin.

| Build | Seed | Array clock | Limiting path and fix |
|---|---|---|---|
| first nine-beam build | 1 | 71.98 MHz | readout room test multiplied `bursts_in_flight` by 148 in front of the SDRAM request; replaced by a registered count without a multiplier |
| room test registered | 1 | 133.89 MHz | writer decision driving the load of the 160 record bits; the record is now loaded in idle cycles |
| record loaded in idle cycles | 1 | 142.15 MHz | |
| record loaded in idle cycles | 2 | 132.19 MHz | abort step's 55-bit completion compare into `entry_clear`; the abort clear now takes a register of its own |
| abort clear registered (c4c2dc8) | 1 | 144.13 MHz (0.562 ns) | |
| abort clear registered (c4c2dc8) | 2 | 146.07 MHz (0.654 ns) | |

Crossings and hold met on both seeds of c4c2dc8, with a worst hold slack of 0.059 ns. Yosys
counts 2,142 LUT4, 3,268 flip-flops and 8 DP16KD against 1,433, 2,428 and 7 for release
1.0. The harness change (144-bit record shift register, ring slot and epoch from the noise
word) was applied to a copy for these runs and is now in `flow/ooc/transient_ooc.sv`;
the committed harness was not run again.

After the restart fix of the writer (commit f841928: the previous run's block tracker
for the old run's last records, a decision at the first record at or above b0, old-pass
bursts that do not complete a block) the unit was placed again on the same harness.

| Seed | Before (c4c2dc8) | After (f841928) |
|---|---|---|
| 1 | 144.13 MHz | 141.90 MHz (0.453 ns) |
| 2 | 146.07 MHz | 140.79 MHz (0.397 ns) |

The worst path on both seeds is unchanged logic, `open_position` into the readout's
`window_slot_last`, about 7.1 ns. Crossings and hold met, worst hold slack 0.059 ns.
Yosys counts 2,419 LUT4 and 3,447 flip-flops.

## 5 Start Pending Input

Commit a803406 adds the input `start_pending`, one more term of `trigger_taken`, and
the harness drives it from its shift register. `sh flow/ooc/transient.sh` (seed 1) on
commit 62da3d2, on a machine shared with a release run:

| Item | Result |
|---|---|
| `clk` fmax, target 133.33 MHz | 136.50 MHz, slack 0.174 ns |
| Read word, capture to `clk` | 0.60 to 1.45 ns (limit -3.44 to 3.06) |
| Write word, `clk` to capture | 0.72 to 1.93 ns (limit -3.06 to 3.44) |
| Same-clock hold slack | 0.059 ns at an assumed skew of 0.30 ns |
| LUT4, CCU2C, PFUMX, L6MUX21, TRELLIS_FF | 2,410, 682, 306, 7, 3,447 |

The worst path is unchanged readout logic, from the readout state through the entry
test into the clock enable of `window_next` (7.33 ns, 5.72 ns of it routing). The
trigger logic is not on it. Seed 2 was not run.
