# ==============================================================================
# eco1_signoff.mk : sign-off, checks and views of ECO 1 (release 2.1)
# ==============================================================================
# Included by the Makefile after eco1.mk, whose stages build the patched copy
# of the sources (build/eco1/src), its synthesis and the ECO layout
# (build/eco1/pnr). Release 2.0's build is read here and never changed.

ECO1_FINAL_DB    ?= $(ECO1_PNR_DIR)/final/$(DESIGN).odb
ECO1_FINAL_DEF   := $(ECO1_PNR_DIR)/final/$(DESIGN).def
ECO1_DESIGN_JSON := $(ECO1_DIR)/design.json
ECO1_VIEWS_DIR   := $(ECO1_DIR)/views
ECO1_CHECKS_DIR  := $(ECO1_DIR)/checks
ECO1_CASES_DIR   := $(ECO1_SRC_DIR)/tests/cases

.PHONY: eco1-design eco1-cases eco1-checks eco1-g32 eco1-sim eco1-frozen-check eco1-views eco1-signoff equivalence-eco1

# ------------------------------------------------------------------------------
# Design description and vectors of the patched copy
# ------------------------------------------------------------------------------
# The sign-off runs from the project's root, so the copy's design.json is
# written again with the copy's folder in front of its files.
$(ECO1_DESIGN_JSON): $(ECO1_SRC_DIR)/patches.txt scripts/eco_design_json.py
	python3 scripts/eco_design_json.py $(ECO1_SRC_DIR)/design.json $(ECO1_SRC_DIR) --output $@

eco1-design: $(ECO1_DESIGN_JSON)

# The patched generator writes every case of the patched bench into the copy,
# with the patched model; the repository's cases stay release 2.0's.
# The mark lies inside the copy, which a change of any patch makes anew.
$(ECO1_SRC_DIR)/cases.done: $(ECO1_SRC_DIR)/patches.txt
	cd $(ECO1_SRC_DIR) && python3 tests/gen/make_cases.py > cases.log 2>&1 || { tail -20 cases.log; exit 1; }
	tail -3 $(ECO1_SRC_DIR)/cases.log
	touch $@

eco1-cases: $(ECO1_SRC_DIR)/cases.done $(ECO1_DESIGN_JSON)

# ------------------------------------------------------------------------------
# Own checks on the ECO's layout
# ------------------------------------------------------------------------------
# The checks of `make checks`, on ECO 1's final layout and the patched sources.
# The ECO does not place the design again, so the floorplan check judges the
# utilization target on the placement that it kept, release 2.0's, and every
# other item on the ECO's final DEF.
ECO1_RTL_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN_JSON)"))["files"]))')
ECO1_TB          := $(ECO1_SRC_DIR)/tb/cht_tb.sv
ECO1_SIM_FILES    = $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(wildcard sim/*.sv) $(ECO1_RTL_FILES) $(ECO1_TB)
# The patched bench reads the patched copy's vectors
ECO1_CASES_ARG   ?= +cases=$(ECO1_CASES_DIR)

# The runs beside the twelve of the patched design.json, with the seeds and
# plusargs of the [[extra_bench]] of signoff/cht_eco1.toml
ECO1_EXTRA_TESTS := two_path lambda_static commit_edge block_gaps reset_sweep keep_margin zero_step \
                    gap_short gap_one gap_control refused_core_reset refused_cfg_reset refused_clear \
                    refused_saturation
EXTRA_SEED_two_path           := 1
EXTRA_SEED_lambda_static      := 1
EXTRA_SEED_gap_short          := 12
EXTRA_SEED_gap_one            := 13
EXTRA_SEED_gap_control        := 14
EXTRA_SEED_refused_core_reset := 15
EXTRA_SEED_refused_cfg_reset  := 16
EXTRA_SEED_refused_clear      := 17
EXTRA_SEED_refused_saturation := 18
EXTRA_ARGS_gap_short          := +random_stalls
EXTRA_ARGS_gap_one            := +random_stalls
EXTRA_ARGS_gap_control        := +random_stalls
EXTRA_ARGS_refused_clear      := +random_stalls

eco1-checks: $(ECO1_FINAL_DB) eco1-cases
	$(MAKE) eco1-frozen-check
	python3 scripts/check_floorplan.py $(ECO1_FINAL_DEF) --placement $(PLACED_DEF)
	python3 scripts/slvt_share.py $(ECO1_FINAL_DEF)
	$(MAKE) stall-slack STALL_STAGE=final PNR_DIR=$(ECO1_PNR_DIR)
	$(MAKE) clock-skew CLOCK_SKEW_LOG=$(ECO1_PNR_DIR)/finish/finish.log
	$(MAKE) scan-sim SCAN_DATABASE=$(ECO1_FINAL_DB) SCAN_DIR=$(ECO1_CHECKS_DIR)/scan_final
	$(MAKE) xcheck XCHECK_DIR=$(ECO1_CHECKS_DIR)/xcheck XCHECK_RTL="$(ECO1_RTL_FILES)" \
	  XCHECK_TB=$(ECO1_TB) XCHECK_ARGS="$(ECO1_CASES_ARG)"
	$(MAKE) sim-extra EXTRA_DIR=$(ECO1_CHECKS_DIR)/sim_extra SIM_FILES="$(ECO1_SIM_FILES)" \
	  EXTRA_TESTS="$(ECO1_EXTRA_TESTS)" EXTRA_COMMON_ARGS="$(ECO1_CASES_ARG)"
	$(MAKE) eco1-g32

# One run of the RTL built at G = 32, which the sign-off bench cannot take: its
# mutant runs simulate a netlist without the parameter. The define sets G in
# the bench's instance of the design; the vectors are the generator's at G = 32.
ECO1_G32_DIR := $(ECO1_CHECKS_DIR)/g32

eco1-g32: eco1-cases
	mkdir -p $(ECO1_G32_DIR)
	$(call bench_simulate,cht_tb,+define+CHT_TB_TRACKED_BINS=32 $(ECO1_SIM_FILES),+test=g32 +seed=19 +random_stalls $(ECO1_CASES_ARG),$(ECO1_G32_DIR)/g32.log,19)
	@status=0; $(call bench_verdict,$(ECO1_G32_DIR)/g32.log); exit $$status

# ------------------------------------------------------------------------------
# Hand-off views of release 2.1
# ------------------------------------------------------------------------------
# Release 2.0's view recipes on the ECO's final layout. The sub-make must not
# remake that layout by release 2.0's stage rules (-o), so it cannot see the
# layout change either: the views are written anew each time. The Liberty
# models then give the footprint as their area, and the views are checked
# again, the abstract against release 2.0's pin table.
eco1-views: $(ECO1_FINAL_DB)
	rm -rf $(ECO1_VIEWS_DIR)
	$(MAKE) -o $(ECO1_FINAL_DB) views PNR_DIR=$(ECO1_PNR_DIR) VIEWS_DIR=$(ECO1_VIEWS_DIR)
	python3 scripts/liberty_area.py --def $(ECO1_FINAL_DEF) $(ECO1_VIEWS_DIR)/$(DESIGN)_ss.lib $(ECO1_VIEWS_DIR)/$(DESIGN)_ff.lib
	python3 scripts/liberty_area.py --check --def $(ECO1_FINAL_DEF) $(ECO1_VIEWS_DIR)/$(DESIGN)_ss.lib $(ECO1_VIEWS_DIR)/$(DESIGN)_ff.lib
	$(MAKE) -o $(ECO1_FINAL_DB) check-views PNR_DIR=$(ECO1_PNR_DIR) VIEWS_DIR=$(ECO1_VIEWS_DIR)

# ------------------------------------------------------------------------------
# Sign-off of ECO 1
# ------------------------------------------------------------------------------
eco1-signoff: $(ECO1_FINAL_DB) eco1-cases
	$(MAKE) eco1-views
	signoff run signoff/$(DESIGN)_eco1.toml
	$(MAKE) eco1-checks

# The frozen check's exceptions in signoff/cht_eco1.toml against the cells
# that the ECO's edit step removed (scripts/eco_frozen.py --write renews them)
ECO1_REMOVED := $(ECO1_PNR_DIR)/edit/removed_cells.txt

eco1-frozen-check:
	python3 scripts/eco_frozen.py --check --config signoff/$(DESIGN)_eco1.toml --removed $(ECO1_REMOVED)

# One run of the patched bench with the simulator: make eco1-sim TEST=name
eco1-sim: eco1-cases
	mkdir -p $(ECO1_CHECKS_DIR)/sim
	$(call bench_simulate,cht_tb,$(ECO1_SIM_FILES),+test=$(TEST) +seed=$(SEED) $(ECO1_CASES_ARG),$(ECO1_CHECKS_DIR)/sim/$(TEST).log,$(SEED))
	@status=0; $(call bench_verdict,$(ECO1_CHECKS_DIR)/sim/$(TEST).log); exit $$status

# ------------------------------------------------------------------------------
# Equivalence of the ECO's final netlist with the patched RTL
# ------------------------------------------------------------------------------
# The project's own equivalence job, as equivalence-final for release 2.0, with
# the patched RTL as reference and the hints of the patched copy's synthesis.
equivalence-eco1: $(ECO1_FINAL_DB) $(ECO1_NETLIST)
	mkdir -p $(EQUIVALENCE_DIR)/eco1
	$(call layout_netlist,$(ECO1_FINAL_DB),$(EQUIVALENCE_DIR)/eco1/$(DESIGN).v)
	$(call check_equivalence,$(EQUIVALENCE_DIR)/eco1,$(EQUIVALENCE_DIR)/eco1/$(DESIGN).v,$(TRACKED_BINS),$(call eco1_rtl_files),$(ECO1_SYNTH_DIR)/stages)
