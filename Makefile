# ==============================================================================
# Makefile : build targets of the cht channel tracker
# ==============================================================================
# Tool commands and their recipes stand in tools/tools.mk.

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
THREADS      := 8
TRACKED_BINS ?= 64
DESIGN       := cht

# Core clock period of the functional constraints in ps: empty for the
# specification's 880 MHz (1,136 ps), 1000 for a build of the 1,000 MHz grade
CORE_PERIOD_PS ?=
export CHT_CORE_PERIOD_PS := $(CORE_PERIOD_PS)

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth model cases sim place equivalence early signoff clean FORCE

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
	$(call stamp,$@,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(TRACKED_BINS) $(SYNTHESIS_VERSION) period $(CORE_PERIOD_PS))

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
# The clock-gate cell's model comes from the kit
SIM_FILES := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(wildcard sim/*.sv) $(RTL_FILES) tb/cht_tb.sv
TEST      ?= workload
SEED      ?= 1
ARGS      ?=

sim:
	mkdir -p $(SIM_DIR)
	$(call simulate,cht_tb,$(SIM_FILES),+test=$(TEST) +seed=$(SEED) $(ARGS),$(SIM_DIR)/$(TEST).log,$(SEED))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# Each stage starts from the database that the stage before it saved. A stage's
# stamp, log and output folder are build/pnr/STAGE/, except where its script
# writes elsewhere (placement ends in detail_place, the finish in final).
# Every stage through placement stops on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
PNR_DIR     := build/pnr

export CHT_BUILD_DIR := build
export CHT_NETLIST   := $(SYNTH_NETLIST)
export CHT_SDC       := $(FUNC_SDC)
export CHT_PNR_DIR   := $(PNR_DIR)
export CHT_THREADS   := $(THREADS)

FLOORPLAN_DB := $(PNR_DIR)/floorplan/$(DESIGN).odb
PDN_DB       := $(PNR_DIR)/pdn/$(DESIGN).odb
PLACED_DB    := $(PNR_DIR)/detail_place/$(DESIGN).odb
PLACED_DEF   := $(PNR_DIR)/detail_place/$(DESIGN).def
TRIAL_DB     := $(PNR_DIR)/cts_trial/$(DESIGN).odb
CTS_DB       := $(PNR_DIR)/cts/$(DESIGN).odb
ROUTE_DB     := $(PNR_DIR)/route/$(DESIGN).odb
FINAL_DB     := $(PNR_DIR)/final/$(DESIGN).odb
ECO_DB       := $(PNR_DIR)/eco/$(DESIGN).odb

.PHONY: floorplan pdn placed cts_trial cts route finish eco

floorplan: $(FLOORPLAN_DB)
pdn:       $(PDN_DB)
place:     $(PLACED_DB)
placed:    $(PLACED_DB)
cts_trial: $(TRIAL_DB)
cts:       $(CTS_DB)
route:     $(ROUTE_DB)
finish:    $(FINAL_DB)
eco:       $(ECO_DB)

# Sections of flow/settings.tcl that a stage reads, so that a later stage's
# settings leave the earlier stages standing; a stage not listed reads them all.
SECTIONS_floorplan := Inputs 'Libraries, slow corner' Floorplan
SECTIONS_pdn       := $(SECTIONS_floorplan) 'Power grid'
SECTIONS_place     := $(SECTIONS_pdn) 'Placement and scan' 'Routing layers'
SECTIONS_cts_trial := $(SECTIONS_place) 'Clock tree trial'

settings_digest = $(shell python3 scripts/settings_digest.py flow/settings.tcl $(SECTIONS_$1))

# $(call layout_stage,STAGE,OUTPUT_DB,INPUTS,MORE_SCRIPTS)
# INPUTS are the netlist or the database of the stage before, and any other
# file that the stage reads; MORE_SCRIPTS are the scripts that it sources.
define layout_stage
$(PNR_DIR)/$1/inputs.sha256: $3 FORCE
	@test -f flow/$1.tcl || { echo "layout: flow/$1.tcl is not written yet"; exit 1; }
	@python3 scripts/settings_digest.py flow/settings.tcl $(SECTIONS_$1) > /dev/null
	$$(call stamp,$$@,$3 flow/$1.tcl $4 flow/libraries.tcl $(FUNC_SDC),$(THREADS) $$(LAYOUT_VERSION) period $(CORE_PERIOD_PS) settings $$(call settings_digest,$1))

$2: $(PNR_DIR)/$1/inputs.sha256 $3
	$$(call lay_out,$1,flow/$1.tcl,$(PNR_DIR)/$1)
	test -s $2 && test -s $(basename $2).def
endef

$(eval $(call layout_stage,floorplan,$(FLOORPLAN_DB),$(SYNTH_NETLIST)))
$(eval $(call layout_stage,pdn,$(PDN_DB),$(FLOORPLAN_DB)))
$(eval $(call layout_stage,place,$(PLACED_DB),$(PDN_DB),flow/scan.tcl flow/picture.tcl))
$(eval $(call layout_stage,cts_trial,$(TRIAL_DB),$(PLACED_DB),scripts/clock_skew.tcl))
# The ECO, once its script exists, works on the routed database, and the finish
# then takes the ECO's database in place of the router's.
ROUTED_STAGE := $(if $(wildcard flow/eco.tcl),eco,route)
ROUTED_DB    := $(PNR_DIR)/$(ROUTED_STAGE)/$(DESIGN).odb

export CHT_ECO_FROM     := route
export CHT_ROUTED_STAGE := $(ROUTED_STAGE)

$(eval $(call layout_stage,cts,$(CTS_DB),$(PLACED_DB),scripts/report_timing.tcl scripts/clock_skew.tcl))
$(eval $(call layout_stage,route,$(ROUTE_DB),$(CTS_DB),scripts/report_timing.tcl))
$(eval $(call layout_stage,eco,$(ECO_DB),$(ROUTE_DB),scripts/report_timing.tcl))
$(eval $(call layout_stage,finish,$(FINAL_DB),$(ROUTED_DB),flow/merge_gds.py flow/picture.tcl scripts/report_timing.tcl))

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The placed netlist has its scan chains stitched; the check holds scan_en at 0
# and takes scan_out off both sides. equivalence-final checks the final layout,
# after the ECO, with its tree and hold buffers; its fillers and taps have no
# function, and the check drops them and counts them in its verdict line.
EQUIVALENCE_DIR := build/equivalence

.PHONY: equivalence-final

# $(call equivalence_of,DATABASE,WORK_DIR)
define equivalence_of
mkdir -p $2
$(call layout_netlist,$1,$2/$(DESIGN).v)
$(call check_equivalence,$2,$2/$(DESIGN).v,$(TRACKED_BINS),$(RTL_FILES),$(SYNTH_DIR)/stages)
endef

equivalence: $(PLACED_DB) $(SYNTH_NETLIST)
	$(call equivalence_of,$<,$(EQUIVALENCE_DIR))

equivalence-final: $(FINAL_DB) $(SYNTH_NETLIST)
	$(call equivalence_of,$<,$(EQUIVALENCE_DIR)/final)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
.PHONY: signoff checks

early: $(PLACED_DB)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

# The whole flow to GDS, the ECO stage included, the hand-off views, then the
# sign-off command and the project's own checks on the final layout
signoff: $(FINAL_DB)
	$(MAKE) views
	signoff run signoff/$(DESIGN).toml
	$(MAKE) checks

# The floorplan check holds the placed design to the floorplan and scan targets;
# the routed utilization, which the clock tree's and hold repair's buffers
# raise, is reported by the sign-off's placement check. Its utilization miss
# stands in signoff/pending, and any other failure fails.
checks: $(FINAL_DB)
	python3 scripts/pending_check.py floorplan_utilization \
	  --expect '^check_floorplan: FAIL  utilization ' --expect '^check_floorplan: FAIL \(1 failed\)$$' \
	  -- python3 scripts/check_floorplan.py $(PLACED_DEF)
	python3 scripts/slvt_share.py $(PNR_DIR)/final/$(DESIGN).def
	$(MAKE) stall-slack STALL_STAGE=final
	$(MAKE) clock-skew
	$(MAKE) scan-sim SCAN_DATABASE=$(FINAL_DB) SCAN_DIR=build/checks/scan_final
	$(MAKE) xcheck
	$(MAKE) sim-extra
	$(MAKE) g32

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The timing models are written from a copy of the functional constraints
# without the driving cells, which the model would otherwise count into every
# arc. The slow session also writes the abstract and the netlist. The
# integrator's constraints, one file for each mode and corner, come from a
# session that times the final layout with that mode's constraints, with the
# port delays turned into numbers against the clock pins.
VIEWS_DIR         := build/views
VIEWS_SDC         := $(VIEWS_DIR)/$(DESIGN)_views.sdc
VIEWS_INPUTS      := $(FINAL_DB) $(VIEWS_SDC) flow/views.tcl flow/libraries.tcl flow/settings.tcl
VIEW_MODES        := func shift
VIEW_CORNERS      := ss ff
VIEW_SDC_CONTEXTS := model netlist layout
VIEW_PAIRS        := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_SDCS         := $(foreach pair,$(VIEW_PAIRS),$(VIEWS_DIR)/$(DESIGN)_$(pair).sdc)

.PHONY: views check-views check-abstract check-lef-reference check-lef-order check-liberty check-view-sdc

views: $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_ff.lib $(VIEW_SDCS) $(VIEWS_DIR)/$(DESIGN).gds
	$(MAKE) check-views

$(VIEWS_SDC): $(FUNC_SDC)
	mkdir -p $(VIEWS_DIR)
	grep -v -E '^\s*set_driving_cell\b' $< > $@
	! grep -q set_driving_cell $@

$(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_ss.spef $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: $(VIEWS_INPUTS)
	$(call write_views,ss,$(VIEWS_DIR),$(VIEWS_SDC))

$(VIEWS_DIR)/$(DESIGN)_ff.lib $(VIEWS_DIR)/$(DESIGN)_ff.spef &: $(VIEWS_INPUTS)
	$(call write_views,ff,$(VIEWS_DIR),$(VIEWS_SDC))

mode_of   = $(firstword $(subst _, ,$1))
corner_of = $(lastword $(subst _, ,$1))

# $* is MODE_CORNER
$(VIEW_SDCS): $(VIEWS_DIR)/$(DESIGN)_%.sdc: $(FINAL_DB) $(VIEWS_DIR)/$(DESIGN)_ss.spef $(VIEWS_DIR)/$(DESIGN)_ff.spef \
              $(FUNC_SDC) $(SHIFT_SDC) flow/views_sdc.tcl flow/libraries.tcl flow/settings.tcl scripts/views_sdc.py
	$(call view_constraints,apply,$(call mode_of,$*),$(call corner_of,$*),$(VIEWS_DIR))
	python3 scripts/views_sdc.py --mode $(call mode_of,$*) --corner $(call corner_of,$*) \
	  --applied $(VIEWS_DIR)/sdc/$(DESIGN)_$*.applied.sdc --arrivals $(VIEWS_DIR)/sdc/$(DESIGN)_$*.arrivals \
	  --ports $(VIEWS_DIR)/sdc/$(DESIGN)_$*.ports --source constraints/$(call mode_of,$*).sdc --output $@

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_DB)
	mkdir -p $(VIEWS_DIR)
	cp $(PNR_DIR)/final/$(DESIGN).gds $@

# ------------------------------------------------------------------------------
# Checks of the hand-off views
# ------------------------------------------------------------------------------
# They read only the views in build/views, the kit and the final DEF, so they
# run on built views without remaking the layout.
check-views: check-abstract check-lef-reference check-lef-order check-liberty check-view-sdc

# Abstract against the netlist's ports and the pin plan, then every pin shape
# against the final layout's
check-abstract:
	CHT_VIEWS_DIR=$(VIEWS_DIR) openroad -exit -no_init -no_splash flow/check_abstract.tcl \
	  > $(VIEWS_DIR)/check_abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/check_abstract.log; exit 1; }
	grep "^abstract:" $(VIEWS_DIR)/check_abstract.log
	python3 scripts/check_lef_pins.py $(VIEWS_DIR)/$(DESIGN).lef $(PNR_DIR)/final/$(DESIGN).def \
	  > $(VIEWS_DIR)/check_lef_pins.log; status=$$?; cat $(VIEWS_DIR)/check_lef_pins.log; exit $$status

# Size, pin names, directions, layers and shapes of the abstract against those
# of release 2.0, whose outline and pins the integrator's floorplan holds
LEF_REFERENCE := tests/cases/$(DESIGN)_v2.0_pins.txt

check-lef-reference:
	python3 scripts/compare_lef.py $(VIEWS_DIR)/$(DESIGN).lef $(LEF_REFERENCE) \
	  > $(VIEWS_DIR)/compare_lef.log; status=$$?; tail -40 $(VIEWS_DIR)/compare_lef.log; exit $$status

# Names, directions, layers, edges and order of the pins against release 1.1's
# abstract (equal to release 1.0's), positions left out: the derivative
# outline of release 2.0 moved the pins along their edges and nothing else
LEF_ORDER_REFERENCE := tests/cases/$(DESIGN)_v1.1_pins.txt

check-lef-order:
	python3 scripts/compare_lef.py --order-only $(VIEWS_DIR)/$(DESIGN).lef $(LEF_ORDER_REFERENCE) \
	  > $(VIEWS_DIR)/compare_lef_order.log; status=$$?; tail -40 $(VIEWS_DIR)/compare_lef_order.log; exit $$status

# Arcs of every port in each corner's model, then the fast model's delays
# against the slow one's, arc by arc
check-liberty:
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  CHT_VIEWS_CORNER=$$corner CHT_VIEWS_DIR=$(VIEWS_DIR) sta -no_init -no_splash -exit flow/check_liberty.tcl \
	    > $(VIEWS_DIR)/check_liberty_$$corner.log 2>&1 || status=1; \
	  grep "^liberty:" $(VIEWS_DIR)/check_liberty_$$corner.log || status=1; \
	done; \
	python3 scripts/compare_liberty.py $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_ff.lib \
	  > $(VIEWS_DIR)/compare_liberty.log || status=1; \
	cat $(VIEWS_DIR)/compare_liberty.log; \
	exit $$status

# Each constraints file read back in a plain timing session, on the abstract
# and timing model (openroad) and on the netlist (sta), then timed on the final
# layout against the constraints as applied there
VIEW_SDC_CHECKS := $(addprefix check-sdc-,$(VIEW_PAIRS))

.PHONY: $(VIEW_SDC_CHECKS)

check-view-sdc: $(VIEW_SDC_CHECKS)

$(VIEW_SDC_CHECKS): check-sdc-%:
	@for context in $(filter model netlist,$(VIEW_SDC_CONTEXTS)); do \
	  tool=sta; [ $$context = model ] && tool=openroad; \
	  log=$(VIEWS_DIR)/check_sdc_$*_$$context.log; \
	  CHT_VIEWS_DIR=$(VIEWS_DIR) CHT_VIEWS_MODE=$(call mode_of,$*) CHT_VIEWS_CORNER=$(call corner_of,$*) \
	    CHT_SDC_CONTEXT=$$context $$tool -no_init -no_splash -exit -threads $(THREADS) scripts/check_view_sdc.tcl \
	    > $$log 2>&1; status=$$?; \
	  grep "^view_sdc:" $$log || tail -5 $$log; \
	  [ $$status = 0 ] || exit 1; \
	done
	$(if $(filter layout,$(VIEW_SDC_CONTEXTS)),$(call view_constraints,compare,$(call mode_of,$*),$(call corner_of,$*),$(VIEWS_DIR)))

# ------------------------------------------------------------------------------
# Area and hold measurements
# ------------------------------------------------------------------------------
# Cell count and area by unit, function and kind of the synthesized and final
# netlists, hold buffers by the endpoints they feed, and the hold picture of the
# clock-tree stage before repair. MEASURE_BUILD names the build measured, this
# one by default; nothing is written there. MEASURE_CELLS, when given, is the
# count of placed cells (taps and fill left out) that the final netlist must have.
MEASURE_BUILD ?= build
MEASURE_DIR   ?= build/measure
MEASURE_CELLS ?=

.PHONY: area-by-unit hold-before-repair worst-paths

hold-before-repair:
	mkdir -p $(MEASURE_DIR)/hold
	rm -f $(MEASURE_DIR)/hold/hold_endpoints.txt $(MEASURE_DIR)/hold/hold_paths.rpt
	CHT_PNR_DIR=$(MEASURE_BUILD)/pnr CHT_HOLD_DIR=$(MEASURE_DIR)/hold \
	  $(call lay_out_check,scripts/hold_before_repair.tcl,$(MEASURE_DIR)/hold/hold_before_repair.log,cts_tree)
	grep "^hold_before_repair:" $(MEASURE_DIR)/hold/hold_before_repair.log
	test -s $(MEASURE_DIR)/hold/hold_endpoints.txt && test -s $(MEASURE_DIR)/hold/hold_paths.rpt

# Worst setup path at SS and hold path at FF of a saved stage (PATHS_STAGE)
PATHS_STAGE ?= global_route

worst-paths:
	mkdir -p $(MEASURE_DIR)/paths
	CHT_PNR_DIR=$(MEASURE_BUILD)/pnr CHT_PATHS_DIR=$(MEASURE_DIR)/paths \
	  $(call lay_out_check,scripts/worst_paths.tcl,$(MEASURE_DIR)/paths/worst_paths_$(PATHS_STAGE).log,$(PATHS_STAGE))
	grep -E "^worst_paths:|^worst slack" $(MEASURE_DIR)/paths/worst_paths_$(PATHS_STAGE).log
	test -s $(MEASURE_DIR)/paths/worst_paths_$(PATHS_STAGE).rpt

area-by-unit: hold-before-repair
	python3 scripts/area_by_unit.py $(MEASURE_BUILD)/synth/$(DESIGN).v > $(MEASURE_DIR)/area_synth.txt
	python3 scripts/area_by_unit.py $(MEASURE_BUILD)/pnr/final/$(DESIGN).v \
	  --def $(MEASURE_BUILD)/pnr/final/$(DESIGN).def $(if $(MEASURE_CELLS),--expect-cells $(MEASURE_CELLS)) \
	  --hold $(MEASURE_DIR)/hold/hold_endpoints.txt --paths $(MEASURE_DIR)/hold/hold_paths.rpt \
	  > $(MEASURE_DIR)/area_final.txt
	head -3 $(MEASURE_DIR)/area_synth.txt $(MEASURE_DIR)/area_final.txt

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------
clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(EQUIVALENCE_DIR) $(SIM_DIR)
include checks.mk

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------
# doc/cht_layout.png is generated by this rule from the finish stage's picture
# of the final layout; the committed one is release 2.3's, made at its commit.
.PHONY: picture
# Release 2.3's picture stays doc/cht_layout.png; main's own layout is drawn
# with PICTURE=doc/main_layout.png.
PICTURE ?= doc/$(DESIGN)_layout.png

picture: $(FINAL_DB)
	convert $(PNR_DIR)/final/$(DESIGN).png -resize 480x480 \
	  -set comment "generated by make picture from $(PNR_DIR)/final/$(DESIGN).png" $(PICTURE)
