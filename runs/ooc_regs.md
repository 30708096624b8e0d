# Register block out of context

The register block (`bfc_regs`: SPI slave, register bus and file, station
timing, clock monitors and reset control) was placed and routed alone on the
LFE5U-85F-8BG756 with every clock a third above its nominal rate. The run is
`flow/ooc/regs.sh`, which synthesizes with `synth_ecp5`, runs nextpnr-ecp5
0.11.1 out of context on seeds 1 to 4 and summarizes the reports with
`flow/ooc/regs_report.py`. Clock targets are set in `flow/ooc/regs_clocks.py`.

## Result

The latest run, `OUT=build/regs2/ooc flow/ooc/regs.sh`, is of the block with
the reference phase, the PPS flywheel, the restart divider ahead of the
expected cycle and PPS_ERRORS. It met every clock on all four seeds.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk | 133.3 | 162.6 | 157.6 | 153.9 | 155.9 |
| spi_sck | 33.3 | 140.0 | 126.4 | 121.1 | 129.8 |
| geared_clock[0..3] | 100.0 | 492.6 min | 460.8 min | 474.2 min | 512.0 min |
| rxc_a | 166.7 | 498.5 | 416.3 | 581.4 | 474.8 |
| rxc_b | 166.7 | 584.5 | 617.7 | 586.9 | 538.5 |
| clk_tx | 166.7 | 599.5 | 508.9 | 558.7 | 502.8 |

On every seed the critical path of clk runs from `register_bus.bus_address`
through the read multiplexer, as before, and not through the timing unit.

Utilisation after synthesis was 3,406 LUT4, 598 CCU2C, 422 PFUMX, 28 L6MUX21
and 3,409 TRELLIS_FF, with no block RAM or multiplier. nextpnr packed this into
4,772 TRELLIS_COMB and 3,409 TRELLIS_FF. The previous block took 3,227 LUT4,
551 CCU2C and 3,191 TRELLIS_FF, so the timing changes added about 180 LUT4 and
220 flops. The architecture estimate for the register bus, PPS timestamps and
clock monitors is 1,500 LUTs, so the block is about three times over it. Half
of the logic is the read multiplexer over some 2,600 readable register bits,
which Yosys maps at close to one LUT4 per bit.

## Runs that decided something

The first run (seed 1) failed on the array clock.

```
ERROR: Max frequency for clock             'clk': 128.87 MHz (FAIL at 133.33 MHz)
Info:   clk-to-q  0.40  0.40 Source register_bus.bus_address_TRELLIS_FF_Q_13.Q
Info:      setup  0.00  7.76 Source register_file.int_length_TRELLIS_FF_Q_2.CE
Info: 1.49 ns logic, 6.27 ns routing
```

The register file decoded a write and checked the INT_LENGTH range in the
same cycle as it enabled the target register, and the enables are spread over
the whole block. The write decode was moved into a register stage, so every
register enable now comes from a flop and a write takes effect one cycle
later.

The second run passed seeds 1, 2 and 4 by a few MHz and failed seed 3 at
120.09 MHz. The critical path was then the read multiplexer, six LUT levels
with 6.84 ns of routing from `bus_address` to `bus_read_data`. The multiplexer
was split into a registered 32-word stage and an 8-word stage. A read now takes
two cycles in the register file, which the SPI timing absorbs, and the split
also cut synthesis from 3,551 to 3,227 LUT4.

| Run | Change | clk seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| 1 | none | 128.9 | not run | not run | not run |
| 2 | registered write decode | 140.8 | 135.5 | 120.1 | 134.6 |
| 3 | two-stage read multiplexer | 154.8 | 148.1 | 153.8 | 147.4 |
| 4 | reference phase, flywheel, restart divider at the latch point, PPS_ERRORS | 162.6 | 157.6 | 153.9 | 155.9 |

## Clock crossings

nextpnr does not constrain paths between unrelated clocks. It reports them
and the worst routed delay over the four seeds of run 4 is listed below for
every crossing that exists in the block.

| Crossing | Kind | Worst routed delay, ns | Allowed |
|---|---|---|---|
| spi_sck rise to clk | request fields captured after the toggle has passed two flops | 2.88 | 40 (half an SCK period and two array cycles) |
| spi_sck fall to clk | request toggle into its synchronizer | 1.14 | metastability only |
| clk to spi_sck fall | read word loaded into the MISO shifter | 1.63 | 250 (8 SCK periods less 7 array cycles) |
| geared_clock, rxc, clk_tx to clk | 4-bit Gray edge count into its synchronizer | 1.16 | one source period, 7.5 ns at 133 MHz |
| clk to geared_clock, rxc, clk_tx | power-on reset into reset synchronizers | 7.12 | none, asynchronous assertion |

The allowed figures follow from the frame timing and are not checked by a
script in this run. The reset assertion paths end on the LSR of the first
synchronizer flop and are released on the destination clock.

## Reference pin into the fabric

The reference pin AD1 (LLC_GPLL0T_IN) drives the EHXPLLL and the fabric
flop `ref_sample` together. `flow/ooc/regs_reference.sh` places
`flow/ooc/regs_reference.sv` on the real pins with `constraints/bfc_top.lpf`.
It holds the PLL of `bfc_top` (CLKOP only), the PPS input register, the
`ref_sample` flop and the timing unit, and the script fails when nextpnr
reports no routed path from the pin to `ref_sample`. The run with
`OUT=build/regs2/reference` placed and routed without error and reported
the path below.

| Segment | Delay, ns |
|---|---|
| pad AD1 (X0/Y92 PIOC) to `ref_sample` (X2/Y84), routing | 1.02 |
| clk at this flop against the reference at the pin | not reported by nextpnr |

The route exists and is short, but the placement condition of the interface
budget (reference transition at least 2.0 ns from every clk edge) cannot be
judged from it, because nextpnr does not give the PLL output phase and the
clock tree delay against the pin. The whole design must be checked the same
way once integrated, since the flop can be placed elsewhere there.

## Not covered

Hold time was not reported by nextpnr for these runs. The block was timed
without its I/O cells, so the SPI pin timing and the PPS input register are
not part of these figures.
