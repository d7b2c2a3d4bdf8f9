# ==============================================================================
# eco3_verify.mk : mutants and gate-level runs of release 2.3
# ==============================================================================
# Included by the Makefile after eco3.mk, whose targets build the patched copy
# (build/eco3/src) and release 2.3's layout (build/eco3/pnr). Both are read
# here and never made again: no target here depends on a layout stage.

.PHONY: eco3-mutants eco3-gatesim

# ------------------------------------------------------------------------------
# Mutants of the logic that ECO 3 changes
# ------------------------------------------------------------------------------
# scripts/eco3_mutants.py mutates the hand-over of refused blocks and the ID
# constant in copies of the patched RTL and runs each mutant through the runs
# below, three mutants side by side. The runs are the five new ones and the
# refusal runs of ECO 1: refusal, the one of the twelve, and seven extra runs.
ECO3_MUTANTS_DIR        := $(ECO3_CHECKS_DIR)/mutants
ECO3_MUTANT_JOBS        ?= 3
ECO3_MUTANT_DESIGN_RUNS := refusal
ECO3_MUTANT_EXTRA_RUNS  := $(ECO3_NEW_TESTS) gap_short gap_one gap_control refused_core_reset \
                           refused_cfg_reset refused_clear refused_saturation
ECO3_MUTANT_ARGS        ?=

# One bench run by the simulator's recipe, for the scripts: LOG SEED PLUSARGS FILES
eco3_bench_run = $(call bench_simulate,cht_tb,$$4,$$3,$$1,$$2)

eco3-mutants: eco3-cases
	mkdir -p $(ECO3_MUTANTS_DIR)
	echo '$(eco3_bench_run)' > $(ECO3_MUTANTS_DIR)/simulate.sh
	python3 scripts/eco3_mutants.py --source $(ECO3_SRC_DIR) --patch eco/eco3/rtl.patch --design $(ECO3_DESIGN_JSON) \
	  --files "$(ECO3_SIM_FILES)" --plusargs "$(ECO3_CASES_ARG)" --simulate $(ECO3_MUTANTS_DIR)/simulate.sh \
	  $(foreach run,$(ECO3_MUTANT_DESIGN_RUNS),--design-run $(run)) \
	  $(foreach run,$(ECO3_MUTANT_EXTRA_RUNS),--run "$(run) $(EXTRA_SEED_$(run)) $(EXTRA_ARGS_$(run))") \
	  --out $(ECO3_MUTANTS_DIR) --jobs $(ECO3_MUTANT_JOBS) $(ECO3_MUTANT_ARGS)

# ------------------------------------------------------------------------------
# Gate-level runs of release 2.3
# ------------------------------------------------------------------------------
# The twelve runs of the design and the five new ones on a netlist of release
# 2.3, the final layout's by default; ECO3_GATESIM_NETLIST=build/eco3/synth/cht.v
# takes the synthesized one. The logs go to a folder named after the netlist's.
# The netlist runs without its cells' timing checks, which have no delays to
# check here, and with every cell flip-flop started from a drawn value (seeded
# by the run's seed): the scan chains end on datapath flip-flops, which have no
# reset, and the bench holds scan_out to be known once reset has acted.
# ECO3_GATESIM_START=0 or 1 starts them all at 0 or at 1 instead, and
# ECO3_GATESIM_ONLY=name,name runs only those runs.
ECO3_GATESIM_NETLIST ?= $(ECO3_PNR_DIR)/final/$(DESIGN).v
ECO3_GATESIM_START   ?= random
ECO3_GATESIM_DIR     ?= $(ECO3_CHECKS_DIR)/gatesim/$(notdir $(patsubst %/,%,$(dir $(ECO3_GATESIM_NETLIST))))_$(ECO3_GATESIM_START)
ECO3_GATESIM_JOBS    ?= 3
ECO3_GATESIM_ONLY    ?=
ECO3_GATESIM_OPTIONS := $(call netlist_sim_options,$(if $(filter random,$(ECO3_GATESIM_START)),random:{seed},$(ECO3_GATESIM_START)))

eco3-gatesim: eco3-cases
	@test -s $(ECO3_GATESIM_NETLIST) || { echo "eco3-gatesim: no netlist $(ECO3_GATESIM_NETLIST)"; exit 1; }
	mkdir -p $(ECO3_GATESIM_DIR)
	echo '$(eco3_bench_run)' > $(ECO3_GATESIM_DIR)/simulate.sh
	python3 scripts/eco3_gatesim.py --netlist $(ECO3_GATESIM_NETLIST) --cells $(CELL_MODEL_DIR) --sram $(SRAM_MODEL) \
	  --bench $(ECO3_TB) --design $(ECO3_DESIGN_JSON) --plusargs "$(ECO3_CASES_ARG)" \
	  $(foreach run,$(ECO3_NEW_TESTS),--run "$(run) $(EXTRA_SEED_$(run)) $(EXTRA_ARGS_$(run))") \
	  --options "$(ECO3_GATESIM_OPTIONS)" --simulate $(ECO3_GATESIM_DIR)/simulate.sh \
	  --out $(ECO3_GATESIM_DIR) --jobs $(ECO3_GATESIM_JOBS) $(if $(ECO3_GATESIM_ONLY),--only $(ECO3_GATESIM_ONLY))
