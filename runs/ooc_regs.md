# Register block out of context

The register block (`bfc_regs`: SPI slave, register bus and file, station
timing, clock monitors and reset control) was placed and routed alone on the
LFE5U-85F-8BG756 with every clock a third above its nominal rate. The run is
`flow/ooc/regs.sh`, which synthesizes with `synth_ecp5`, runs nextpnr-ecp5
0.11.1 out of context on seeds 1 to 4 and summarizes the reports with
`flow/ooc/regs_report.py`. Clock targets are set in `flow/ooc/regs_clocks.py`.

## Result

The final run of `flow/ooc/regs.sh` met every clock on all four seeds.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk | 133.3 | 154.8 | 148.1 | 153.8 | 147.4 |
| spi_sck | 33.3 | 139.0 | 129.7 | 149.3 | 130.7 |
| geared_clock[0..3] | 100.0 | 539.4 min | 478.7 min | 552.8 min | 463.6 min |
| rxc_a | 166.7 | 606.8 | 451.9 | 484.0 | 473.5 |
| rxc_b | 166.7 | 464.0 | 527.1 | 666.2 | 474.8 |
| clk_tx | 166.7 | 602.8 | 527.7 | 520.3 | 572.7 |

Utilisation after synthesis was 3,227 LUT4, 551 CCU2C, 402 PFUMX, 63 L6MUX21
and 3,191 TRELLIS_FF, with no block RAM or multiplier. nextpnr packed this into
4,495 TRELLIS_COMB and 3,191 TRELLIS_FF. The architecture estimate for the
register bus, PPS timestamps and clock monitors is 1,500 LUTs, so the block is
about three times over it. Half of the logic is the read multiplexer over some
2,600 readable register bits, which Yosys maps at close to one LUT4 per bit.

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

## Clock crossings

nextpnr does not constrain paths between unrelated clocks. It reports them
and the worst routed delay over the four seeds is listed below for every
crossing that exists in the block.

| Crossing | Kind | Worst routed delay, ns | Allowed |
|---|---|---|---|
| spi_sck rise to clk | request fields captured after the toggle has passed two flops | 2.69 | 40 (half an SCK period and two array cycles) |
| spi_sck fall to clk | request toggle into its synchronizer | 1.39 | metastability only |
| clk to spi_sck fall | read word loaded into the MISO shifter | 1.57 | 250 (8 SCK periods less 7 array cycles) |
| geared_clock, rxc, clk_tx to clk | 4-bit Gray edge count into its synchronizer | 1.14 | one source period, 7.5 ns at 133 MHz |
| clk to geared_clock, rxc, clk_tx | power-on reset into reset synchronizers | 6.75 | none, asynchronous assertion |

The allowed figures follow from the frame timing and are not checked by a
script in this run. The reset assertion paths end on the LSR of the first
synchronizer flop and are released on the destination clock.

## Not covered

Hold time was not reported by nextpnr for these runs. The block was timed
without its I/O cells, so the SPI pin timing and the PPS input register are
not part of these figures.
