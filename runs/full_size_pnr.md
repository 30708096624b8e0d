# Full-Size Place and Route

## 1 Runs

The whole design was synthesized and placed at full size on the LFE5U-85F-8BG756 with
the real pins of `constraints/bfc_top.lpf`. Synthesis is Yosys 0.69 `synth_ecp5
-nowidelut` through `flow/synth.tcl`, place and route nextpnr-ecp5 0.11.1 `--85k
--package CABGA756 --speed 8 --placer static`. Three groups of runs were made.

| Run | Netlist | Router and options | Seed | Outcome |
|---|---|---|---|---|
| T1 | working tree before the engine landed | router1, timing-driven | 1 | killed at the 90 min limit of the run, 43,066 arcs still unrouted after 4,256 s of routing |
| T2 | same as T1 | router2, timing-driven | 1 | killed at the 90 min limit, 17,117 wires still overused after 11 iterations |
| T3 | same as T1 | router2, `--no-tmdriv --timing-allow-fail` | 1 | stopped after 17 router iterations at 4,647 overused wires, no longer falling |
| R1 | commit 69e228d | router2, timing-driven (`flow/pnr.sh`) | 1 | stopped after 10 router iterations at 18,228 overused wires, to free the machine |
| R2 | commit 69e228d | router2, timing-driven (`flow/pnr.sh`) | 2 | fewest overused wires 3,804 at iteration 16, then rising to 14,554 at iteration 34, when it was stopped |
| R3 | commit 69e228d | router2, `--no-tmdriv --timing-allow-fail` | 1 | fewest overused wires 4,667 at iteration 12, then rising to 13,549 at iteration 29, when it was stopped |

The T runs used a netlist synthesized from the working tree while the engine array was
still being changed, so only their utilization and routing behaviour are kept here. The
R runs were made from a clean worktree of commit 69e228d with `make synth` and
`sh flow/pnr.sh SEED build/synth/bfc_top.json build/pnr/seedSEED`.

## 2 Utilization

The packed design of commit 69e228d uses the resources below (nextpnr log of R1, the
same for every seed). The plan's estimates are given beside them.

| Resource | Used | Device | Share | Plan estimate |
|---|---|---|---|---|
| TRELLIS_COMB (LUT4 sites) | 46,444 | 83,640 | 55% | 47,300 LUTs |
| TRELLIS_FF | 61,269 | 83,640 | 73% | |
| TRELLIS_RAMW (LUT RAM write ports) | 768 | 10,455 | 7% | |
| DP16KD | 93 | 208 | 44% | 132 |
| MULT18X18D | 104 | 156 | 66% | 104 |
| TRELLIS_IO | 140 | 365 | 38% | 180 pins (an LVDS pair is one I/O cell) |
| CLKDIVF | 4 | 4 | 100% | 4 |
| ECLKSYNCB | 4 | 10 | 40% | 4 |
| EHXPLLL | 1 | 4 | 25% | 1 |

Synthesis of 69e228d took 346 s and reported 26,173 LUT4, 6,633 CCU2C, 768
TRELLIS_DPR16X4, 61,295 flip-flops, 93 DP16KD, 104 MULT18X18D, 36 IDDRX2F and 36
DELAYF (eight data lanes and the frame lane of each converter; the bit clock drives the
edge clock).

## 3 Timing after placement

nextpnr's estimates after placement, before routing, were the following (MHz).

| Clock | Target | R1 | R2 | R3 |
|---|---|---|---|---|
| `clk` (array) | 100 | 57.52 | 52.35 | 44.21 (not timing-driven) |
| `clk_tx` | 125 | 122.96 | 117.81 | 143.00 |
| `geared_clock[0]` | 75 | 46.15 | 61.47 | 73.15 |
| `geared_clock[1]` | 75 | 62.88 | 80.04 | 97.40 |
| `geared_clock[2]` | 75 | 65.89 | 73.05 | 83.27 |
| `geared_clock[3]` | 75 | 76.99 | 98.59 | 103.06 |
| `eth_a_rxc` | 125 | 215.33 | 268.96 | 286.12 |
| `eth_b_rxc` | 125 | 252.91 | 237.98 | 246.73 |
| `spi_sck` | 25 | 108.99 | 112.03 | 123.73 |

No run reached a legal route, so no routed timing, critical path report, hold check or
crossing check exists. The router2 log of R2 shows the overuse falling to its lowest
point and then climbing again as the congestion penalties grow:

    Info:     iter=1 wires=1091009 overused=81979 overuse=99686 archfail=NA
    Info:     iter=11 wires=1191721 overused=5259 overuse=5278 archfail=NA
    Info:     iter=16 wires=1202044 overused=3804 overuse=3814 archfail=NA
    Info:     iter=26 wires=1223579 overused=6145 overuse=6203 archfail=NA
    Info:     iter=31 wires=1240619 overused=10835 overuse=10977 archfail=NA

## 4 Cause

The design is dominated by flip-flops: 61,269 of 83,640 (73%) against 55% of the LUT
sites, above the 70% density the static placer aims at. The engine array alone holds
41,011 flip-flops (the final out-of-context run of the array, runs/ooc_engine.md), about
1,700 per engine with its share of the channel tile and collector, of which 432 per engine delay the 108-bit tile word for four cycles until
its product arrives and 272 hold the two-stage covariance adder. Every slice that holds
these registers also needs routing for each input, so the router runs out of wires
around the engine rows: both timing-driven routers were still far from a legal route
after 70 to 90 minutes.

## 5 Fix that follows

The tile-word delay lines become LUT-RAM delay lines (27 TRELLIS_DPR16X4 instead of 432
flip-flops per engine, about 10,000 flip-flops less in the array), and the covariance
adder's second stage is merged with the write-back register. The next full-size runs
are made from that change.

## 6 Placement

The picture `full_size_r2_placement.png` shows the placement of R2. It was drawn by
`flow/placement_png.py` from a placement-only rerun of R2's netlist and seed
(`--no-route --write`), which reproduced R2's estimate of 52.35 MHz for `clk`. Each tile
takes the colour of the unit that owns most of its cells: engine array red (63,970
cells), downconverters green (13,282), capture yellow (11,476), network blue (11,153),
registers and timing orange (6,348), top-level cells purple (2,663). The engine array
covers most of the die, and the downconverters, network and registers sit along the
top edge and the right side.

## 7 Not run or not checked

No run produced a legal route, so no hold check, crossing check or bitstream comes
from a full-size run yet.
