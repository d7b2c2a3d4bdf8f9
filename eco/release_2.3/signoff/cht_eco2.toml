# ----------------------------------------------------------------------------
# cht_eco2.toml : sign-off configuration of ECO 2 on release 2.1 (release 2.2)
# ----------------------------------------------------------------------------
# ECO 2 puts the spare cells of the specification, section 13, into release
# 2.1's final layout (flow/eco2.tcl): clusters of unconnected spare gates and
# flops, their inputs tied by the clusters' own tie cells, on free sites, with
# no cell of the release moved, removed or resized and no wire of the release
# changed. The function, the RTL, the bench and the cases are release 2.1's,
# on the same patched copy of the sources (build/eco1/src). It is held to
# exactly the limits of cht.
name    = "cht_eco2"
include = "signoff/cht_eco2.limits.toml"
design  = "build/eco1/design.json"
patience = 3

# The equivalence reference is release 2.1's synthesized netlist of the
# patched RTL, which ECO 2 leaves as it is
[files]
synth = "build/eco1/synth/cht.v"
def   = "build/eco2/pnr/final/cht.def"
gds   = "build/eco2/pnr/final/cht.gds"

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
reason = "scan flops are swapped in and chains stitched after the floorplan; ECO 1's new flops are swapped and stitched into the same chains, and ECO 2's spare flops stand outside every chain with their scan pins tied"

# ----------------------------------------------------------------------------
# Clock-domain crossings: release 2.1's
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.commit_request", "u_regs.snapshot_echo", "u_sequencer.commit_ack", "u_sequencer.core_notice", "u_sequencer.core_ready", "u_sequencer.snapshot_toggle"]
reason = "four-phase commit request and acknowledge, reset notice, readiness and the snapshot toggle and echo, each through a two-flop cht_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.refuse_toggle"]
reason = "the toggle of refused decision blocks, through a two-flop cht_sync and one more register; the register side counts each change (interface, section 6.3)"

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
[[extra_bench]]
top      = "cht_tb"
files    = ["build/eco1/src/tb/cht_tb.sv"]
plusargs = ["+test=two_path", "+test=lambda_static", "+test=commit_edge +seed=6",
            "+test=block_gaps +seed=7 +random_stalls", "+test=reset_sweep +seed=8",
            "+test=keep_margin +seed=9", "+test=zero_step +seed=10", "+test=gap_short +seed=12 +random_stalls",
            "+test=gap_one +seed=13 +random_stalls", "+test=gap_control +seed=14 +random_stalls",
            "+test=refused_core_reset +seed=15", "+test=refused_cfg_reset +seed=16",
            "+test=refused_clear +seed=17 +random_stalls", "+test=refused_saturation +seed=18"]

# ----------------------------------------------------------------------------
# Goals of ECO 2
# ----------------------------------------------------------------------------
# The size of the ECO (specification, sections 13.2 and 13.3; run 024): 61
# clusters, each of 12 spare cells and 2 tie cells, are 854 added cells, no
# fewer and no more; nothing of the release is removed, moved or resized.
[[goal]]
figure = "cells_added"
min = 854
max = 854

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO routes the two tie nets of each cluster and nothing else: at most
# 122 nets differ from the start, all of them new
[[goal]]
figure = "nets_rerouted"
max = 122

# ----------------------------------------------------------------------------
# The frozen design: release 2.1's final layout
# ----------------------------------------------------------------------------
# Every cell, connection and wire of release 2.1 stays. The tie wiring runs
# on M1 (pin access), V1, M2, V2 and M3 (flow/eco2.tcl, step ties), so every
# layer from V3 up is held wire for wire. The logic and clock-tree items take
# the spare gates as they are, but count each spare flop as an added register
# and an added sink (122 changes each in run 024, first sign-off): the spare
# flops, whose clock, data and scan pins are tied low, are the exception.
[frozen]
start  = "build/eco1/pnr/final/cht.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_*_sdff*"]
reason = "ECO 2 adds unconnected spare cells with tied inputs on free sites and routes their tie nets on M1 to M3; nothing of release 2.1 changes. The spare flops (122, two a cluster) are new registers with their clock tied low, which the logic and clock-tree items count as added"

# ----------------------------------------------------------------------------
# Faults that the checks of ECO 2 catch
# ----------------------------------------------------------------------------
# The spare check on the final DEF (scripts/check_spares.py): one spare input
# taken off its tie net
[[fault]]
name    = "eco2_spare_untied"
build   = "sed -i 's/ ( spare_rls01_nand1 A )//' build/eco2/pnr/final/cht.def"
command = "make eco2-spare-check"
needs   = ["build/eco2/pnr/final/cht.def"]
says    = "check_spares: FAIL"

# The wires of the final DEF against release 2.1's (scripts/eco_wires.py):
# one net of the release renamed, so that it is gone from the start's and a
# net that no tie pattern names is new
[[fault]]
name    = "eco2_wires_changed"
build   = "sed -i 's/^    - _0013_ /    - _0013_x /' build/eco2/pnr/final/cht.def"
command = "make eco2-wires"
needs   = ["build/eco2/pnr/final/cht.def", "build/eco1/pnr/final/cht.def"]
says    = "eco_wires: FAIL"

# The leakage of release 2.2's timing models against the layout's
# (scripts/liberty_leakage.py --check): the slow model's leakage set back to
# the logic's alone, without the SRAMs and the spares
[[fault]]
name    = "eco2_liberty_leakage"
build   = "sed -i 's/^\\(\\s*\\)cell_leakage_power : [0-9.]*;/\\1cell_leakage_power : 596417443.3;/' build/eco2/views/cht_ss.lib"
command = "python3 scripts/liberty_leakage.py --check --measured build/eco2/views/leakage.log build/eco2/views/cht_ss.lib"
needs   = ["build/eco2/views/cht_ss.lib", "build/eco2/views/leakage.log"]
says    = "liberty_leakage: FAIL"
