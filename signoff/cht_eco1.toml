# ----------------------------------------------------------------------------
# cht_eco1.toml : sign-off configuration of ECO 1 on release 2.0 (release 2.1)
# ----------------------------------------------------------------------------
# ECO 1 changes the function of release 2.0 by the patches of eco/: a more
# precise phase step and applied angle, the refusal of a decision block that
# comes too early with its register REFUSED, and the check of G at
# elaboration. The build applies them to a copy of the sources (build/eco1/src),
# synthesizes the copy with release 2.0's synthesis script and changes release
# 2.0's routed database by the ECO script (flow/eco1.tcl); this configuration
# judges that layout. It is held to exactly the limits of cht.
name    = "cht_eco1"
include = "signoff/cht_eco1.limits.toml"
design  = "build/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/synth/cht.v"
def   = "build/eco1/pnr/final/cht.def"
gds   = "build/eco1/pnr/final/cht.gds"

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
reason = "scan flops are swapped in and chains stitched after the floorplan; the ECO's new flops are swapped and stitched into the same chains"

# ----------------------------------------------------------------------------
# Clock-domain crossings: release 2.0's, and the refusal toggle of ECO 1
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
# Bench runs beside the twelve of the patched design.json
# ----------------------------------------------------------------------------
# The patched bench on cases of its own, for coverage and mutants; make
# eco1-checks runs them with the simulator and the same seeds. The run at G = 32
# is a make target only (eco1-g32): the mutant runs simulate a netlist that has
# no parameter to set.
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
# Goals of ECO 1
# ----------------------------------------------------------------------------
# Phase error of H against the true channel, from the phase_error run of the
# twelve (lambda 0.98, 600 blocks settled and 600 measured): the
# specification's target is 1.0 degree.
[[goal]]
figure = "bench_phase_error_mdeg"
max = 1000
