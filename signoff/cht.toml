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
