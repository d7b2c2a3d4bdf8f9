# ----------------------------------------------------------------------------
# cht_eco3.toml : sign-off configuration of ECO 3 on release 2.2 (release 2.3)
# ----------------------------------------------------------------------------
# ECO 3 changes the function of release 2.2 in the metal layers alone: the
# refusal hand-over of the interface, section 6.3, and the register map's
# revision in ID. Its patches (eco/eco3) apply after ECO 1's to a copy of the
# sources (build/eco3/src); the layout (flow/eco3.tcl) wires spare cells of
# release 2.2 to the fix, with no cell added, removed, moved or resized and
# every net that the fix leaves alone as it was. It is held to exactly the
# limits of cht.
name    = "cht_eco3"
include = "signoff/cht_eco3.limits.toml"
design  = "build/eco3/design.json"
patience = 3

# The equivalence reference is the patched RTL's synthesized netlist
[files]
synth = "build/eco3/synth/cht.v"
def   = "build/eco3/pnr/final/cht.def"
gds   = "build/eco3/pnr/final/cht.gds"

# ----------------------------------------------------------------------------
# Modes and memories, as release 2.0's
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan; ECO 1's new flops are swapped and stitched into the same chains; ECO 2's spare flops stand outside every chain with their scan pins tied, the six that ECO 3 uses too (specification, section 14.4)"

# ----------------------------------------------------------------------------
# Clock-domain crossings: release 2.1's; ECO 3's flops are all of the core
# clock, and the toggle keeps its name and its crossing
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.commit_request", "u_regs.snapshot_echo", "u_sequencer.commit_ack", "u_sequencer.core_notice", "u_sequencer.core_ready", "u_sequencer.snapshot_toggle"]
reason = "four-phase commit request and acknowledge, reset notice, readiness and the snapshot toggle and echo, each through a two-flop cht_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.refuse_toggle"]
reason = "the toggle of refused decision blocks, whose flips come at least 32 enabled cycles apart, through a two-flop cht_sync and one more register; the register side counts each change (interface, section 6.3)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.first", "u_core_reset.q"]
reason = "core reset, asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset.first", "u_cfg_reset.q"]
reason = "configuration reset, asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_tau", "u_regs.hold_lambda", "u_regs.hold_lambda_inv"]
reason = "the hold register is loaded before the commit request rises and stays unchanged until the acknowledge returns; the core copies it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.snapshot_blocks", "u_sequencer.snapshot_tau", "u_sequencer.snapshot_lambda"]
reason = "the snapshot is loaded before its toggle changes and held until the echo returns; the register side copies it only on the synchronized toggle"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[2*]", "reg_wdata[3*]"]
reason = "no register has a field above bit 16; writes ignore the upper bits"

# ----------------------------------------------------------------------------
# Bench runs beside the twelve of the patched design.json: release 2.1's
# ----------------------------------------------------------------------------
# The patched bench on cases of its own, for coverage and mutants; make
# eco2-checks runs them with the simulator and the same seeds, as make
# eco1-checks does for release 2.1.
# ----------------------------------------------------------------------------
# The runs beside the twelve of the patched design.json: ECO 1's and the five
# of ECO 3 (specification, section 12.2)
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "cht_tb"
files    = ["build/eco3/src/tb/cht_tb.sv"]
plusargs = ["+test=two_path", "+test=lambda_static", "+test=commit_edge +seed=6",
            "+test=block_gaps +seed=7 +random_stalls", "+test=reset_sweep +seed=8",
            "+test=keep_margin +seed=9", "+test=zero_step +seed=10", "+test=gap_short +seed=12 +random_stalls",
            "+test=gap_one +seed=13 +random_stalls", "+test=gap_control +seed=14 +random_stalls",
            "+test=refused_core_reset +seed=15", "+test=refused_cfg_reset +seed=16",
            "+test=refused_clear +seed=17 +random_stalls", "+test=refused_saturation +seed=18",
            "+test=refused_burst +seed=30", "+test=refused_burst_stalls +seed=31 +random_stalls",
            "+test=refused_burst_core_reset +seed=32", "+test=refused_burst_cfg_reset +seed=33",
            "+test=id_revision +seed=34"]

# ----------------------------------------------------------------------------
# Goals: a change of the metal layers alone
# ----------------------------------------------------------------------------
# No cell is added, removed, moved or resized, tie cells included; the nets
# rerouted are at most those whose pins the fix changes (38 new, 8 tapped, 15
# tie nets and 2 that lost their load: 63, runs/026_eco3.rst)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 63

# ----------------------------------------------------------------------------
# Frozen: release 2.2's final layout
# ----------------------------------------------------------------------------
[frozen]
start  = "build/eco2/pnr/final/cht.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_phase06_sdff1", "spare_phase06_sdff2", "spare_phase07_sdff1", "spare_phase07_sdff2", "spare_rls11_sdff1", "spare_rls11_sdff2"]
reason = "ECO 3 wires spare cells of release 2.2 to the fix on M1 to M4 and changes the logic. The six spare flops that it uses take a clock from the nearest leaf net of the core clock's tree, which the clock-tree item counts as new sinks; the tree's cells and places are kept"

# ----------------------------------------------------------------------------
# Faults of the own checks that ECO 3 adds or changes
# ----------------------------------------------------------------------------
# A used spare whose output is cut off its load
[[fault]]
name    = "eco3_used_spare_open"
build   = "sed -i 's/ ( spare_phase10_oai1 Y )//' build/eco3/pnr/final/cht.def"
command = "make eco3-spare-check"
needs   = ["build/eco3/pnr/final/cht.def", "build/eco3/pnr/edit/map.txt"]
says    = "check_spares: FAIL"

# A net of release 2.2 that the fix's list does not name changes
[[fault]]
name    = "eco3_unlisted_net"
build   = "sed -i 's/^    - _0013_ /    - _0013_x /' build/eco3/pnr/final/cht.def"
command = "make eco3-nets"
needs   = ["build/eco3/pnr/final/cht.def", "build/eco2/pnr/final/cht.def", "build/eco3/pnr/edit/changed_nets.txt"]
says    = "eco3_nets: FAIL"

# The frozen exceptions leave out a spare flop that the fix uses
[[fault]]
name    = "eco3_frozen_except"
build   = "sed -i 's/, \"spare_rls11_sdff2\"//' signoff/cht_eco3.toml"
command = "make eco3-frozen-check"
needs   = ["build/eco3/pnr/edit/flops_apart.txt"]
says    = "eco3-frozen-check: FAIL"

# A flop of the design listed apart from the chains as if a fix used it
[[fault]]
name    = "eco3_floorplan_apart"
build   = "echo 'u_ingress.refuse_toggle$_DFFE_PP_ toggle' >> build/eco3/pnr/edit/flops_apart.txt"
command = "python3 scripts/check_floorplan.py build/eco3/pnr/final/cht.def --placement build/pnr/detail_place/cht.def --apart build/eco3/pnr/edit/flops_apart.txt"
needs   = ["build/eco3/pnr/final/cht.def", "build/pnr/detail_place/cht.def", "build/eco3/pnr/edit/flops_apart.txt"]
says    = "check_floorplan: FAIL"

[[fault]]
name    = "eco3_scan_apart"
build   = "echo 'u_ingress.refuse_toggle$_DFFE_PP_ toggle' >> build/eco3/pnr/edit/flops_apart.txt"
command = "make scan-sim SCAN_DATABASE=build/eco3/pnr/final/cht.odb SCAN_DIR=build/eco3/checks/scan_fault SCAN_APART=build/eco3/pnr/edit/flops_apart.txt"
needs   = ["build/eco3/pnr/final/cht.odb", "build/eco3/pnr/edit/flops_apart.txt"]
says    = "scan shift: FAIL"

# The hand-over without its request: each refused block flips at once, as in
# release 2.2, and the new runs see it
[[fault]]
name    = "eco3_no_request"
build   = "sed -i 's/refuse_request <= dec_refused | (refuse_request \\& refuse_busy);/refuse_request <= 1'\"'\"'b0;/; s/assign refuse_flip = en \\& refuse_request \\& ~refuse_busy;/assign refuse_flip = dec_refused;/' build/eco3/src/rtl/cht_ingress.sv"
command = "make eco3-sim TEST=refused_burst SEED=30"
needs   = ["build/eco3/src/patches.txt", "build/eco3/src/cases.done"]
says    = "FAIL"

# Release 2.2's design given the fix: the new runs no longer fail on it
[[fault]]
name    = "eco3_base_fixed"
build   = "cp build/eco3/src/rtl/cht_ingress.sv build/eco3/src/rtl/cht_regs.sv build/eco3/base/rtl/"
command = "make eco3-base-runs"
needs   = ["build/eco3/base/patches.txt", "build/eco3/base/cases.done", "build/eco3/src/patches.txt"]
says    = "does not fail on release 2.2's design"
