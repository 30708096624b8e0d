# Engine Array Out of Context

## 1 Runs

Every figure below comes from `flow/ooc/engine.sh UNIT SEED PLACER` (`make ooc
UNIT=engine` runs one engine on seed 1, `sh flow/ooc/engine_array.sh SEED` the whole
array with the static placer). The script synthesizes with Yosys 0.69 `synth_ecp5
-nowidelut`, the settings of the full-design flow, and places and routes with
nextpnr-ecp5 0.11.1 `--85k --package CABGA756 --speed 8 --out-of-context --freq 133`.
The constraint of 133 MHz on `clk` is a third above the array clock. `flow/check_timing.py`
judges the report. nextpnr runs with `--timing-allow-fail` so that a failing run still
writes its report, and the verdict comes from the check script alone. Outputs are in
`build/engine/ooc/UNIT/PLACER_seedN/`.

The single engine is `bfc_engine` with `HALF=1`, `POSITION=4` (engine 16). It holds two
fixed columns and reads both banks of its snapshot store, so it carries all the logic an
engine can have. The multipliers are instantiated `MULT18X18D` cells and the tile is three
instantiated `DP16KD`, read by Yosys as black boxes through `--blackboxed-module` with
the behavioural models of `sim/ecp5/` for their port lists.

## 2 One Engine

The final RTL gave the figures below. LUTs are the TRELLIS_COMB sites nextpnr
reports after packing, which include the LUTs of the carry chains and of the LUT RAM.

| Placer, seed | Fmax | Slack at 133 MHz | COMB | FF | RAMW | DP16KD | MULT18X18D | Run time |
|---|---|---|---|---|---|---|---|---|
| heap, 1 | 195.85 MHz | 2.413 ns | 927 | 1,515 | 16 | 3 | 3 | 5 s + 14 s |
| heap, 2 | 194.25 MHz | 2.371 ns | 927 | 1,515 | 16 | 3 | 3 | 6 s + 17 s |
| heap, 3 | 179.15 MHz | 1.937 ns | 927 | 1,515 | 16 | 3 | 3 | 6 s + 19 s |
| static, 1 | 182.48 MHz | 2.039 ns | 927 | 1,515 | 16 | 3 | 3 | 7 s + 39 s |

Synthesis counts 441 LUT4, 166 CCU2C (332 LUTs) and 16 TRELLIS_DPR16X4, so the logic is
773 LUTs and the snapshot store 16 LUT RAMs. Against the plan's 800 LUTs per engine the
packed figure of 927 is 16% over, inside the 900 to 950 that the review of the plan
expected. The flip-flops are the bigger cost: 1,515 per engine, of which 432 delay the
tile word for four cycles until its product arrives and 272 hold the two-stage covariance
adder.

The worst paths of the final runs are short:

    heap, 1:  row_ahead -> store_other (LUT RAM read) -> operand mux -> s1_difference   5.11 ns
    heap, 3:  tile.block[2].ram (DP16KD clock to output 4.10 ns) -> delay_1           5.58 ns

## 3 Engine Iterations

The engine reached its final form in four steps, each aimed at the worst path of the run
before. The first three were made on intermediate RTL (engine 4, `HALF=0`, heap placer,
seed 1) and are not reproducible from the final tree.

| Step | Change | Fmax | Worst path |
|---|---|---|---|
| A | first RTL | 148.26 MHz | schedule ROM in a DP16KD without output register (4.10 ns clock to output) to the tile read address, 6.74 ns |
| B | schedule rows in LUTs (`-nobram`) | 142.43 MHz | tile DP16KD output register (4.10 ns) through the weight operand mux into the multiplier input, 7.02 ns |
| C | tile word registered in the fabric before the operand mux, one more pipeline stage | 172.03 MHz | bus register through the row look-up adder and the ROM logic to `row_ahead`, 5.81 ns |
| D | rows written as sums of cycle compares, look-up cycle registered | 180.73 MHz | operand mux to `s1_difference` |

Step A showed that Yosys turns the constant row table, with the register behind it, into
a block RAM, and that a DP16KD read costs 4.1 ns in the timing model whether or not its
output register is used. The generated ROM therefore writes each row bit as an OR of
cycle compares, which Yosys keeps in logic under the full-design settings, where a case
statement or an indexed constant was turned into a memory. Step B showed that the block
RAM output cannot also cross a mux to the multiplier in one cycle, so the tile word now
passes a fabric register first. The schedule generator carries the pipeline offsets, and
the tables were proved again for the deeper pipeline.

## 4 Multipliers

A registered 17 x 17 product written with `*` and fabric registers around it maps to an
unregistered MULT18X18D. Yosys does not absorb the registers, and the path runs through
the multiplier array (3.07 ns) between two fabric flip-flops, 182.35 MHz for the product
alone (`build/engine/exp/m1`). The engine therefore instantiates MULT18X18D with
`REG_INPUTA_CLK`, `REG_INPUTB_CLK` and `REG_OUTPUT_CLK` on `CLK0`. The same product then
runs at 322.16 MHz (`build/engine/exp/m2`), and nextpnr times it from the output
register (clock to output 0.58 ns). The packed netlist of the engine shows the three
multipliers with these parameters and no fabric register in between.

## 5 Engine Array

ARRAY_SECTION

## 6 Not Run or Not Checked

The routed design was not simulated, and no bitstream was packed. nextpnr's timing model
is the only evidence for the DP16KD and MULT18X18D register modes; their behaviour on
silicon was not checked. Hold times are not reported by these runs.
