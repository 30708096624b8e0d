# Planted Faults

## 1 Design

`mutants.tsv` lists faults that are planted one at a time in copies of the
repository. Each fault changes one line of the design, the constraints or the
flow settings, and the check named in its row must fail on that copy while it
passes on an unchanged copy. `flow/mutate.py` draws the rows, checks the table
and runs the faults.

A row holds the columns below. Tabs separate the fields, and lines starting
with `#` are comments (each draw leaves its command line as one).

| Column | Content |
|---|---|
| id | `M` and a three-digit number, never reused |
| file | path from the repository root |
| anchor | the original line, stripped of leading and trailing white space |
| occurrence | which line with this text, counted from 0, when the text repeats in the file |
| operator | fault operator from the list in section 2 |
| replacement | the faulty line, stripped, written with the indentation of the original |
| check | shell command run from the root of the copy |
| status | `open`, or `equivalent: ` followed by the reason |

A row is found by its anchor text, so it follows its line when lines are
added or moved. A row whose anchor is no longer found makes `check-table` and
`run` fail. It must then be anchored again by hand on the rewritten line with
the same fault, and is never dropped for that reason.

## 2 Operators

The operator list is fixed. `draw` picks a line at random with the given seed,
then one operator that applies to it and one of that operator's sites.

| Files | Operator | Fault |
|---|---|---|
| SystemVerilog | relational_flip | `==` and `!=` swapped, `<` to `<=`, `<=` to `<`, `>` to `>=`, `>=` to `>` (nonblocking `<=` excluded) |
| SystemVerilog | arithmetic_swap | `+` and `-` swapped |
| SystemVerilog | constant_off_by_one | decimal constant or value of a sized literal plus one (cast widths, bit selects and part-select bounds excluded) |
| SystemVerilog | bit_select_shift | `[k]` to `[k+1]`, or `[k-1]` at the top of the declared range |
| SystemVerilog | negation_removed | `!x` to `x` |
| SystemVerilog | negation_added | `if (c)` to `if (!(c))` |
| SystemVerilog | and_or_swap | `&&` and `\|\|` swapped, `&` and `\|` swapped |
| SystemVerilog | literal_inverted | `1'b0` and `1'b1` swapped, `'0` and `'1` swapped |
| LPF | frequency_lowered | FREQUENCY value halved |
| LPF | locate_moved | LOCATE site moved to an unused pin of the same bank |
| LPF | io_type_changed | LVCMOS33 and LVCMOS25 swapped, LVDS to LVCMOS25 |
| LPF | attribute_removed | one IOBUF attribute other than IO_TYPE removed |
| Shell, Tcl, make | option_changed | device, package, speed grade, placer or router changed |
| Shell, Tcl, make | option_removed | one option and its value removed |
| Shell, Tcl, make | option_added | `--timing-allow-fail` or `--lpf-allow-unconstrained` added to nextpnr-ecp5 |
| Shell, Tcl, make | command_removed | a whole one-line command removed |

Declarations, comments, parameter defaults (every instance overrides them) and
system task calls are not mutated. A SystemVerilog fault must pass the screen
of its unit (section 3) before it can be drawn, since a fault that does not
build tests nothing.

## 3 Checks

The check of each file group is set in `CHECKS` of `flow/mutate.py`, with the
screens that a faulty copy must pass before its check is run. The screens lint
the unit with Verilator and compile it with Icarus, with the unit's top module
as the top.

| Files | Check | Screen |
|---|---|---|
| `rtl/ddc/*.sv` | `python3 -m pytest -q tests/ddc` | Verilator and Icarus, `bfc_ddc_array` |
| `rtl/engine/*.sv` | `tests/engine` with `-k '(bit_exact and not nine_beams) or dump_readout or unannounced'` | Verilator and Icarus, `bfc_engine_array` |
| `rtl/net/*.sv` | `tests/net` with `-k icarus_four_state` | Verilator and Icarus, `bfc_net` |
| `rtl/transient/*.sv` | `python3 -m pytest -q tests/transient/test_transient.py` | Verilator, `bfc_transient` |
| `rtl/capture/*.sv` | `tests/capture` with `-k capture_testbench` | Verilator and Icarus, `bfc_capture_array` |
| `rtl/regs/*.sv` | `tests/regs` with `-k '(test_icarus and not compiles) or (test_verilator and tb_bfc_regs)'` | Verilator and Icarus, `bfc_regs` |
| `rtl/sdram/*.sv` | `tests/sdram` with `-k 'not bench_rejects'` | Verilator and Icarus, `bfc_sdram` |
| `constraints/bfc_top.lpf` | `flow/pinplan/check_pinplan.py`, then `flow/check_constraints.py` | none |
| `flow/pnr.sh`, `flow/synth.tcl` | `flow/check_flow.py` | none |

The unit checks are cut down so that each runs in about three minutes or less,
and those of the capture, register and SDRAM units in under a minute on an
unchanged copy.
The engine check builds the eight-beam testbench once and runs five of its six
bit-exact cases, both dump readout cases and the two unannounced-jump checks.
It leaves out the nine-beam case, which needs a second Verilator build, and the
four-state run under Icarus. The network check is the short four-state run
under Icarus (three blocks on both ports and one dump), because every other run
needs its own Verilator build of the network testbench, which is long and large
in memory. A fault that shows only at a link drop, a transmitter or array
reset, a full FIFO or a receive reset is therefore not seen by it. The
transient check runs the ring model's cases and every scenario of the unit
testbench but not the planted faults of `test_transient_plants.py`. Icarus
cannot parse the transient writer, so the transient screen is the Verilator
lint alone.

The capture check is the whole capture testbench (twelve scenarios). The
register check runs every Icarus testbench of `tests/regs`, which covers the
register file, the timing unit, the MDIO master, the converter count words
and the management frame length, and the Verilator run of the register block
behind the SPI slave and the register bus. It leaves out the lint, the Yosys
runs, the planted faults of `test_regs.py` and the other Verilator runs. The
SDRAM check runs the scenarios on the checking model and the stand-in, the
efficiency test and the power-up pin test, but not the two rejected benches,
which need two more Verilator builds.

`flow/check_constraints.py` requires a FREQUENCY constraint at or above the
rate of every clock in `flow/clocks.tsv`. A clock that nextpnr derives through
ECLKSYNCB or CLKDIVF is judged through the constraint of its source pin and
the ratio in the table.

`flow/check_flow.py` runs `flow/pnr.sh` with a stand-in nextpnr-ecp5 that
records its arguments. They must select the LFE5U-85F in CABGA756 at speed
grade 8, the LPF, the seed and the report, log and configuration files that
the later stages read, and none of the options that let a failing or
unconstrained design through. The script must fail when nextpnr-ecp5 fails or
an argument is missing, and succeed when run again into the same folder.
`flow/synth.tcl` is run with Yosys on a small design, which must give a
flattened ECP5 netlist with its ODDRX1F kept as the primitive and a
utilization report, and on a design with a missing module, which must fail. `make -n pnr` must call
`flow/check_timing.py` on the place-and-route report.

## 4 Running

The commands below are run from the repository root.

    python3 flow/mutate.py check-table
    python3 flow/mutate.py run
    python3 flow/mutate.py draw --seed N --count K --files GLOB...

`run` copies every file of `git ls-files`, the untracked files that are not
ignored and the files listed in `flow/rtl.f` and `flow/sim.f` to
`build/mutants/<id>/tree`, plants the fault, runs the check with a time-out of
480 s and keeps its output in `build/mutants/<id>/check.log`. Each check also
runs on an unchanged copy of its own in `build/mutants/baseline/<n>`. All of
these runs share one pool of `--jobs` workers, the faults queued first.

A fault counts as caught only when the check fails at a test assertion. A
pytest check is run with the plugin `flow/mutate_outcomes.py`, which writes
one record per failed test to `build/mutants/<id>/outcomes.jsonl`. The run
must end with exit code 1 and failed tests, and at least one failure must lie
outside a build step. A failure counts as a build step when it was raised
inside a function named `build`, `build_...` or `..._build`, or when its
message holds a build failure or compiler output (`build failed`, `verilator
failed`, `%Error: Exiting due to`, `error(s) during elaboration`, `I give up`,
`syntax error`). Setup errors never count as a catch. A check that fails only
in build steps is reported as `build failure`. Other checks count as caught
with exit codes 1 to 125 and no Python traceback. A time-out, a crash, a build
failure or a fault that fails its screen counts as not caught. `run` exits
with 1 when any open row is not caught or when a check fails on the unchanged
copy. Two runs at the same time must be given separate folders with `--work`,
because each run replaces its copies.

## 5 Rules

Rows are only ever appended, by `draw`. A row leaves the table only when its
fault no longer builds or the logic of its line is deleted. A fault shown to be
equivalent keeps its row with status `equivalent: reason`, and another row is
drawn in its place. A fault that is not caught keeps its row and status
`open`, and the check is strengthened until it catches it.

## 6 Results

The results below come from `make mutants --jobs 3` on commit 576063f, run on
a machine shared with other jobs. Every open row was caught, each by failed
assertions of its check and not by a failed build. The check time is that of
the planted copy.

| Id | File | Operator | Caught by | Check time |
|---|---|---|---|---|
| M001 | `rtl/ddc/bfc_ddc_sequencer.sv` | and_or_swap | `tests/ddc` | 36.7 s |
| M002 | `rtl/ddc/bfc_ddc_sequencer.sv` | relational_flip | `tests/ddc` | 40.4 s |
| M003 | `rtl/ddc/bfc_ddc_sequencer.sv` | arithmetic_swap | `tests/ddc` | 40.5 s |
| M004 | `constraints/bfc_top.lpf` | locate_moved | pin plan check | 0.1 s |
| M005 | `constraints/bfc_top.lpf` | io_type_changed | pin plan check | 0.1 s |
| M006 | `flow/pnr.sh` | option_removed | flow check | 0.9 s |
| M007 | `rtl/engine/bfc_channel_tile.sv` | literal_inverted | engine cases, dump frame counts off by one | 43.3 s |
| M008 | `rtl/net/bfc_dump_packetizer.sv` | arithmetic_swap | Icarus run, no dump frame sent | 17.8 s |
| M009 | `rtl/transient/bfc_transient.sv` | literal_inverted | two scenarios, drop flag left set | 34.0 s |
| M010 | `rtl/capture/bfc_capture_port.sv` | negation_removed | eight capture scenarios, invalid converter not zeroed | 191.2 s |
| M011 | `rtl/regs/bfc_register_file.sv` | relational_flip | `tb_converter_counts`, CONV_REJOIN torn across a carry | 22.1 s |
| M012 | `rtl/regs/bfc_timing.sv` | negation_added | both timing benches and the register block, PPS never locks | 44.4 s |
| M013 | `rtl/sdram/bfc_sdram_controller.sv` | literal_inverted | `test_power_up_pins`, CKE raised with an inhibit | 16.4 s |
| M014 | `rtl/regs/bfc_mdio_master.sv` | literal_inverted | `tb_mdio_frame`, busy for 2,561 cycles | 22.0 s |
| M015 | `rtl/engine/bfc_collector.sv` | relational_flip | four bit-exact engine cases | 41.6 s |
| M016 | `rtl/regs/bfc_mdio_master.sv` | literal_inverted | `tb_mdio_frame`, read data 0xFFFF after reset | 21.8 s |

The unchanged-copy runs took 40.4 s (capture), 37.8 s (downconverter),
40.3 s (engine), 17.4 s (network), 22.1 s (register), 16.7 s (SDRAM) and
33.2 s (transient). The whole target took 294 s. The run of rows M001 to M009
alone with the script of commit 26e93ee, whose unchanged-copy runs were serial,
took 208 s on the same machine. Row M010 sets the pace. One capture scenario
stalls under that fault and runs into the 180 s time-out of the capture run
script.

Rows M011, M013, M014 and M016 survived their first run, because no test
covered the behaviour. `tests/regs/test_host_reads.py` now reads CONV_DROP and
CONV_REJOIN as the interface prescribes (HI, LO and HI, repeated while HI
changes) across a carry into HI, times a management frame against busy
(64 MDC periods) and cuts one with the power-on reset.
`tests/sdram/test_sdram_power_up.py` follows the SDRAM pins from reset to the
mode register. Each passes on the unchanged design.

`test_mutate.py` runs `run` on a probe check that fails inside a function
named `build`. Before the plugin was added, `run` counted that fault as caught.

On commit 91af73a the target, with the first nine rows and serial
unchanged-copy runs, took 19 min 17 s on a more heavily loaded machine.

In the CI of commit 7fe69e6, on an otherwise idle machine that also placed and
routed the design, the check of M010 reached the time-out, then 240 s, and the
fault counted as not caught. The capture_reset scenario waited without a bound for
converter 3 to deliver 100 valid samples, which it never does under that fault, so
the scenario ran into the 180 s time-out of the capture run script. The wait now
ends at 250 us of simulated time with a failed assertion, and M010 was caught in
79 s alone and in 97 s in CI (`runs/ci_time.md`). The time-out was raised to 480 s,
because the checks of rows M001 to M003 and M012 had taken 200 to 215 s in the
same CI.

A separate draw of four network faults (seed 105, in a table outside the
repository) was run on commit 91af73a. Three were caught, and one was not.
That fault changes `if (staged_packet == 2'd2)` in `bfc_dump_packetizer.sv`
to `2'd3`, so DUMPS_SENT never counts a dump. The fault is not equivalent,
because the Icarus run ends with DUMPS_SENT at 0 where the unchanged design
gives 1. It survives because `test_icarus_four_state` does not compare that
counter, although the Verilator runs of `tests/net` do. It is a gap of the
network check.
