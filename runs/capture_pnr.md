# Converter Capture on the Real Pins

## 1 Two Converters per Bank

The first run placed the converter input cells alone on the pins of
`constraints/bfc_top.lpf`, to confirm that banks 7 and 2 carry two converters each
before any capture logic was written. The probe design `flow/ooc/capture_io_probe.sv`
takes all 40 LVDS pairs. Each data and frame lane passes through its own DELAYF into an
IDDRX2F, each bit clock (DCO) drives an ECLKSYNCB and a CLKDIVF dividing by two, and
the nibbles are registered on the geared clock. The run was `sh
flow/ooc/capture_io_probe.sh` (Yosys 0.69 `synth_ecp5`, nextpnr-ecp5 0.11.1 `--85k
--package CABGA756 --speed 8`, seed 1). It placed and routed without error.

The clock resources it used are listed below, from the nextpnr log.

| Resource | Used | In device |
|---|---|---|
| IOLOGIC (DELAYF with IDDRX2F) | 36 | 224 |
| ECLKSYNCB | 4 | 10 |
| TRELLIS_ECLKBUF | 4 | 8 |
| CLKDIVF | 4 | 4 |
| DCCA (geared clocks) | 4 | 56 |

The edge clocks went to both edge clock trees of each bank:

    Info: Promoted 'g_converter[0].edge_clock' to bank 7 ECLK0.
    Info: Promoted 'g_converter[1].edge_clock' to bank 7 ECLK1.
    Info: Promoted 'g_converter[2].edge_clock' to bank 2 ECLK0.
    Info: Promoted 'g_converter[3].edge_clock' to bank 2 ECLK1.

Converters 1 and 3 sit on the C/D pairs (PIOC sites of rows 17 to 44), and nextpnr
accepted LVDS inputs with IDDRX2F there. Every DCO reaches its ECLKSYNCB through the
dedicated PCLK path and no general routing, for example `adc_dco[0]`: `JPADDIA_PIO`,
`JPADDI`, `JINCK`, `G_JPCLKT71`, `ECLKI0`, `ECLKI_ECLKSYNC0`. Banks 7 and 2 therefore
carry two converters each, and the pin plan stands. All four CLKDIVF of the device are
taken by the converters, so no later unit can have one.

## 2 Capture Unit at a Third Above Rate

The capture unit was then run on the same pins inside the top level, with
`rtl/top/bfc_core_stub.sv` in place of the array core. The stub holds the capture array,
a slot grid started by PPS with the read phase in slot cycle 3, and the power-on reset,
and it keeps every capture output without a load (`keep`), so the timing is that of the
capture logic. The run is `SEED=n sh flow/ooc/capture.sh`. It multiplies every
FREQUENCY of the LPF by 4/3, so the reference is 13.33 MHz, the array clock 133.3 MHz,
each DCO 200 MHz and each geared clock 100 MHz, and it judges the report with
`flow/check_timing.py`.

The final RTL gave the figures below.

| Seed | clk (target 133.3 MHz) | Geared clocks 0..3 (target 100 MHz) | Verdict |
|---|---|---|---|
| 1 | 142.07 MHz, slack 0.461 ns | 142.35, 145.82, 145.79, 142.17 MHz | met |
| 2 | 145.96 MHz, slack 0.649 ns | 143.29, 148.48, 151.22, 144.63 MHz | met |

The worst paths of seed 1 are the eye scan record update in the geared domain (`tap`
and `lane_index` to the LUT memory `records`, 7.03 ns) and the converter SPI job
selection in the array domain (`u_spi.known` to `u_spi.shift`, 7.04 ns). The clock
crossings report as follows (seed 1, worst routed path per pair of clocks):

| Crossing | Worst path | Method |
|---|---|---|
| geared clock n to clk | 1.55 to 1.66 ns, `mailbox_entry` to `read_word` | mailbox, read 30 to 60 ns after the write |
| clk to geared clock n | 1.66 to 2.05 ns, `align_rst_n`, `divider_reset`, `u_spi.mode` | reset synchronizer, two-stage synchronizers |
| clk to ECLKSYNCB STOP | 3.43 ns | asynchronous stop of the edge clock |

The PPS register was packed into the input cell (`IOLOGIC component u_pps_register
connected to PIO Bel X0/Y92/PIOA`), the 21 SDRAM address, command and clock outputs
into the output registers of bank 4 (SIOLOGIC) and the four masks into those of bank 3,
and the PLL was placed at `EHXPLL_LL`, the PLL fed by the LLC_GPLL0T_IN pin (AD1).

Utilization from the seed 1 log and from Yosys on `bfc_capture_array` alone is listed
below against the planning estimate of the Station Beamformer Architecture, section 3.

| Resource | Capture array (Yosys) | Whole stub design (nextpnr) | Plan estimate |
|---|---|---|---|
| LUT4 | 3,590 | 4,590 TRELLIS_COMB | 3,200 |
| CCU2C | 214 | | |
| TRELLIS_DPR16X4 | 32 | 32 TRELLIS_RAMW | 0 |
| TRELLIS_FF | 5,515 | 5,605 | |
| Block RAM, multipliers | 0 | 0 | 0 |

The capture array is 12% over the plan estimate in LUT4.

## 3 Changes That the Runs Forced

The first full runs missed 133.3 MHz on the array clock. The stub's own observation
network (an XOR of every output into the MISO pin) was the worst path three times, and
was replaced by kept outputs. The capture logic itself needed four changes: the slot
verdict was moved to the cycle after the read, the drop and rejoin counts were latched
one cycle after the verdict so that no comparator drives 64 enables, the held words
were given an enable of their own instead of one combined with the array reset and the
running flag, and the output words were cleared through the synchronous clear of their
register without the array reset. The before-and-after figures are below (seed 1).

| Run | clk Fmax | Worst path | Change for the next run |
|---|---|---|---|
| 1 | 108.80 MHz | stub observation XOR | observation registered per converter |
| 2 | 120.00 MHz | `arrivals` to `window_ok`, `join_now`, `held_valid` | verdict one cycle after the read |
| 3 | 110.25 MHz | `read_locked` to `join_now` and 64 count enables | counts latched a cycle later |
| 4 | 125.19 MHz | stub observation XOR across the device | second observation register |
| 5 | 118.20 MHz | array reset and `running` to the held-word enables | held words on `read_pending` alone |
| 6 | 122.55 MHz | stub observation XOR across the device | outputs kept without a load |
| 7 | 127.52 MHz | array reset to the clear of `sample_word` | no reset on the output words |
| 8 | 138.75 MHz | met | area reduction of the alignment logic |
| 9 | 142.07 MHz | met | final |

Synthesis of the first alignment logic gave 2,145 LUT4 and 323 CCU2C per converter,
about three times the plan. The eye scan records were moved into a LUT memory updated
one lane per cycle, the eye centre and the delay moves were made serial over the lanes,
the lane check was made serial over the data lanes, the 32-bit integer arithmetic of the
centre was narrowed to 8 bits, and each data lane was given a 0 to 3 bit delay into a
short second history so that its word is taken without a shifter. The alignment logic
is now 691 LUT4 and 42 CCU2C per converter, at the cost of one more geared cycle (13.3
ns) from the pins to the mailbox.

## 4 Not Run or Not Checked

nextpnr does not time the edge clock into the IDDRX2F cells, the gearing between the
edge and geared clocks inside the cells, or the data pins against the DCO. The data
eye is found at run time by the DELAYF scan, and the edge and geared clocks are started
in a fixed order (divider released while the edge clock is stopped), but neither was
checked against silicon. No hold analysis was run on the crossings, and the crossing
bounds above are read from the report by hand, not by `flow/check_crossings.py`. Only
seeds 1 and 2 were run.
