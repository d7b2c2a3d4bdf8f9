# ==============================================================================
# checks.mk : project checks beside sign-off
# ==============================================================================
# The commands of the simulator stand in tools/tools.mk.

.PHONY: scan-sim xcheck slvt stall-slack clock-skew sim-extra

CHECKS_DIR := build/checks

# ------------------------------------------------------------------------------
# Scan shift through every chain of the placed netlist
# ------------------------------------------------------------------------------
# The netlist is written from whatever placed database stands there, which the
# layout rebuilds on its own schedule, so the database is no prerequisite here.
# SCAN_NETLIST=FILE checks a given netlist instead.
SCAN_DATABASE ?= build/pnr/detail_place/cht.odb
SCAN_DIR      ?= $(CHECKS_DIR)/scan
SCAN_NETLIST  ?=
# A file of spare flops that a fix uses and lists apart from the chains
SCAN_APART    ?=
SCAN_SIM_NETLIST := $(or $(SCAN_NETLIST),$(SCAN_DIR)/cht.v)

scan-sim:
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/chains.hex $(SCAN_DIR)/findings.txt
ifeq ($(SCAN_NETLIST),)
	test -s $(SCAN_DATABASE) || { echo "scan: no placed database $(SCAN_DATABASE)"; exit 1; }
	$(call layout_netlist,$(SCAN_DATABASE),$(SCAN_DIR)/cht.v)
endif
	python3 scripts/scan_shift_sim.py prepare --netlist $(SCAN_SIM_NETLIST) --cells $(CELL_MODEL_DIR) $(if $(SCAN_APART),--apart $(SCAN_APART)) \
	  --sram $(SRAM_MODEL) --out $(SCAN_DIR)
	$(call scan_shift_simulate,$(SCAN_DIR)/cells.v,$(SCAN_SIM_NETLIST),$(SCAN_DIR)/chains.hex,$(SCAN_DIR)/shift.log)
	python3 scripts/scan_shift_sim.py judge --out $(SCAN_DIR) --log $(SCAN_DIR)/shift.log

# ------------------------------------------------------------------------------
# Four-state simulation: no unknown control output after reset
# ------------------------------------------------------------------------------
XCHECK_DIR  ?= $(CHECKS_DIR)/xcheck
XCHECK_RTL  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_TB   ?= tb/cht_tb.sv
XCHECK_ARGS ?=

# A bench passes when the simulator ends with status 0 and the log's last
# verdict is BENCH PASS. The top-level bench reports a failure with status 0.
# $(call bench_verdict,LOG)
define bench_verdict
if [ "$$(cat $1.status 2>/dev/null)" = 0 ] && ! grep -q "BENCH FAIL" $1 \
   && [ "$$(grep "^BENCH " $1 | tail -1)" = "BENCH PASS" ]; then \
  echo "$1: PASS"; \
else \
  echo "$1: FAIL (status $$(cat $1.status 2>/dev/null || echo missing))"; \
  grep -m 8 "BENCH FAIL\|XCHECK\|rror" $1; status=1; \
fi
endef

xcheck:
	mkdir -p $(XCHECK_DIR)
	$(call four_state_simulate,cht_tb,$(XCHECK_RTL) $(XCHECK_TB),+test=workload $(XCHECK_ARGS),$(XCHECK_DIR)/workload.log)
	$(call four_state_simulate,xcheck_tb,$(XCHECK_RTL) tb/xcheck_tb.sv,+seed=1,$(XCHECK_DIR)/xcheck.log)
	@status=0; \
	$(call bench_verdict,$(XCHECK_DIR)/workload.log); \
	$(call bench_verdict,$(XCHECK_DIR)/xcheck.log); \
	exit $$status

# ------------------------------------------------------------------------------
# Bench runs beside the sign-off bench's twelve
# ------------------------------------------------------------------------------
# The runs, seeds and plusargs of the [[extra_bench]] of signoff/cht_design.toml, read
# from it. Every run is made, then each is judged, so one failure shows all
# verdicts.
EXTRA_DIR         ?= $(CHECKS_DIR)/sim_extra
EXTRA_COMMON_ARGS ?=
EXTRA_RUNS        := $(shell python3 scripts/extra_runs.py signoff/cht_design.toml)
extra_test = $(word 1,$(subst :, ,$1))
extra_seed = $(word 2,$(subst :, ,$1))
extra_args = $(wordlist 3,99,$(subst :, ,$1))

sim-extra:
	@test -n "$(EXTRA_RUNS)" || { echo "sim-extra: no runs read from signoff/cht_design.toml"; exit 1; }
	mkdir -p $(EXTRA_DIR)
	$(foreach run,$(EXTRA_RUNS),$(call bench_simulate,cht_tb,$(SIM_FILES),+test=$(call extra_test,$(run)) +seed=$(call extra_seed,$(run)) $(call extra_args,$(run)) $(EXTRA_COMMON_ARGS),$(EXTRA_DIR)/$(call extra_test,$(run)).log,$(call extra_seed,$(run)));)
	@status=0; \
	$(foreach run,$(EXTRA_RUNS),$(call bench_verdict,$(EXTRA_DIR)/$(call extra_test,$(run)).log);) \
	exit $$status

# ------------------------------------------------------------------------------
# SLVT share of the placed cells
# ------------------------------------------------------------------------------
SLVT_DESIGN ?= build/pnr/detail_place/cht.def
SLVT_LIMIT  := 35

slvt:
	python3 scripts/slvt_share.py $(SLVT_DESIGN) --limit $(SLVT_LIMIT)

# ------------------------------------------------------------------------------
# Worst stall slack by kind of load
# ------------------------------------------------------------------------------
# The script prints its verdict and the session ends well either way, so the
# verdict line decides.
STALL_STAGE ?= final
STALL_LOG   := $(PNR_DIR)/$(STALL_STAGE)/stall_slack.log
STALL_PATHS := $(PNR_DIR)/$(STALL_STAGE)/stall_paths.rpt

stall-slack:
	rm -f $(STALL_LOG) $(STALL_PATHS)
	CHT_STALL_PATHS=$(STALL_PATHS) $(call lay_out_check,scripts/stall_slack.tcl,$(STALL_LOG),$(STALL_STAGE))
	grep "^stall_slack:" $(STALL_LOG)
	grep -q "^stall_slack: PASS" $(STALL_LOG)

# ------------------------------------------------------------------------------
# Skew and insertion delay of clk on extracted wires
# ------------------------------------------------------------------------------
# The finish stage runs scripts/clock_skew.tcl on the final layout and logs the
# figures, which are judged here.
CLOCK_SKEW_LOG ?= build/pnr/finish/finish.log

clock-skew:
	python3 scripts/check_clock_skew.py $(CLOCK_SKEW_LOG)

# ------------------------------------------------------------------------------
# Timing at the core period of the constraints, for the speed grade
# ------------------------------------------------------------------------------
# make grade-timing CORE_PERIOD_PS=1000 [GRADE_PNR_DIR=DIR] [GRADE_STAGE=STAGE] [GRADE_REGISTERS='PATTERNS']
# times a saved stage of a layout folder (by default this build's final layout)
# with the functional constraints at CORE_PERIOD_PS (scripts/grade_timing.tcl).
# It reports and judges nothing: the figures are for the run records.
GRADE_PNR_DIR ?= $(PNR_DIR)
GRADE_STAGE   ?= final
GRADE_DIR     ?= $(CHECKS_DIR)/grade_$(or $(CORE_PERIOD_PS),1136)_$(GRADE_STAGE)
# Register name patterns whose worst paths from and to are printed as well
GRADE_REGISTERS ?=

.PHONY: grade-timing
grade-timing:
	@test -f $(GRADE_PNR_DIR)/$(GRADE_STAGE)/$(DESIGN).odb || { echo "grade-timing: no $(GRADE_PNR_DIR)/$(GRADE_STAGE)/$(DESIGN).odb"; exit 1; }
	mkdir -p $(GRADE_DIR)
	CHT_PNR_DIR=$(GRADE_PNR_DIR) CHT_GRADE_PATHS=$(GRADE_DIR)/paths.rpt CHT_GRADE_REGISTERS='$(GRADE_REGISTERS)' \
	  $(call lay_out_check,scripts/grade_timing.tcl,$(GRADE_DIR)/grade_timing.log,$(GRADE_STAGE))
	grep -E "^(grade_timing|stall_slack):" $(GRADE_DIR)/grade_timing.log
	grep -q "^grade_timing: done" $(GRADE_DIR)/grade_timing.log

# ------------------------------------------------------------------------------
# Runs of the RTL built at G = 32
# ------------------------------------------------------------------------------
# The sign-off bench cannot take them: its mutant runs simulate a netlist
# without the parameter. The define sets G in the bench's instance of the
# design; the vectors (tests/cases/g32 and tests/cases/g32_cut_slot_reuse) are
# the generator's at G = 32. Both runs are made, then each is judged.
G32_DIR := $(CHECKS_DIR)/g32

.PHONY: g32
g32:
	mkdir -p $(G32_DIR)
	$(call bench_simulate,cht_tb,+define+CHT_TB_TRACKED_BINS=32 $(SIM_FILES),+test=g32 +seed=19 +random_stalls,$(G32_DIR)/g32.log,19)
	$(call bench_simulate,cht_tb,+define+CHT_TB_TRACKED_BINS=32 $(SIM_FILES),+test=g32_cut_slot_reuse +seed=40,$(G32_DIR)/g32_cut_slot_reuse.log,40)
	@status=0; \
	$(call bench_verdict,$(G32_DIR)/g32.log); \
	$(call bench_verdict,$(G32_DIR)/g32_cut_slot_reuse.log); \
	exit $$status
