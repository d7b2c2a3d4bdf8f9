# ----------------------------------------------------------------------------
# cht.toml : sign-off configuration of the channel tracker
# ----------------------------------------------------------------------------
include = "signoff/cht.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/cht.v"
def   = "build/pnr/final/cht.def"
gds   = "build/pnr/final/cht.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added in layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.commit_request", "u_regs.snapshot_echo", "u_sequencer.commit_ack", "u_sequencer.core_notice", "u_sequencer.core_ready", "u_sequencer.snapshot_toggle"]
reason = "four-phase commit request and acknowledge, reset notice, readiness and the snapshot toggle and echo, each through a two-flop cht_sync"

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
