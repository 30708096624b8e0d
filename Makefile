# ----------------------------------------------------------------------------
# Makefile  station beamformer build, test and release flow
# ----------------------------------------------------------------------------
PYTHON   ?= python3
SEED     ?= 4
SEEDS    ?= 1 2 3 4
JOBS     ?= 8
export PYTHONPATH := $(CURDIR)/model

RTL      := $(shell cat flow/rtl.f)
SIMLIB   := $(shell cat flow/sim.f)
STAGE    := $(PYTHON) flow/stage.py
SYNTH    := build/synth
PNR      := build/pnr/seed$(SEED)
PYTEST   := $(PYTHON) -m pytest -q -p no:cacheprovider

.PHONY: ci lint constraints-check model-test schedule-check ddc-test unit-tests tb timing-second mutants \
        synth device-pack route pnr pnr-ci pack pack-ci release release-checks io-tables ooc model model-plants clean \
        coverage netlist-smoke fourstate align-faults full-length full-length-short ring-drop

# ----------------------------------------------------------------------------
# continuous integration
# ----------------------------------------------------------------------------
# CI synthesizes the whole design and packs it into the device's cells with
# the real pins (device-pack), beside the checks and testbenches. Placement,
# routing and the bitstream are full-size runs of make release, because the
# route alone takes 23 to 28 minutes (runs/ci_time.md).
ci:
	$(MAKE) -j$(JOBS) --output-sync=target lint constraints-check model-test schedule-check \
	    unit-tests tb mutants device-pack

# ----------------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-UNUSEDSIGNAL \
	    -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY --timing --top-module bfc_top \
	    flow/lint.vlt $(SIMLIB) $(RTL)

constraints-check:
	$(PYTHON) flow/pinplan/check_pinplan.py
	$(PYTHON) flow/check_constraints.py
	$(PYTHON) flow/check_flow.py
	$(PYTEST) flow/pinplan flow/test_check_crossings.py flow/test_check_timing.py flow/test_route_clocks.py \
	    flow/test_release_summary.py flow/test_check_io.py flow/test_io_tables.py flow/test_check_tools.py \
	    flow/test_check_pack.py

model-test:
	$(PYTEST) tests/model
	$(PYTHON) model/gen_ddc_coefficients.py --check

schedule-check:
	$(PYTHON) model/gen_schedule.py --check

unit-tests:
	$(PYTEST) -n 5 --dist loadfile --durations=12 tests/ddc tests/net tests/regs tests/engine tests/capture \
	    tests/sdram_model tests/sdram tests/transient tests/mdio_phy

tb:
	$(PYTEST) -n 6 --durations=20 tests/top

# Ten seconds of the station timing unit at 100,000,000 cycles per second,
# run outside CI.
timing-second:
	$(PYTEST) -s tests/regs/timing_second.py

mutants:
	$(PYTEST) tests/mutants
	$(PYTHON) flow/mutate.py check-table
	$(PYTHON) flow/mutate.py run --jobs 3

# ----------------------------------------------------------------------------
# release checks of the testbench
# ----------------------------------------------------------------------------
# Run outside CI and by make release. Each fails on a missing tool, report
# or run. The second command of netlist-smoke and fourstate is a self-test
# that passes only when its planted fault is reported.
coverage:
	$(PYTHON) flow/line_coverage.py --minimum 90

netlist-smoke:
	$(PYTHON) flow/netlist_smoke.py
	$(PYTHON) flow/netlist_smoke.py --flip --duration-us 800

fourstate:
	$(PYTHON) flow/fourstate.py
	$(PYTHON) flow/fourstate.py --plant --stop-us 40

# Converter training faults beyond the one run of make tb
align-faults:
	$(PYTEST) -n 3 --dist loadfile tests/top/test_top_align_faults.py tests/top/release_align_faults.py

# ----------------------------------------------------------------------------
# full-length run
# ----------------------------------------------------------------------------
# Run outside CI. The checker's own test comes first, then the whole design
# over one 0.1 s integration, about 10^7 array cycles (runs/full_length.md).
THREADS  ?= 6

full-length:
	$(PYTEST) tests/full_length
	$(PYTHON) tests/full_length/full_length.py --threads $(THREADS)

# The same case cut to about 5 ms, with every check
full-length-short:
	$(PYTEST) tests/full_length
	$(PYTHON) tests/full_length/full_length.py --short --threads $(THREADS)

# Both links down over a readout, then a later window (runs/full_length.md,
# section 3): the checker's tests, the unit cases on the design's ring of
# 7,281 blocks and the whole design over the case's cut of 8.5 ms.
# RING_DROP_PASS=1 keeps the links down over a whole ring pass instead.
.PHONY: ring-drop
ring-drop:
	$(PYTEST) tests/full_length/test_ring_drop_check.py
	RING_DROP_BLOCKS=7281 $(PYTEST) -n 2 tests/transient/test_ring_drop.py -k "not planted"
	$(PYTHON) tests/full_length/ring_drop.py $(if $(RING_DROP_PASS),,--short) --threads $(THREADS)

# ----------------------------------------------------------------------------
# implementation
# ----------------------------------------------------------------------------
synth:
	mkdir -p $(SYNTH)
	$(STAGE) synth --in $(RTL) $(SIMLIB) flow/rtl.f flow/sim.f flow/synth.tcl \
	    --out $(SYNTH)/bfc_top.json -- \
	    env OUT=$(SYNTH) yosys -q -l $(SYNTH)/yosys.log -c flow/synth.tcl
	$(PYTHON) flow/ooc/regs_copies.py $(SYNTH)/bfc_top.json --flat bfc_top

# Release place and route: timing-driven, no allow-fail option, every check.
# Each nextpnr call is bounded at 90 minutes, because the static placer's
# legalisation can stall on a full die (runs/full_size_pnr.md, section 17),
# and a stalled seed must end as a failed seed.
route: synth
	$(STAGE) pnr-seed$(SEED) --in $(SYNTH)/bfc_top.json constraints/bfc_top.lpf flow/pnr.sh flow/floorplan.py flow/clock_arrival.py flow/route_clocks.py flow/clocks.tsv \
	    --out $(PNR)/report.json -- env PNR_TIMEOUT=90m sh flow/pnr.sh $(SEED) $(SYNTH)/bfc_top.json $(PNR)

pnr: route
	$(MAKE) release-checks PNR=$(PNR)

# Every check runs, and each verdict goes to checks.txt for the release summary.
release-checks:
	rm -f $(PNR)/checks.txt; status=0; \
	if $(PYTHON) flow/check_timing.py $(PNR)/report.json $(PNR)/nextpnr.log --summary $(PNR)/timing.txt \
	    --clock-file flow/report_clocks.txt; \
	then echo "timing met" >> $(PNR)/checks.txt; else echo "timing failed" >> $(PNR)/checks.txt; status=1; fi; \
	if $(PYTHON) flow/check_crossings.py $(PNR)/report.json flow/crossings.tsv --sdf $(PNR)/bfc_top.sdf \
	    --routed $(PNR)/routed.json --summary $(PNR)/crossings.txt; \
	then echo "crossings met" >> $(PNR)/checks.txt; else echo "crossings failed" >> $(PNR)/checks.txt; status=1; fi; \
	if $(PYTHON) flow/check_hold.py $(PNR)/bfc_top.sdf $(PNR)/routed.json --summary $(PNR)/hold.txt; \
	then echo "hold met" >> $(PNR)/checks.txt; else echo "hold failed" >> $(PNR)/checks.txt; status=1; fi; \
	if $(PYTHON) flow/check_io.py $(PNR) flow/io_budget.tsv --summary $(PNR)/io.txt; \
	then echo "io met" >> $(PNR)/checks.txt; else echo "io failed" >> $(PNR)/checks.txt; status=1; fi; \
	exit $$status

pack: route
	$(STAGE) pack-seed$(SEED) --in $(PNR)/bfc_top.config --out $(PNR)/bfc_top.bit -- \
	    ecppack --compress $(PNR)/bfc_top.config $(PNR)/bfc_top.bit

# Packing with the pin constraints, and a check that every cell type fits
device-pack: synth
	mkdir -p build/pack
	$(STAGE) device-pack --in $(SYNTH)/bfc_top.json constraints/bfc_top.lpf \
	    --out build/pack/pack.log -- \
	    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(SYNTH)/bfc_top.json \
	    --lpf constraints/bfc_top.lpf --pack-only --log build/pack/pack.log --quiet
	$(PYTHON) flow/check_pack.py build/pack/pack.log --summary build/pack/utilisation.txt

# The whole design placed, routed and packed without timing-driven placement,
# run by hand outside CI. It lets timing fail, because timing is judged only
# by the release runs above.
pnr-ci: synth
	$(STAGE) pnr-ci --in $(SYNTH)/bfc_top.json constraints/bfc_top.lpf flow/pnr.sh flow/floorplan.py flow/clock_arrival.py flow/route_clocks.py flow/clocks.tsv \
	    --out build/pnr/ci/bfc_top.config -- \
	    env PNR_EXTRA="--no-tmdriv --timing-allow-fail" PNR_TIMEOUT=45m sh flow/pnr.sh 1 $(SYNTH)/bfc_top.json build/pnr/ci

pack-ci: pnr-ci
	ecppack --compress build/pnr/ci/bfc_top.config build/pnr/ci/bfc_top.bit
	test -s build/pnr/ci/bfc_top.bit

# The four seeds and the testbench checks run side by side. A seed's checks
# and each testbench check leave a verdict, and the summary decides: every
# check met on the committed seed and on two of the three others. The tools
# and Python packages are checked first, because a missing one would only
# show as a failed check after the seeds. A seed that fails leaves the
# seeds and checks to run on (-k), and the summary still gives the verdict.
release:
	$(PYTHON) flow/check_tools.py
	$(MAKE) synth
	-$(MAKE) -k -j8 $(addprefix release-seed,$(SEEDS)) \
	    $(addprefix release-step-,coverage netlist-smoke fourstate align-faults)
	$(PYTHON) flow/release_summary.py $(SEEDS) --committed $(SEED) --summary build/release/summary.txt

release-seed%:
	$(MAKE) pack SEED=$*
	-$(MAKE) release-checks PNR=build/pnr/seed$*

# The routed tables of specification 10.4 against the io.txt of each seed of
# the run that they name (RUN=R50, RUN_PNR its pnr folder); WRITE=1 writes
# them from that run.
RUN_PNR  ?= build/pnr

io-tables:
	$(if $(RUN),,$(error io-tables needs RUN, the run that the tables name))
	$(PYTHON) flow/io_tables.py doc/specification.rst --run $(RUN) --seeds $(SEEDS) --pnr $(RUN_PNR) \
	    $(if $(WRITE),--write)

release-step-%:
	mkdir -p build/release
	rm -f build/release/$*.status
	if $(MAKE) $* > build/release/$*.log 2>&1; then echo met > build/release/$*.status; \
	else echo failed > build/release/$*.status; fi

# ----------------------------------------------------------------------------
# unit runs out of context
# ----------------------------------------------------------------------------
ooc:
	bash flow/ooc/$(UNIT).sh

# ----------------------------------------------------------------------------
# protocol models
# ----------------------------------------------------------------------------
# Run outside CI. A planted run passes when the checker reports its error.
model:
	command -v rumur > /dev/null || apt-get install -y rumur
	sh model/murphi/check.sh transient_ring

model-plants:
	command -v rumur > /dev/null || apt-get install -y rumur
	grep -v '^#' model/murphi/plants.tsv | while IFS='	' read -r setting threads expected; do \
	    THREADS=$$threads sh model/murphi/check.sh transient_ring "$$setting" --expect "$$expected" \
	        || exit 1; \
	done

clean:
	rm -rf build/*
