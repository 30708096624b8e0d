# Downconverter Array Out of Context

## 1 Runs

The 32-element downconverter (`bfc_ddc_array` with `bfc_ddc_sequencer`, `bfc_ddc_span`
and 32 `bfc_ddc_element`) was synthesized and placed alone with `flow/ooc/ddc.sh`,
which `make ooc UNIT=ddc` runs on seed 1. The clock is constrained to 133 MHz, a
third above the 100 MHz array clock. Tools were Yosys 0.69 (`synth_ecp5 -nowidelut`)
and nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8 --out-of-context
--freq 133`, default placer). Seeds 2 and 3 were run with `sh flow/ooc/ddc.sh 2` and
`sh flow/ooc/ddc.sh 3`. The coefficient package was the one generated from
`model/gen_ddc_coefficients.py` (DDC_ACC_WIDTH 31, DDC_OUTPUT_SHIFT 14).

The three seeds of the final RTL are listed below. Wall time covers synthesis
(20 to 21 s) and place and route.

| Seed | Fmax (MHz) | Slack at 133 MHz (ns) | Worst path | Wall time |
|---|---|---|---|---|
| 1 | 165.56 | 1.479 | `u_span.expected_count` to `u_span.run` (count continuity) | 3 min 02 s |
| 2 | 158.00 | 1.190 | `count` to `u_sequencer.start_valid` (count continuity) | 3 min 01 s |
| 3 | 166.47 | 1.512 | `folded` through MULT18X18D to `product` | 2 min 58 s |

## 2 Utilization

The figures below are from the nextpnr log of seed 1 and are the same for every
seed. The planning estimate of the Station Beamformer Architecture (section 3) is
given beside them.

| Resource | Used | Plan estimate |
|---|---|---|
| LUT4 before packing | 6,598 (logic 2,692, carry 1,602, RAM 1,536, RAMW 768) | 11,200 |
| TRELLIS_COMB after packing | 6,904 | |
| TRELLIS_RAMW | 384 | |
| TRELLIS_FF | 6,280 | |
| DP16KD | 0 | 16 |
| MULT18X18D | 32 | 32 |

Each element holds its last 32 samples twice in TRELLIS_DPR16X4 LUT RAM (12 cells, one
copy per read port), so the unit uses no block RAM. The 768 RAMW LUTs are the write
slices of those cells and cannot carry other logic.

## 3 Critical Paths

Seed 2 gives the lowest Fmax. Its worst path is the 64-bit count continuity compare
feeding the valid-run counters and the start flag, all in LUTs:

```
Info:   clk-to-q  0.40  0.40 Source count_TRELLIS_FF_Q_17.Q
Info:    routing  0.85  1.25 Net count[17] (88,3) -> (89,4)
  ... five LUT4 levels in u_span ...
Info:      logic  0.18  6.21 Source u_sequencer.span_valid_LUT4_Z.F
Info:    routing  0.12  6.33 Net span_valid[1] (82,5) -> (82,5)
Info:      setup  0.00  6.33 Source u_sequencer.start_valid_TRELLIS_FF_Q_3.DI
Info: 1.48 ns logic, 4.85 ns routing
Info: Max frequency for clock 'clk': 158.00 MHz (PASS at 133.00 MHz)
```

Seed 3 is limited by the multiplier itself, which nextpnr models as 3.07 ns from
input to output with no internal register:

```
Info:   clk-to-q  0.40  0.40 Source g_converter[3].g_lane[5].u_element.folded_TRELLIS_FF_Q_12.Q
Info:    routing  1.26  1.65 Net g_converter[3].g_lane[5].u_element.folded[11] (54,11) -> (44,10)
Info:      logic  3.07  4.72 Source g_converter[3].g_lane[5].u_element.folded_MULT18X18D_B9.P8
Info:    routing  1.29  6.01 Net g_converter[3].g_lane[5].u_element.folded_MULT18X18D_B9_P9[8] (44,10) -> (56,11)
Info:      setup  0.00  6.01 Source g_converter[3].g_lane[5].u_element.product_TRELLIS_FF_Q_13.M
Info: Max frequency for clock 'clk': 166.47 MHz (PASS at 133.00 MHz)
```

## 4 Failed First Run

The first run (seed 1) missed 133 MHz at 132.00 MHz. The per-converter copies of the
sequencer's control registers had been marked with `(* keep *)` on their variable
declarations, which keeps the wires but not the flip-flops, and `opt_merge` folded
the four copies into one. A single coefficient register then drove the multipliers
of all four converters across the die:

```
Info:   clk-to-q  0.40  0.40 Source u_sequencer.g_control[3].coefficient_copy_TRELLIS_FF_Q_5.Q
Info:    routing  3.26  3.65 Net coefficient[25] (91,9) -> (54,34)
Info:      logic  3.07  6.72 Source g_converter[0].g_lane[7].u_element.folded_MULT18X18D_B9.P17
Info:    routing  0.86  7.58 Net g_converter[0].g_lane[7].u_element.folded_MULT18X18D_B9_P9[17] (54,34) -> (54,32)
ERROR: Max frequency for clock 'clk': 132.00 MHz (FAIL at 133.00 MHz)
```

The keep attribute was moved onto the `always_ff` processes of the copies, which
Yosys does honour, and each multiplier was given its own kept coefficient register
one stage later, so that the route into the multiplier starts next to it.

The table below compares the two runs on seed 1, with flip-flop counts from the
Yosys statistics.

| Run | Coefficient registers | TRELLIS_FF | Fmax seed 1 (MHz) |
|---|---|---|---|
| First | one, after merging | 5,581 | 132.00, failed |
| Final | four per-converter copies and one per multiplier | 6,280 | 165.56 |

A later change registers the fold, the coefficient and the product inside the
MULT18X18D (input registers A and B, output register) through `bfc_multiplier`, with
the latency unchanged. The per-multiplier coefficient copy goes with it, because the
block's input register now sits at the multiplier. Seed 1 after the change (commit
f609173):

| Run | TRELLIS_FF | TRELLIS_COMB | Fmax seed 1 (MHz) | Worst path |
|---|---|---|---|---|
| Fabric registers | 6,280 | 6,904 | 165.56 | count continuity |
| Registers in the MULT18X18D | 4,296 | 6,903 | 169.61 | `count` into the span tracker and `start_valid` |

The netlist simulation below was made before this change.

## 5 Netlist Simulation

The synthesized netlist of seed 1 (`write_verilog` of the Yosys JSON) was simulated once
in Icarus with the testbench of `tests/ddc`, using the ECP5 cell models of the Yosys
installation and a plain signed multiplier standing in for MULT18X18D. The span,
restart and boundary scenes gave 300, 314 and 618 outputs, every one equal to the
model (268 s, 320 s and 574 s). No committed script repeats this run, and the routed
netlist was not simulated.

## 6 Not Covered

Out of context, nextpnr builds no global clock network and leaves the unit's ports
unplaced, so paths from and to the ports and clock skew are not timed. Hold was not
checked, because nextpnr checks setup only. In the full-size run R14 of
`runs/full_size_pnr.md` the count-continuity compare into `start_valid` became the
array clock's worst path (12.74 ns), so the margin seen here does not carry over.
