# ==============================================================================
# eco1.mk : ECO 1, a functional change on release 2.0's routed layout
# ==============================================================================
# Included by the Makefile, after tools/tools.mk and its content stamps.

ECO1_DIR       := build/eco1
ECO1_SRC_DIR   := $(ECO1_DIR)/src
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_CHECK_DIR := $(ECO1_DIR)/synth_check
ECO1_DIFF_DIR  := $(ECO1_DIR)/diff
ECO1_PNR_DIR   := $(ECO1_DIR)/pnr
ECO1_NETLIST   := $(ECO1_SYNTH_DIR)/$(DESIGN).v

# Release 2.0, which the ECO starts from and never changes
RELEASE_NETLIST := $(SYNTH_NETLIST)
RELEASE_DB      := $(PNR_DIR)/final/$(DESIGN).odb

.PHONY: eco1 eco1-src eco1-synth eco1-synth-check eco1-diff eco1-layout eco1-finish

eco1: eco1-finish

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# The RTL change is one patch, named here; the other patches of eco/ follow it
# in the order below, each only where it exists. A patch that does not apply
# exactly (no fuzz, no offset rejects) stops the build.
ECO_RTL_PATCH   ?= eco/rtl.patch
ECO_PATCH_ORDER := model tb cases
ECO_PATCHES     := $(ECO_RTL_PATCH) $(wildcard $(foreach part,$(ECO_PATCH_ORDER),eco/$(part).patch))
ECO_SOURCES     := $(sort $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*')) design.json

# Every patch of eco/ must be listed above, or be an RTL patch
ECO_UNLISTED := $(filter-out $(ECO_PATCHES) $(wildcard eco/*rtl.patch),$(wildcard eco/*.patch))

$(ECO1_DIR)/src_inputs.sha256: FORCE
	@test -z "$(ECO_UNLISTED)" || { echo "eco1: patches without a place in the order: $(ECO_UNLISTED)"; exit 1; }
	@test -f $(ECO_RTL_PATCH) || { echo "eco1: RTL patch $(ECO_RTL_PATCH) not found"; exit 1; }
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO1_SRC_DIR)/patches.txt: $(ECO1_DIR)/src_inputs.sha256
	rm -rf $(ECO1_SRC_DIR)
	mkdir -p $(ECO1_SRC_DIR)
	cp -r rtl model tb tests design.json $(ECO1_SRC_DIR)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC_DIR) -i $(CURDIR)/$$patch \
	    || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	test -z "$$(find $(ECO1_SRC_DIR) -name '*.rej' -o -name '*.orig')"
	sha256sum $(ECO_PATCHES) > $@

eco1-src: $(ECO1_SRC_DIR)/patches.txt

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# The frozen synthesis script, bins and constraints of release 2.0; the file
# list is the patched design.json's, read once the patches are applied.
eco1_rtl_files = $(addprefix $(ECO1_SRC_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC_DIR)/design.json"))["files"]))'))

$(ECO1_SYNTH_DIR)/inputs.sha256: $(ECO1_SRC_DIR)/patches.txt FORCE
	$(call stamp,$@,$(call eco1_rtl_files) $(FUNC_SDC) tools/synth.tcl,$(TRACKED_BINS) $(THREADS) $(SYNTHESIS_VERSION))

$(ECO1_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(ECO1_SYNTH_DIR),$(TRACKED_BINS),$(FUNC_SDC),$(call eco1_rtl_files))

eco1-synth: $(ECO1_NETLIST)

# Repeatability: the unchanged RTL, synthesized again, must give release
# 2.0's netlist, cell for cell. The comparison maps every gate of the rerun
# onto the release's, and fails on any that it cannot.
$(ECO1_CHECK_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(TRACKED_BINS) $(SYNTHESIS_VERSION))

$(ECO1_CHECK_DIR)/$(DESIGN).v: $(ECO1_CHECK_DIR)/inputs.sha256
	$(call synthesize,$(ECO1_CHECK_DIR),$(TRACKED_BINS),$(FUNC_SDC),$(RTL_FILES))

eco1-synth-check: $(ECO1_CHECK_DIR)/$(DESIGN).v scripts/eco_diff.py
	@if cmp -s $(RELEASE_NETLIST) $<; then echo "eco1: synthesis repeats release 2.0's netlist byte for byte"; \
	 else echo "eco1: synthesis rerun differs from release 2.0's netlist in text"; fi
	python3 scripts/eco_diff.py --old $(RELEASE_NETLIST) --new $< --out $(ECO1_CHECK_DIR)/diff --expect-unchanged

# ------------------------------------------------------------------------------
# Changed logic
# ------------------------------------------------------------------------------
# Release 2.0's netlists and database are read, never made, from here: a rule
# that depended on them could rebuild the frozen release.
ECO1_CHANGES    := $(ECO1_DIFF_DIR)/changes.tcl
RELEASE_LAYOUT_NETLIST := $(PNR_DIR)/final/$(DESIGN).v

$(ECO1_DIFF_DIR)/inputs.sha256: $(ECO1_NETLIST) FORCE
	$(call stamp,$@,$(RELEASE_NETLIST) $(RELEASE_LAYOUT_NETLIST) $(ECO1_NETLIST) scripts/eco_diff.py,)

$(ECO1_CHANGES): $(ECO1_DIFF_DIR)/inputs.sha256
	python3 scripts/eco_diff.py --old $(RELEASE_NETLIST) --new $(ECO1_NETLIST) --no-reuse \
	  --layout $(RELEASE_LAYOUT_NETLIST) --out $(ECO1_DIFF_DIR) > $(ECO1_DIFF_DIR)/eco_diff.log; \
	  status=$$?; grep -v "^gate \|^input rewired" $(ECO1_DIFF_DIR)/eco_diff.log | tail -30; exit $$status

eco1-diff: $(ECO1_CHANGES)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# flow/eco1.tcl edits release 2.0's routed database in its step edit, and
# repairs and routes the result in its step route; the frozen finish then
# reads the step route. Each step saves its database under build/eco1/pnr.
ECO1_EDIT_DB  := $(ECO1_PNR_DIR)/edit/$(DESIGN).odb
ECO1_ROUTE_DB := $(ECO1_PNR_DIR)/route/$(DESIGN).odb
ECO1_FINAL_DB := $(ECO1_PNR_DIR)/final/$(DESIGN).odb
ECO1_LAYOUT_SCRIPTS := flow/eco1.tcl flow/libraries.tcl flow/settings.tcl $(FUNC_SDC) scripts/report_timing.tcl

$(ECO1_PNR_DIR)/edit/inputs.sha256: $(ECO1_CHANGES) FORCE
	@test -f $(RELEASE_DB) || { echo "eco1: release database $(RELEASE_DB) not found"; exit 1; }
	$(call stamp,$@,$(RELEASE_DB) $(ECO1_CHANGES) $(ECO1_LAYOUT_SCRIPTS),$(THREADS) $(LAYOUT_VERSION))

$(ECO1_EDIT_DB): export CHT_PNR_DIR   := $(ECO1_PNR_DIR)
$(ECO1_EDIT_DB): export CHT_ECO1_STEP := edit
$(ECO1_EDIT_DB): export CHT_ECO1_CHANGES := $(ECO1_CHANGES)
$(ECO1_EDIT_DB): export CHT_ECO1_RELEASE_DIR := $(PNR_DIR)
$(ECO1_EDIT_DB): $(ECO1_PNR_DIR)/edit/inputs.sha256
	$(call lay_out,eco1_edit,flow/eco1.tcl,$(ECO1_PNR_DIR)/edit)
	grep "^eco1:" $(ECO1_PNR_DIR)/edit/eco1_edit.log | grep -v "stitched\|CLK on" | tail -12

$(ECO1_PNR_DIR)/route/inputs.sha256: $(ECO1_EDIT_DB) FORCE
	$(call stamp,$@,$(ECO1_EDIT_DB) $(ECO1_LAYOUT_SCRIPTS),$(THREADS) $(LAYOUT_VERSION))

$(ECO1_ROUTE_DB): export CHT_PNR_DIR   := $(ECO1_PNR_DIR)
$(ECO1_ROUTE_DB): export CHT_ECO1_STEP := route
$(ECO1_ROUTE_DB): $(ECO1_PNR_DIR)/route/inputs.sha256
	$(call lay_out,eco1_route,flow/eco1.tcl,$(ECO1_PNR_DIR)/route)
	grep "^eco1:\|^report_timing:" $(ECO1_PNR_DIR)/route/eco1_route.log | tail -12

eco1-layout: $(ECO1_ROUTE_DB)

# The frozen finish, on the ECO's folder: fill check, DEF, netlists, GDS,
# picture, timing and clock skew into build/eco1/pnr/final
$(ECO1_PNR_DIR)/finish/inputs.sha256: $(ECO1_ROUTE_DB) FORCE
	$(call stamp,$@,$(ECO1_ROUTE_DB) flow/finish.tcl flow/merge_gds.py flow/picture.tcl scripts/clock_skew.tcl $(ECO1_LAYOUT_SCRIPTS),$(THREADS) $(LAYOUT_VERSION))

$(ECO1_FINAL_DB): export CHT_PNR_DIR      := $(ECO1_PNR_DIR)
$(ECO1_FINAL_DB): export CHT_ROUTED_STAGE := route
$(ECO1_FINAL_DB): $(ECO1_PNR_DIR)/finish/inputs.sha256
	$(call lay_out,finish,flow/finish.tcl,$(ECO1_PNR_DIR)/finish)
	test -s $@ && test -s $(basename $@).def && test -s $(basename $@).gds

eco1-finish: $(ECO1_FINAL_DB)
