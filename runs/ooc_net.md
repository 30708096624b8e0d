# Out-of-context runs of the network unit

## 1 Unit and constraints

The run places and routes the whole network unit `bfc_net` of commit d8a8feb
on the LFE5U-85F-8BG756: both ports with their requantizers, beam
packetizers, transient frame buffers, framers, transmit FIFOs, MACs, loss
counters and receive status, the dump packetizer of port A, and the record
and transient port registers towards the transient unit. Out of context the
ports have no pads, so `flow/ooc/net_io_stub.sv` replaces the ODDRX1F and
IDDRX1F cells with one fabric register per pin. The clocks are set a third
above their rates in `flow/ooc/net.sdc`: 133.33 MHz for `clk`, 166.67 MHz for
`clk_tx` and for both receive clocks.

The run is `nice make ooc UNIT=net`, which runs `sh flow/ooc/net.sh 1` (Yosys
0.69 with read_slang and `synth_ecp5 -nowidelut`, nextpnr-ecp5
`--out-of-context`), `flow/ooc/net_replicas.py` on the synthesized netlist,
`flow/check_timing.py` and `flow/check_hold.py`. Every check passed.

## 2 Results

Seed 1 of d8a8feb gave the figures below, beside seeds 1 and 2 of 1aca942,
the unit before the transient frame path. Hold slack is the worst same-clock
slack from `check_hold.py` with its 0.30 ns skew margin.

| Commit, seed | clk (MHz) | clk_tx (MHz) | eth_a_rxc, eth_b_rxc (MHz) | Hold slack (ns) | Verdict |
|---|---|---|---|---|---|
| d8a8feb, 1 | 150.90 | 189.79 | 254.97, 247.40 | 0.059 | met |
| 1aca942, 1 | 149.63 | 175.62 | 252.59, 254.97 | 0.059 | met |
| 1aca942, 2 | 160.05 | 190.84 | 248.69, 253.87 | 0.017 | met |

`check_timing.py` printed the following for d8a8feb.

```
clock                                      target     fmax    slack
clk                                        133.33   150.90    0.873  met
clk_tx                                     166.67   189.79    0.731  met
eth_a_rxc                                  166.67   254.97    2.078  met
eth_b_rxc                                  166.67   247.40    1.958  met
```

The longest routed crossing of d8a8feb is 2.33 ns from `clk` to `clk_tx` (the
power-on reset into its synchronizer), well inside the 6.0 ns period of the
faster clock.

The design uses the resources below (nextpnr utilisation and Yosys cell
counts).

| Resource | d8a8feb | 1aca942 |
|---|---|---|
| TRELLIS_COMB | 6,972 (LUT4 5,270, CCU2C 537, DPR16X4 41) | 6,366 (LUT4 4,804, CCU2C 487, DPR16X4 41) |
| TRELLIS_FF | 9,391 | 8,572 |
| DP16KD | 24 | 20 |
| TRELLIS_RAMW | 41 | 41 |

The 24 block RAMs are the two payload double buffers (8), the two transient
frame buffers (4, 1,024 x 32 each), the dump staging store (2) and the two
FIFO frame stores (10). The 819 new flip-flops are the arrival registers of
the transient word, header, drop pulse and UDP ports of each port (2 x 137
bits), the record register (196 bits), and the header fields and read
pipeline of the two buffers. The 41 LUT RAM cells are the dump intake queue.

## 3 Replicated registers

`net_replicas.py` reads the synthesized JSON and checks, for each group of
registers that hold the same value, that every name is present, that every
bit comes from the Q pin of a TRELLIS_FF, and that no two names share a bit,
which is what opt_merge leaves when it merges two flip-flops. The groups are
the array reset copies of the dump packetizer and of each port's
requantizer, packetizer and framer, the transmit reset copies of each FIFO,
MAC synchronizer and loss counter, the power-on copies (now with those of the
transient buffers), the beam strobe and count of each port, the three
station ID copies and the three payload offsets of port A's framer. The run
printed the following.

```
array reset      4 names, 7 separate flip-flops
transmit reset   4 names, 8 separate flip-flops
power-on reset   3 names, 6 separate flip-flops
beam strobe      2 names, 2 separate flip-flops
beam count       2 names, 128 separate flip-flops
station ID       3 names, 48 separate flip-flops
payload offset   3 names, 36 separate flip-flops
net_replicas: PASS
```

On the first netlist of the arrival-register change the check failed: the
dump packetizer's station ID copy had no keep attribute, and opt_merge had
folded it into the copy of port B (16 shared bits). The copies are now
written in processes marked `(* keep *)`.

## 4 Worst paths

| Commit, seed | Clock | Path | Delay (ns) | Routing (ns) |
|---|---|---|---|---|
| d8a8feb, 1 | clk | port B framer's word index through the header word select into `word_held` | 6.63 | 4.55 |
| 1aca942, 1 | clk | port A framer's word index through the header word select into `word_held` | 6.68 | 4.43 |
| 1aca942, 2 | clk | the same path | 6.25 | 4.23 |
| d8a8feb, 1 | clk_tx | FIFO bank read into its holding register | 5.27 | 1.01 |
| 1aca942, 1 | clk_tx | FIFO bank read into its holding register | 5.69 | 1.43 |
| 1aca942, 2 | clk_tx | FIFO bank read into its holding register | 5.24 | 0.98 |

The transient path added no path to the top of either list. Of the transmit
clock path, 4.26 ns is the DP16KD clock-to-output time.

## 5 Earlier runs

Seeds 1 and 2 of commit b2e459a, whose dump packetizer took a word at the
boundary by dump_ready two cycles earlier (READY_LATENCY 1), met both
clocks: `clk` 146.63 and 150.15 MHz, `clk_tx` 175.44 and 182.72 MHz. With
READY_LATENCY 0 (commit 4e9d6b6) seed 1 met `clk` at 134.46 MHz and seed 2
missed it at 122.53 MHz. Its worst path read the head of the dump intake
queue, through the restart and take decision and the queue count adder,
into `dump_ready` (8.16 ns, 5.50 ns of routing). `dump_ready` now leaves the
word taken in the same cycle out of its count (commit 1aca942).

The first run of the arrival-register change (seed 1) missed both clocks:
`clk` 111.69 MHz and `clk_tx` 152.00 MHz. On `clk` the loss counter summed
the sent and lost steps, the FIFO balance and the pending losses in one
cycle (8.95 ns through four carry chains). It now registers its inputs and
spreads the sums over three stages. On `clk_tx` the MAC's CRC took its byte
through the FIFO's word buffer select and the new high or low byte select
(6.58 ns). The FIFO now hands the MAC a registered byte.

## 6 Beam packetizer pair select

The timing-driven route R30 A seed 1 (`runs/full_size_pnr.md` section 11) missed
100 MHz by 0.253 ns from port A's beam packetizer `offset_held` through five
LUTs into `payload_data`, 8.96 ns of its 10.25 ns in routing. The 13-bit
offset chose between an eight-word header select and a four-pair select of
the block RAM word in the cycle that loaded `payload_data`, and it fanned out
to all 16 output bits of both selects.

The header test and the header pair are now formed from `offset_read` a cycle
ahead, into `in_header` and `header_pair`, and `offset_held` is cut to the two
pair bits (`pair_held`). `payload_data` is then the pair select of
`store_held` and the header override, from registers beside it. The block RAM
output still goes straight into `store_held`. The payload latency stays three
cycles and every byte is unchanged (`tests/net`, `tests/top`).

A first form (commit 9f4388d) chose the header half or the block RAM word
into a 64-bit register behind the block RAM instead, which saved 10
flip-flops per packetizer. It put two LUTs after the block RAM's 4.26 ns clock
to output, and still one after `keep` was put on the header nets (commit
cf3681c). That path became the worst of `clk` at 6.79 to 7.00 ns in all four
runs. Commit ed11612
keeps the register behind the block RAM and costs 7 flip-flops per packetizer.

The runs below are `nice sh flow/ooc/net.sh SEED`, two seeds side by side.
Arrival is the latest data arrival at the D input of `payload_data`,
propagated from the SDF by the method of `flow/report_setup.py`.

| Commit, seed | clk (MHz) | clk_tx (MHz) | eth_a_rxc, eth_b_rxc (MHz) | Hold slack (ns) | `payload_data` (ns) | Verdict |
|---|---|---|---|---|---|---|
| 484c34b, 1 | 150.90 | 189.79 | 254.97, 247.40 | 0.059 | 5.84 | met |
| 9f4388d, 1 | 147.32 | 173.43 | 270.42, 258.20 | 0.059 | 3.24 | met |
| 9f4388d, 2 | 143.45 | 180.15 | 247.89, 265.53 | 0.059 | 2.90 | met |
| cf3681c, 1 | 142.96 | 189.04 | 266.24, 263.57 | 0.059 | 3.13 | met |
| cf3681c, 2 | 146.97 | 180.93 | 255.69, 270.71 | 0.059 | 3.29 | met |
| ed11612, 1 | 151.52 | 185.91 | 256.61, 275.56 | 0.059 | 3.19 | met |
| ed11612, 2 | 147.78 | 167.11 | 265.82, 249.38 | 0.059 | 2.88 | met |
| ed11612, 3 | 159.36 | 168.66 | 270.34, 285.39 | 0.017 | 3.23 | met |

The network RTL of 484c34b is that of d8a8feb, and its rerun gave the figures
of section 2 exactly. `check_timing.py` printed the following for ed11612.

```
seed 1:  clk      133.33   151.52    0.900  met
         clk_tx   166.67   185.91    0.621  met
seed 2:  clk      133.33   147.78    0.733  met
         clk_tx   166.67   167.11    0.016  met
```

The worst paths of ed11612 are below. On seed 3 the worst of `clk` starts at the
packetizer's block RAM, which was not read further.
Seed 2 of `clk_tx` meets by 0.016 ns on the FIFO bank read, which this change
does not touch. The block RAM's 4.26 ns clock to output leaves 1.74 ns for one
net at 166.67 MHz there.

| Seed | Clock | Path | Delay (ns) | Routing (ns) |
|---|---|---|---|---|
| 1 | clk | port A framer's word index through the header word select into `word_held` | 6.60 | 4.34 |
| 2 | clk | port B transient buffer's block RAM through one LUT into its holding register | 6.77 | 2.32 |
| 1 | clk_tx | FIFO bank read into its holding register | 5.38 | 1.12 |
| 2 | clk_tx | FIFO bank read into its holding register | 5.98 | 1.72 |
| 3 | clk | port B packetizer's block RAM through one LUT into a register | 6.27 | 1.83 |
| 3 | clk_tx | port A MAC transmit enable into the sent-frame counter | 5.92 | 4.63 |

Yosys `stat` (`synth_ecp5 -nowidelut`) of one packetizer alone and of the
unit gives the cost below.

| Netlist | LUT4 before | LUT4 after | TRELLIS_FF before | TRELLIS_FF after |
|---|---|---|---|---|
| `bfc_beam_packetizer` alone | 314 | 301 | 543 | 550 |
| `bfc_net` (`utilization.txt`, seed 1) | 5,270 | 5,266 | 9,391 | 9,405 |

nextpnr packs the unit into 6,968 TRELLIS_COMB against 6,972. The replica
check passed on every run.

## 7 Nine-Beam Unit

The network unit of the nine-beam image (one requantizer per port, a five-beam port B,
144-bit records, transient buffers of 1,280 and 1,024 words, six-RAM FIFOs) was placed out
of context with `sh flow/ooc/net.sh N` against 133.33 MHz on `clk` and 166.67 MHz on
`clk_tx`. The first build reached 123.46 MHz on `clk`: synthesis had put the five-beam
transient buffer's bank select behind the block RAM outputs. Each bank is now read into
a fabric register before the select, with no added latency.

| Seed | Commit | clk | clk_tx |
|---|---|---|---|
| 1 | bf9a3e5 (same logic as da701c9) | 140.98 MHz, met | 165.21 MHz, missed by 0.053 ns |
| 2 | ecdb264 | 147.58 MHz, met | 167.73 MHz, met by 0.038 ns |
| 3 | ecdb264 | 157.08 MHz, met | 167.87 MHz, met by 0.043 ns |

The `clk_tx` figure is limited, as in release 1.0, by the FIFO block RAM's clock-to-output
delay (4.26 ns) into its holding register. The fix would use the DP16KD output register,
which the project's simulation model and Yosys's mapping do not provide. On seed 1 the
script stopped at the timing miss, so its hold check did not run; seeds 2 and 3 met hold
and the replica check. Yosys counts 28 DP16KD (beam buffers 4 + 5, transient buffers 3 + 2,
dump store 2, FIFOs 6 + 6), 7,317 TRELLIS_COMB and 9,792 flip-flops.

## 8 Not checked

The RGMII output and input cells and their pin timing are replaced by
stand-ins and belong to the interface budget. The asynchronous reset paths
into `clk_tx` and the receive clocks are not timed by nextpnr. Only seed 1
of d8a8feb was run, seeds 1 and 2 of the commits of section 6 and seed 3 of
ed11612 alone. The
arrival times of section 6 were propagated with a short script built on
`flow/report_setup.py` that is not kept in the tree. The routes
between the network and the transient unit are not part of this run, because
the transient unit is placed in another run (`runs/ooc_transient.md`). At full size the unit has not been placed
since the arrival-register change.
