# ==============================================================================
# eco3.mk : ECO 3, a fix of the metal layers on release 2.2 (release 2.3)
# ==============================================================================
# Included by the Makefile after eco2.mk. ECO 3 reads release 2.2's final
# database (build/eco2/pnr/final) and changes only wires and vias: it wires
# spare cells of release 2.2 to the fix of the refusal hand-over and of the
# register map's revision (specification, section 14).

ECO3_DIR        := build/eco3
ECO3_SRC_DIR    := $(ECO3_DIR)/src
ECO3_BASE_DIR   := $(ECO3_DIR)/base
ECO3_SYNTH_DIR  := $(ECO3_DIR)/synth
ECO3_PNR_DIR    := $(ECO3_DIR)/pnr
ECO3_CHECKS_DIR := $(ECO3_DIR)/checks
ECO3_VIEWS_DIR  := $(ECO3_DIR)/views
ECO3_NETLIST    := $(ECO3_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco3 eco3-src eco3-base eco3-cases eco3-base-cases eco3-design eco3-synth eco3-sim eco3-base-sim

eco3: eco3-finish

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# ECO 3's patches stand in eco/eco3 and apply, in the order below, after ECO
# 1's to a copy of the sources: build/eco3/src is release 2.3's design, bench
# and generator. build/eco3/base takes ECO 3's patches without its RTL patch:
# release 2.2's design under release 2.3's bench, on which the new runs must
# fail. A patch that does not apply exactly stops the build.
ECO3_PATCH_ORDER := rtl model tb cases
ECO3_PATCHES     := $(wildcard $(foreach part,$(ECO3_PATCH_ORDER),eco/eco3/$(part).patch))
ECO3_UNLISTED    := $(filter-out $(ECO3_PATCHES),$(wildcard eco/eco3/*.patch))
ECO3_BASE_PATCHES := $(filter-out eco/eco3/rtl.patch,$(ECO3_PATCHES))

# $(call eco3_copy,DIR,ECO3_PATCHES)
define eco3_copy
rm -rf $1
mkdir -p $1
cp -r rtl model tb tests design.json $1/
for patch in $(ECO_PATCHES) $2; do \
  echo "eco3: applying $$patch"; \
  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $1 -i $(CURDIR)/$$patch \
    || { echo "eco3: $$patch does not apply"; exit 1; }; \
done
test -z "$$(find $1 -name '*.rej' -o -name '*.orig')"
sha256sum $(ECO_PATCHES) $2 > $1/patches.txt
endef

$(ECO3_DIR)/src_inputs.sha256: FORCE
	@test -z "$(ECO3_UNLISTED)" || { echo "eco3: patches without a place in the order: $(ECO3_UNLISTED)"; exit 1; }
	@test -f eco/eco3/rtl.patch || { echo "eco3: RTL patch eco/eco3/rtl.patch not found"; exit 1; }
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES) $(ECO3_PATCHES),$(ECO3_PATCHES))

$(ECO3_SRC_DIR)/patches.txt: $(ECO3_DIR)/src_inputs.sha256
	$(call eco3_copy,$(ECO3_SRC_DIR),$(ECO3_PATCHES))

$(ECO3_BASE_DIR)/patches.txt: $(ECO3_DIR)/src_inputs.sha256
	$(call eco3_copy,$(ECO3_BASE_DIR),$(ECO3_BASE_PATCHES))

eco3-src: $(ECO3_SRC_DIR)/patches.txt
eco3-base: $(ECO3_BASE_DIR)/patches.txt

# ------------------------------------------------------------------------------
# Design description and vectors of the two copies
# ------------------------------------------------------------------------------
ECO3_DESIGN_JSON := $(ECO3_DIR)/design.json

$(ECO3_DESIGN_JSON): $(ECO3_SRC_DIR)/patches.txt scripts/eco_design_json.py
	python3 scripts/eco_design_json.py $(ECO3_SRC_DIR)/design.json $(ECO3_SRC_DIR) --output $@

eco3-design: $(ECO3_DESIGN_JSON)

$(ECO3_SRC_DIR)/cases.done: $(ECO3_SRC_DIR)/patches.txt
	cd $(ECO3_SRC_DIR) && python3 tests/gen/make_cases.py > cases.log 2>&1 || { tail -20 cases.log; exit 1; }
	tail -3 $(ECO3_SRC_DIR)/cases.log
	touch $@

$(ECO3_BASE_DIR)/cases.done: $(ECO3_BASE_DIR)/patches.txt
	cd $(ECO3_BASE_DIR) && python3 tests/gen/make_cases.py > cases.log 2>&1 || { tail -20 cases.log; exit 1; }
	tail -3 $(ECO3_BASE_DIR)/cases.log
	touch $@

eco3-cases: $(ECO3_SRC_DIR)/cases.done $(ECO3_DESIGN_JSON)
eco3-base-cases: $(ECO3_BASE_DIR)/cases.done

# ------------------------------------------------------------------------------
# Bench runs of the patched copy
# ------------------------------------------------------------------------------
eco3_files_of = $(addprefix $1/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$1/design.json"))["files"]))' 2>/dev/null))
ECO3_RTL_FILES  = $(call eco3_files_of,$(ECO3_SRC_DIR))
ECO3_TB         := $(ECO3_SRC_DIR)/tb/cht_tb.sv
ECO3_SIM_FILES   = $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(wildcard sim/*.sv) $(ECO3_RTL_FILES) $(ECO3_TB)
ECO3_CASES_ARG  ?= +cases=$(ECO3_SRC_DIR)/tests/cases
ECO3_BASE_SIM_FILES = $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(wildcard sim/*.sv) \
                      $(call eco3_files_of,$(ECO3_BASE_DIR)) $(ECO3_BASE_DIR)/tb/cht_tb.sv

# One run of release 2.3's bench: make eco3-sim TEST=name SEED=n [ARGS=...]
eco3-sim: eco3-cases
	mkdir -p $(ECO3_CHECKS_DIR)/sim
	$(call bench_simulate,cht_tb,$(ECO3_SIM_FILES),+test=$(TEST) +seed=$(SEED) $(ARGS) $(ECO3_CASES_ARG),$(ECO3_CHECKS_DIR)/sim/$(TEST).log,$(SEED))
	@status=0; $(call bench_verdict,$(ECO3_CHECKS_DIR)/sim/$(TEST).log); exit $$status

# The same run on release 2.2's design: make eco3-base-sim TEST=name SEED=n
eco3-base-sim: eco3-base-cases
	mkdir -p $(ECO3_CHECKS_DIR)/base_sim
	$(call bench_simulate,cht_tb,$(ECO3_BASE_SIM_FILES),+test=$(TEST) +seed=$(SEED) $(ARGS) +cases=$(ECO3_BASE_DIR)/tests/cases,$(ECO3_CHECKS_DIR)/base_sim/$(TEST).log,$(SEED))
	@status=0; $(call bench_verdict,$(ECO3_CHECKS_DIR)/base_sim/$(TEST).log); exit $$status

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# The frozen synthesis script, bins and constraints of release 2.0 on the
# patched copy: the netlist that the sign-off's equivalence check compares the
# ECO's layout with, and the reference of the change in gates and flops.
$(ECO3_SYNTH_DIR)/inputs.sha256: $(ECO3_SRC_DIR)/patches.txt FORCE
	$(call stamp,$@,$(call ECO3_RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(TRACKED_BINS) $(THREADS) $(SYNTHESIS_VERSION))

$(ECO3_NETLIST): $(ECO3_SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(ECO3_SYNTH_DIR),$(TRACKED_BINS),$(FUNC_SDC),$(ECO3_RTL_FILES))

eco3-synth: $(ECO3_NETLIST)

# ------------------------------------------------------------------------------
# Layout: edit, wires in the scratch design, route, finish
# ------------------------------------------------------------------------------
# flow/eco3.tcl maps the fix onto spares of release 2.2's final database (step
# edit), routes the nets whose pins change in a scratch design with every
# other net's wires held (step wires), and takes those wires into the step
# edit's database (step route); the frozen finish then reads the step route.
ECO3_START_DB   := $(ECO2_FINAL_DB)
ECO3_START_DEF  := $(ECO2_FINAL_DEF)
ECO3_EDIT_DB    := $(ECO3_PNR_DIR)/edit/$(DESIGN).odb
ECO3_WIRES      := $(ECO3_PNR_DIR)/wires/fix_wires.txt
ECO3_ROUTE_DB   := $(ECO3_PNR_DIR)/route/$(DESIGN).odb
ECO3_FINAL_DB   := $(ECO3_PNR_DIR)/final/$(DESIGN).odb
ECO3_FINAL_DEF  := $(ECO3_PNR_DIR)/final/$(DESIGN).def
ECO3_LAYOUT_SCRIPTS := flow/eco3.tcl flow/libraries.tcl flow/settings.tcl $(FUNC_SDC)

.PHONY: eco3-edit eco3-wires eco3-layout eco3-finish

# Release 2.2's database is read here, never made: its recipe is eco2.mk's
$(ECO3_PNR_DIR)/edit/inputs.sha256: FORCE
	@test -f $(ECO3_START_DB) || { echo "eco3: release 2.2's database $(ECO3_START_DB) not found (make eco2)"; exit 1; }
	$(call stamp,$@,$(ECO3_START_DB) $(ECO3_LAYOUT_SCRIPTS),$(THREADS) $(LAYOUT_VERSION))

$(ECO3_EDIT_DB): export CHT_PNR_DIR          := $(ECO3_PNR_DIR)
$(ECO3_EDIT_DB): export CHT_ECO3_STEP        := edit
$(ECO3_EDIT_DB): export CHT_ECO3_RELEASE_DIR := $(ECO2_PNR_DIR)
$(ECO3_EDIT_DB): $(ECO3_PNR_DIR)/edit/inputs.sha256
	$(call lay_out,eco3_edit,flow/eco3.tcl,$(ECO3_PNR_DIR)/edit)
	grep "^eco3:" $(ECO3_PNR_DIR)/edit/eco3_edit.log | tail -8

eco3-edit: $(ECO3_EDIT_DB)

$(ECO3_PNR_DIR)/wires/inputs.sha256: $(ECO3_EDIT_DB) FORCE
	$(call stamp,$@,$(ECO3_PNR_DIR)/edit/$(DESIGN).def $(ECO3_PNR_DIR)/edit/changed_nets.txt $(ECO3_LAYOUT_SCRIPTS),$(THREADS) $(LAYOUT_VERSION))

$(ECO3_WIRES): export CHT_PNR_DIR   := $(ECO3_PNR_DIR)
$(ECO3_WIRES): export CHT_ECO3_STEP := wires
$(ECO3_WIRES): $(ECO3_PNR_DIR)/wires/inputs.sha256
	$(call lay_out,eco3_wires,flow/eco3.tcl,$(ECO3_PNR_DIR)/wires)
	grep "^eco3:" $(ECO3_PNR_DIR)/wires/eco3_wires.log | tail -8

eco3-wires: $(ECO3_WIRES)

$(ECO3_PNR_DIR)/route/inputs.sha256: $(ECO3_WIRES) FORCE
	$(call stamp,$@,$(ECO3_EDIT_DB) $(ECO3_WIRES) $(ECO3_LAYOUT_SCRIPTS),$(THREADS) $(LAYOUT_VERSION))

$(ECO3_ROUTE_DB): export CHT_PNR_DIR   := $(ECO3_PNR_DIR)
$(ECO3_ROUTE_DB): export CHT_ECO3_STEP := route
$(ECO3_ROUTE_DB): $(ECO3_PNR_DIR)/route/inputs.sha256
	$(call lay_out,eco3_route,flow/eco3.tcl,$(ECO3_PNR_DIR)/route)
	grep "^eco3:" $(ECO3_PNR_DIR)/route/eco3_route.log | tail -4

eco3-layout: $(ECO3_ROUTE_DB)

# The frozen finish, on the ECO's folder: fill check, DEF, netlists, GDS,
# picture, timing and clock skew into build/eco3/pnr/final
$(ECO3_PNR_DIR)/finish/inputs.sha256: $(ECO3_ROUTE_DB) FORCE
	$(call stamp,$@,$(ECO3_ROUTE_DB) flow/finish.tcl flow/merge_gds.py flow/picture.tcl scripts/clock_skew.tcl scripts/report_timing.tcl $(ECO3_LAYOUT_SCRIPTS),$(THREADS) $(LAYOUT_VERSION))

$(ECO3_FINAL_DB): export CHT_PNR_DIR      := $(ECO3_PNR_DIR)
$(ECO3_FINAL_DB): export CHT_ROUTED_STAGE := route
$(ECO3_FINAL_DB): $(ECO3_PNR_DIR)/finish/inputs.sha256
	$(call lay_out,finish,flow/finish.tcl,$(ECO3_PNR_DIR)/finish)
	test -s $@ && test -s $(basename $@).def && test -s $(basename $@).gds

eco3-finish: $(ECO3_FINAL_DB) $(ECO3_PICTURE)

# The layout with the used spares and the fix's nets marked, drawn by the
# viewer with no display: the whole die (the README's picture) and the fix's
# region (the run record's)
ECO3_PICTURE      := $(ECO3_PNR_DIR)/final/$(DESIGN)_fix.png
ECO3_PICTURE_ZOOM := $(ECO3_PNR_DIR)/final/$(DESIGN)_fix_zoom.png
ECO3_ZOOM_AREA    := 15 60 85 135

$(ECO3_PICTURE): $(ECO3_FINAL_DB) flow/eco3_picture.tcl
	CHT_PICTURE_DEF=$(ECO3_FINAL_DEF) CHT_PICTURE_MAP=$(ECO3_PNR_DIR)/edit/map.txt CHT_PICTURE_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/eco3_picture.tcl > $(ECO3_PNR_DIR)/final/fix_picture.log 2>&1 \
	  || { tail -5 $(ECO3_PNR_DIR)/final/fix_picture.log; exit 1; }
	CHT_PICTURE_DEF=$(ECO3_FINAL_DEF) CHT_PICTURE_MAP=$(ECO3_PNR_DIR)/edit/map.txt CHT_PICTURE_IMAGE=$(ECO3_PICTURE_ZOOM) \
	  CHT_PICTURE_AREA="$(ECO3_ZOOM_AREA)" QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/eco3_picture.tcl \
	  > $(ECO3_PNR_DIR)/final/fix_zoom_picture.log 2>&1 || { tail -5 $(ECO3_PNR_DIR)/final/fix_zoom_picture.log; exit 1; }
	grep "^eco3_picture:" $(ECO3_PNR_DIR)/final/fix_picture.log
	test -s $@ && test -s $(ECO3_PICTURE_ZOOM)

eco3-picture: $(ECO3_PICTURE)

# ------------------------------------------------------------------------------
# Own checks on the fix's layout
# ------------------------------------------------------------------------------
# The spares: the used ones apart, the reach of those left within the figure
# of the specification, section 14.6 (the bound of section 13.3 is release
# 2.2's, with every spare free)
ECO3_REACH_UM := 33
ECO3_MAP      := $(ECO3_PNR_DIR)/edit/map.txt
ECO3_APART    := $(ECO3_PNR_DIR)/edit/flops_apart.txt

.PHONY: eco3-base-runs eco3-picture eco3-spare-check eco3-nets eco3-frozen-check eco3-paths eco3-checks eco3-views \
        eco3-signoff equivalence-eco3

eco3-spare-check:
	python3 scripts/check_spares.py $(ECO3_FINAL_DEF) --used $(ECO3_MAP) --bound $(ECO3_REACH_UM) $(addprefix --lef ,$(CELL_LEFS))

# Only the nets of the edit step's list changed, each in its way, on M1 to M4
eco3-nets:
	python3 scripts/eco3_nets.py $(ECO3_START_DEF) $(ECO3_FINAL_DEF) --plan $(ECO3_PNR_DIR)/edit/changed_nets.txt

# The frozen check's exceptions in signoff/cht_eco3.toml are the spare flops
# that the fix uses
eco3-frozen-check:
	@listed=$$(python3 -c 'import tomllib; print(" ".join(sorted(tomllib.load(open("signoff/$(DESIGN)_eco3.toml", "rb"))["frozen"]["except"])))'); \
	used=$$(grep -v "^#" $(ECO3_APART) | cut -d" " -f1 | sort | tr "\n" " " | sed "s/ $$//"); \
	if [ "$$listed" = "$$used" ]; then echo "eco3-frozen-check: PASS  except lists the $$(echo $$used | wc -w) used spare flops"; \
	else echo "eco3-frozen-check: FAIL  except lists '$$listed', the fix uses '$$used'"; exit 1; fi

# The worst paths through the fix's cells in both clocks, for the record
eco3-paths: $(ECO3_FINAL_DB)
	mkdir -p $(ECO3_CHECKS_DIR)/paths
	CHT_PNR_DIR=$(ECO3_PNR_DIR) CHT_PATHS_DIR=$(ECO3_CHECKS_DIR)/paths CHT_PATHS_MAP=$(ECO3_MAP) \
	  $(call lay_out_check,scripts/eco3_paths.tcl,$(ECO3_CHECKS_DIR)/paths/eco3_paths.log,route)
	grep "^eco3_paths:" $(ECO3_CHECKS_DIR)/paths/eco3_paths.log

# The runs beside the twelve of the patched design.json, with the seeds and
# plusargs of the [[extra_bench]] of signoff/cht_eco3.toml. eco3-checks also
# sees the five new runs fail on release 2.2's design, runs the mutants of the
# changed logic (eco3_verify.mk) and the five new runs on the final netlist;
# the twelve runs on the final netlist are the sign-off's gate-level check.
ECO3_NEW_TESTS   := refused_burst refused_burst_stalls refused_burst_core_reset refused_burst_cfg_reset id_revision
ECO3_EXTRA_TESTS := $(ECO1_EXTRA_TESTS) $(ECO3_NEW_TESTS)
EXTRA_SEED_refused_burst            := 30
EXTRA_SEED_refused_burst_stalls     := 31
EXTRA_SEED_refused_burst_core_reset := 32
EXTRA_SEED_refused_burst_cfg_reset  := 33
EXTRA_SEED_id_revision              := 34
EXTRA_ARGS_refused_burst_stalls     := +random_stalls

# The new runs on release 2.2's design (the copy without ECO 3's RTL patch),
# where each must fail: the fault that ECO 3 mends, seen by the bench
ECO3_BASE_DIR_RUNS := $(ECO3_CHECKS_DIR)/base_runs

eco3-base-runs: eco3-base-cases
	mkdir -p $(ECO3_BASE_DIR_RUNS)
	$(foreach test,$(ECO3_NEW_TESTS),$(call bench_simulate,cht_tb,$(ECO3_BASE_SIM_FILES),+test=$(test) +seed=$(EXTRA_SEED_$(test)) $(EXTRA_ARGS_$(test)) +cases=$(ECO3_BASE_DIR)/tests/cases,$(ECO3_BASE_DIR_RUNS)/$(test).log,$(EXTRA_SEED_$(test)));)
	@status=0; \
	for test in $(ECO3_NEW_TESTS); do \
	  log=$(ECO3_BASE_DIR_RUNS)/$$test.log; \
	  if grep -q "BENCH FAIL" $$log && [ "$$(grep "^BENCH " $$log | tail -1)" != "BENCH PASS" ]; then \
	    echo "$$log: fails on release 2.2's design, as it must: $$(grep -m1 "BENCH FAIL" $$log | cut -c1-160)"; \
	  else \
	    echo "$$log: does not fail on release 2.2's design (status $$(cat $$log.status 2>/dev/null))"; status=1; \
	  fi; \
	done; exit $$status

eco3-checks: $(ECO3_FINAL_DB) eco3-cases
	$(MAKE) eco3-spare-check
	$(MAKE) eco3-nets
	$(MAKE) eco3-frozen-check
	python3 scripts/check_floorplan.py $(ECO3_FINAL_DEF) --placement $(PLACED_DEF) --apart $(ECO3_APART)
	python3 scripts/slvt_share.py $(ECO3_FINAL_DEF)
	$(MAKE) stall-slack STALL_STAGE=final PNR_DIR=$(ECO3_PNR_DIR)
	$(MAKE) clock-skew CLOCK_SKEW_LOG=$(ECO3_PNR_DIR)/finish/finish.log
	$(MAKE) scan-sim SCAN_DATABASE=$(ECO3_FINAL_DB) SCAN_DIR=$(ECO3_CHECKS_DIR)/scan_final SCAN_APART=$(ECO3_APART)
	$(MAKE) xcheck XCHECK_DIR=$(ECO3_CHECKS_DIR)/xcheck XCHECK_RTL="$(ECO3_RTL_FILES)" \
	  XCHECK_TB=$(ECO3_TB) XCHECK_ARGS="$(ECO3_CASES_ARG)"
	$(MAKE) sim-extra EXTRA_DIR=$(ECO3_CHECKS_DIR)/sim_extra SIM_FILES="$(ECO3_SIM_FILES)" \
	  EXTRA_TESTS="$(ECO3_EXTRA_TESTS)" EXTRA_COMMON_ARGS="$(ECO3_CASES_ARG)"
	$(MAKE) eco3-base-runs
	$(MAKE) eco3-mutants
	$(MAKE) eco3-gatesim ECO3_GATESIM_ONLY=$(subst $(space),$(comma),$(strip $(ECO3_NEW_TESTS)))

# ------------------------------------------------------------------------------
# Hand-off views of release 2.3
# ------------------------------------------------------------------------------
# Release 2.0's view recipes on the fix's layout, as eco2-views does for 2.2
ECO3_VIEW_LIBS := $(ECO3_VIEWS_DIR)/$(DESIGN)_ss.lib $(ECO3_VIEWS_DIR)/$(DESIGN)_ff.lib

eco3-views: $(ECO3_FINAL_DB)
	rm -rf $(ECO3_VIEWS_DIR)
	$(MAKE) -o $(ECO3_FINAL_DB) views PNR_DIR=$(ECO3_PNR_DIR) VIEWS_DIR=$(ECO3_VIEWS_DIR)
	python3 scripts/liberty_area.py --def $(ECO3_FINAL_DEF) $(ECO3_VIEW_LIBS)
	python3 scripts/liberty_area.py --check --def $(ECO3_FINAL_DEF) $(ECO3_VIEW_LIBS)
	CHT_PNR_DIR=$(ECO3_PNR_DIR) $(call lay_out_check,scripts/leakage.tcl,$(ECO3_VIEWS_DIR)/leakage.log,final)
	grep "^leakage:" $(ECO3_VIEWS_DIR)/leakage.log
	python3 scripts/liberty_leakage.py --measured $(ECO3_VIEWS_DIR)/leakage.log $(ECO3_VIEW_LIBS)
	python3 scripts/liberty_leakage.py --check --measured $(ECO3_VIEWS_DIR)/leakage.log $(ECO3_VIEW_LIBS)
	$(MAKE) -o $(ECO3_FINAL_DB) check-views PNR_DIR=$(ECO3_PNR_DIR) VIEWS_DIR=$(ECO3_VIEWS_DIR)

# ------------------------------------------------------------------------------
# Sign-off of ECO 3
# ------------------------------------------------------------------------------
# The sign-off reads the patched synthesis (its equivalence reference) and
# both copies of the sources (the faults plant into them)
eco3-signoff: $(ECO3_FINAL_DB) eco3-cases eco3-base-cases $(ECO3_NETLIST)
	$(MAKE) eco3-views
	signoff run signoff/$(DESIGN)_eco3.toml
	$(MAKE) eco3-checks

# The project's own equivalence job on the fix's layout: its final netlist
# against the patched RTL, with the hints of the patched copy's synthesis
equivalence-eco3: $(ECO3_FINAL_DB) $(ECO3_NETLIST)
	mkdir -p $(EQUIVALENCE_DIR)/eco3
	$(call layout_netlist,$(ECO3_FINAL_DB),$(EQUIVALENCE_DIR)/eco3/$(DESIGN).v)
	$(call check_equivalence,$(EQUIVALENCE_DIR)/eco3,$(EQUIVALENCE_DIR)/eco3/$(DESIGN).v,$(TRACKED_BINS),$(ECO3_RTL_FILES),$(ECO3_SYNTH_DIR)/stages)
