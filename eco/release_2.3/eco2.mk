# ==============================================================================
# eco2.mk : ECO 2, spare cells on release 2.1's routed layout (release 2.2)
# ==============================================================================
# Included by the Makefile after eco1.mk and eco1_signoff.mk. ECO 2 reads
# release 2.1's final database (build/eco1/pnr/final) and changes nothing of
# it; it adds the spare cells of the specification, section 13, by the steps
# of flow/eco2.tcl, each saved under build/eco2/pnr.

ECO2_DIR        := build/eco2
ECO2_PNR_DIR    := $(ECO2_DIR)/pnr
ECO2_PLAN_DIR   := $(ECO2_DIR)/plan
ECO2_CHECKS_DIR := $(ECO2_DIR)/checks
ECO2_VIEWS_DIR  := $(ECO2_DIR)/views
ECO2_PLAN       := $(ECO2_PLAN_DIR)/spare_plan.tcl
ECO2_START_DB   := $(ECO1_PNR_DIR)/final/$(DESIGN).odb
ECO2_START_DEF  := $(ECO1_PNR_DIR)/final/$(DESIGN).def
ECO2_FINAL_DB   := $(ECO2_PNR_DIR)/final/$(DESIGN).odb
ECO2_FINAL_DEF  := $(ECO2_PNR_DIR)/final/$(DESIGN).def
ECO2_LAYOUT_SCRIPTS := flow/eco2.tcl flow/libraries.tcl flow/settings.tcl $(FUNC_SDC)

# Specification, section 13.3: the distance bound, the allowance for placing
# a cluster's cells around its aim, and the sites of one cluster (7.128 um of
# cells in 0.054 um sites)
SPARE_BOUND_UM      := 30
SPARE_ALLOWANCE_UM  := 5
SPARE_CLUSTER_SITES := 132

CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

.PHONY: eco2 eco2-plan eco2-layout eco2-finish eco2-spare-check eco2-wires eco2-checks eco2-views \
        eco2-signoff equivalence-eco2

eco2: eco2-finish

# ------------------------------------------------------------------------------
# Free sites and the plan of the clusters
# ------------------------------------------------------------------------------
$(ECO2_PNR_DIR)/sites/inputs.sha256: $(ECO1_FINAL_DB) FORCE
	$(call stamp,$@,$(ECO2_START_DB) $(ECO2_LAYOUT_SCRIPTS),$(THREADS) $(LAYOUT_VERSION))

$(ECO2_PNR_DIR)/sites/free_spans.txt: export CHT_PNR_DIR          := $(ECO2_PNR_DIR)
$(ECO2_PNR_DIR)/sites/free_spans.txt: export CHT_ECO2_STEP        := sites
$(ECO2_PNR_DIR)/sites/free_spans.txt: export CHT_ECO2_RELEASE_DIR := $(ECO1_PNR_DIR)
$(ECO2_PNR_DIR)/sites/free_spans.txt: $(ECO2_PNR_DIR)/sites/inputs.sha256
	$(call lay_out,eco2_sites,flow/eco2.tcl,$(ECO2_PNR_DIR)/sites)
	grep "^eco2:" $(ECO2_PNR_DIR)/sites/eco2_sites.log

$(ECO2_PLAN_DIR)/inputs.sha256: $(ECO2_PNR_DIR)/sites/free_spans.txt FORCE
	$(call stamp,$@,$(ECO2_START_DEF) $(ECO2_PNR_DIR)/sites/free_spans.txt scripts/spare_plan.py,$(SPARE_BOUND_UM) $(SPARE_ALLOWANCE_UM) $(SPARE_CLUSTER_SITES))

$(ECO2_PLAN): $(ECO2_PLAN_DIR)/inputs.sha256
	python3 scripts/spare_plan.py --def $(ECO2_START_DEF) $(addprefix --lef ,$(CELL_LEFS)) \
	  --bound $(SPARE_BOUND_UM) --allowance $(SPARE_ALLOWANCE_UM) --cluster-sites $(SPARE_CLUSTER_SITES) \
	  --free $(ECO2_PNR_DIR)/sites/free_spans.txt --tcl $@ --report $(ECO2_PLAN_DIR)/spare_plan.txt

eco2-plan: $(ECO2_PLAN)

# ------------------------------------------------------------------------------
# Layout: place, tie route in the scratch design, route, finish
# ------------------------------------------------------------------------------
ECO2_PLACE_DB := $(ECO2_PNR_DIR)/place/$(DESIGN).odb
ECO2_TIES_DEF := $(ECO2_PNR_DIR)/ties/$(DESIGN).def
ECO2_ROUTE_DB := $(ECO2_PNR_DIR)/route/$(DESIGN).odb

$(ECO2_PNR_DIR)/place/inputs.sha256: $(ECO2_PLAN) FORCE
	$(call stamp,$@,$(ECO2_START_DB) $(ECO2_PLAN) $(ECO2_LAYOUT_SCRIPTS),$(THREADS) $(LAYOUT_VERSION))

$(ECO2_PLACE_DB): export CHT_PNR_DIR          := $(ECO2_PNR_DIR)
$(ECO2_PLACE_DB): export CHT_ECO2_STEP        := place
$(ECO2_PLACE_DB): export CHT_ECO2_RELEASE_DIR := $(ECO1_PNR_DIR)
$(ECO2_PLACE_DB): export CHT_ECO2_PLAN        := $(ECO2_PLAN)
$(ECO2_PLACE_DB): $(ECO2_PNR_DIR)/place/inputs.sha256
	$(call lay_out,eco2_place,flow/eco2.tcl,$(ECO2_PNR_DIR)/place)
	grep "^eco2:" $(ECO2_PNR_DIR)/place/eco2_place.log

$(ECO2_PNR_DIR)/ties/inputs.sha256: $(ECO2_PLACE_DB) FORCE
	$(call stamp,$@,$(ECO2_PNR_DIR)/place/$(DESIGN).def $(ECO2_LAYOUT_SCRIPTS),$(THREADS) $(LAYOUT_VERSION))

$(ECO2_TIES_DEF): export CHT_PNR_DIR   := $(ECO2_PNR_DIR)
$(ECO2_TIES_DEF): export CHT_ECO2_STEP := ties
$(ECO2_TIES_DEF): $(ECO2_PNR_DIR)/ties/inputs.sha256
	$(call lay_out,eco2_ties,flow/eco2.tcl,$(ECO2_PNR_DIR)/ties)
	grep "^eco2:" $(ECO2_PNR_DIR)/ties/eco2_ties.log

$(ECO2_PNR_DIR)/route/inputs.sha256: $(ECO2_TIES_DEF) FORCE
	$(call stamp,$@,$(ECO2_PLACE_DB) $(ECO2_PNR_DIR)/ties/tie_wires.txt $(ECO2_PNR_DIR)/ties/moves.txt scripts/eco_wires.py $(ECO2_LAYOUT_SCRIPTS),$(THREADS) $(LAYOUT_VERSION))

# The route step's DEF must hold every net of release 2.1 as it was: the tie
# wires taken into the step place's database, the fill added, no net of the
# start changed
$(ECO2_ROUTE_DB): export CHT_PNR_DIR   := $(ECO2_PNR_DIR)
$(ECO2_ROUTE_DB): export CHT_ECO2_STEP := route
$(ECO2_ROUTE_DB): $(ECO2_PNR_DIR)/route/inputs.sha256
	$(call lay_out,eco2_route,flow/eco2.tcl,$(ECO2_PNR_DIR)/route)
	grep "^eco2:" $(ECO2_PNR_DIR)/route/eco2_route.log
	python3 scripts/eco_wires.py $(ECO2_START_DEF) $(ECO2_PNR_DIR)/route/$(DESIGN).def \
	  --allow-new 'spare_*_tie_*' --no-changes --list $(ECO2_PNR_DIR)/route/nets_changed.txt

eco2-layout: $(ECO2_ROUTE_DB)

# The frozen finish, on the ECO's folder: fill check, DEF, netlists, GDS,
# picture, timing and clock skew into build/eco2/pnr/final
$(ECO2_PNR_DIR)/finish/inputs.sha256: $(ECO2_ROUTE_DB) FORCE
	$(call stamp,$@,$(ECO2_ROUTE_DB) flow/finish.tcl flow/merge_gds.py flow/picture.tcl scripts/clock_skew.tcl scripts/report_timing.tcl $(ECO2_LAYOUT_SCRIPTS),$(THREADS) $(LAYOUT_VERSION))

$(ECO2_FINAL_DB): export CHT_PNR_DIR      := $(ECO2_PNR_DIR)
$(ECO2_FINAL_DB): export CHT_ROUTED_STAGE := route
$(ECO2_FINAL_DB): $(ECO2_PNR_DIR)/finish/inputs.sha256
	$(call lay_out,finish,flow/finish.tcl,$(ECO2_PNR_DIR)/finish)
	test -s $@ && test -s $(basename $@).def && test -s $(basename $@).gds

# The layout with the spares marked, drawn by the viewer with no display
ECO2_PICTURE := $(ECO2_PNR_DIR)/final/$(DESIGN)_spares.png

$(ECO2_PICTURE): $(ECO2_FINAL_DB) flow/spare_picture.tcl
	CHT_PICTURE_DEF=$(ECO2_FINAL_DEF) CHT_PICTURE_STEM=$(ECO2_PNR_DIR)/final/$(DESIGN) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash flow/spare_picture.tcl > $(ECO2_PNR_DIR)/final/spare_picture.log 2>&1 \
	  || { tail -5 $(ECO2_PNR_DIR)/final/spare_picture.log; exit 1; }
	grep "^spare_picture:" $(ECO2_PNR_DIR)/final/spare_picture.log
	test -s $@

eco2-finish: $(ECO2_FINAL_DB) $(ECO2_PICTURE)

# ------------------------------------------------------------------------------
# Own checks on the spare layout
# ------------------------------------------------------------------------------
# The spare cells against the specification (count, ties, open outputs, place,
# reach), and the wires of the final DEF against release 2.1's
eco2-spare-check:
	python3 scripts/check_spares.py $(ECO2_FINAL_DEF) $(addprefix --lef ,$(CELL_LEFS))

eco2-wires:
	python3 scripts/eco_wires.py $(ECO2_START_DEF) $(ECO2_FINAL_DEF) --allow-new 'spare_*_tie_*' --no-changes

# The checks of make eco1-checks on the spare layout, with release 2.1's
# patched sources and bench: the floorplan check on the placement that the
# layouts kept (release 2.0's), every other item on the spare layout's DEF
eco2-checks: $(ECO2_FINAL_DB) eco1-cases
	$(MAKE) eco2-spare-check
	$(MAKE) eco2-wires
	python3 scripts/check_floorplan.py $(ECO2_FINAL_DEF) --placement $(PLACED_DEF)
	python3 scripts/slvt_share.py $(ECO2_FINAL_DEF)
	$(MAKE) stall-slack STALL_STAGE=final PNR_DIR=$(ECO2_PNR_DIR)
	$(MAKE) clock-skew CLOCK_SKEW_LOG=$(ECO2_PNR_DIR)/finish/finish.log
	$(MAKE) scan-sim SCAN_DATABASE=$(ECO2_FINAL_DB) SCAN_DIR=$(ECO2_CHECKS_DIR)/scan_final
	$(MAKE) xcheck XCHECK_DIR=$(ECO2_CHECKS_DIR)/xcheck XCHECK_RTL="$(ECO1_RTL_FILES)" \
	  XCHECK_TB=$(ECO1_TB) XCHECK_ARGS="$(ECO1_CASES_ARG)"
	$(MAKE) sim-extra EXTRA_DIR=$(ECO2_CHECKS_DIR)/sim_extra SIM_FILES="$(ECO1_SIM_FILES)" \
	  EXTRA_TESTS="$(ECO1_EXTRA_TESTS)" EXTRA_COMMON_ARGS="$(ECO1_CASES_ARG)"

# ------------------------------------------------------------------------------
# Hand-off views of release 2.2
# ------------------------------------------------------------------------------
# Release 2.0's view recipes on the spare layout, as eco1-views does for 2.1;
# the Liberty models then give the footprint as their area and the leakage of
# the layout, spares included, at their corner (scripts/leakage.tcl)
ECO2_VIEW_LIBS := $(ECO2_VIEWS_DIR)/$(DESIGN)_ss.lib $(ECO2_VIEWS_DIR)/$(DESIGN)_ff.lib

eco2-views: $(ECO2_FINAL_DB)
	rm -rf $(ECO2_VIEWS_DIR)
	$(MAKE) -o $(ECO2_FINAL_DB) views PNR_DIR=$(ECO2_PNR_DIR) VIEWS_DIR=$(ECO2_VIEWS_DIR)
	python3 scripts/liberty_area.py --def $(ECO2_FINAL_DEF) $(ECO2_VIEW_LIBS)
	python3 scripts/liberty_area.py --check --def $(ECO2_FINAL_DEF) $(ECO2_VIEW_LIBS)
	CHT_PNR_DIR=$(ECO2_PNR_DIR) $(call lay_out_check,scripts/leakage.tcl,$(ECO2_VIEWS_DIR)/leakage.log,final)
	grep "^leakage:" $(ECO2_VIEWS_DIR)/leakage.log
	python3 scripts/liberty_leakage.py --measured $(ECO2_VIEWS_DIR)/leakage.log $(ECO2_VIEW_LIBS)
	python3 scripts/liberty_leakage.py --check --measured $(ECO2_VIEWS_DIR)/leakage.log $(ECO2_VIEW_LIBS)
	$(MAKE) -o $(ECO2_FINAL_DB) check-views PNR_DIR=$(ECO2_PNR_DIR) VIEWS_DIR=$(ECO2_VIEWS_DIR)

# ------------------------------------------------------------------------------
# Sign-off of ECO 2
# ------------------------------------------------------------------------------
eco2-signoff: $(ECO2_FINAL_DB) eco1-cases
	$(MAKE) eco2-views
	signoff run signoff/$(DESIGN)_eco2.toml
	$(MAKE) eco2-checks

# The project's own equivalence job on the spare layout: its final netlist
# against the patched RTL, with the hints of the patched copy's synthesis, as
# equivalence-eco1 for release 2.1
equivalence-eco2: $(ECO2_FINAL_DB) $(ECO1_NETLIST)
	mkdir -p $(EQUIVALENCE_DIR)/eco2
	$(call layout_netlist,$(ECO2_FINAL_DB),$(EQUIVALENCE_DIR)/eco2/$(DESIGN).v)
	$(call check_equivalence,$(EQUIVALENCE_DIR)/eco2,$(EQUIVALENCE_DIR)/eco2/$(DESIGN).v,$(TRACKED_BINS),$(call eco1_rtl_files),$(ECO1_SYNTH_DIR)/stages)
