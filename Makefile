# ----------------------------------------------------------------------------
# Makefile  station beamformer build, test and release flow
# ----------------------------------------------------------------------------
PYTHON   ?= python3
SEED     ?= 3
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
        synth pnr pnr-ci pack pack-ci release release-checks ooc model model-plants clean \
        coverage netlist-smoke fourstate full-length full-length-short

# ----------------------------------------------------------------------------
# continuous integration
# ----------------------------------------------------------------------------
# CI synthesizes, places, routes and packs the whole design (pack-ci: no
# timing-driven placement, timing judged only by the release runs), beside
# the checks and testbenches. With router1 the route takes about 11 minutes
# (runs/full_size_pnr.md, section 14).
ci:
	$(MAKE) -j$(JOBS) --output-sync=target lint constraints-check model-test schedule-check \
	    unit-tests tb mutants synth pack-ci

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
	$(PYTEST) flow/pinplan flow/test_check_crossings.py flow/test_check_timing.py flow/test_route_clocks.py

model-test:
	$(PYTEST) tests/model
	$(PYTHON) model/gen_ddc_coefficients.py --check

schedule-check:
	$(PYTHON) model/gen_schedule.py --check

unit-tests:
	$(PYTEST) -n 5 --dist loadfile tests/ddc tests/net tests/regs tests/engine tests/capture \
	    tests/sdram_model tests/sdram tests/transient tests/mdio_phy

tb:
	$(PYTEST) -n 6 tests/top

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
	$(PYTHON) flow/netlist_smoke.py --duration-us 800
	$(PYTHON) flow/netlist_smoke.py --duration-us 800 --replay-flipped

fourstate:
	$(PYTHON) flow/fourstate.py
	$(PYTHON) flow/fourstate.py --plant --stop-us 40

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
pnr: synth
	$(STAGE) pnr-seed$(SEED) --in $(SYNTH)/bfc_top.json constraints/bfc_top.lpf flow/pnr.sh flow/floorplan.py flow/clock_arrival.py flow/route_clocks.py flow/clocks.tsv \
	    --out $(PNR)/report.json -- sh flow/pnr.sh $(SEED) $(SYNTH)/bfc_top.json $(PNR)
	$(MAKE) release-checks PNR=$(PNR)

release-checks:
	$(PYTHON) flow/check_timing.py $(PNR)/report.json $(PNR)/nextpnr.log --summary $(PNR)/timing.txt \
	    --clock-file flow/report_clocks.txt
	$(PYTHON) flow/check_crossings.py $(PNR)/report.json flow/crossings.tsv --sdf $(PNR)/bfc_top.sdf \
	    --routed $(PNR)/routed.json --summary $(PNR)/crossings.txt
	$(PYTHON) flow/check_hold.py $(PNR)/bfc_top.sdf $(PNR)/routed.json --summary $(PNR)/hold.txt

pack: pnr
	$(STAGE) pack-seed$(SEED) --in $(PNR)/bfc_top.config --out $(PNR)/bfc_top.bit -- \
	    ecppack --compress $(PNR)/bfc_top.config $(PNR)/bfc_top.bit

# CI shows that the whole design places, routes and packs. It lets timing
# fail, because timing is judged only by the release runs above.
pnr-ci: synth
	$(STAGE) pnr-ci --in $(SYNTH)/bfc_top.json constraints/bfc_top.lpf flow/pnr.sh flow/floorplan.py flow/clock_arrival.py flow/route_clocks.py flow/clocks.tsv \
	    --out build/pnr/ci/bfc_top.config -- \
	    env PNR_EXTRA="--no-tmdriv --timing-allow-fail" PNR_TIMEOUT=45m sh flow/pnr.sh 1 $(SYNTH)/bfc_top.json build/pnr/ci

pack-ci: pnr-ci
	ecppack --compress build/pnr/ci/bfc_top.config build/pnr/ci/bfc_top.bit
	test -s build/pnr/ci/bfc_top.bit

release:
	$(MAKE) synth
	status=0; \
	$(MAKE) -k -j4 $(addprefix release-seed,$(SEEDS)) || status=1; \
	$(MAKE) -k coverage netlist-smoke fourstate || status=1; \
	exit $$status

release-seed%:
	$(MAKE) pack SEED=$*

# ----------------------------------------------------------------------------
# unit runs out of context
# ----------------------------------------------------------------------------
ooc:
	sh flow/ooc/$(UNIT).sh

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
