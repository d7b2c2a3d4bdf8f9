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

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR  := $(PLATFORM_DIR)/lib/NLDM
SYNTHESIS_VERSION = $(shell $(SYNTHESIS) --version)
LAYOUT_VERSION    = $(shell $(LAYOUT) -version)

export PLATFORM_DIR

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
# $(call lay_out,SCRIPT,STAGE_DIR): the stage script reads and writes by the
# variables that the Makefile exports.
define lay_out
$(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) -log $2/stage.log $1 > /dev/null \
  || { tail -20 $2/stage.log; exit 1; }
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
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
# Scan outputs are taken off both sides and scan_en is held at 0, so the
# functional logic is compared; the chains are tested by simulation.
# $(call check_equivalence,WORK_DIR,NETLIST,TRACKED_BINS,RTL_FILES,HINTS_DIR)
define check_equivalence
rm -rf $1/in && mkdir -p $1/in
$(SYNTHESIS) ref --top cht -G TRACKED_BINS=$3 $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) \
  --remove-port scan_out --findings $1/in/reference.found -o $1/in/reference.v $4 > $1/reference.log 2>&1 \
  || { tail -20 $1/reference.log; exit 1; }
python3 tools/drop_port.py scan_out < $2 > $1/in/netlist.v
cp -r $5 $1/in/stages
sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBERTY)))|' tools/eqcheck.yaml > $1/job.yaml
cd $$(realpath $1) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -5 eqcheck.log; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,
