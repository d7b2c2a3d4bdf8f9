# ==============================================================================
# Makefile : build targets of the cht channel tracker
# ==============================================================================
# Tool commands and their recipes stand in tools/tools.mk.

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
THREADS      := 8
TRACKED_BINS ?= 64
DESIGN       := cht

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth model cases sim place equivalence early clean FORCE

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and settings and is rewritten only
# when they change, so a fresh checkout with older build results redoes only the
# stages whose inputs differ, whatever the file dates say.
# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
@mkdir -p $(dir $1)
@sha256sum $2 > $1.new && echo "$3" >> $1.new
@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC      := constraints/func.sdc
SHIFT_SDC     := constraints/shift.sdc
SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/func.sdc $(SYNTH_DIR)/shift.sdc

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(TRACKED_BINS) $(SYNTHESIS_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(TRACKED_BINS),$(FUNC_SDC),$(RTL_FILES))

$(SYNTH_DIR)/%.sdc: constraints/%.sdc
	cp $< $@

# ------------------------------------------------------------------------------
# Model and vectors
# ------------------------------------------------------------------------------
model:
	python3 model/cht_model.py

cases:
	python3 tests/gen/make_cases.py

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
SIM_DIR   := build/sim
SIM_FILES := $(wildcard sim/*.sv) $(RTL_FILES) tb/cht_tb.sv
TEST      ?= workload
SEED      ?= 1

sim:
	mkdir -p $(SIM_DIR)
	$(call simulate,cht_tb,$(SIM_FILES),+test=$(TEST),$(SIM_DIR)/$(TEST).log,$(SEED))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# Each stage starts from the database that the stage before it saved, and writes
# build/pnr/STAGE/cht.odb and cht.def. The stage scripts read these variables.
STAGES       := floorplan pdn place cts_trial
PNR_DIR      := build/pnr
FLOW_COMMON  := $(filter-out $(STAGES:%=flow/%.tcl),$(wildcard flow/*.tcl))
LAST_STAGE   := $(lastword $(STAGES))
SCAN_CHAINS  := 16

export DESIGN THREADS SYNTH_NETLIST FUNC_SDC SHIFT_SDC SCAN_CHAINS

place: $(PNR_DIR)/$(LAST_STAGE)/$(DESIGN).odb

# $(call layout_stage,STAGE,INPUT): INPUT is the previous database, or the netlist
define layout_stage
$(PNR_DIR)/$1/inputs.sha256: FORCE
	$$(call stamp,$$@,$2 flow/$1.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC),$(THREADS) $$(LAYOUT_VERSION))

$(PNR_DIR)/$1/$(DESIGN).odb: $(PNR_DIR)/$1/inputs.sha256 $2
	STAGE_INPUT=$(filter %.odb,$2) STAGE_DIR=$(PNR_DIR)/$1 $$(call lay_out,flow/$1.tcl,$(PNR_DIR)/$1)
	test -s $(PNR_DIR)/$1/$(DESIGN).def
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,pdn,$(PNR_DIR)/floorplan/$(DESIGN).odb))
$(eval $(call layout_stage,place,$(PNR_DIR)/pdn/$(DESIGN).odb))
$(eval $(call layout_stage,cts_trial,$(PNR_DIR)/place/$(DESIGN).odb))

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
EQUIVALENCE_DIR := build/equivalence

equivalence: $(PNR_DIR)/$(LAST_STAGE)/$(DESIGN).odb $(SYNTH_NETLIST)
	mkdir -p $(EQUIVALENCE_DIR)
	$(call layout_netlist,$<,$(EQUIVALENCE_DIR)/$(DESIGN).v)
	$(call check_equivalence,$(EQUIVALENCE_DIR),$(EQUIVALENCE_DIR)/$(DESIGN).v,$(TRACKED_BINS),$(RTL_FILES),$(SYNTH_DIR)/stages)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
early: $(PNR_DIR)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(PNR_DIR)/place/$(DESIGN).def

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------
clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(EQUIVALENCE_DIR) $(SIM_DIR)
