# SDRAM Controller on Its Pins

## 1 Runs

The SDRAM controller (`rtl/sdram/`) was placed and routed with a traffic source on
the real SDRAM pins of `constraints/bfc_top.lpf`, with the reference and so both
PLL outputs a third above their rate. The source alternates write and read bursts
and answers each fetch two cycles later, as the transient unit's block RAM will.
The runs were `SEED=1 sh flow/ooc/sdram.sh` and `SEED=2 sh flow/ooc/sdram.sh` on
commit 5c26bcb (Yosys 0.69 `synth_ecp5`, nextpnr-ecp5 0.11.1 `--85k --package
CABGA756 --speed 8`, timing-driven). Each run checks the array clock with
`check_timing.py`, the two SDRAM crossings with `check_crossings.py` against
`flow/ooc/sdram_crossings.tsv`, and same-clock hold with `check_hold.py`. Both seeds
passed every check.

The results are below. The crossing columns give the shortest path from the SDF
and the longest from the timing report, in ns, against the limits of
specification 10.3 scaled to 133 MHz (read -3.44 to 3.06 ns, write -3.06 to
3.44 ns).

| Seed | `clk` fmax (target 133.33 MHz) | Read word, capture to `clk` | Write word, `clk` to capture | Same-clock hold slack |
|---|---|---|---|---|
| 1 | 189.61 MHz | 0.60 to 1.45 | 0.72 to 1.87 | 0.059 ns |
| 2 | 193.01 MHz | 0.60 to 1.38 | 0.71 to 2.08 | 0.059 ns |

The critical path of `clk` on seed 1 runs from the refresh timer through the
refresh decision into the reset of `refresh_settle` (5.27 ns, 2.07 ns logic and
3.20 ns routing). On seed 2 it runs from `current_write` through the column gap
compare into the bank register (2.09 ns logic and 3.09 ns routing).

nextpnr packed 57 I/O logic cells: the ODDRX1F of `sdram_clk`, 24 falling-edge
output registers (`CLKOMUX INV` in the configuration) for CKE, the command, bank,
address and DQM pins, and the output, tristate and input registers of the 32 DQ
pins. Synthesis gave 268 LUT4, 47 CCU2C, 37 PFUMX, 8 L6MUX21 and 579 TRELLIS_FF
for the controller and the source together.

## 2 Runs That Decided Something

The first probe put the DQ input register on `clk_sdram_capture` and the DQ output
and enable registers on the falling edge of `clk`, as the specification then
stated. nextpnr stopped in packing:

    ERROR: IOLOGIC 'g[1].u_bb$IOL' has conflicting clocks 'cap_in$TRELLIS_IO_IN' and 'clk_in$TRELLIS_IO_IN'

An ECP5 I/O cell has one clock for all its registers. The DQ output and enable
registers were moved to `clk_sdram_capture`, and specification 10.3 now derives
one phase for both directions, 5.25 ns instead of 6.1 ns.

The first run of `flow/ooc/sdram.sh` stopped in packing too:

    ERROR: Failed to pack flipflop 'u_sdram.u_io.mask_q_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.

Synthesis had merged the four DQM flops, which share one input, into one flop
driving four pins. They are now kept apart. The runs before commit c22ef81 also
left `sdram_cs_n` without a register, because CS_n was constant low and synthesis
removed its flop. The command cells now start deselected, and CS_n is registered
like the other command pins.

## 3 Testbench Figures

`python3 -m pytest -n 2 tests/sdram` on commit 5c26bcb ran the controller against
the checking model of `tb/bfc_sdram_model.sv` (the power-on reset in mid-traffic
against the stand-in of `tests/sdram`), with a power-up wait of 200 cycles. The
back-to-back run of 160 random read and write bursts took 42,227 cycles, a data
share of 97.0% with refresh, against the bound of 95.8% that specification 10.3
derives. The longest gap between refreshes was 543 cycles in that run and 534 to
536 cycles in the others, against 780 cycles (7.8 us).

## 4 Not Checked

The runs place the controller alone, so the crossing delays at full size are not
known yet. All board and device figures behind the limits are assumed, the skew
of 0.5 ns between the two clock networks is assumed and not taken from the
device, and nextpnr reports no output delay, so the command and DQ budgets at the
SDRAM are not checked on routed delays.

## 5 Power-On Reset at the Pin Registers

The top-level power-on run stopped the reference inside a read burst, and the
first SDRAM clock edge after the PLL locked again took the command left on the
pins inside the reset:

    654700000 reset_pins cke 1 command 0111 dqm 0

The CKE, command and DQM registers changed only on falling edges of `clk`, which
had stopped with the PLL. They now take a local copy of the controller's power-on
reset as an asynchronous clear (CKE) or preset (CS_n, RAS_n, CAS_n, WE_n, DQM),
specification 10.3. `SEED=1 sh flow/ooc/sdram.sh` and `SEED=2 sh flow/ooc/sdram.sh`
were run on the branch that makes the change and, for comparison, on a copy of its
parent commit c74bf9c, with the tools of section 1.

| Seed | `clk` fmax before (c74bf9c) | `clk` fmax after | Crossings | Same-clock hold |
|---|---|---|---|---|
| 1 | 139.78 MHz | 179.21 MHz | met | met |
| 2 | 133.64 MHz | 169.64 MHz | met | met |

The critical paths before and after run through the scheduler's command choice
into the command and address registers, not through the new reset, so the
difference is placement. nextpnr still packs 57 I/O logic cells. The nine
registers of CKE, CS_n, RAS_n, CAS_n, WE_n and DQM show `SRMODE ASYNC`,
`OUTREG.REGSET RESET` for CKE and `SET` for the others, `CLKOMUX INV`, and their
`LSR` input driven by one LUT (INITVAL 0x00FF, an inverter) from the reset copy,
with `LSRMUX LSR`. On seed 1 the copy reaches the LUT in 0.12 to 0.17 ns and the
LUT reaches the nine cells in 0.57 to 1.41 ns (SDF minimum and maximum).

The nextpnr-ecp5 packer moves the set/reset net of a register marked
`syn_useioff` into the I/O cell without its `LSRMUX` setting, so an active-low
reset would be taken with the wrong polarity if synthesis folded its inverter
into the flip-flop. Yosys 0.69 maps the active-low clear to a LUT
inverter and `LSRMUX LSR`, as the configuration above shows. nextpnr's report
lists no path into the `LSR` input of the I/O cells, so whether it times the
half-cycle release from the reset copy is not known, and the routed delays above
are the only check of it.
