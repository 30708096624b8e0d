# ----------------------------------------------------------------------------
# Makefile  station beamformer build, test and release flow
# ----------------------------------------------------------------------------
PYTHON   ?= python3
SEED     ?= 1
SEEDS    ?= 1 2 3 4
JOBS     ?= 4
export PYTHONPATH := $(CURDIR)/model

RTL      := $(shell cat flow/rtl.f)
SIMLIB   := $(shell cat flow/sim.f)
STAGE    := $(PYTHON) flow/stage.py
SYNTH    := build/synth
PNR      := build/pnr/seed$(SEED)

.PHONY: ci test lint model-test schedule-check tb synth pnr pnr-ci pack release ooc model clean

# ----------------------------------------------------------------------------
# continuous integration
# ----------------------------------------------------------------------------
ci:
	$(MAKE) -j$(JOBS) --output-sync=target lint model-test schedule-check tb pack-ci

test: model-test schedule-check

# ----------------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-UNUSEDSIGNAL \
	    -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY --top-module bfc_top $(SIMLIB) $(RTL)

model-test:
	$(PYTHON) -m pytest -q tests/model

schedule-check:
	$(PYTHON) model/gen_schedule.py --check

tb:
	$(PYTHON) -m pytest -q tests/top

# ----------------------------------------------------------------------------
# implementation
# ----------------------------------------------------------------------------
synth:
	mkdir -p $(SYNTH)
	$(STAGE) synth --in $(RTL) flow/rtl.f flow/synth.tcl --out $(SYNTH)/bfc_top.json -- \
	    env OUT=$(SYNTH) yosys -q -l $(SYNTH)/yosys.log -c flow/synth.tcl

pnr: synth
	$(STAGE) pnr-seed$(SEED) --in $(SYNTH)/bfc_top.json constraints/bfc_top.lpf flow/pnr.sh \
	    --out $(PNR)/bfc_top.config -- sh flow/pnr.sh $(SEED) $(SYNTH)/bfc_top.json $(PNR)
	$(PYTHON) flow/check_timing.py $(PNR)/report.json $(PNR)/nextpnr.log --summary $(PNR)/timing.txt

pack: pnr
	$(STAGE) pack-seed$(SEED) --in $(PNR)/bfc_top.config --out $(PNR)/bfc_top.bit -- \
	    ecppack --compress $(PNR)/bfc_top.config $(PNR)/bfc_top.bit

pack-ci: pack

release:
	$(MAKE) -j$(JOBS) $(addprefix release-seed,$(SEEDS))

release-seed%:
	-$(MAKE) pnr SEED=$*

# ----------------------------------------------------------------------------
# unit runs out of context
# ----------------------------------------------------------------------------
ooc:
	sh flow/ooc/$(UNIT).sh

# ----------------------------------------------------------------------------
# protocol models
# ----------------------------------------------------------------------------
model:
	@echo "make model: the Murphi models of the transient ring protocol are not built yet" >&2
	@false

clean:
	rm -rf build/*
