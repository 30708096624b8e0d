# Register block out of context

The register block (`bfc_regs`: SPI slave, register bus and file, station
timing, clock monitors and reset control) was placed and routed alone on the
LFE5U-85F-8BG756 with every clock a third above its nominal rate. The run is
`flow/ooc/regs.sh`, which synthesizes with `synth_ecp5`, runs nextpnr-ecp5
0.11.1 out of context on seeds 1 to 4 and summarizes the reports with
`flow/ooc/regs_report.py`. Clock targets are set in `flow/ooc/regs_clocks.py`.

## Result

The latest run is of commit b1cf87b, in which the block registers every
status input from the other units, gathers the read over one more registered
stage, takes PPS through a second register with the cycle made up, gives
each consuming unit its own reset and strobe flops, and adds the two PHY
management masters. It was run on two seeds with
`SEEDS="1 2" OUT=build/regs/ooc bash flow/ooc/regs.sh` and met every clock on
both.

| Clock | Target MHz | Seed 1 | Seed 2 |
|---|---|---|---|
| clk | 133.3 | 147.7 | 165.5 |
| spi_sck | 33.3 | 125.9 | 139.4 |
| geared_clock[0..3] | 100.0 | 474.2 min | 544.1 min |
| rxc_a | 166.7 | 519.2 | 662.7 |
| rxc_b | 166.7 | 641.4 | 524.7 |
| clk_tx | 166.7 | 597.4 | 529.4 |

The critical path of clk on seed 1 runs from a block select register
(`register_file.block_address`) through the 32-word block multiplexer into
`block_word` (6.77 ns, 5.48 ns of it routing). On seed 2 it runs from the
flywheel's next-state multiplexer of pps_count into the adder of `pps_next`
(6.04 ns).

```
Info:      setup  0.00  6.77 Source register_file.block_word_TRELLIS_FF_Q_74.DI
Info: 1.29 ns logic, 5.48 ns routing
```

`flow/ooc/regs_copies.py` read the synthesized netlist of this run and found
8 distinct power-on reset flops, 4 array reset flops, 5 slot strobe flops and
6 running flops on the replicated outputs.

Utilisation after synthesis was 3,797 LUT4, 614 CCU2C, 482 PFUMX, 34
L6MUX21 and 4,618 TRELLIS_FF, which nextpnr packed into 5,219 TRELLIS_COMB.
Against run 4 this is 391 LUT4 and 1,209 flops more. About 730 of the flops
register the status inputs (the four converters' 64-bit drop and rejoin
counts alone are 512), and the rest are the second PPS register with its
next-state copies of pps_count, the block select copies, the reset and strobe
copies and the two management masters. The architecture estimate for this
block is 1,500 LUTs.

The whole design was also synthesized at commit a4a77b4 (`make synth`, the
RTL of commit b5bef02). It took 30,319 LUT4, 6,796 CCU2C and 59,577
TRELLIS_FF, and `regs_copies.py --flat bfc_top`, which `make synth` now runs,
counted 12 kept flops from `bfc_reset_control.sv` and 11 from
`bfc_timing.sv`, so flattening merged none of the copies. The check failed
on a copy of that netlist with the keep attribute taken off one capture
reset flop. The design was not placed.

Run 4 below is of the block before these changes and is kept for
comparison. It met every clock on all four seeds.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk | 133.3 | 162.6 | 157.6 | 153.9 | 155.9 |
| spi_sck | 33.3 | 140.0 | 126.4 | 121.1 | 129.8 |
| geared_clock[0..3] | 100.0 | 492.6 min | 460.8 min | 474.2 min | 512.0 min |
| rxc_a | 166.7 | 498.5 | 416.3 | 581.4 | 474.8 |
| rxc_b | 166.7 | 584.5 | 617.7 | 586.9 | 538.5 |
| clk_tx | 166.7 | 599.5 | 508.9 | 558.7 | 502.8 |

Out of context the read multiplexer and the PPS logic see no long routes,
because the other units are not placed. The changes of run 5 are aimed at
the full-size run R21 (commit 94a4c6b), where the read multiplexer took
status from the whole die (`bus_address` to `block_word`, 12.0 ns), the
PPS input register fed the flywheel enables through three LUTs (10.03 ns),
one `por_n` flop reached every engine (11.47 ns) and one `slot_strobe` flop
every capture port (12.14 ns). No full-size run of commit b1cf87b has been
made, so its effect there is not measured.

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
| 5 | registered status inputs, read address stage, second PPS register, replicated resets and strobes, PHY management | 147.7 | 165.5 | not run | not run |

## Clock crossings

nextpnr does not constrain paths between unrelated clocks. It reports them,
and the worst routed delay of each crossing in the block is listed below for
the two seeds of run 5 and the four seeds of run 4.

| Crossing | Kind | Run 5, ns | Run 4, ns | Allowed |
|---|---|---|---|---|
| spi_sck rise to clk | request fields captured after the toggle has passed two flops | 1.39 | 2.88 | 40 (half an SCK period and two array cycles) |
| spi_sck fall to clk | request toggle into its synchronizer | 1.26 | 1.14 | metastability only |
| clk to spi_sck fall | read word loaded into the MISO shifter | 1.47 | 1.63 | 240 (8 SCK periods less 8 array cycles) |
| geared_clock, rxc, clk_tx to clk | 4-bit Gray edge count into its synchronizer | 1.14 | 1.16 | one source period, 7.5 ns at 133 MHz |
| clk to geared_clock, rxc, clk_tx | power-on reset into reset synchronizers | 6.38 | 7.12 | none, asynchronous assertion |

The MDIO input has no source clock in this run and is not listed. It enters
through a two-flop synchronizer and is taken 380 ns after the MDC edge that
the block itself makes.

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

## Nine-beam register unit

The register unit of the nine-beam image (restart divider on 24-slot frames from c0 with
the ring slot and epoch outputs, register blocks of nine beams, window cut at 3,640
blocks) was placed out of context with `bash flow/ooc/regs.sh` on seeds 1 to 4 against
133.3 MHz. The 3,640 compare of the TRANSIENT_WINDOW cut was first the worst path on every
seed (131.8, 140.9, 134.2 and 131.0 MHz, two seeds failing), so the cut is now spread over
two cycles and the register takes effect one cycle later than the other read-write
registers.

| Seed | Array clock after the window fix |
|---|---|
| 1 | 166.9 MHz |
| 2 | 159.7 MHz |
| 3 | 161.4 MHz |
| 4 | 154.9 MHz |

Synthesis gives 4,091 LUT4 and 5,004 flip-flops. The divider takes 92 cycles of the 1,000
before the expected cycle.

## Not covered

Hold time was not reported by nextpnr for these runs. The block was timed
without its I/O cells, so the SPI pin timing and the PPS input register are
not part of these figures.
