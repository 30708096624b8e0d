# Out-of-context run of the port A transmit path

## 1 Unit and constraints

The run places and routes the transmit path of port A alone on the
LFE5U-85F-8BG756: one requantizer (four beams), the beam packetizer, the dump
packetizer, the frame builder, the transmit FIFO and the MAC (`flow/ooc/net_ooc.sv`).
The RGMII cells and the receive status are not included. Both clocks are
constrained a third above their own frequency in `flow/ooc/net.sdc`, 133.33 MHz
for the array clock `clk` and 166.67 MHz for the transmit clock `clk_tx`.

The run is `sh flow/ooc/net.sh SEED` (Yosys 0.69 with read_slang and
`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11.1 `--out-of-context`), followed by
`flow/check_timing.py` and `flow/check_hold.py` on the routed result.

## 2 Results

Seeds 1, 2 and 3 of the final RTL gave the figures below. Hold slack is the
worst same-clock slack from `check_hold.py` with its default clock skew
margin of 0.30 ns.

| Seed | clk Fmax (MHz) | clk_tx Fmax (MHz) | Hold slack clk (ns) | Hold slack clk_tx (ns) | Verdict |
|---|---|---|---|---|---|
| 1 | 162.63 | 191.09 | 0.059 | 0.059 | met |
| 2 | 162.00 | 199.72 | 0.059 | 0.061 | met |
| 3 | 163.37 | 198.57 | 0.059 | 0.061 | met |

The packed design of seed 1 uses the resources below (nextpnr device
utilisation, Yosys cell counts in parentheses).

| Resource | Used |
|---|---|
| TRELLIS_COMB (LUT4 2,522, CCU2C 206, DPR16X4 4) | 3,108 |
| TRELLIS_FF | 2,737 |
| DP16KD | 11 |
| TRELLIS_RAMW | 4 |

The eleven block RAMs are the payload double buffer (4), the dump staging
store (2) and the FIFO frame store (5). Yosys synthesis of the whole network
unit `bfc_net` (two ports, RGMII cells and receive status included) gives
4,557 LUT4, 464 CCU2C, 8 DPR16X4, 5,370 flip-flops and 20 DP16KD.

## 3 Worst paths

The worst array-clock path of seeds 2 and 3 is the payload store read into its
holding register, 6.17 ns, of which 4.44 ns is the DP16KD clock-to-output time.
Seed 1 ends on the frame builder's header word select (6.15 ns, 4.13 ns of it
routing). The worst transmit-clock path is a FIFO bank read into its holding
register (5.01 to 5.04 ns, 4.26 ns in the block RAM) for seeds 2 and 3, and the
FIFO output buffer through the MAC state logic for seed 1 (5.23 ns).

```
Info: Max frequency for clock 'clk_tx': 191.09 MHz (PASS at 166.67 MHz)
Info: Max frequency for clock    'clk': 162.63 MHz (PASS at 133.33 MHz)
Info: Max delay posedge clk    -> posedge clk_tx: 0.94 ns
Info: Max delay posedge clk_tx -> posedge clk   : 1.11 ns
```

Every path between the two clocks is a Gray-coded pointer or count, or the
alive flag, launched from a register and captured by the first synchronizer
stage with no logic between. The longest routed crossing is 1.11 ns, well
inside the 6.0 ns transmit period, so the Gray words keep their one-bit
change at the capture.

## 4 Runs that failed

The first four rounds missed timing. None of the fixes changed the function,
and the unit testbench passed after rounds 2, 3 and 5.

| Round | Change | clk (MHz) | clk_tx (MHz) |
|---|---|---|---|
| 1 | first version, seed 1 | 103.24 | 74.27 |
| 2 | FIFO fetched by frame length, requantizer bias registered | 115.15 | 143.25 |
| 3 | FIFO banks read into registers, payload stores held one cycle | 134.81 to 140.73 | 171.91 to 175.65 |
| 4 | two-step header byte select, seed 3 | 131.60 | 198.02 |
| 5 | saturation by sign-extension test, one more register | 162.00 to 163.37 | 191.09 to 199.72 |

In round 1 the FIFO decided each fetch from the last-byte flag coming out of
the block RAM (4.26 ns clock-to-output), through the five-bank output mux, a
frame count adder and the RAM enable. The read side now takes each frame's
length from a 16-entry LUT RAM written with the frame count that publishes it,
fetches by length two cycles ahead of a four-entry output buffer, and reads
every bank into its own register before the bank select. The requantizer's
bias came from a subtractor and a decoder in front of the adder. It is now a
per-bit function of the shift, registered. In round 3 the payload sources
selected bytes straight from the block RAM output, and a holding register was
added in both packetizers and a third stage in the frame builder. Round 4
failed on seed 3 in the requantizer's saturation stage, where two 39-bit
comparisons fed the write enable of the collected bytes. The range test is
now a check that bits 38 to 7 equal the sign, registered before the collect.

## 5 Not checked

The RGMII output and input cells and their pin timing are not part of this
run and belong to the interface budget. The receive status unit, with its
crossings from the receive clocks, was synthesized but not placed alone. The
transmit reset synchronizer is outside the unit, so the asynchronous reset
path into `clk_tx` is not timed here. Only seeds 1 to 3 were run.
