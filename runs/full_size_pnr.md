# Full-Size Place and Route

## 1 Runs

The whole design was synthesized and placed at full size on the LFE5U-85F-8BG756 with
the real pins of `constraints/bfc_top.lpf`. Synthesis is Yosys 0.69 `synth_ecp5
-nowidelut` through `flow/synth.tcl`, place and route nextpnr-ecp5 0.11.1 `--85k
--package CABGA756 --speed 8 --placer static`. Each group of runs below was made from a
clean worktree of the commit named, with `make synth` and
`sh flow/pnr.sh SEED build/synth/bfc_top.json build/pnr/seedSEED` (router2,
timing-driven, floorplan from commit 2056b6f on). Runs marked "not timing-driven" add
`--no-tmdriv --timing-allow-fail` and most of them `--router2-heatmap`. Runs on the same
netlist, placer and seed share one placement.

| Run | Commit | Change before the run | Router, mode | Seed | Outcome |
|---|---|---|---|---|---|
| T1 | working tree | first full design | router1 | 1 | stopped at 90 min, 43,066 arcs unrouted |
| T2 | working tree | | router2 | 1 | stopped at 90 min, 17,117 overused wires |
| T3 | working tree | | router2, not timing-driven | 1 | 4,647 overused at best, then rising |
| R1 | 69e228d | full main path | router2 | 1 | stopped at iteration 10, 18,228 overused |
| R2 | 69e228d | | router2 | 2 | 3,804 overused at iteration 16, 14,554 at 34 |
| R3 | 69e228d | | router2, not timing-driven | 1 | 4,667 overused at iteration 12, 13,549 at 29 |
| R4 | 5e54ee8 | engine tile word in a LUT RAM ring | router2 | 1 | stopped at iteration 7, 17,402 overused |
| R5 | 5e54ee8 | | router2 | 2 | 14,239 overused at iteration 9, 15,753 at 11 |
| R6 | 5e54ee8 | | router1 | 1 | stopped after 113 min of routing, 14,401 arcs unrouted |
| R7 | 2056b6f | downconverter registers in the multipliers, first floorplan | router2 | 1 | 801 overused at iteration 20, 3,163 at 43 |
| R8 | 2056b6f | | router2 | 2 | 618 overused at iteration 24, 3,842 at 49 |
| R9 | 2056b6f | | router2, not timing-driven | 1 | 675 overused at iteration 17, 2,846 at 32 |
| R10 | 956f761 | engines and downconverters clear of the capture columns | router2 | 1 | stopped at iteration 4 |
| R11 | 956f761 | | router2 | 2 | stopped at iteration 9, 4,186 overused |
| R12 | 956f761 | | router2, not timing-driven | 1 | 423 overused at iteration 24, 1,602 at 40 |
| R13 | 6af1862 | half 1 over its whole rows again | router2 | 1 | **routed** in 86 iterations, 27.8 min |
| R14 | 6af1862 | | router2 | 2 | **routed** in 163 iterations, 28.8 min |
| R15 | 6af1862 | | router2, not timing-driven | 1 | **routed** in 118 iterations, 18.6 min |
| R16 | 8f09cdb | engine tile word in a register line again | router2 | 1 | **routed** in 77 iterations, 30.9 min |
| R17 | 8f09cdb | | router2, not timing-driven | 1 | **routed** in 39 iterations, 15.9 min |
| R18 | 8bca75f | restart handling merged, CI route (`make pnr-ci`) | router2, not timing-driven | 1 | placer left 19% block RAM overlap for 5,061 iterations, stopped at 30 min |
| R19 | 8bca75f | every block RAM bound (`flow/floorplan.py` of the next commit) | router2, not timing-driven | 1 | **routed** in 39 iterations, 12.8 min |
| R20 | 94a4c6b | dump readout rework merged, CI route (`make pnr-ci`) | router2, not timing-driven | 1 | **routed** in 43 iterations, 14.7 min |
| R21 | 94a4c6b | | router2 | 1 | **routed** in 119 iterations, 36.1 min on a loaded machine |
| R22 | 8438271 | downconverter pipelined, logic regions (section 5) | router2 | 1, 2 | post-place estimate 37.46 and 38.26 MHz, 7,548 and 8,170 overused at iterations 15 and 18 and rising, stopped |
| R22 | 8438271 | as above, CI route with and without `--parallel-refine` | router2, not timing-driven | 1 | placement 501 s and 510 s, same placement; 8,163 overused at iteration 16, stopped |
| R23 | 8438271 | as R22 without logic regions | router2 | 1 | post-place estimate 55.26 MHz; 2,465 overused at iteration 45, 5,704 at 54, stopped |
| R24 | 15cd691 | every unit's inputs and outputs registered (engines, network, registers) | static placer | 1, 2 | strict legalisation of 76,971 cells did not end in 45 min, with or without regions, stopped |
| R24 | 15cd691 | as above, HeAP placer | HeAP | 1 | 269 s per analytic iteration, stopped after the first |
| R25 | edcc569 + ring | tile word in a LUT RAM ring, SDRAM controller in | | 1 | pack failed: a merged SDRAM address flop could not go into its output cell |
| R26 | 28893fa | SDRAM output flops kept apart, tile word ring, regions off and on | router2 | 1, 2 | seed 2 without regions: estimate 77.62 MHz after placement, overuse 3,176 at iteration 31 then 8,756 at 39, stopped; seed 1 and both seeds with regions: strict legalisation not ended after 25 min, stopped |
| R26 | 28893fa | CI route, with and without regions | router2, not timing-driven | 1 | without regions: 11,013 overused at iteration 27 and rising; with regions: 46,701 at iteration 3; stopped |
| R26 | 28893fa | CI route with `--router2-alt-weights` | router2, not timing-driven | 1 | overuse fell to 1,556 at iteration 153 and stayed near 1,580 to iteration 191, stopped |
| R26 | 28893fa | CI route with `--router2-alt-weights` | router2, not timing-driven | 2 to 6 | still placing or routing when this record was written |
| R27 | 28893fa without the ring | register-line tile word | static placer | 1 | strict legalisation of 77,139 cells not ended after 15 min in CI mode and timing-driven, stopped |
| R28 | 39cb13f | none (RTL of 28893fa), `--router2-alt-weights` | router2 | 3, 4 | post-place estimate 73.72 MHz (seed 4); overuse stalled, best 2,288 (seed 3) and 1,748 (seed 4), 2,855 and 2,400 at iterations 719 and 815 after six hours, stopped |
| R28 | 39cb13f | as above, CI route with heatmap (seed 2) | router2, not timing-driven | 2, 3 | overuse stalled, best 535 (seed 2) and 892 (seed 3), 701 and 1,270 at iterations 1,627 and 1,331 after six hours, stopped |
| R29 | 39cb13f + floorplan change | left and right downconverters spread over half a multiplier row each, CI route | router2, not timing-driven | 2 | overuse 416 at iteration 400 (R28 seed 2: 828), then 700 to 900 to iteration 700, stopped at the end of the session |
| R30 | 8909ad5 | none (RTL of 0a85af7), CI route | router2, not timing-driven | 1 | overuse 83 at best (iteration 1,354), 289 at iteration 2,641 after 65 min, stopped |
| R30 | 8909ad5 | | router2 | 1, 2 | post-place estimate 65.12 and 62.54 MHz; 2,375 and 1,683 overused at iterations 390 and 615, stopped |
| R30 | 8909ad5 | router1, CI route | router1, not timing-driven | 1 | about 230 arcs routed a minute of 289,872 (some 20 hours), stopped |
| R30 A | 8909ad5 + floorplan | half 0 over its whole row | router2, not timing-driven | 1 | **routed** in 2,085 iterations, router 33 min |
| R30 A | 8909ad5 + floorplan | | router2 | 1, 2, 3 | **seeds 1 and 2 routed** in 3,583 and 3,565 iterations (router 140 and 121 min): `clk` 86.52 and 91.10 MHz, every other clock met; seed 3 at 293 overused (iteration 2,596), stopped; section 11 |
| R30 B | 8909ad5 + floorplan | downconverters in the top row, half 0 in the middle row over its whole width | router2, not timing-driven | 1, 2 | **routed** in 955 and 1,192 iterations, router 12.8 and 9.7 min, 18 min in all; seed 1 packs |
| R30 B | 8909ad5 + floorplan | | router2 | 1, 2, 3 | post-place estimate 78.03, 75.47 and 82.33 MHz; seed 1 stopped at 5,292 overused (iteration 102); see section 11 |
| R30 C | 8909ad5 + floorplan | as B, network block RAMs in the top row | router2, not timing-driven | 1 | 6,594 overused at iteration 75, stopped |
| R31 | 5f67801 | transient unit connected (61,720 flip-flops, 73%), floorplan B | router2, not timing-driven | 1, 2 | 3,071 and 3,659 overused at iterations 417 and 290, stopped |
| R31 | 5f67801 | as above, floorplan A | router2, not timing-driven | 1 | 4,485 overused at iteration 195, stopped |
| R31 | 5f67801 | as above, HeAP placer, `--placer-heap-beta 0.8` | HeAP | 1 | no legal site for a requantizer flip-flop after the first analytic iteration |
| R32 | 1c36dd2 | engine ring read into the adder (59,128 flip-flops, 70%), floorplan B | router2, not timing-driven | 1, 2, 3 | 1,809, 835 and 2,352 overused at iterations 449, 518 and 292 after 35 min; seeds 1 and 3 stopped, seed 2 left running stood at 1,158 at iteration 894 (75 min), stopped; section 12 |
| R33 | cba4106 | transient unit connected, ring change, reset copies and SPI job register (59,135 flip-flops, 70%; 60,010 LUT4 sites, 71%), floorplan A | router2 | 1, 2, 3 | post-place estimate 76.74, 72.92 and 74.61 MHz; 4,798, 5,999 and 5,534 overused at iterations 187, 145 and 164 after 38 min, stopped at the end of the session |
| R33 | cba4106 | as above, CI route | router2, not timing-driven | 1 | 2,023 overused at iteration 336 after 38 min, stopped at the end of the session |
| R34 | 484c34b | none (RTL of cba4106), placement only and CI route with heatmap | router2, not timing-driven | 1 | placement 60,010 LUT4 sites (71%), wire 580,970; route as R33's CI route, stopped at iteration 300; section 13 |
| R35 | 272f112 | dump return merged in pair registers (59,934 flip-flops) | router2 | 1, 2, 3 | post-place estimate 67.24, 66.98 and 72.36 MHz; 1,989, 2,012 and 3,078 overused at iterations 693, 623 and 287, stopped |
| R36 | 272f112 + floorplans | CI routes of floorplans A, D, G, A' and B | router2, not timing-driven | 1 | A 722 at iteration 702, D 1,472 at 1,632, B 315 at 1,468, G and A' stopped early; section 13 |
| R37 | c74bf9c | reader flag copies, packetizer first form, start values, buffer handshake, readout stop fix (59,934 flip-flops), floorplan A | router2 | 1 to 4 | post-place estimate 81.51, 76.85, 83.27 and 83.54 MHz; best 963, 1,510, 1,137 and 1,460 overused, 1,433, 2,285, 2,107 and 1,954 at iterations 1,234, 904, 885 and 877 after about two hours of routing, stopped |
| R37 | c74bf9c | as above, CI route | router2, not timing-driven | 1 | best 861, 984 at iteration 938, stopped |
| R37 B | c74bf9c + floorplan B | | router2 | 1, 2 | wire 697,563 and 681,102, above 10,000 overused after about 50 iterations, stopped |
| R38 | c74bf9c + capture regions | converter capture logic bound to X0 to X17 and X109 to X126, rows Y10 to Y52 | router2 and CI route | 1, 2 | strict legalisation of 71,656 cells not ended after 28 min, stopped |
| R39 | 464775a | route of ed11612 and later fixes, placement and route as two nextpnr calls | router2 | 1 to 4 | floorplan A; the route calls had lost the clock constraints (section 14); 1,361 to 1,995 overused at iterations 252 to 320, stopped |
| R39 B | 464775a + floorplan B | placement without timing (CI placement), routed twice | router2, not timing-driven, and router2 | 1, 2 | **seed 2 routed** as CI route in 1,002 iterations (router 10.7 min) and as timing-driven route in 1,546 iterations (router 14.7 min): `clk` 65.81 MHz; seed 1 at 394 and 517 overused, stopped; section 14 |
| R40 | e678174 | capture change (6402148) and engine ring in three parts | router2 | 1 to 4 | static placer's strict legalisation not ended after 25 (seeds 3, 4) and 35 min (seeds 1, 2), stopped |
| R40 ring | 464775a + e678174 | engine ring in three parts alone | router2 | 1 | 8,982 and 5,754 overused at iterations 20 and 50, stopped; ring change reverted |
| R41 | 59927df | capture change alone (59,514 flip-flops) | router2, and router1 on seeds 7, 8 | 1 to 8 | router2: best 286 to 968 overused after 863 to 2,587 iterations, stopped; router1 (seeds 7, 8): **routed** in 729 and 696 s, `clk` 93.25 and 95.57 MHz; section 14.5 |
| R42 | 59927df | `flow/pnr.sh` of dbff57d, router1 named | router1 | 1 to 6 | **all routed** in 549 to 657 s: `clk` 97.12, 99.79, 75.02, 90.61, 70.30, 98.84 MHz; section 14.6 |
| R43 | 00d5aae without the last two fixes | | router1 | 1 to 6 | stopped while placing when those fixes came |
| R44 | 00d5aae | the five path fixes of section 14.6 (59,619 flip-flops); seeds 2 and 3 rerun from a clean clone | router1 | 1 to 6 | **all routed** in 586 to 680 s: `clk` 92.31, **100.84**, **109.83**, **100.51**, **113.80**, **108.97** MHz; every other clock met on every seed; hold met on seeds 1 to 3; reruns: seed 2 99.36, seed 3 110.67 MHz; section 14.7 |
| R45 | e30302c | SDRAM gap flags, registered PPS edge and status, snapshot-store write address through a LUT | router1 | 1 to 4 | stopped while placing when the pin fixes of R46 came (the same netlist with two more changes) |
| R46 | 354aec1 | the R45 changes, SDRAM pin reset active high in a region beside the pins, MDIO released a cycle later (59,630 flip-flops, 32,383 LUT4) | router1 | 1 to 4 | **all routed** in 594 to 673 s, `clk` **101.55**, **102.36**, **100.52**, **102.47** MHz; every clock, crossing, hold and interface check met on all four; section 15 |
| R47 | 2006aa0 | the DR-37 and DR-38 fixes, a copy of `taken`, the ignored-trigger pulse and `pattern_on` registered | router1 | 1 to 4 | **all missed** `clk`: 99.49, 98.19, 91.99, 95.52 MHz (converter SPI sequencer on seeds 1, 2 and 4, requantizer fit test on seed 3); section 15.3 |
| R48 | fe83085 | sequencer pattern flags written beside `known` and `mode`, enables and requests registered once more | router1 | 1 to 4 | `clk` **110.04**, 82.21, **106.13**, **110.74** MHz; seeds 1, 3 and 4 meet every check, seed 2 misses on the requantizer fit test; section 15.3 |
| R49 | 792afde | the requantizer fit test a stage early; `make release` from a clean clone (59,623 flip-flops, 32,521 LUT4) | router1 | 1 to 4 | **release 1.0**: `clk` **108.24**, **114.05**, **105.35**, **111.50** MHz; every clock, crossing, hold and interface check met on all four, coverage, netlist smoke, four-state and alignment faults met; section 15.4 |
| R50 | 7651fa4 (netlist of 8fbd055) | nextpnr in a fixed environment (`env -i`) | router1 | 1 to 3; seed 3 in two clean clones | `clk` **111.81**, **109.93**, **111.12** MHz, every clock, crossing, hold and interface check met; seed 3 gave the same bitstream in both clones; section 16 |
| R51 | c943405 (nine-beam merge), then probes | nine beams, every unit merged (61,290 flip-flops, 33,496 LUT4, 109 DP16KD) | router1 | 1 to 4, probes | strict legalisation of 72,728 cells not ended after 17 to 30 min on all four seeds, with the network and transient block RAMs spread over their row (F1) or the transient RAMs in the second row (F2), and with inverted clock enables made plain (a probe); a probe netlist without the engines' 2,592 tile-word flip-flops legalised in under 7 min; section 17 |
| R52 | dc7e0b4 | engine tile read a cycle later, `delay_1` removed (58,723 flip-flops, 33,503 LUT4) | router1 | 1 to 4 | strict legalisation of 70,168 cells not ended after 8 to 14 min on all four seeds, stopped |
| R53 | 59ea8b5 | the transient writer's restart fix (58,941 flip-flops, 33,793 LUT4) | router1 | 1 to 4, HeAP 1 and 3 | seed 1 legalised and met every check, `clk` **102.69** MHz; seeds 2 to 4 not legalised after 5 to 14 min; HeAP with no cell time-out took over 8 min on its third iteration, stopped |
| R54 | d31ab71 | the channel tile's sample arrival copy removed (57,917 flip-flops, 33,788 LUT4) | router1 | 1 to 4 | all four legalised and placed; routes stopped near their end to free the machine for R55, which builds the same netlist |
| R55 | 18a71a6 | `make release` from a clean clone, committed seed 3 | router1 | 1 to 4 | seeds 1, 2 and 4 met every check, `clk` **103.46**, **101.95**, **108.08** MHz; seed 3 missed at 98.36 MHz (timing unit's ring divider, -0.167 ns); coverage 97.1%, netlist smoke, four-state and alignment faults met; the recipe stopped at the failed seed before the summary, 48 min 15 s; section 17 |
| R56 | 313b2be | committed seed 4 | router1 | 1 to 4 | stopped after synthesis: the release recipe would again have ended before its summary |
| R57 | 2bd994f | the release recipe runs the summary after a failed seed | router1 | 1 to 4 | **release 2.0**: seeds 1, 2 and 4 met every check, `clk` **103.46**, **101.95**, **108.08** MHz, seed 3 98.36 MHz; coverage 97.1%, netlist smoke, four-state and alignment faults met; 39 min 8 s; summary FAIL on the missing checks file of seed 3; section 17 |
| R58 | f0ec891 | receive status and register read mends (57,881 flip-flops, 33,780 LUT4), summary takes a seed stopped at its timing failure as failed | router1 | 1 to 4 | **release 2.0 as mended**: every check met on all four seeds, `clk` **106.80**, **104.54**, **105.49**, **104.20** MHz (committed seed 4); coverage 97.1%, netlist smoke, four-state and alignment faults met; summary PASS; 59 min 3 s beside a full-length run; section 18 |
| R59 | 88c3031 | triggers between a start and its strobe ignored and counted (57,882 flip-flops, 33,762 LUT4) | router1 | 1 to 4 | **release 2.0, trigger mend**: every check met on all four seeds, `clk` **106.76**, **109.41**, **107.52**, **105.71** MHz (committed seed 4); coverage 97.1%, netlist smoke, four-state and alignment faults met; summary PASS; 64 min 19 s beside the unit and top-level testbenches; section 19 |

The T runs used a netlist synthesized while the engine array was still being changed,
so only their routing behaviour is kept. Runs that were stopped wrote no placement.

## 2 Cause and Fix

R1 to R3 were read as a flip-flop density problem (61,269 flip-flops, 73%), so the
engine's 432-flip-flop tile-word delay became a 16-entry LUT RAM ring and its two-stage
covariance adder one 54-bit add (52,912 flip-flops). R4 to R6 routed no better. The
router2 congestion heatmaps and the placement of R2 then showed the cause. The static
placer had scattered the hard blocks of each engine over the whole die:

    engine 5 of half 0 in R2: multipliers X96/Y34, X78/Y58, X32/Y58
                              block RAMs  X8/Y82, X6/Y82, X10/Y70

so its operand and product buses crossed it. The product nets of one engine averaged
52 tiles of half-perimeter wire length, and the multiplier outputs alone came to about
a fifth of the design's wire length. From commit 2056b6f the hard blocks are bound to
sites before placement (`flow/floorplan.py`, specification section 14.1), which cut the
placer's wire length from 607,000 to 482,000 and brought the overuse from thousands of
wires down to hundreds (R7 to R9). Each later floorplan was aimed at the heatmap of the
run before:

| Run | Where the last overuse sat | Fix in the next floorplan |
|---|---|---|
| R9 | columns 0 to 18, rows 12 to 42: converter 0 capture, downconverter 0 and the first engine of half 0 | half 0 on sites 8 to 43, downconverters six sites in |
| R12 | columns 24 to 48, rows 54 to 72: the first four engines of half 1, packed like half 0 | half 1 over its whole rows again |
| R15 | a few wires around converter 0's capture logic | none needed, routed |

R18, the first CI route, never left the static placer's analytic phase: the 21 block
RAMs that were still free (network FIFOs and payload stores, dump order) stayed 19%
overlapped while the logic spread, so the floorplan now binds them too, in the middle
of the free second block RAM row, and R19 routed the same netlist.

The LUT RAM ring turned out to cost routing: a TRELLIS_DPR16X4 needs 25 routed input
pins for four bits (16 read address, 4 write address, 4 data, write enable) where four
flip-flops need four. With the final floorplan the register-line netlist (R17) routed in
39 iterations against 118 for the ring (R15), so the register line was taken back
(commit 7902b47).

## 3 Utilization

The routed runs used the resources below (nextpnr logs of R13 and R17).

| Resource | R13, R15 (ring) | R17 (register line) | R20 (dump rework) | Device |
|---|---|---|---|---|
| TRELLIS_COMB (LUT4 sites) | 52,622 (62%) | 48,532 (58%) | 51,460 (61%) | 83,640 |
| TRELLIS_FF | 50,902 (60%) | 58,486 (69%) | 58,325 (69%) | 83,640 |
| TRELLIS_RAMW | 1,416 | 768 | 930 | 10,455 |
| DP16KD | 93 | 93 | 93 | 208 |
| MULT18X18D | 104 | 104 | 104 | 156 |
| TRELLIS_IO | 140 | 140 | 140 | 365 |
| EHXPLLL, CLKDIVF, ECLKSYNCB | 1, 4, 4 | 1, 4, 4 | 1, 4, 4 | 4, 4, 10 |

## 4 Timing

Routed frequencies (MHz) as reported by nextpnr and judged by `flow/check_timing.py`:

| Clock | Target | R13 | R14 | R16 | R21 | R15 | R17 | R20 |
|---|---|---|---|---|---|---|---|---|
| `clk` (array) | 100 | 66.77 | **78.51** | 78.23 | 70.74 | 42.29 | 54.64 | 54.06 |
| `clk_tx` | 125 | 127.44 | 120.11 | 146.13 | **154.54** | 113.35 | 119.52 | 104.57 |
| `geared_clock[0]` | 75 | 84.93 | 92.23 | 85.27 | 82.80 | 59.52 | 79.20 | 73.29 |
| `geared_clock[1]` | 75 | 90.21 | 87.01 | 97.68 | 97.35 | 78.70 | 79.57 | 94.80 |
| `geared_clock[2]` | 75 | 90.18 | 96.90 | 100.51 | 93.47 | 79.17 | 71.08 | 82.35 |
| `geared_clock[3]` | 75 | 96.44 | 95.54 | 80.98 | 84.62 | 67.69 | 73.64 | 82.12 |
| `eth_a_rxc` | 125 | 239.46 | 252.46 | 211.73 | 217.77 | 179.82 | 197.59 | 182.68 |
| `eth_b_rxc` | 125 | 237.25 | 257.67 | 211.33 | 223.91 | 185.53 | 200.16 | 196.77 |
| `spi_sck` | 25 | 106.18 | 103.67 | 139.00 | 106.77 | 93.60 | 86.87 | 55.44 |

R13, R14, R16 and R21 are timing-driven; R15, R17 and R20 are not. R21 is the current
design (commit 94a4c6b): every clock but the array clock meets its target, and the
array clock's worst path is again the downconverter strobe into the channel tile's
element pick (14.14 ns with 0.76 ns of logic, nets of 6.88 and 6.38 ns). In R16, the register-line
engine that the design now uses, every clock but the array clock meets its target, and
the array clock's worst path is the dump packetizer's payload multiplexer
(`beam_packetizer.offset_held` of port 0 to `dump_packetizer.payload_data`, 12.78 ns
with 1.84 ns of logic, nets of 3.88 and 1.76 ns).

In R13 every clock but the array clock meets its target, and in R14 every clock but
the array clock and `clk_tx`. The best array clock, 78.51 MHz in R14, is limited by the
downconverter's count-continuity compare (`u_ddc.count` through the span tracker's
carry chain into `u_sequencer.start_valid`, 12.74 ns with 2.02 ns of logic and one net
of 5.63 ns). R14's `clk_tx` path is the transmit reset synchronizer's output fanning
out to the FIFO read pointers (8.33 ns, nets of 3.17 and 4.30 ns). In R13 the array
clock's worst path is the downconverter strobe into the channel tile's element pick,
14.98 ns with 0.94 ns of logic:

    u_core.u_ddc.u_sequencer.ddc_strobe          ->  routing 7.01 ns  (u_core.ddc_strobe)
    u_core.u_engines.channel_tile.next_index     ->  routing 6.46 ns
    u_core.u_engines.channel_tile.pick[1]         (endpoint)

Both nets are single control nets that fan out across the sample register of the
channel tile, which the placer put far from the downconverter sequencer. In R15, which
is not timing-driven, the worst array path was the register read multiplexer
(`register_bus.bus_address` to `register_file.block_word`, 23.65 ns with 20.2 ns of
routing), which gathers status from the channel tile, the clock monitor and the
capture ports without a register near the sources.

## 5 Crossings, Hold and Bitstream

`flow/check_crossings.py` found every crossing of R13, R14, R16 and R21 listed in
`flow/crossings.tsv` and within its bound. In R15, which is not timing-driven, three crossings were over
their 8 ns bound: the power-on reset into the clock monitor's reset synchronizers of
`clk_tx` (8.40 ns), `eth_a_rxc` (9.22 ns) and `eth_b_rxc` (8.60 ns).

`flow/check_hold.py` on the SDFs of R13 to R16 and R21 found every same-clock hold
check positive, the worst 0.059 ns after the 0.3 ns skew margin, over 237,494 checks on
`clk` in the ring netlist, 226,742 in R16 and 232,874 in R21. It passed over 18 clock-to-output arcs of block
RAM clock pins left open. `ecppack --compress` packed R13, R15, R16 and R19 into
bitstreams of 1.44 MB, and R20 and R21 into 1.48 MB (not committed). In R20, which is not
timing-driven, the crossing from `clk` into `geared_clock[0]` was 10.39 ns against its
10 ns bound.

## 6 Placement

The pictures were drawn by `flow/placement_png.py` from the routed netlists. Each tile
takes the colour of the unit that owns most of its cells: engine array red,
downconverters green, capture yellow, network blue, registers and timing orange,
top-level cells purple.

| Picture | Run |
|---|---|
| `full_size_r13_placement.png` | R13, timing-driven, routed |
| `full_size_r14_placement.png` | R14, timing-driven, routed |
| `full_size_r16_placement.png` | R16, register-line engine, timing-driven, routed |
| `full_size_r15_placement.png` | R15, not timing-driven, routed |
| `full_size_r17_placement.png` | R17, register-line engine, not timing-driven, routed |
| `full_size_r20_placement.png` | R20, the CI route of commit 94a4c6b, routed |
| `full_size_r21_placement.png` | R21, commit 94a4c6b, timing-driven, routed |
| `full_size_r2_placement.png` | R2, before the floorplan (placement-only rerun of its netlist and seed) |
| `full_size_p7_placement.png` | P7, R21's netlist placed with the logic regions (section 8), not routed |

The engines of half 0 fill the band between the first multiplier and block RAM rows,
half 1 the band between the third of each, and the downconverters the middle row
between the capture blocks at the banks. The network and register units sit in the
middle of the die and along the bottom, away from the Ethernet pins at the top.

## 7 Not Run or Not Checked

No seed but 1 and 2 was run on any netlist, and only seed 1 on the current design. The
crossing and hold checks of R17 and the hold checks of R19 and R20 were not run. The
release flow (`make release`, four seeds, every check without allow-fail) has not been
run; its array clock would fail as in R21.

## 8 Floorplan of the Logic

The placement of R21 spread every unit without hard blocks over half the die or more
(placement of its routed netlist, 10th to 90th percentile of cell columns and rows):

| Unit | Cells | Columns | Rows |
|---|---|---|---|
| dump reader | 6,185 | X18 to X81 | Y20 to Y90 |
| channel tile | 4,739 | X15 to X97 | Y39 to Y92 |
| register file | 3,042 | X66 to X94 | Y50 to Y87 |
| collector | 2,741 | X9 to X121 | Y48 to Y91 |
| requantizer of port 1 | 1,446 | X64 to X122 | Y52 to Y90 |

Region constraints were tried first on the R21 netlist with placement only
(`--no-route`, seed 1), so that each try took 10 to 25 minutes. R22 to R27 wrote no placement, because each was stopped
before its end, so they have no picture.


| Try | Regions | Placer | Outcome |
|---|---|---|---|
| P1 | one per unit, sized for the unit, LUTs, flip-flops and LUT RAM | static | strict legalisation did not end in 20 min, stopped |
| P2 | as P1 | HeAP | failed: no legal site for a LUT of the timing unit after 10,001 tries |
| P3 | six bands that every unit belongs to, each about two thirds full | static | strict legalisation did not end in 15 min, stopped |
| P4 | as P3 | HeAP | failed on the same timing-unit LUT |
| P5 | as P3, each LUT moved to the region of the flip-flop its output feeds | HeAP | failed on a register-file LUT |
| P6 | as P3, flip-flops only | HeAP | failed on a LUT of the RGMII status block |
| P7 | as P3, flip-flops only | static | legalised; wire length 621,632 after refinement (R21: 601,161) |

P1 and P2 showed the first cause: a region only bounds the cells assigned to it, and
the rest of the design fills it to the die's average of about two thirds, so a region
sized for one unit has no room left for it. The bands of P3 fixed that. P3 to P6 then
showed the second cause. The packer pairs a LUT with a flip-flop it feeds, across unit
boundaries too, and nextpnr cannot legalise a pair whose two cells name different
regions (the strict legaliser searches around the cell's current place, and HeAP
checks only the pair's root). Constraining only flip-flops (P7) leaves every LUT free
to follow its flip-flop. The static placer handles that, HeAP does not. P7's placement
estimate of the array clock was 40.68 MHz against 64.28 MHz for R21, because the
inter-unit paths of that netlist were still unregistered and now cross between bands.

With the unregistered inter-unit paths of those netlists the placements also routed
worse. R22 (commit 8438271, regions) reached 7,548 and 8,170 overused wires at router
iterations 15 and 18 on seeds 1 and 2 and was still rising when stopped, and its CI
route 8,163 at iteration 16; R23, the same netlist without regions, had 2,465 at
iteration 45. On the netlist of R26 the CI placement with regions needed 787,237 of
wire length against 592,269 without. The regions are therefore kept in
`flow/floorplan.py` but not applied (`APPLY_REGIONS`), and the specification says so.

## 9 Registered Inter-Unit Paths

Run R21 was read with `flow/report_setup.py`, which propagates the SDF's delays from
every clocked output to every setup check and groups the failing endpoints by unit.
At 100 MHz 1,028 endpoints failed in 17 start and end groups, every one a long net
between or across units with little logic:

| Start -> end | Endpoints | Worst slack (ns) |
|---|---|---|
| downconverter sequencer -> engine array (strobe into the element pick) | 204 | -4.137 |
| registers -> capture port 1 (slot strobe into the sample reset) | 100 | -2.422 |
| registers -> registers (read multiplexer) | 48 | -2.001 |
| span tracker -> sequencer (64-bit count compare) | 8 | -1.864 |
| registers -> engine array (power-on reset into an enable) | 92 | -1.473 |
| network port 0 and 1 (requantizer count into the packetizer enable) | 314 | -1.446 |

Each unit was then changed so that every signal between units leaves a register and
is registered again on arrival, with a kept copy for each consumer of high-fanout
control, and each unit was timed alone at a third above its clock (`runs/ooc_*.md`).
The engine array's beam latency grew from 38 to 40 cycles (specification section 11).
The design grew from 58,351 to 66,099 flip-flops (78% of the device), and the static
placer's strict legalisation did not end on that netlist (R24, four runs, 45 min).
Putting the engine tile word back into a LUT RAM ring brought it to 58,655 (70%); that
netlist placed in about 15 minutes without timing-driven placement, and its timing-driven
placement of seed 2 was estimated at 77.62 MHz against R21's 64.28 MHz. Router2 did not
converge on it in any run made (R26): the limit is now routing congestion of the whole
die. No routed timing figure, hold or crossing check or bitstream exists for the
current design.

## 10 Congestion of the Current Design

R28 ran the netlist of the current design (RTL of 28893fa, 58,659 flip-flops, 1,611
TRELLIS_DPR16X4) on four routes side by side with `--router2-alt-weights`. With that
option router2 no longer diverges, but none of the four converged: the overuse settles
and then wanders for hundreds of iterations.

| Run | Seed | Mode | Best overuse | Last reading |
|---|---|---|---|---|
| R28 | 2 | CI route | 535 | 701 at iteration 1,627 |
| R28 | 3 | CI route | 892 | 1,270 at iteration 1,331 |
| R28 | 3 | timing-driven | 2,288 | 2,855 at iteration 719 |
| R28 | 4 | timing-driven | 1,748 | 2,400 at iteration 815 |
| R29 | 2 | CI route, downconverters spread | 416 | 702 at iteration 700 |

The router2 heatmap of R28 seed 2, summed over its last 200 iterations, puts 88% of the
overuse in columns 0 to 35, the left third of the die, and most of it in rows 50 to 80
around column 20. That is where the downconverters of converters 0 and 1 sit, sixteen
multipliers on consecutive sites of the middle multiplier row next to the capture
logic of the left banks. The nets with the most overused wires there are the
downconverters' broadcast controls (`u_ddc.far_invert`, `u_ddc.load_output`), the
channel tile's element pick and the dump reader's group flags.

    x band (columns)   0-11   12-23   24-35   36-47  48-59  60-71  72-83  84-95
    overuse summed    54,905 133,640  84,977  24,645  3,720  4,202  3,844    738

R29 spread each side's sixteen downconverter multipliers over half of the middle row
(`flow/floorplan.py` of the run's worktree, not committed). The overuse fell faster
(416 at iteration 400 against 828), but the route did not converge before the session
ended, so the change is not taken into the floorplan yet. No placement picture exists
for R28 and R29, because nextpnr writes the placement only at the end of a route.
The post-place estimate of R28 seed 4 was 73.72 MHz on the array clock, with
`clk_tx` at 100.80 MHz and one geared clock at 72.13 MHz.

## 11 Floorplan Rows (R30)

R30 ran the netlist of 0a85af7 (58,595 flip-flops, 70%; 56,969 LUT4 sites, 68%) with
the downconverter spread of R29 committed. The CI route (seed 1) came down to 83
overused wires and then wandered for 1,300 iterations. Its heatmap, summed over the
last 60 iterations, was read this time with the file's axes the right way round
(rows of the CSV are columns X of the die). It put 88% of the overuse in the top third
of the die, rows Y0 to Y35, and most of that at both corners:

    y band (rows)      0-11   12-23   24-35   36-47  48-59  60-71  72-83  84-96
    overuse summed    10,190 26,734  19,731   4,272    581  1,646  1,484     36

A placement-only run of the same seed showed why. Half 0's multiplier and block RAM
rows (Y10 and Y22) lie in the top third, kept to sites 8 to 43, and the capture logic of
converters 0 and 3 and the downconverters' LUT RAM histories sit in the same rows. In
the corner X4 to X24, Y0 to Y30 the placer had 1,560 engine flip-flops, 975 downconverter
LUTs and 1,176 capture flip-flops. The nets with the most overuse were the capture
alignment histories, the engine tile words (`delay_1`, `tile_q`) and the downconverter
sample inputs.

Three floorplans were tried side by side from the same netlist:

| Floorplan | Change | CI route | Post-place estimate of `clk`, seeds 1 to 3 (MHz) |
|---|---|---|---|
| R30 | as committed in 8909ad5 | stalled near 100 to 300 overused | 65.12, 62.54, not run |
| A | half 0 over its whole row | routed, 2,085 iterations, 33 min router | 88.68, 79.18, 86.30 |
| B | as A, and the downconverters and half 0 swap rows (downconverters Y10, half 0 Y34 and Y46) | routed, 955 and 1,192 iterations (seeds 1 and 2), 18 min in all | 78.03, 75.47, 82.33 |
| C | as B, network block RAMs in the top row beside the PHY banks | 6,594 overused at iteration 75 | not run |

Floorplan B was committed first, because it was the only one whose route without
timing-driven placement ended within the CI time on two seeds. Its seed 1 route packs to
a bitstream and its same-clock hold check passes with 0.059 ns of slack after the
assumed 0.30 ns of skew, but being a route without timing-driven placement it misses
`clk` (64.28 MHz), `clk_tx` (99.63) and `eth_a_rxc` (108.47), and nine crossings out
of the array clock exceed their bounds.

The timing-driven routes of floorplan B stood above 5,000 overused wires after 50 to
100 iterations. Those of floorplan A came down slowly, and seeds 1 and 2 finished after
about 2.3 and 2.0 hours of routing. They are the first timing-driven routes of the
current design and the best figures of the array clock so far:

| Clock | Target (MHz) | R30 A seed 1 | R30 A seed 2 |
|---|---|---|---|
| `clk` (array) | 100 | 86.52 | **91.10** |
| `clk_tx` | 125 | 133.90 | 127.86 |
| `eth_a_rxc`, `eth_b_rxc` | 125 | 210.17, 209.07 | 230.84, 191.98 |
| `geared_clock[0]` to `[3]` | 75 | 108.24, 113.80, 109.85, 94.62 | 100.10, 113.34, 92.84, 95.89 |
| `spi_sck` | 25 | 122.28 | 125.88 |

Every crossing of both routes is within its bound (`flow/check_crossings.py`), except
that the SDRAM capture crossing has no path, because the transient unit was not yet
connected in this netlist and the read path was idle. The same-clock hold check fails 16
(seed 1) and 8 (seed 2) endpoints by 0.037 ns after the assumed 0.30 ns of skew, all
write address pins (WAD) of the engines' snapshot-store LUT RAM; they tolerate 0.263 ns
of skew. Both bitstreams pack. Floorplan A is therefore the committed floorplan, and the
picture `full_size_r30_placement.png` is the placement of seed 2.

`flow/report_setup.py` gives the failing endpoints at 100 MHz by start and end unit:

| Run | Group | Endpoints | Worst slack (ns) | Worst path |
|---|---|---|---|---|
| seed 2 | engine array | 6 | -0.977 | dump reader `consume` through the group flags into `available`, 9.68 of 10.98 ns routing |
| seed 2 | capture | 66 | -0.871 | converter SPI `known` through the job search into the shift register enable, six LUTs |
| seed 2 | registers to SDRAM | 20 | -0.588 | register unit's `por_n` flop, 9.42 ns net into the SDRAM controller |
| seed 2 | registers | 2 | -0.050 | register file block address into the block word |
| seed 1 | registers | 46 | -1.558 | register unit's `por_n` flop through one LUT, 9.40 ns net into the register file's reset pins |
| seed 1 | network | 2 | -0.253 | beam packetizer `offset_held` through five LUTs into `payload_data` |

Every group is a long net from one flop or a search over a small table, not the engine
datapath. After the run the SDRAM controller took its own power-on reset copy, the
converter SPI sequencer registers its choice of the next job (commit af328ad), and the
register file took a power-on reset copy of its own. The dump reader then read its
group flags from copies beside its take logic, and the beam packetizer formed its header
pair a cycle ahead (commits cf3681c and ed11612, `runs/ooc_engine.md` section 10 and
`runs/ooc_net.md` section 6). None of these changes has been routed at full size.

## 12 Transient Unit Connected (R31, R32)

With the transient unit, the network's transient buffers and their arrival registers
connected (commit 5f67801), synthesis gives 61,841 flip-flops and 32,523 LUT4 against
58,675 and 30,712, and 104 block RAMs against 93. The CI route of floorplan B, which
had converged in 955 and 1,192 iterations, stood at 3,071 and 3,659 overused wires after
417 and 290 iterations (R31), and floorplan A did no better (4,485 at iteration 195). The
HeAP placer found no legal site for a requantizer flip-flop.

The engine's covariance word then went from the LUT RAM ring straight into the adder
(commit 1c36dd2, `runs/ooc_engine.md` section 9), which removed 2,592 flip-flops without
adding LUTs. The CI routes of that netlist (R32, floorplan B) came down faster than
R31's but stood at 835 to 2,352 overused wires after 35 minutes, where the same
floorplan had routed in 18 minutes before the transient unit. So CI ends at synthesis
again (`make pack-ci` stays for use outside CI), and the design with the transient unit
has no route.

R33 placed the design of commit cba4106 (transient unit, ring change, reset copies and
the SPI job register) with floorplan A. The timing-driven placements were estimated at
76.74, 72.92 and 74.61 MHz on seeds 1 to 3, against 88.68, 79.18 and 86.30 for R30 A
without the unit, and their routes stood at 4,798 to 5,999 overused wires after
145 to 187 iterations, where R30 A's seed 1 had come down to 1,475 at iteration 160.
The CI route stood at 2,023 at iteration 336. The runs were stopped at the end of the
session, so the design with the transient unit has no routed figure. The transient
unit and the network's buffers add 11 block RAMs, bound to the bottom row with the
network's, and about 3,000 LUTs and 3,000 flip-flops. Where their logic was placed
was not read, because a stopped run writes no placement.

## 13 Dump Return Pairs and the Capture Corners (R34 to R38)

R34 read where the transient unit's additions had gone. It placed the netlist of
commit 484c34b (RTL of cba4106, floorplan A) without timing-driven placement and routed
it with `--router2-heatmap`. Its overuse matched R33's CI route iteration for iteration,
because the netlist, seed and mode were the same. The placer reported 60,010
TRELLIS_COMB (71%) against 56,969 (68%) for R30 A and a placed wire length of 580,970
against 548,802. The router's heatmap, summed over iterations 60 to 100, held 280,350
overused wire-iterations against 113,878 for R30 A over the same iterations, spread over
the same rows (both engine halves) rather than in a new place. The largest class was
the dump return from the engines to the dump reader:

| Net class | Share of the overuse |
|---|---|
| engine `delay_1` (the dump word and the engine's own operands) | 13.4% |
| `engine_valid` | 2.3% |
| dump reader `merge[].word_any` | 1.3% |
| dump reader `group_word` | 0.9% |

Each group's four engines sent their 108-bit words to one OR gate and register
somewhere between the two halves. The fix (commit 272f112) merges each two neighbouring
engines of a group in a register of its own, which the placer puts between them, and
the ring takes the OR of the two pair registers with no further register, so the
return latency is unchanged. It costs 678 flip-flops. Placed wire length barely moved
(577,952), but the CI route of the same seed (R36 A) came down much faster:

| Iteration | R33 CI route (before) | R36 A CI route (pairs) | R30 A CI route (no transient unit) |
|---|---|---|---|
| 20 | 7,190 | 5,054 | 3,879 |
| 50 | 3,989 | 2,850 | 1,757 |
| 100 | 3,101 | 1,691 | 1,113 |
| 200 | 2,581 | 1,582 | 524 |

R36 A stood at 722 at iteration 702 and was stopped. The timing-driven routes of the
pairs netlist (R35, seeds 1 to 3) were placed at 619,503 to 625,493 of wire against
633,083 to 643,083 for R33 and stood at 1,958 to 3,258 overused wires after 500 to 690
iterations, where R30 A had been at 700 to 900. They were stopped.

Three floorplan changes were tried as CI routes on the pairs netlist:

| Floorplan | Change from A | Placed wire | Overused at iteration 20 / 50 / 100 |
|---|---|---|---|
| D | half 1's block RAMs in the row above its multipliers | 608,836 | 6,427 / 3,655 / 3,054 |
| G | half 0's block RAMs in the second row | 692,215 | stopped while placing |
| A' | half 0 on sites 3 to 48 only | 600,024 | 6,354 / not run |
| B | downconverters in the top row, half 0 in the middle (as R30 B) | 604,542 | 4,807 / 2,545 / 1,552 |

B's CI route stood at 315 at iteration 1,468, but its timing-driven placements on the
next netlist (R37 B, seeds 1 and 2) came to 697,563 and 681,102 of wire and stood
above 10,000 overused wires after about 50 iterations, as in R30, and were stopped.

The heatmap of R36 A, iterations 120 to 200, then put the overuse in the two top
corners, most of it at X104 to X127, Y0 to Y31. The converter data pins enter at Y17
to Y44 on both edges, in the same rows as half 0, and the placer had spread the
capture logic of converter 2 over X30 to X126 (mean X101). The capture alignment nets
(`data_history`, `lane_word`, `mailbox_entry`, `aligned_history`, `delay_move`,
`nibble`, `lane_select`, `matched`, `held_word`) together held 17% of the overuse, and
the engine `delay_1` words 6.6%.

R37 took the netlist of commit c74bf9c, which adds the dump reader's flag copies and
the first form of the packetizer fix (section 11's two open paths), the start values,
the transient buffer handshake and the readout's stop fix to the pairs, and ran the
four release seeds on floorplan A side by side. The timing-driven placements were
estimated at 76.85 to 83.54 MHz on the array clock, against 72.92 to 76.74 for R33
and 79.18 to 88.68 for R30 A. Their routes came down to 963 to 1,510 overused wires and
then wandered, where R30 A seed 1 had stood at 359 at iteration 1,000:

| Iteration | R37 seed 1 | R37 seed 2 | R37 seed 3 | R37 seed 4 | R30 A seed 1 |
|---|---|---|---|---|---|
| 300 | 2,035 | 2,089 | 2,334 | 2,222 | 840 |
| 500 | 1,756 | 2,589 | 2,078 | 2,067 | 881 |
| 700 | 1,392 | 1,929 | 1,783 | 1,495 | 679 |
| 1,100 | 1,593 | not reached | not reached | not reached | 478 |

They were stopped after about two hours of routing, so the design with the transient
unit still has no routed figure. The placement picture `full_size_r37_placement.png`
is that of seed 1, from a placement-only run of the same netlist, seed and options.

R38 then tried the one region that the heatmap pointed at: only the capture logic of
each bank's two converters, bound to the 18 columns beside its pins and the rows of
the converter pins. The static placer's strict legalisation of 71,656 cells did not
end in 28 minutes, as with the regions of R22 and R26, and the runs were stopped.

What was not run: no route of commit ed11612 (the packetizer's final form) or later,
no hold or crossing check and no bitstream of the design with the transient unit,
and no heatmap of a timing-driven route. The next steps that the heatmaps support are
to take the capture logic's width out of the top corners (its alignment histories and
lane select are 17% of the overuse) and to move the top-level figures off R30.

## 14 Written Placements, Floorplan B Routed, the Narrow Capture (R39 to R41)

### 14.1 Placement and route as two calls

From R39 on, the placement was written out by one nextpnr call (`--no-route --write`)
and routed by a second (`--no-pack --no-place`), so that one placement can be routed
with other router options. The second call reads the LPF again, but packing had copied
its clock constraints onto the global clock nets (`$glbnet$clk` and the others), and a
reloaded placement has lost those copies: nextpnr then times every clock at its default
of 12 MHz. The four route calls of R39 A (netlist of commit 464775a, the first route of
ed11612 and the later fixes, floorplan A) were made so, and routed without any timing
weight. They stood at 1,361 to 1,995 overused wires at iterations 252 to 320 (R37,
timing-driven: 2,035 to 2,334 at iteration 300) and at 1,884 and 1,305 at iterations
409 and 449 (seeds 3 and 4), and were stopped; they serve only the heatmap below.
From R39 B's second route on, a pre-route script set the constraints again, and from
commit 252105c `flow/pnr.sh` makes both calls itself, with `flow/route_clocks.py`
setting each global clock net's constraint from `flow/clocks.tsv`.
`flow/check_timing.py` had passed R39 B's 12 MHz report; it now fails a clock
constrained below its required frequency (`flow/report_clocks.txt`).

### 14.2 Where the overuse sat (R39 A, seed 1)

The placement of R39 A seed 1 was routed again with `--router2-heatmap` (no timing
weight, as above). Over iterations 120 to 180 the overused wire-iterations were spread
as below; the capture alignment of the converters was 14% of the whole.

| Net class | Share |
|---|---|
| engine `delay_1` | 5.7% |
| capture `data_history` (the lane check multiplexer's inputs) | 4.0% |
| dump reader `pair_word` | 3.1% |
| engine ring read address (`ring_behind`) | 3.0% |
| engine `tile_q` | 2.7% |
| engine LUT RAM ring | 2.2% |
| capture `lane_word` | 2.1% |
| engine `term_re`, `term_im` | 4.1% |
| dump reader group `head` | 2.1% |
| capture `mailbox_entry` | 1.7% |

By place, X96 to X127, Y0 to Y31 (the top right corner) held 22% of the total, the rest
of half 0's rows (Y8 to Y31) most of the remainder, and half 1's rows (Y64 to Y87) at
X32 to X88 the next. The placement put 9,859 cells in that corner: 5,433 of the engines,
2,696 of the capture alignment of converters 2 and 3 (nearly all of it), 583 of their
capture ports and 236 of the downconverters.

### 14.3 Floorplan B placed without timing (R39 B)

The same netlist was placed on floorplan B (downconverters in the top multiplier row,
half 0 in the middle rows) without timing-driven placement, as the CI route places.
Seed 2's CI route converged in 1,002 iterations (10.7 min of router), the first routed
design with the transient unit. Its placement was then routed again timing-driven with
the constraints set again, and converged in 1,546 iterations (14.7 min). Seed 1 stood at
394 (CI route, iteration 1,369) and 517 overused wires (timing-driven, iteration 963)
and was stopped.

| Clock | Target | R39 B seed 2, CI route | R39 B seed 2, timing-driven route |
|---|---|---|---|
| `clk` (array) | 100 | 66.45 | 65.81 |
| `clk_tx` | 125 | 87.82 | 73.78 |
| `geared_clock[0]` | 75 | 66.22 | 64.33 |
| `geared_clock[1]` | 75 | 79.94 | 76.49 |
| `geared_clock[2]` | 75 | 73.04 | 76.05 |
| `geared_clock[3]` | 75 | 77.89 | 81.67 |
| `eth_a_rxc` | 125 | 115.13 | 121.39 |
| `eth_b_rxc` | 125 | 123.29 | 123.50 |
| `spi_sck` | 25 | 78.98 | 76.72 |

Utilization (placement log): 60,063 TRELLIS_COMB (71%), 59,853 TRELLIS_FF (71%),
1,611 TRELLIS_RAMW, 104 DP16KD, 104 MULT18X18D, 140 TRELLIS_IO, 73 IOLOGIC and 43
SIOLOGIC, 11 DCCA, 1 EHXPLLL, 4 CLKDIVF, 4 ECLKSYNCB. On the timing-driven route
`flow/check_crossings.py` found every listed crossing within its bound, and
`flow/check_hold.py` failed 16 of 277,006 hold checks on `clk`, all LUT RAM write
addresses of engine snapshot stores, by up to 0.042 ns after the assumed 0.3 ns skew
(they tolerate 0.258 ns), as in R30. `ecppack --compress` packed both routes (1.60 MB,
not committed). The picture `full_size_r39_placement.png` is this placement: the
downconverters fill the top band, the capture logic lies in a band across the die
below them, away from its pins at the sides.

A placement made without timing leaves long nets on every clock. The array clock's
1,306 failing endpoints fall in nine unit groups; the worst is the register file's
window compare (15.20 ns with 12.39 ns of routing, one net of 8.46 ns), then a network
link-loss counter reset (12.07 ns, 11.49 ns of routing) and a PHY reset into the reset
control (a 4.98 ns net). Floorplan B therefore routes, but only with a placement that
ignores timing, and R37 B showed that its timing-driven placement cannot be routed.

### 14.4 Narrow capture and a split engine ring (R40)

Two changes were aimed at the corner classes of section 14.2. The capture lane check
now takes the checked lane's nibbles through a four-bit multiplexer into a history of
its own, and the port's hold line keeps one word instead of two (commit 6402148,
`runs/capture_pnr.md` section 2.2): 460 flip-flops and 400 LUT4 fewer. The engine's
covariance ring was split into three parts of nine LUT RAMs, each with its own write
counter and read address kept apart (commit e678174), so that no address bit drives
108 read LUT inputs; out of context the array met 133 MHz with it (139.88 and
151.10 MHz on seeds 1 and 2). With both changes (59,898 flip-flops, 32,725 LUT4) the
static placer's strict legalisation of the timing-driven placement had not ended after
25 minutes on seeds 3 and 4 and 35 minutes on seeds 1 and 2, where R39's ended within
two minutes, and the runs were stopped. Each change alone was then placed on seed 1 and
legalised normally. The ring change alone (on 464775a, 60,358 flip-flops, 33,157 LUT4:
497 LUT4 more than without it) routed worse than the capture change alone, 8,982 and
5,754 overused wires at iterations 20 and 50 against 7,281 and 3,504, and was
reverted (commit 59927df), so the netlist from then on is that of the capture change.

### 14.5 The narrow capture routed, and router1 (R41)

The netlist of the capture change alone (RTL of commit 59927df: 59,514 flip-flops,
32,260 LUT4) was placed timing-driven on floorplan A on seeds 1 to 6 and routed with
router2 and the constraints set again. The early overuse fell well below R37's, but the
routes then wandered as before and none converged:

| Iteration | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 100 | 1,959 | 2,425 | 1,750 | 1,780 |
| 300 | 608 | 1,574 | 913 | 1,054 |
| last | 286 at 2,587 | 949 at 863 | 968 at 1,778 | 453 at 1,870 |

Seeds 5 and 6 stood at 386 and 667 overused wires at iterations 1,615 and 1,262. The six
routes were stopped after about 95 minutes. Seeds 7 and 8 were run meanwhile with
`flow/pnr.sh` of commit 252105c. Its placement call named no router, and the written
placement carries the placement call's router setting (the default, router1), which
wins over the route call's `--router router2`. Router1, nextpnr's timing-driven rip-up
router, then routed both seeds to the end in 729 and 696 s, with the array clock at
93.25 and 95.57 MHz. Router1 had failed on the first full designs (T1, R6: thousands
of arcs unrouted after 90 minutes), before the hard blocks were bound. From commit
dbff57d on, `flow/pnr.sh` names router1 in both calls and
`flow/check_flow.py` requires it.

### 14.6 Six seeds with router1 (R42)

`sh flow/pnr.sh SEED` (commit dbff57d) of the same netlist on seeds 1 to 6, side by side, each placed in
about 12 minutes and routed in 549 to 657 s. Frequencies in MHz from the route logs:

| Clock | Target | R41 7 | R41 8 | R42 1 | R42 2 | R42 3 | R42 4 | R42 5 | R42 6 |
|---|---|---|---|---|---|---|---|---|---|
| `clk` (array) | 100 | 93.25 | 95.57 | 97.12 | **99.79** | 75.02 | 90.61 | 70.30 | 98.84 |
| `clk_tx` | 125 | 123.58 | 135.06 | 128.57 | 127.67 | 120.71 | 120.18 | 127.67 | 123.09 |
| `geared_clock[0]` | 75 | 99.49 | 93.12 | 92.28 | 91.36 | 102.83 | 89.80 | 85.48 | 93.08 |
| `geared_clock[1]` | 75 | 91.88 | 91.63 | 100.43 | 101.13 | 108.39 | 107.61 | 102.35 | 112.42 |
| `geared_clock[2]` | 75 | 89.41 | 74.87 | 83.86 | 95.66 | 88.79 | 71.53 | 93.62 | 92.75 |
| `geared_clock[3]` | 75 | 93.34 | 89.58 | 111.15 | 112.76 | 110.22 | 113.62 | 108.10 | 111.48 |
| `eth_a_rxc` | 125 | 198.61 | 231.70 | 225.17 | 243.61 | 230.04 | 231.21 | 217.91 | 234.47 |
| `eth_b_rxc` | 125 | 199.96 | 213.58 | 210.39 | 155.18 | 203.05 | 209.03 | 216.45 | 215.38 |
| `spi_sck` | 25 | 147.36 | 154.32 | 154.32 | 145.39 | 136.28 | 133.30 | 156.45 | 134.44 |

The failing paths, read with `flow/report_setup.py` on every seed, came from five
causes, each fixed in commit 00d5aae:

| Path | Seeds | Worst slack | Cause | Fix |
|---|---|---|---|---|
| timing unit `pps_used_previous` through the acquisition edge into the 64-bit `pps_next` adder | R42 1, 2, 3, 4; R41 7, 8 | -1.036 ns | the edge chose the adder's operand, so a 3.4 to 3.8 ns net and the carry chain were in series | both sums formed from registers, the edge picks one |
| transient writer `clear_pending` to the table write and back into its own reset | R42 3, 5 | -4.224 ns | the flag was set at the decision, which the placer put with the record path, and cleared by the table write at the other end (two nets of 6.4 ns) | registered clear request from the decision; the flag lives with the table write |
| transient writer decision through `gather_write` into the half state | R42 6; R41 7 | -0.549 ns | the decision's wide fan-out fed the half state's enable | half handed over a cycle later from registers |
| capture alignment frame check into the enables of `lane_select` and `capture_phase` | R42 4; R41 8 | -0.648 ns | the verdict reached enables that sit at the lane registers (a 5.3 ns net) | written a cycle later from registers; the word check skips one write more |
| transmit FIFO fetch: `buffer_count + fetched + staged < 4` into the fetch enables | R42 3, 4, 6; R41 7 | -0.321 ns | a three-term sum ahead of a wide enable | an occupancy register equal to the sum (simulation check) |

The unit out of context also showed the writer's half state freed through the
controller's fetch strobe and index compare (129.74 MHz against 133.33 with the change
above); the half is now freed a cycle after its last fetch (137.48 MHz on seed 1).
Seed 3's network FIFO write side (`accept` into the synchronous reset of
`write_commit`, -0.189 ns) was left as it is.

### 14.7 Every clock met (R44)

The netlist of commit 00d5aae (`make synth`: 59,619 flip-flops, 32,354 LUT4, 7,462
CCU2C) was placed and routed by `sh flow/pnr.sh SEED` on seeds 1 to 6, side by side,
and judged by `make release-checks PNR=...` (seed 1's crossing and hold checks by the
two scripts after its timing check failed). The placement of seed 2 took 59,819
TRELLIS_COMB (71%), 59,498 TRELLIS_FF (71%), 1,611 TRELLIS_RAMW, 104 DP16KD, 104
MULT18X18D, 140 TRELLIS_IO and 11 DCCA. Frequencies in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|---|
| post-place estimate of `clk` | | 77.45 | 69.34 | 76.05 | 71.46 | 80.65 | 79.42 |
| `clk` (array) | 100 | 92.31 | **100.84** | **109.83** | **100.51** | **113.80** | **108.97** |
| `clk_tx` | 125 | 183.96 | 179.24 | 175.59 | 164.93 | 170.56 | 166.64 |
| `geared_clock[0]` | 75 | 97.41 | 90.98 | 96.75 | 101.45 | 93.89 | 101.01 |
| `geared_clock[1]` | 75 | 94.20 | 112.97 | 106.32 | 108.27 | 95.21 | 111.62 |
| `geared_clock[2]` | 75 | 75.94 | 94.87 | 81.67 | 87.57 | 84.39 | 87.58 |
| `geared_clock[3]` | 75 | 113.53 | 85.26 | 124.10 | 103.21 | 121.85 | 107.62 |
| `eth_a_rxc` | 125 | 234.58 | 228.57 | 213.86 | 232.50 | 225.17 | 211.42 |
| `eth_b_rxc` | 125 | 207.56 | 217.25 | 206.57 | 220.56 | 215.89 | 184.57 |
| `spi_sck` | 25 | 152.49 | 128.40 | 151.29 | 138.97 | 125.75 | 157.63 |
| router1 time, s | | 680 | 610 | 674 | 661 | 586 | 626 |
| crossings | | met | met | met | met | met | met |
| hold (0.3 ns assumed skew) | | met | met | met | 24 fail, -0.042 ns | 8 fail, -0.037 ns | 8 fail, -0.042 ns |

Seeds 2 and 3 pass every check of `make release-checks`, seeds 4 to 6 every check
but hold, and seed 1 every check but the array clock. Seed 1's two failing endpoints
are in the SDRAM controller: `pending_write` through the refresh and activate choice
into the synchronous reset of an address register (10.55 ns, a 3.70 ns net into the
reset), left as it is. The hold failures are the write-address pins of engine
snapshot-store LUT RAMs, which tolerate 0.258 ns of skew (known issue 5 of the
README). `ecppack --compress` packed all six (1.59 MB each, not committed).

Seeds 2 and 3 were then run again with `make pnr SEED=2` and `SEED=3` (which run
`make release-checks`) from a clean clone of commit b9665d6. `make synth` gave the same
netlist byte for byte and nextpnr the same placement cell for cell, but router1 routed
it differently: seed 2's array clock came to 99.36 MHz (two endpoints at -0.064 ns, the
PPS edge through a 3.91 ns net into the enable of the PPS error counter), and seed 3's
to 110.67 MHz, with every other clock, crossing and hold check met on both. Router1
therefore gives a sample of its routes, not one route per placement. The committed
seed is 3, which met every check in both runs. The picture `full_size_r44_placement.png` is
seed 2: the engine halves fill the top and bottom thirds, the downconverters and the
capture logic the band of the middle multiplier row, the register unit the centre,
the network the lower left and the transient unit and SDRAM controller the lower
right beside their pins.

The units changed by commit 00d5aae were timed out of context (targets a third above
their clocks): the register block at 147.7 and 146.2 MHz on seeds 1 and 2
(`flow/ooc/regs.sh`), the capture unit at 165.04 MHz on seed 1 with its geared clocks
at 138.08 MHz and above, the network at 152.16 MHz (`clk_tx` 189.39) on seed 1, and
the transient unit at 137.48 and 147.25 MHz on seeds 1 and 2 (before the fetched half
was freed a cycle late, 129.74 MHz, the one miss, which that change fixed).

The CI route of the same netlist (`make pack-ci`: placement without timing, router1,
seed 1) routed and packed in 16.4 minutes on the loaded machine, router 681 s, with
the array clock at 98.84 MHz, which CI does not judge.


## 15 Margins, Hold and Interface Budgets (R45, R46)

### 15.1 Fixes at the cause

Every path that failed on a seed of R44 or on its reruns was read with
`flow/report_setup.py` and fixed where it starts. Seed 1's path ran from the SDRAM
controller's `pending_write` through the choice of gap and a nine-bit compare of
`since_column`, then the activate choice, into the synchronous reset of the address
register (10.55 ns, a 3.70 ns net into the reset). Each of the six gaps now has a flag
register set a cycle ahead (`gap_met`), so the command choice sees one flag per gap;
a simulation assertion checks every flag against the compare. The PPS edge into the
PPS error counter's enable (seed 2's rerun, 3.91 ns net) and the same edge through
`pps_locked` into the register file's read word (the thinnest path of seeds 2 and 4,
9.92 and 9.95 ns) both started at `pps_used_previous`, which sits near the pin. The
edge is now formed a cycle ahead into a register of its own (equal in every cycle,
also asserted), and the register file takes `pps_locked`, `pps_missing` and the error
pulses through input registers.

The hold failures of seeds 4 to 6 were write addresses of engine snapshot-store LUT
RAMs, driven straight from `bus_q.cycle` in the next slice: the WAD hold of
TRELLIS_RAMW is 0.229 to 0.278 ns and the shortest route gave 0.258 ns after the
assumed skew. The write address now passes a LUT (each bit XORed with `cycle[4]`,
which is 0 in every write cycle), which adds at least 0.153 ns. The netlist shows all
1,376 store WAD pins driven by a LUT4.

The interface check of `flow/check_io.py`, first run on the R44 routes, failed on two
paths on every seed. The release of the SDRAM pin registers' asynchronous reset took
up to 5.37 ns against 4.60 ns, because its source register lay up to 60 tiles from
the pins behind an inverter. The source is now an active-high register that drives the
reset inputs directly, held by `flow/floorplan.py` in a region of X116 to X124, Y84 to
Y92. The MDIO enable was up to 0.909 ns faster than MDC against a release with no
margin, and the master now releases a cycle later (40 ns).

### 15.2 Four seeds (R46)

R45 (commit e30302c) was stopped while placing, when the pin fixes came. R46 is the
netlist of commit 354aec1 (59,630 flip-flops, 32,383 LUT4, 7,455 CCU2C), placed and
routed by `sh flow/pnr.sh SEED` on seeds 1 to 4 side by side and judged by
`make release-checks`, which now also runs the interface check. Frequencies in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| post-place estimate of `clk` | | 80.76 | 84.67 | 75.47 | 79.07 |
| `clk` (array) | 100 | **101.55** | **102.36** | **100.52** | **102.47** |
| `clk_tx` | 125 | 150.35 | 167.36 | 163.11 | 156.47 |
| `geared_clock[0]` | 75 | 106.27 | 96.22 | 104.64 | 115.47 |
| `geared_clock[1]` | 75 | 98.38 | 96.15 | 106.78 | 114.69 |
| `geared_clock[2]` | 75 | 91.96 | 87.63 | 89.60 | 88.35 |
| `geared_clock[3]` | 75 | 114.38 | 115.93 | 113.70 | 96.13 |
| `eth_a_rxc` | 125 | 202.96 | 225.07 | 203.13 | 203.54 |
| `eth_b_rxc` | 125 | 155.40 | 168.10 | 221.88 | 207.94 |
| `spi_sck` | 25 | 150.88 | 142.65 | 126.94 | 138.81 |
| router1 time, s | | 607 | 673 | 594 | 663 |
| crossings, hold, interfaces | | met | met | met | met |

Every hold check has 0.059 ns or more after the assumed skew on every clock. The SDRAM
pin reset release now takes 1.64 to 1.84 ns against 4.60 ns, and the MDIO release
less MDC lies between -0.634 and 0.376 ns against -10 ns. The picture
`full_size_r46_placement.png` is seed 3.

The array clock met on every seed, but by 0.05 to 0.24 ns. Read at 106 MHz, the
thinnest paths were of three kinds: the dump packetizer's `taken` through the restart
test into its own reset (9.56 and 9.66 ns, two nets of 4 ns, seeds 1 and 3), the
trigger through the ignored-trigger test into its counter's carry enable (9.69 and
9.82 ns, seeds 1 and 3), and the converter SPI sequencer's job search, which took
`known & mode` from a LUT shared with the `pattern_on` outputs beside converter 3's
aligner (9.77 ns, seeds 2 and 4). The next commit gives `restart` a copy of `taken`
of its own, registers the ignored-trigger pulse, and registers `pattern_on` and
`pattern_off`, which also takes the logic out of the path into their synchronizers.

### 15.3 The fixes of the review and the sequencer (R47, R48)

R47 is the netlist of commit 2006aa0, with the fixes of DR-37 and DR-38 and the three
thin-path fixes above. Every seed missed the array clock: 99.49, 98.19, 91.99 and
95.52 MHz. On seeds 1, 2 and 4 the failing paths were in the converter SPI sequencer.
Registering `pattern_on` had not removed the shared logic: synthesis still formed the
register's input `known & mode` in a LUT that the job search also used, and that LUT
followed the register to the aligner of converter 2 or 3 (a 3.43 to 3.56 ns net back
to the search, -0.05 and -0.47 ns). On seed 2 the sequencer's `enabled` register sat
across the die from the selection logic (3.51 and 2.88 ns nets, -0.18 ns). Commit
fe83085 writes the two flags in the same statements as `known` and `mode` (equal to
`known & mode` in every cycle, asserted in simulation), so no logic is shared, and
passes the enables and requests through one more register beside the sequencer.

On seed 3 of R47 the failing path was the requantizer's fit test: the 32-bit
all-equal test of `shifted` through five LUT levels into the synchronous reset of
`limited`, with a 6.14 ns net into that reset (-0.87 ns).

R48 is the netlist of commit fe83085. Frequencies in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| post-place estimate of `clk` | | 84.37 | 64.13 | 77.07 | 84.37 |
| `clk` (array) | 100 | **110.04** | 82.21 | **106.13** | **110.74** |
| `clk_tx` | 125 | 170.85 | 169.35 | 178.19 | 171.56 |
| `geared_clock[0]` | 75 | 118.39 | 105.86 | 111.19 | 111.76 |
| `geared_clock[1]` | 75 | 102.66 | 114.89 | 110.85 | 99.30 |
| `geared_clock[2]` | 75 | 94.45 | 81.08 | 85.58 | 89.22 |
| `geared_clock[3]` | 75 | 90.83 | 105.41 | 111.40 | 104.19 |
| `eth_a_rxc` | 125 | 217.16 | 211.28 | 227.89 | 220.60 |
| `eth_b_rxc` | 125 | 216.54 | 206.61 | 185.77 | 208.86 |
| `spi_sck` | 25 | 148.32 | 147.45 | 136.57 | 131.58 |
| crossings, hold, interfaces | | met | met | met | met |

The sequencer paths are gone. Seed 2 missed on the requantizer fit test again, now
through a 6.73 ns net into the reset of `limited` (11.88 ns). The same path on two
placements is a cause, not a route sample, so commit 82e97ad forms the fit
test a stage early: the shifted value fits in eight bits when the biased bits at and
above 7 + shift all equal the sign, which is registered beside `shifted`, and only
the -128 check and the limit choice remain in front of `limited`. A simulation
assertion compares it with the old test on every valid value. The picture
`full_size_r48_placement.png` is seed 3.

### 15.4 Release run (R49)

`make release` ran from a clean clone of commit 792afde with an empty HOME, in 26 min
40 s: synthesis (59,623 flip-flops, 32,521 LUT4, 7,472 CCU2C, 1,611 TRELLIS_DPR16X4,
104 DP16KD, 104 MULT18X18D), then the four seeds side by side with the coverage,
netlist smoke, four-state and alignment-fault checks. A first start on commit f76abe9
was stopped when its top-level runs failed on the new requantizer assertion, which
fired in the first cycles after power-on before any reset (the registered stages start
random); commit 792afde makes that check wait for the first reset, as the unit's other
check does, which changes no synthesized logic. The summary
(`build/release/summary.txt`) reads:

```
seed     timing  crossings       hold         io  bitstream sha256
   1        met        met        met        met  524bb11644923492b2e0ee477bca498b2c09200f37e6a184af5f7fd9cde7b8ed
   2        met        met        met        met  4a84b507218d3ef479c49988a26f9bee22fabca4a1cc3484350f20fc2f86e5d4
   3        met        met        met        met  5787657ab4bffaf96f05f72e09f0d1616d21c736f845381adfa45620ad05cfda
   4        met        met        met        met  11a16798b3a8532da40403d1f31fcac77f702b53c892c6db43ec67344c9d1dd6
committed seed 3: met; other seeds meeting every check: 3 of 3 (at least 2 needed)
release: PASS
```

Frequencies in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| post-place estimate of `clk` | | 77.89 | 81.06 | 75.80 | 80.33 |
| `clk` (array) | 100 | **108.24** | **114.05** | **105.35** | **111.50** |
| `clk_tx` | 125 | 168.86 | 168.27 | 178.19 | 164.74 |
| `geared_clock[0]` | 75 | 117.40 | 109.94 | 106.39 | 104.68 |
| `geared_clock[1]` | 75 | 103.82 | 102.95 | 98.92 | 116.28 |
| `geared_clock[2]` | 75 | 87.80 | 92.47 | 95.63 | 86.93 |
| `geared_clock[3]` | 75 | 111.78 | 109.43 | 117.74 | 111.82 |
| `eth_a_rxc` | 125 | 222.87 | 239.98 | 226.76 | 221.34 |
| `eth_b_rxc` | 125 | 183.45 | 216.59 | 190.08 | 202.10 |
| `spi_sck` | 25 | 144.97 | 162.44 | 154.08 | 162.55 |
| router1 time, s | | 677 | 632 | 655 | 713 |

Every hold check has 0.059 ns or more after the assumed skew, every crossing is
within its bound, and every interface figure of `flow/check_io.py` within its budget
(SDRAM pin reset release 1.77 to 2.07 ns against 4.60, MDIO release less MDC -0.38
ns and above against -10). Line coverage is 97.2% over `rtl/`, the netlist smoke
test gave 13 and 13 beam frames and three complete dumps bit-exact in 555 s and
rejected its inverted pin, and the four-state run and the alignment-fault runs
passed (one strict expected failure, the CONV_STATUS fields during realignment).
The placement of seed 3 took 60,022 TRELLIS_COMB (71%), 59,502 TRELLIS_FF (71%),
1,611 TRELLIS_RAMW, 104 DP16KD, 104 MULT18X18D, 140 TRELLIS_IO, 73 IOLOGIC, 43
SIOLOGIC and 11 DCCA. The picture `full_size_r49_placement.png` is seed 3. Router1
gives another route of the same placement on a rerun, so these figures are one
sample of each seed; the four bitstreams (1.59 MB) are not committed.

## 16 Reproducible Route (R50)

### 16.1 Cause

A second `make release` from a clean clone of the release commit routed seed 3 at
108.54 MHz against R49's 105.35 MHz, with another bitstream. To find out why, the
netlist of commit 8fbd055 (the RTL and flow of 792afde) was placed and routed on seed
3 by `flow/pnr.sh` of that commit from two folders, and the route call was then
repeated on the written placement with one factor changed at a time.

Synthesis and placement are reproducible. `make synth` in two folders gave the same
netlist (SHA-256 a1f9fb41...), and the placement call gave the same `placed.json`
(9a3dcaf0...) and the same nextpnr checksum after placement (0x11ff503d) in both
folders. With `--threads 1`, `PYTHONHASHSEED=0` and the address randomization off
(`setarch -R`), every one of the 121,623 cells took the same site; the file and the
checksum differ only because nextpnr stores the thread setting in the placement and
numbers its names after it. The post-place estimate of `clk` is 75.80 MHz, as on R49
seed 3, so the release placement was most likely the same and only the route moved.

The route is a function of its call, not of chance. From the two folders it gave the
same route checksum (0xfae79261), routed netlist, configuration and bitstream
(a89741a6..., `clk` 106.77 MHz), with the address layout randomized and a random
Python hash seed in each process. Router1 orders its nets by name index and breaks
ties by its seeded random tags, so a change in how nextpnr numbers its names, or in
anything else that the router sees, changes the whole route. The route calls below
all start from the same `placed.json`. Each is compared by the arcs routed with and
without rip-up after 20,000 and 60,000 router iterations, which already differ when
the route differs.

| Run | Change to the route call of `flow/pnr.sh` | 20,000 | 60,000 | Route |
|---|---|---|---|---|
| x | none (folders `/work/...` and `/var/cache/.../dir2`) | 2811/17188 | 6716/53283 | reference |
| z | none, repeated later in the same folder | 2811/17188 | 6716/53283 | same |
| w | a variable of 3,000 characters added to the environment | 2811/17188 | 6716/53283 | same |
| q, v | `PYTHONHASHSEED=1`, `PYTHONHASHSEED=2` | 2811/17188 | 6716/53283 | same |
| p, n | `PYTHONPATH` of two clones at paths of 24 and 49 characters | 2811/17188 | 6716/53283 | same |
| l | `LANG=C` instead of `C.UTF-8` | 2810/17189 | 6762/53237 | other |
| r_ctl | output folder `build/exp/r_ctl` instead of `build/exp/x` (twice) | 2838/17161 | 6680/53319 | other, same in both |
| r_order | the placement's cells and nets written in reverse order, folder as r_ctl | 2839/17160 | 6702/53297 | other |
| r_thr1, r_thr8 | `--threads 1`, `--threads 8` (folder names of 16 characters) | 2882/17117 | 6742/53257 | other, same in both |
| e2, e3, r_env | `env -i` with a fixed set of variables; e3 with a long variable and a `MAKEFLAGS` outside, r_env with four cores (`taskset`) | 2799/17200 | 6844/53155 | other, same in all three |

The thread count, the Python hash seed, the address layout, `PYTHONPATH`, the folder
and the size of the environment leave the route unchanged. The locale and the text of
nextpnr's arguments change it, and so does the order of the written placement. The
Makefile gives nextpnr the same relative paths in every build, and `flow/pnr.sh`
writes and reads the placement in one order, but the environment comes from the shell
that starts `make`. The environment of R49 and of the second release run was not
recorded, so which variable differed cannot be shown. A locale that differs between
two sessions is enough to give another route of the same placement.

### 16.2 Fix

`flow/pnr.sh` now starts both nextpnr calls through `env -i` with `PATH=/usr/bin:/bin`,
`LC_ALL=C` and `PYTHONHASHSEED=0` (and `CLOCK_ARRIVAL` for the route call), and names
nextpnr by its full path. `flow/check_flow.py` runs `flow/pnr.sh` against a stand-in
nextpnr with a 1,000-character variable in the caller's environment and fails unless
each call sees exactly those variables; with `env` in place of `env -i` it failed on
both calls. The fixed environment gives another route of the same placement than the
old flow, so release 1.0's checksum cannot be rebuilt by the new flow.
`flow/release_summary.py` now records nextpnr's checksum after placement and after
routing beside each bitstream's SHA-256, and fails when a log has none.

### 16.3 Two clean clones (R50)

R50 is `make -o synth pack SEED=n` in two clones of commit 7651fa4, with the netlist of
commit 8fbd055 copied to `build/synth/bfc_top.json` (the nine-beam RTL of that commit
is not the release netlist). Clone A lies at `/var/cache/hualpen-bfc/flow-build/cloneA`
and ran from the usual shell. Clone B lies at a path 26 characters longer and ran with
`LANG=C` and a 700-character variable added, which gave another route in the old flow
(run l above).

Both clones gave the same files at every step of seed 3:

| Output of seed 3 | Clone A | Clone B |
|---|---|---|
| nextpnr checksum after placement | 0x11ff503d | 0x11ff503d |
| `placed.json` SHA-256 | 9a3dcaf0...709014 | 9a3dcaf0...709014 |
| nextpnr checksum after routing | 0xa5eb76e1 | 0xa5eb76e1 |
| `routed.json` SHA-256 | 904ea259...d52de | 904ea259...d52de |
| `bfc_top.config` SHA-256 | 9a0f45a5...b60c | 9a0f45a5...b60c |
| `bfc_top.bit` SHA-256 | a0cd2813b92498611d1dbaab1bf220139ef2987f44e357f8c6151d91eb6a6e79 | the same |
| `clk`, every check of `make release-checks` | 111.12 MHz, met | 111.12 MHz, met, same `io.txt` and `timing.txt` |

Before and after the fix, on the same placement of seed 3:

| Flow | Builds | Route checksum | `clk` (MHz) | Bitstream SHA-256 |
|---|---|---|---|---|
| 8fbd055, usual shell | two folders | 0xfae79261 | 106.77 | a89741a6...d29d116c, same in both |
| 8fbd055, `LANG=C` or another output folder | one each | other (runs l, r_ctl) | not routed to the end | |
| 7651fa4, `env -i` | two clean clones, one with `LANG=C` | 0xa5eb76e1 | 111.12 | a0cd2813...f4e357f8c6151d91eb6a6e79, same in both |

Seeds 1 and 2 were built in clone A alongside and checked by `make release-checks`.
`flow/release_summary.py 1 2 3 --committed 3` gave the lines below. Its verdict was
FAIL only because the testbench steps were not run with these seeds.

```
seed     timing  crossings       hold         io   placement       route  bitstream sha256
   1        met        met        met        met  0x34879225  0xea3e0d3a  402682ae81d8190007891518247dea263c82ef71d12e5fc7bb5f15186ce04724
   2        met        met        met        met  0x1848d60c  0x9f47452b  d2cde8c1d6b68bbf2d00d94a1704c1ff42953b3076223d96af3a183646e403a2
   3        met        met        met        met  0x11ff503d  0xa5eb76e1  a0cd2813b92498611d1dbaab1bf220139ef2987f44e357f8c6151d91eb6a6e79
```

`clk` reached 111.81, 109.93 and 111.12 MHz on seeds 1 to 3, and every other clock met
its target. The interface figures of each seed (`io.txt`) are the routed tables of
specification 10.4, written there by `make io-tables RUN=R50 SEEDS="1 2 3"`. Before
that, the check against the tables of R49 failed on 68 lines, among them the budget's
5.366 ns reset release (an R44 figure) and its 2.252 ns command path, against 2.104
and 2.778 ns on R50.

### 16.4 Not run

Seed 4 was not built, so the tables of specification 10.4 cover seeds 1 to 3. The
coverage, netlist smoke, four-state and alignment-fault steps were not run with R50,
and no whole `make release` ran from a clean clone after the fix; the two clones ran
`make pack` on the netlist of 8fbd055. Each `flow/pnr.sh` run took 35 to 37 minutes here,
four side by side with other work on the machine, against about 25 minutes for R49.
Which factor differed between R49 and the second release run is not known, because
neither run recorded its environment. The prose of specification 10.4 after the
budget table still gives R49's reference phase (3.762 to 4.942 ns), which
`flow/io_tables.py` does not check. Only the router's progress was compared for the
route calls of section 16.1 other than x, so their routed files were not compared.

## 17 Nine Beams (R51 to R52)

### 17.1 Legalisation

The first netlist with every nine-beam unit merged (commit c943405: 61,290 flip-flops,
33,496 LUT4, 7,740 CCU2C, 109 DP16KD) left the static placer in its strict legalisation
of 72,728 cells on all four seeds, as the netlists of R24 and R40 did. Release 1.0 had
legalised 71,015 cells (59,623 flip-flops) within two minutes. The growth came from the
transient unit (745 flip-flops), the network (425), the collector (228) and the register
block (186). Three probes were placed on seed 1 or 2 beside the stopped runs:

| Probe | Change | Result after the analytic placement |
|---|---|---|
| F1 | network and transient block RAMs spread over the whole fourth row instead of centred | not legalised after 25 min |
| F2 | transient block RAMs bound in the second row | not legalised after 25 min |
| inverted enables | the 812 flip-flops with an inverted clock enable made plain (netlist edit, placement only) | not legalised after 8 min |
| tile words | the 2,592 flip-flops of the engines' `delay_1` removed (netlist edit, placement only) | legalised; refinement under way after 7 min |

The strict legaliser rips up and re-places single cells around each cell that has no
legal site, with a growing radius, and stalls when the die is too full around the
solver's positions, which the flip-flop probe bears out. The engines' tile word was
registered twice: in the block RAM's output register and in a fabric register
`delay_1` behind it. Each engine now presents its tile read one cycle later, from
`row_now` and its own bus register instead of `row_ahead` and the bus input, so the
word leaves the block RAM's output register in the cycle in which it used to leave
`delay_1` (commit dc7e0b4). Every consumer (weights, covariance ring, dump word) sees
the same word in the same cycle, and `tests/engine` passed at both beam counts
(20 tests, 123 s). The netlist has 58,723 flip-flops.

The first fix alone (R52, 58,723 flip-flops) did not legalise on any seed, although the
probe netlist with the same flip-flops removed by a netlist edit had; with the
transient writer's restart fix on top (R53, 58,941 flip-flops) seed 1 legalised and met
every release check, with `clk` at 102.69 MHz, and seeds 2 to 4 did not. The outcome of
the legaliser therefore turns on small changes near this size. The channel tile's
1,024-bit arrival copy of the downconverter outputs was then removed: the downconverter
holds each output for 16 cycles, and the sample register now loads it in the last of
them, which an assertion checks (seen to fail with the load a cycle later). With 57,917
flip-flops (R54) all four seeds legalised in about 5 minutes. HeAP, tried on R53 with no
cell time-out, reached 99 s per iteration and spent over 8 minutes on its third, and was
stopped.

`git diff 792afde -- constraints/bfc_top.lpf flow/clocks.tsv` prints nothing: the pins,
banks, I/O standards and clock frequencies of release 2.0 are those of release 1.0.

### 17.2 Release runs (R55 to R57)

R55 ran `make release` from a clean clone of commit 18a71a6 with seed 3 committed. Every
seed legalised in about 5 minutes and routed, and seeds 1, 2 and 4 met every timing,
crossing, hold and interface check. Seed 3 missed the array clock by 0.167 ns:

    worst of u_core.u_regs -> u_core.u_regs: slack -0.167 ns
       cell  0.395  u_core.u_regs.timing.ring_remainder_TRELLIS_FF_Q_10/Q
       net   1.224  ...divider_state_..._CCU2C_S1_COUT.../A

The path runs from the ring remainder of the timing unit's restart divider through a
carry chain and four LUT levels into the divider's state register. The line coverage
(97.1%), the netlist smoke test, the four-state run and the alignment-fault cases met.
The recipe then stopped at the failed seed and wrote no summary, so a release with a
failed seed could not give its verdict. The recipe now ignores the sub-make's status and
leaves the verdict to `flow/release_summary.py`, which fails on any missing verdict
file. Because the flow gives the same route for the same netlist and seed (R50), the
committed seed was changed to 4 after R55 (commit 313b2be), and R56 on that commit was
stopped for the recipe fix. R57 is the release run of commit 2bd994f. It ran to its
summary in 39 min 8 s, which reads FAIL: seed 3 stopped in nextpnr at its timing
failure, so its `checks.txt` was never written, and the summary counts a missing verdict
file as an error rather than as a failed seed, although the committed seed and two of
the three others met every check.

| Seed | `clk` (MHz) | `clk_tx` | geared, lowest | receive, lowest | `spi_sck` | checks |
|---|---|---|---|---|---|---|
| 1 | 103.46 | 173.58 | 112.92 | 233.54 | 105.57 | all met |
| 2 | 101.95 | 174.49 | 116.06 | 209.16 | 110.50 | all met |
| 3 | 98.36 | 181.06 | 103.70 | 224.16 | 89.93 | `clk` missed |
| 4 | 108.08 | 165.84 | 118.47 | 238.83 | 97.18 | all met |

The figures are those of R55; R57 built the same four seeds from a clean clone of commit 2bd994f and gave the same figures, checks and seed 4 bitstream (SHA-256 faad50ab...). The placement picture of the released seed is
`full_size_r57_placement.png`.

## 18 Receive Status Mends (R58)

Commit f0ec891 mends three faults of the receive status and the register bus
(`runs/receive_status.md`): the receive reset now clears RX_FRAMES, the network unit
takes its link view from the register block's clock monitor instead of a watchdog of
its own, and the register bus's read word clears without a clock edge. The netlist
has 57,881 flip-flops (36 fewer) and 33,780 LUT4. R58 ran `make release` from a clean
clone of that commit with an empty HOME and committed seed 4, beside the nine-beam
full-length run on six threads, at a load average of 11 to 16. Every seed legalised in
about 5 minutes and the whole run took 59 min 3 s. The summary reads PASS:

    committed seed 4: met; other seeds meeting every check: 3 of 3 (at least 2 needed)
    release: PASS

| Seed | `clk` (MHz) | `clk_tx` | geared, lowest | receive, lowest | `spi_sck` | checks |
|---|---|---|---|---|---|---|
| 1 | 106.80 | 169.03 | 103.77 | 224.06 | 118.93 | all met |
| 2 | 104.54 | 157.70 | 111.83 | 150.11 | 105.89 | all met |
| 3 | 105.49 | 169.69 | 89.18 | 216.45 | 106.56 | all met |
| 4 | 104.20 | 158.70 | 111.21 | 225.28 | 106.50 | all met |

The worst hold slack after the assumed 0.3 ns skew is 0.017 ns (`clk_tx` on every seed,
a FIFO block RAM address, and `clk` on seed 4, a transient writer block RAM address).
The SDRAM pin reset release is 0.894 to 2.006 ns against 4.60 ns and the reference
reaches `ref_sample` 4.162 to 4.971 ns after the `clk` edge, within 2.00 to 8.00 ns.
Coverage (97.1%), the netlist smoke test (13 and 13 beam frames, three complete dumps,
inverted pin reported), the four-state run to 600 us (planted fault reported) and the
11 alignment-fault cases met. The restart divider path that failed seed 3 of R55 and
R57 met on every seed of R58; the divider is unchanged, so its margin still depends on
placement. The seed 4 bitstream has the SHA-256
aa1abc802b7c0cb2971436d13e732d0a05314a81913f0f23b578b86705839c88 (1,608,121 bytes),
and the specification's routed tables of section 10.4 are now those of R58
(`make io-tables RUN=R58 SEEDS="1 2 3 4"`). The placement picture of the released seed
is `full_size_r58_placement.png`.

## 19 Trigger at a Start (R59)

Commit a803406 makes the transient unit ignore and count a trigger in the three cycles
between a start or armed restart and its start strobe (`runs/trigger_at_start.md`).
It adds the timing unit's `start_pending` register as an output, one arrival register
in `bfc_core` and one term of `trigger_taken`. The netlist has 57,882 flip-flops (one
more) and 33,762 LUT4. R59 ran `make release` from a clean clone of commit 88c3031
(the RTL of a803406 with testbench changes) with an empty HOME and committed seed 4,
beside the unit and top-level testbenches and other simulations for its first 40
minutes. The whole run took 64 min 19 s, and the summary reads PASS:

    committed seed 4: met; other seeds meeting every check: 3 of 3 (at least 2 needed)
    release: PASS

| Seed | `clk` (MHz) | `clk_tx` | geared, lowest | receive, lowest | `spi_sck` | checks |
|---|---|---|---|---|---|---|
| 1 | 106.76 | 174.67 | 99.84 | 199.00 | 104.67 | all met |
| 2 | 109.41 | 142.25 | 104.57 | 219.25 | 102.63 | all met |
| 3 | 107.52 | 162.87 | 100.32 | 233.54 | 92.71 | all met |
| 4 | 105.71 | 148.39 | 118.68 | 223.66 | 111.78 | all met |

The worst hold slack after the assumed 0.3 ns skew is 0.017 ns (`clk_tx` on every seed,
a transmit FIFO block RAM address), and 0.059 ns on `clk`. The SDRAM pin reset release
is 0.684 to 2.204 ns against 4.60 ns, the SDRAM capture crossings 0.60 to 2.32 ns, and
the reference reaches `ref_sample` 3.531 to 5.537 ns after the `clk` edge, within 2.00
to 8.00 ns. Coverage (97.1%), the netlist smoke test (13 and 13 beam frames, three
complete dumps, inverted pin reported), the four-state run to 600 us (planted fault
reported) and the 11 alignment-fault cases met. The seed 4 bitstream has the SHA-256
6458f1a6a46e3ddb4c1fb770395b2eff875e04e081b2b0dbd5c83fe349bc9241 (1,604,268 bytes),
and the specification's routed tables of section 10.4 are now those of R59
(`make io-tables RUN=R59 SEEDS="1 2 3 4"`). No ECO was made. The placement picture of
the released seed is `full_size_r59_placement.png`.
