# ----------------------------------------------------------------------------
# Makefile  top-level testbench builds for Verilator and Icarus
# ----------------------------------------------------------------------------
TB        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(TB)/..)
BUILD     ?= $(ROOT)/build/tb

# Design under test: the file lists of the flow by default, relative to the
# repository root, with plus and minus options passed through unchanged
root_path = $(foreach f,$(1),$(if $(filter -% +%,$(f)),$(f),$(ROOT)/$(f)))
DUT       ?= bfc_top
DUT_FILES ?= $(call root_path,$(shell cat $(ROOT)/flow/sim.f $(ROOT)/flow/rtl.f))

TB_FILES  := $(TB)/bfc_adc_bfm.sv \
             $(TB)/bfc_ref_bfm.sv \
             $(TB)/bfc_spi_master.sv \
             $(TB)/bfc_rgmii_monitor.sv \
             $(TB)/bfc_rgmii_source.sv \
             $(TB)/bfc_mdio_phy.sv \
             $(TB)/bfc_tb_top.sv

# Icarus does not parse the SDRAM model, so only Verilator builds take it
# and its burst monitor.
SDRAM_MODEL := $(TB)/bfc_sdram_model.sv $(TB)/bfc_sdram_monitor.sv

LOOPBACK_FILES := $(TB)/check/bfc_adc_deserializer.sv \
                  $(TB)/check/bfc_spi_echo.sv \
                  $(TB)/check/bfc_rgmii_sender.sv \
                  $(TB)/check/bfc_rgmii_status_decoder.sv \
                  $(TB)/check/bfc_tb_loopback.sv

OBJ       ?= $(BUILD)/obj_$(DUT)
JOBS      ?= 3

# COVERAGE=1 adds line coverage, and the simulation then writes coverage.dat
# in its working folder.
COVERAGE   ?=

# Parameters of the design under test as NAME=VALUE words, for example a
# short second and start-up. A design without parameters gets FIXED=1.
PARAMETERS ?=
FIXED      ?=
DUT_DEFINES := +define+BFC_DUT=$(DUT) $(if $(FIXED),+define+BFC_DUT_FIXED)

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
# A port left unconnected in the design is an error, so an interface change
# that the integration missed cannot build.
VERILATOR_FLAGS := --binary --timing --top-module bfc_tb_top \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wwarn-PINMISSING -Werror-PINMISSING \
                   --x-assign unique --x-initial unique \
                   $(DUT_DEFINES) $(addprefix -G,$(PARAMETERS)) -j $(JOBS) \
                   $(if $(COVERAGE),--coverage-line)

.PHONY: sim loopback icarus icarus-loopback sources loopback-sources

sim:
	mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) --Mdir $(OBJ) -o Vbfc_tb_top $(DUT_FILES) $(SDRAM_MODEL) $(TB_FILES)

loopback:
	$(MAKE) -f $(TB)/Makefile sim DUT=bfc_tb_loopback DUT_FILES="$(LOOPBACK_FILES)" OBJ=$(OBJ) FIXED=1

# ----------------------------------------------------------------------------
# Icarus
# ----------------------------------------------------------------------------
icarus:
	mkdir -p $(OBJ)
	iverilog -g2012 -s bfc_tb_top -DBFC_DUT=$(DUT) $(if $(FIXED),-DBFC_DUT_FIXED) \
	    $(addprefix -Pbfc_tb_top.,$(PARAMETERS)) -o $(OBJ)/bfc_tb_top.vvp $(DUT_FILES) $(TB_FILES)

icarus-loopback:
	$(MAKE) -f $(TB)/Makefile icarus DUT=bfc_tb_loopback DUT_FILES="$(LOOPBACK_FILES)" OBJ=$(OBJ) FIXED=1

# ----------------------------------------------------------------------------
# source list for the build cache key
# ----------------------------------------------------------------------------
sources:
	@echo $(DUT_FILES) $(SDRAM_MODEL) $(TB_FILES) $(if $(COVERAGE),+coverage-line)

loopback-sources:
	@echo $(LOOPBACK_FILES) $(SDRAM_MODEL) $(TB_FILES)
