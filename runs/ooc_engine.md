# Engine Array Out of Context

## 1 Runs

Every figure below comes from `flow/ooc/engine.sh UNIT SEED PLACER`. `make ooc
UNIT=engine` runs one engine on seed 1 with the heap placer, `make ooc
UNIT=engine_array` (`flow/ooc/engine_array.sh SEED`) runs the whole array with the
static placer, and `make ooc UNIT=engine_tile` (`flow/ooc/engine_tile.sh SEED`) runs
the channel tile, collector and dump reader without the engines
(`flow/ooc/engine_tile_ooc.sv`) with the heap placer. The script synthesizes with Yosys 0.69 `synth_ecp5 -nowidelut`, the
setting of the full-design flow, and places and routes with nextpnr-ecp5 0.11.1
`--85k --package CABGA756 --speed 8 --out-of-context --freq 133`, a constraint on `clk`
a third above the array clock. nextpnr runs with `--timing-allow-fail` so that a failing
run still writes its report, and `flow/check_timing.py` alone gives the verdict. The
outputs are in `build/engine/ooc/UNIT/PLACER_seedN/`.

The single engine is `bfc_engine` with `HALF=1` and `POSITION=4` (engine 16). It holds
two fixed columns and reads both banks of its snapshot store, so it carries all the
logic an engine can have. The multipliers are instantiated `MULT18X18D` and the tile is
three instantiated `DP16KD`, read by Yosys as black boxes with the port lists of the
models in `sim/ecp5/`. Up to commit 94a4c6b the array had no registers on its ports,
so paths from its inputs started at the port with no source delay. From section 7 on,
every input ends at an arrival register.

## 2 One Engine

The final RTL gave the figures below. LUTs are the TRELLIS_COMB sites that nextpnr
reports after packing, which include the LUTs of the carry chains and of the LUT RAM.

| Placer, seed | Fmax | Slack at 133 MHz | COMB | FF | RAMW | DP16KD | MULT18X18D | Synthesis + place and route |
|---|---|---|---|---|---|---|---|---|
| heap, 1 | 184.57 MHz | 2.101 ns | 922 | 1,524 | 16 | 3 | 3 | 5 s + 15 s |
| heap, 2 | 183.12 MHz | 2.058 ns | 922 | 1,524 | 16 | 3 | 3 | 5 s + 13 s |
| heap, 3 | 184.60 MHz | 2.102 ns | 922 | 1,524 | 16 | 3 | 3 | 5 s + 16 s |
| static, 1 | 186.64 MHz | 2.161 ns | 922 | 1,524 | 16 | 3 | 3 | 5 s + 31 s |

Synthesis counts 440 LUT4, 164 CCU2C (328 LUTs) and 16 TRELLIS_DPR16X4, so the logic
takes 768 LUTs and the snapshot store 16 LUT RAMs. The plan estimates 800 LUTs per
engine (Station Beamformer Architecture, section 3), and the packed figure of 922 is 15%
above it, inside the 900 to 950 expected by the Design Review of the Station
Beamformer Architecture, section 2. The flip-flops cost more than the LUTs: 1,524 per
engine, of which 432 delay the tile word four cycles until its product arrives and 272
hold the two halves of the covariance adder.

The worst paths are an LUT RAM read of the snapshot store through the operand mux into
the pre-subtractor, and the tile's block RAM output into its fabric register:

    heap, 2:  row_now -> store_other (LUT RAM) -> operand mux -> s1_difference  5.46 ns
    heap, 1:  tile.block[1].ram (DP16KD clock to output 4.10 ns) -> delay_1     5.42 ns

## 3 Engine Iterations

The engine reached this form in four steps, each aimed at the worst path of the run
before. Steps A to C were made on intermediate RTL (engine 4, heap placer, seed 1) and
cannot be rebuilt from the final tree.

| Step | Change | Fmax | Worst path |
|---|---|---|---|
| A | first RTL | 148.26 MHz | schedule ROM mapped to a DP16KD without output register (4.10 ns) to the tile read address, 6.74 ns |
| B | schedule rows kept in logic | 142.43 MHz | tile DP16KD output register (4.10 ns) through the weight operand mux into the multiplier input, 7.02 ns |
| C | tile word registered in the fabric before the operand mux, pipeline one stage deeper | 172.03 MHz | bus register through the row look-up adder and the ROM logic, 5.81 ns |
| D | look-up cycle and row registered, fixed-register adders fed from the upstream bus register | 184.57 MHz | section 2 |

Step A showed that Yosys turns a constant row table with a register behind it into a
block RAM, and that nextpnr times a DP16KD read at 4.1 ns whether or not its output
register is used. The generated ROM therefore writes each row bit as an OR of cycle
compares, which stays in logic under the full-design settings, where both a case
statement and an indexed constant became a memory. Step B showed that the block RAM
output cannot also cross a mux to the multiplier in one cycle, so the tile word passes a
fabric register first. The schedule generator holds the pipeline offsets, and the tables
were proved again after each change.

## 4 Multipliers

A registered 17 x 17 product written with `*` maps to an unregistered MULT18X18D with
the registers left in the fabric. Yosys does not absorb them, so the path crosses the
multiplier array (3.07 ns) between two fabric flip-flops, and the product alone reached
182.35 MHz. Instantiated with `REG_INPUTA_CLK`, `REG_INPUTB_CLK` and `REG_OUTPUT_CLK` on
`CLK0`, the same product reached 322.16 MHz, timed from the output register (0.58 ns clock
to output). Both figures come from a two-line test design that is not kept in the tree.
The engine instantiates the registered form through `bfc_multiplier`, and the
synthesized netlist of the engine run shows the three multipliers with these
parameters and no fabric register between the operand mux and the multiplier.

## 5 Engine Array

The final RTL met 133 MHz on the three seeds run, with the figures below for the whole
array (24 engines, channel tile, collector and dump reader).

| Placer, seed | Fmax | Slack at 133 MHz | COMB | FF | RAMW | DP16KD | MULT18X18D | Synthesis + place and route |
|---|---|---|---|---|---|---|---|---|
| static, 1 | 152.86 MHz | 0.977 ns | 25,260 | 41,011 | 344 | 73 | 72 | 142 s + 691 s |
| static, 2 | 142.76 MHz | 0.514 ns | 25,260 | 41,011 | 344 | 73 | 72 | 145 s + 641 s |
| static, 3 | 153.19 MHz | 0.991 ns | 25,260 | 41,011 | 344 | 73 | 72 | 139 s + 937 s |

Synthesis counts 13,080 LUT4 and 4,379 CCU2C, 21,838 LUTs of logic, against 21,700 in
the plan for the engines with the channel tile and scheduler. The 73rd DP16KD holds the
dump order (528 entries of engine and word). The 73 block RAMs stay below the plan's
88 (72 for the engines and 16 for the channel tile) and the 72 multipliers match it, but
the flip-flops take 49% of the device on their own, a figure the plan does not budget.

The worst paths are an engine's snapshot store read into its operand register (seed 1,
6.54 ns, 1.84 ns of it logic) and the channel tile's period counter into the enable of
the integration tracking flag (seeds 2 and 3, 7.01 and 6.53 ns, 1.12 ns of logic). Both
are mostly routing.

The array took eight rounds, on seed 1 with the static placer unless stated, each
aimed at the failing endpoints of the round before. Rounds 1 to 7 ran on intermediate
RTL and cannot be rebuilt from the final tree.

| Round | Change | Fmax | Worst path or failing group |
|---|---|---|---|
| 1 | first array | 59.05 MHz | integration state at the strobe: snapshot, start, phase and length compare, first, into the pair counters' reset, 16.94 ns |
| 2 | integration state one cycle after the strobe, from registered inputs and helpers | 78.45 MHz | frame position residue built as 32-bit arithmetic, 12.75 ns |
| 3 | residue narrowed; collector copies each half sum from the chain register and adds in a stage of its own; dump return tree of three levels; dump request copies | 86.85 MHz | fixed-register adders fed straight from the bus register, about 1,400 endpoints up to 10.06 ns |
| 4 | adder inputs taken from the upstream bus register a cycle early | 114.03 MHz | integration count enable (113 endpoints, 8.48 ns) and dump reader control |
| 5 | counts one cycle later still; dump reader events registered; sums loaded without enable; schedule row registered once more | 127.45 MHz | integration_end across the die into the dump timers, 7.85 ns with 4.79 ns of routing |
| 6 | integration_end registered at the dump reader; element mux split over two cycles; weight and swap requests registered | 140.65 MHz | stage cycle decode into the collector capture enables, 7.11 ns |
| 7 | weight path and swap state on the power-on reset, swap rule of the specification | 132.84 MHz (seed 2: 118.92 MHz) | dump request register merged by Yosys across all 24 engines, 7.53 ns; seed 2: collector enables, 8.41 ns |
| 8 | dump request copies made distinct; collector enables decoded a cycle ahead and registered | 152.86 MHz (seed 2: 142.76 MHz) | met, see above |

Round 7 added function, not timing, and lost the margin in two places. Yosys merged the
six group copies of the dump request, and every engine's own copy, into one register, so
the request fanned out across the whole array again. Each copy now holds only requests
for its own group, and each engine's register only its own, so no two are equal. The
collector decoded its capture enables from the stage cycle in the cycle of use, and
these are now decoded from the cycle that stage 0 will hold next and registered.

An attempt with the heap placer on the RTL of round 1 was stopped in routing: its
placement had a wire length of 484,785 against 293,836 for the static placer, and the
router still had 76,000 overused wires after 132,000 iterations.

## 6 Later Engine Changes

The full-size runs (`runs/full_size_pnr.md`) led to three changes in the engine. The
covariance adder became one 54-bit add per part registered at stage 7, and the dump
word leaves the engine unregistered and zero unless valid, so the dump reader's first
OR level takes it from `delay_1` and one more register at the reader keeps the
latency. The tile-word delay was put into a 16-entry LUT RAM ring and then taken back
to a register line, because the ring needs more routed pins (full-size runs R15 and
R17). One engine, heap placer, seed 1:

| Commit | Tile-word delay | FF | COMB | RAMW | Fmax |
|---|---|---|---|---|---|
| 69e228d | four 108-bit registers, two-stage adder | 1,524 | 922 | 16 | 184.57 MHz |
| 5e54ee8 | LUT RAM ring, one-stage adder | 1,152 | 1,183 | 43 | 179.15 MHz |
| 7902b47 | register line, one-stage adder | 1,468 | 1,018 | 16 | 179.02 MHz |

The array of commit 5e54ee8 reached 147.54 MHz (static placer, seed 1, 2,922 s of place
and route), and 153.05 MHz when its hard blocks were bound by `flow/floorplan.py` with
the same seed. The array of commit 8bca75f, with the register line and the restart
handling, reached 128.17 MHz on seed 1 and misses 133 MHz by 0.28 ns. Its worst path
is the dump reader's completion flags into the reset of its state register (7.80 ns,
6.22 ns of routing). After the dump readout rework (commit 94a4c6b) the array reached
119.36 MHz on seed 1 (39,599 flip-flops, 29,199 LUT sites, 914 s of place and route),
with the same kind of path: the completion and drop flags into the enable of the
reader's state register, 8.38 ns with 7.26 ns of routing across the array. The array
misses 133 MHz, and this is listed in the known issues.

## 7 Registered Inputs

The full-size run R21 (`runs/full_size_pnr.md`) showed that the worst paths into the
array are long nets from other units with little logic: the downconverter strobe into
the channel tile's element pick, the array reset into engine LSR pins, the power-on
reset into an engine's weight hold enable, and the dump packetizer's handshake into the
reader's state. The array was changed as follows, without any change of unit, bus or
schedule:

1. Every input is registered on arrival. Both resets pass one arrival register and a
   kept copy per engine and per control block. The channel tile registers all its
   inputs, loads its sample register from them on eight kept strobe copies, and runs
   its control from a second stage with five kept strobe copies. The element pick
   reads the sample register only, so the strobe-cycle bypass is gone.
2. weight_ready and the dump info outputs are registered. dump_ready is registered,
   and dump_valid is raised for single cycles (specification, section 6.3).
3. The dump reader's groups take the read state and bank through kept registers of
   their own, a cycle after the central ones, so the state register drives no logic
   across the array. Each engine takes its window through a kept register of its own.
4. Each multiplier of an engine has a kept copy of the stage 2 operand selects.

The tile now acts two cycles after its inputs, and the delay from ddc_strobe to
beam_strobe is 40 cycles instead of 38, the same through resets and restarts
(`tests/engine`, `BEAM_LATENCY`). Two further rounds removed logic that had come
into the strobe cycle and the weight path with the arrival registers. The array runs
below use the static placer.

| Commit | Seed | Fmax | Slack at 133 MHz | COMB | FF | Synthesis + place and route | Worst path |
|---|---|---|---|---|---|---|---|
| b917ecb | 1 | 125.06 MHz | -0.477 ns | 29,298 | 43,020 | 187 s + 752 s | INT_LENGTH compare into start_last_q in the strobe cycle, 8.00 ns (2.84 ns logic) |
| c2ff0e0 | 1 | 126.52 MHz | -0.385 ns | not kept | not kept | 147 s + 729 s | offer_beam through the power-on reset copy into the pending write enable, 7.90 ns (7.15 ns routing) |
| adb817c | 1 | 143.72 MHz | 0.561 ns | 29,341 | 43,042 | 219 s + 1,172 s | reader select through the group flags into available, 6.96 ns (5.66 ns routing) |
| adb817c | 2 | 153.12 MHz | 0.988 ns | 29,341 | 43,042 | 177 s + 1,145 s | row register through an engine's snapshot store read into s1_difference, 6.53 ns (4.52 ns routing) |

Commit b917ecb registered INT_LENGTH and the phase but still formed INT_LENGTH - 1 and
both compares in the strobe cycle. Commit c2ff0e0 prepares INT_LENGTH (0 read as 1),
INT_LENGTH - 1 and the one-snapshot flag in the second input stage. Commit adb817c
registers the unused-beam test with the weight offer and loads the pending write with
every offer, so the power-on reset copy no longer sits in its enable. The array has
43,042 flip-flops against 39,599 at commit 94a4c6b, and the 1,024 sample arrival
registers are the largest single part of the difference.

The channel tile with collector and dump reader alone (`flow/ooc/engine_tile.sh 1`,
heap placer, commit adb817c) reached 183.35 MHz, a slack of 2.065 ns at 133 MHz, with
5,583 COMB, 7,798 FF, 162 RAMW and one DP16KD, in 42 s + 198 s. Its worst path is the
frame position residue step, 5.45 ns (3.66 ns routing). The engine-side signals are
ports of that run, so the paths between the tile and the engines are not timed there.

`flow/ooc/check_copies.py` reads the synthesized netlist and requires every kept copy
to be a flip-flop of its own, so a copy that opt_merge folds into another shares its
bit and fails the check. It runs after synthesis in `flow/ooc/engine.sh` for the array
and the tile. It failed on the array netlist of commit 8318577, where strobe_arrival
had no keep and was merged into a capture copy, and the unused top bit of the pick
index was constant. On commit adb817c it gave:

| Group | Bits | Flip-flops |
|---|---|---|
| strobe copies | 14 | 14 |
| pick index copies | 6 | 6 |
| dump group read state | 6 | 6 |
| dump group bank | 6 | 6 |
| array reset copies | 27 | 27 |
| power-on reset copies | 25 | 25 |
| engine window registers | 216 | 216 |
| operand select copies | 72 | 72 |

## 8 First Output of a Run

The channel tile used to predict each sample's frame period from the count of the one
before, so the first output of every run was not streamed, and the first snapshot came
from the third output. The tile now holds each sample 14 cycles in its arrival
registers, finds b mod 5 from the sample's own count in that time, and sets the bus
cycle count before the stream (specification, section 5.2). The delay from ddc_strobe to
beam_strobe is 54 cycles. The tile run below (`flow/ooc/engine_tile.sh 1`, heap placer)
compares commit adb817c with this change.

| Commit | Fmax | Slack at 133 MHz | COMB | FF | RAMW | Synthesis + place and route | Worst path |
|---|---|---|---|---|---|---|---|
| adb817c | 183.35 MHz | 2.065 ns | 5,583 | 7,798 | 162 | 42 s + 198 s | frame position residue step, 5.45 ns (3.66 ns routing) |
| 9bc0e9d | 173.16 MHz | 1.744 ns | 5,514 | 7,814 | 162 | 12 s + 82 s | swap_target through the 62-bit swap compare into swap_due, 5.78 ns (2.66 ns routing) |

The swap compare was in the tile before. It now reads the held sample number instead of
the predicted one, and the placement put its carry chain further from swap_target. The
copy check failed on the first run of this change, because the strobe copy that marked
restarts had been removed and the check still required 14 copies. With the list at 13
every group passed.

## 9 Ring Read into the Adder

The covariance word used to leave the LUT RAM ring through a 108-bit register
(`delay_5`) whose synchronous clear gave the first snapshot its bare product. Commit
1c36dd2 feeds the ring's read port straight into the adder and clears by reading a
sixteenth entry that is never written and holds zero from configuration, so the ring
turns over 15 entries. This removes 2,592 flip-flops from the whole design and adds
no LUT (a gate on the data bits would have cost 2,530 LUT4, seen in a first synthesis
of the change). The runs below are `flow/ooc/engine.sh engine 1 heap` and
`flow/ooc/engine_array.sh 1`.

| Run | Fmax | Slack at 133 MHz | COMB | FF | Worst path |
|---|---|---|---|---|---|
| one engine, heap, seed 1 | 182.65 MHz | 2.044 ns | 1,251 | 1,056 | row register through the snapshot store read |
| engine array, static, seed 1 | 136.07 MHz | 0.170 ns | 33,386 | 32,882 | dump reader group flags into available, 7.35 ns, as before the change |

The array's worst path is the dump reader's, as in the run of adb817c on the same seed
(143.72 MHz); the ring path is not among the worst. Seed 2 was not run.

## 10 Dump Reader Flags

The timing-driven route R30 A seed 2 (`runs/full_size_pnr.md` section 11) missed 100 MHz
by 0.977 ns from the dump reader's `consume` through the group flags into `available`,
with 9.68 ns of its 10.98 ns in routing, and the same endpoint was the worst of the array
on seed 1 out of context (section 9). Each group's `here` and `after` flags were chosen
by that group's `consume` and then by the binary `select` in five LUT levels. The placer
spread those LUTs over the groups, so the path crossed the array twice.

The reader now holds a copy of both flags of every group beside its take logic (12
flip-flops) and a one-hot copy of `select` (6 flip-flops), so `available` is one LUT per
group and an OR from registers that sit next to it. The copies are a cycle old. After a
take from the group that stays selected, `available` reads the copy of `after` for two
cycles (`use_after`), and the dump order memory gives with each next group a bit that
says whether it repeats the current one. Takes are at least two cycles apart, which a
new simulation assertion checks, so only one take falls in that window. Inside each
group, `consume` now picks between flags looked up from `head` alone instead of feeding
the slot adder and the 16-entry select. The dump protocol and every word are unchanged.
A word that the reader waits for is seen one cycle later. The rate case of
`tests/engine` reads a dump out in 1,255 cycles against 1,254 before (limit 1,400), and
its largest packet span stays at 410 cycles (limit 450).

The fix took three commits. The runs below are `nice flow/ooc/engine_array.sh SEED`,
two seeds side by side (seed 3 of cf3681c alone, seed 3 of 484c34b not run). Arrival is the latest data arrival at the D input of
`available` and of the group flags, taken from the detailed net timing of nextpnr's
report.

| Commit | Seed | Fmax | Slack at 133 MHz | `available` | Group flags | Place and route | Worst path |
|---|---|---|---|---|---|---|---|
| 484c34b | 1 | 136.07 MHz | 0.170 ns | 7.35 ns | 7.13 ns | 673 s | group flags into `available`, 7.35 ns (6.05 ns routing) |
| 484c34b | 2 | 128.40 MHz | -0.269 ns | 7.39 ns | 6.51 ns | 422 s | channel tile `counting` through `fresh` into the reset of the pair counts, 7.79 ns (6.75 ns routing) |
| 9f4388d | 1 | 150.20 MHz | 0.861 ns | 5.35 ns | 6.61 ns | 917 s | dump order block RAM (`ahead`) into `repeated`, 6.66 ns (4.10 ns of it the block RAM) |
| 9f4388d | 2 | 144.32 MHz | 0.590 ns | 4.90 ns | 6.51 ns | 506 s | channel tile element index through the collector decode into the frame flags enable, 6.93 ns (5.63 ns routing) |
| cc35f37 | 1 | 132.17 MHz | -0.047 ns | 7.57 ns | 5.54 ns | 755 s | `select` through six LUTs of the binary flag select into `available`, 7.57 ns (6.09 ns routing) |
| cc35f37 | 2 | 146.86 MHz | 0.710 ns | 6.15 ns | 5.88 ns | 752 s | `end_q` into the enable of the dump information, 6.81 ns (6.23 ns routing) |
| cf3681c | 1 | 151.86 MHz | 0.934 ns | 3.95 ns | 5.78 ns | 553 s | group read state copy through `open` into an engine's window register, 6.59 ns (5.83 ns routing) |
| cf3681c | 2 | 142.84 MHz | 0.518 ns | 3.99 ns | 5.78 ns | 497 s | channel tile `fresh` into the reset of the pair counts, 7.00 ns (6.14 ns routing) |
| cf3681c | 3 | 146.48 MHz | 0.692 ns | 5.27 ns | 5.92 ns | 469 s | an engine's bus register into the fixed-register adder input of the next engine, 6.83 ns (5.71 ns routing) |

Commit 9f4388d added the copies with the binary select, and cc35f37 the look-up inside
the groups. On cc35f37 seed 1 the placer put the select mux beside the copies, half way
to the groups (rows 32 to 36 against row 67 for `select` and `available`), and the run
missed by 0.047 ns. Commit cf3681c brought in the one-hot select and the same-group bit,
which also takes the compare out of the block RAM path of `repeated`. The array RTL of
ed11612 is that of cf3681c. `flow/check_timing.py` printed the following for cf3681c.

```
seed 1:  clk    133.00   151.86    0.934  met
seed 2:  clk    133.00   142.84    0.518  met
seed 3:  clk    133.00   146.48    0.692  met
```

Seed 2 of the unchanged design misses 133 MHz on a channel tile path, not on the reader.
That path, `fresh` into the synchronous reset of the 200 `pair_valid` flip-flops, is
the worst of cf3681c seed 2 as well, with 0.518 ns of slack, and is likely to be the next
long net of the array at full size.

Yosys `stat` (`synth_ecp5 -nowidelut`) of the reader alone and of the array gives the
cost below.

| Netlist | LUT4 before | LUT4 after | TRELLIS_FF before | TRELLIS_FF after |
|---|---|---|---|---|
| `bfc_dump_reader` alone | 2,015 | 2,067 | 1,991 | 2,011 |
| engine array (`utilization.txt`, seed 1) | 15,730 | 15,805 | 32,882 | 32,902 |

nextpnr packs the array of cf3681c into 33,461 TRELLIS_COMB against 33,386. Of the 75
LUTs, about 50 come from the look-up of three flags per group (47 in the reader alone).

## 11 Not Run or Not Checked

Nothing of sections 7 to 10 was placed and routed at full size, so the array clock on the
real pins is not known for these commits. The copy check covers the groups listed, not
every register of the array. The flag copies of section 10 are not in it, because each
holds its flag a cycle later than the flag itself and cannot be merged with it. The
arrival times of section 10 were read from the reports with a short script that is not
kept in the tree.

The routed design was not simulated and no bitstream was packed. nextpnr's timing model
is the only evidence for the DP16KD and MULT18X18D register modes; their behaviour on
silicon was not checked. These runs report setup only, not hold. The nine-beam
configuration was simulated but not placed and routed.

## 12 Nine-Beam Array

The engine array was placed and routed out of context with `BEAM_COUNT` 9, the
production configuration of the nine-beam image, on the netlist of branch commit 8bf77b1
(`BEAMS=9 flow/ooc/engine.sh array SEED static`, 133 MHz target). `flow/ooc/engine.sh`
now takes the beam count from `BEAMS`, 9 unless set.

| Seed | clk | Slack | Worst path |
|---|---|---|---|
| 1 | 155.06 MHz | 1.070 ns | |
| 2 | 137.12 MHz | 0.226 ns | `reader_reset` through the channel tile's `end_abandon` into the dump reader's timer reset, 7.29 ns (6.05 ns routing) |

Yosys `stat` of the nine-beam array (seed 1 netlist) gives 15,740 LUT4, 4,641 CCU2C,
1,154 TRELLIS_DPR16X4, 33,831 TRELLIS_FF, 73 DP16KD and 72 MULT18X18D. Synthesis took
95 s and place and route 578 to 595 s. Every copy group of `check_copies.py` is intact.
Both seeds meet the third of margin; the array was not yet placed at full size with nine
beams in this run.
