# ----------------------------------------------------------------------------
# cht_design.toml : the parts of the sign-off configuration that the design
# gives, the same in every configuration of the channel tracker (cht at
# 880 MHz, cht_1000 at the speed grade of 1,000 MHz): memories, scan, clock-
# domain crossings, the bench runs beside design.json's and the netlist's
# allowed structure
# ----------------------------------------------------------------------------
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
# Bench runs beside the twelve of design.json
# ----------------------------------------------------------------------------
# The same bench on cases of its own, for coverage and mutants; make sim-extra
# runs them with the same seeds and plusargs, read from this list.
[[extra_bench]]
top      = "cht_tb"
files    = ["tb/cht_tb.sv"]
plusargs = ["+test=two_path", "+test=lambda_static", "+test=commit_edge +seed=6",
            "+test=block_gaps +seed=7 +random_stalls", "+test=reset_sweep +seed=8",
            "+test=keep_margin +seed=9", "+test=zero_step +seed=10", "+test=gap_short +seed=12 +random_stalls",
            "+test=gap_one +seed=13 +random_stalls", "+test=gap_control +seed=14 +random_stalls",
            "+test=refused_core_reset +seed=15", "+test=refused_cfg_reset +seed=16",
            "+test=refused_clear +seed=17 +random_stalls", "+test=refused_saturation +seed=18",
            "+test=refused_burst +seed=30", "+test=refused_burst_stalls +seed=31 +random_stalls",
            "+test=refused_burst_core_reset +seed=32", "+test=refused_burst_cfg_reset +seed=33",
            "+test=id_revision +seed=34", "+test=cut_slot_reuse +seed=35",
            "+test=cut_stalls +seed=36 +random_stalls", "+test=cut_core_reset +seed=37",
            "+test=cut_cfg_reset +seed=38", "+test=cut_handover +seed=39",
            "+test=snapshot_reset +seed=41", "+test=commit_cfg_reset_stall +seed=42",
            "+test=commit_wait_values +seed=43", "+test=commit_wait_second +seed=44",
            "+test=entry_rounding +seed=45"]

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
          "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
          "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 16; writes ignore the upper bits"
