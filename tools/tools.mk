# ==============================================================================
# tools.mk : tool commands and the recipes that run them
# ==============================================================================

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------
SYNTHESIS   := gatesyn
LAYOUT      := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR  := $(PLATFORM_DIR)/lib/NLDM
SYNTHESIS_VERSION = $(shell $(SYNTHESIS) --version)
LAYOUT_VERSION    = $(shell $(LAYOUT) -version)

export FLOW_HOME PLATFORM_DIR

# Slow-corner cells of the three thresholds, then the SRAM
SLOW_LIBERTY := $(foreach vt,LVT RVT SLVT, \
                  $(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                $(LIBERTY_DIR)/fakeram7_128x64.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(call synthesize,OUT_DIR,TRACKED_BINS,SDC,RTL_FILES)
define synthesize
rm -rf $1/stages
THREADS=$(THREADS) $(SYNTHESIS) tools/synth.tcl $1 $2 $3 $4 > $1/synth.log 2>&1 \
  || { tail -20 $1/synth.log; exit 1; }
grep -h "FLOW-040\|SDC-00" $1/synth.log || true
cat $1/threshold.rpt
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# $(call lay_out,STAGE,SCRIPT,STAGE_DIR): the stage script reads the CHT_*
# variables that the Makefile exports, and logs into STAGE_DIR/STAGE.log.
define lay_out
mkdir -p $3
start=$$(date +%s); \
$(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) -log $3/$1.log $2 > /dev/null \
  || { grep -E "^\[?ERROR|^Error" $3/$1.log | tail -5; tail -20 $3/$1.log; exit 1; }; \
echo "layout: $1 took $$(( $$(date +%s) - start )) s, log $3/$1.log"
endef

# $(call lay_out_check,SCRIPT,LOG,STAGE): a check script on a saved stage
define lay_out_check
CHT_STAGE=$3 $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) -log $2 $1 > /dev/null \
  || { tail -20 $2; exit 1; }
endef

# $(call layout_netlist,ODB,NETLIST)
define layout_netlist
LAYOUT_DB=$1 LAYOUT_NETLIST=$2 $(LAYOUT) -exit -no_init -no_splash tools/write_netlist.tcl > $(dir $2)/write_netlist.log 2>&1 \
  || { tail -20 $(dir $2)/write_netlist.log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# $(call simulate,TOP,FILES,PLUSARGS,LOG,SEED)
define simulate
$(SIMULATOR) sim --top $1 --seed $5 $2 $3 > $4 2>&1 || { tail -20 $4; exit 1; }
grep -q "^BENCH PASS" $4 || { tail -20 $4; exit 1; }
endef

# $(call netlist_sim_options,START): the simulator's options for a bench run on
# a gate-level netlist: no timing checks of the cells (there are no delays to
# check), and every cell flip-flop started at START (random:SEED, 0 or 1)
netlist_sim_options = -nospecify -initreg $1

# $(call bench_simulate,TOP,FILES,PLUSARGS,LOG,SEED): one bench run that keeps
# the simulator's exit status beside its log, for a check to judge both
define bench_simulate
rm -f $4 $4.status; \
$(SIMULATOR) sim --top $1 --seed $5 --threads 4 $2 $3 > $4 2>&1; echo $$? > $4.status
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
# Scan outputs are taken off both sides and scan_en is held at 0, so the
# functional logic is compared; the chains are tested by simulation.
# The job runs on THREADS threads and stops with no answer, which fails, after
# EQUIVALENCE_BUDGET_S seconds of wall time.
EQUIVALENCE_BUDGET_S ?= 3600

# $(call check_equivalence,WORK_DIR,NETLIST,TRACKED_BINS,RTL_FILES,HINTS_DIR)
define check_equivalence
rm -rf $1/in && mkdir -p $1/in
$(SYNTHESIS) ref --top cht -G TRACKED_BINS=$3 $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) \
  --remove-port scan_out --findings $1/in/reference.found -o $1/in/reference.v $4 > $1/reference.log 2>&1 \
  || { tail -20 $1/reference.log; exit 1; }
python3 tools/drop_port.py scan_out < $2 > $1/in/netlist.v
cp -r $5 $1/in/stages
sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBERTY)))|' \
    -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET_S@|$(EQUIVALENCE_BUDGET_S)|' tools/eqcheck.yaml > $1/job.yaml
cd $$(realpath $1) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -5 eqcheck.log; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,

# ==============================================================================
# Project checks: scan shift and four-state simulations
# ==============================================================================
# Each run keeps the simulator's exit status beside its log, and the check then
# judges both, so that a run that stops early fails instead of passing.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODEL     := sim/fakeram7_128x64.sv

# $(call scan_shift_simulate,CELL_MODELS,NETLIST,CHAIN_FILE,LOG)
define scan_shift_simulate
rm -f $4 $4.status
$(SIMULATOR) sim --top scan_shift_tb --seed 1 --threads 4 -nospecify --timescale 1ns/1ps \
  $1 $(SRAM_MODEL) $2 tb/scan_shift_tb.sv +chains=$3 +seed=1 > $4 2>&1; echo $$? > $4.status
endef

# The RTL instantiates the kit's clock gate, whose model is read as a library.
# $(call four_state_simulate,TOP,FILES,PLUSARGS,LOG)
define four_state_simulate
rm -f $4 $4.status
$(SIMULATOR) sim --top $1 --seed 1 --threads 4 -nospecify \
  -v $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SRAM_MODEL) $2 $3 > $4 2>&1; echo $$? > $4.status
endef

# ==============================================================================
# Hand-off views
# ==============================================================================
# $(call write_views,CORNER,VIEWS_DIR,SDC): one corner's timing model and
# parasitics, in a session with only that corner's libraries
define write_views
mkdir -p $2
start=$$(date +%s); \
CHT_VIEWS_CORNER=$1 CHT_VIEWS_DIR=$2 CHT_VIEWS_SDC=$3 \
  $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) -log $2/views_$1.log flow/views.tcl > /dev/null \
  || { grep -E "^\[?ERROR|^Error" $2/views_$1.log | tail -5; tail -20 $2/views_$1.log; exit 1; }; \
echo "layout: views at $1 took $$(( $$(date +%s) - start )) s, log $2/views_$1.log"
endef

# $(call view_constraints,STEP,MODE,CORNER,VIEWS_DIR): one mode timed on the
# final layout at one corner. The step apply writes the constraints as applied,
# with the clock arrivals at their reference pins, for scripts/views_sdc.py;
# the step compare holds the plain-number constraints to them, port by port.
define view_constraints
mkdir -p $4/sdc && \
CHT_VIEWS_STEP=$1 CHT_VIEWS_MODE=$2 CHT_VIEWS_CORNER=$3 CHT_VIEWS_DIR=$4 \
  $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) -log $4/sdc/views_sdc_$1_$2_$3.log flow/views_sdc.tcl > /dev/null \
  && grep "^views_sdc:" $4/sdc/views_sdc_$1_$2_$3.log \
  || { grep -E "^\[?ERROR|^Error|^views_sdc:" $4/sdc/views_sdc_$1_$2_$3.log | tail -25; exit 1; }
endef
