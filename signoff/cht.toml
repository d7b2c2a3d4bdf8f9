# ----------------------------------------------------------------------------
# cht.toml : sign-off configuration of the channel tracker
# ----------------------------------------------------------------------------
include = ["signoff/cht.limits.toml", "signoff/cht_design.toml"]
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
# Faults that the project's own checks catch
# ----------------------------------------------------------------------------
# Each command passes on the built design and fails once its build or patch has
# planted the fault. The bad inputs stand in tests/cases/, and
# tests/gen/plant_fault.py plants the others into a built file. A copy of a
# project over 3 GB leaves out built files over 1 MB unless a fault needs them,
# so each fault names the large files that its command reads.

# Floorplan, utilization and scan targets (scripts/check_floorplan.py, whose
# utilization figure comes from scripts/utilization.py)
[[fault]]
name    = "floorplan_targets"
build   = "cp tests/cases/floorplan_bad.def build/pnr/detail_place/cht.def"
command = "python3 scripts/check_floorplan.py build/pnr/detail_place/cht.def"
needs   = ["build/pnr/detail_place/cht.def"]
says    = "check_floorplan: FAIL  SRAM row order"

[[fault]]
name    = "scan_targets"
build   = "cp tests/cases/floorplan_bad.def build/pnr/detail_place/cht.def"
command = "python3 scripts/check_floorplan.py build/pnr/detail_place/cht.def"
needs   = ["build/pnr/detail_place/cht.def"]
says    = "check_floorplan: FAIL  scan chains"

# The bad outline's cells fill little of its core, so the limit of the
# utilization is planted on the built placement as extra placed area
[[fault]]
name    = "utilization"
build   = "python3 tests/gen/plant_fault.py def-area build/pnr/detail_place/cht.def"
command = "python3 scripts/check_floorplan.py build/pnr/detail_place/cht.def"
needs   = ["build/pnr/detail_place/cht.def"]
says    = "check_floorplan: FAIL  utilization"

# Stall slack by kind of load (scripts/stall_slack.tcl)
[[fault]]
name    = "stall_slack"
patch   = "tests/cases/fault_stall_slack_margin.patch"
command = "make stall-slack STALL_STAGE=final THREADS=4"
needs   = ["build/pnr/final/cht.odb"]
says    = "stall_slack: FAIL"

# Skew and insertion delay (scripts/clock_skew.tcl, judged by scripts/check_clock_skew.py)
[[fault]]
name    = "clock_skew"
build   = "cp tests/cases/fault_clock_skew_over.log build/pnr/finish/finish.log"
command = "make clock-skew"
says    = "clock_skew: FAIL  skew"

# SLVT share (scripts/slvt_share.py)
[[fault]]
name    = "slvt_share"
build   = "python3 tests/gen/plant_fault.py slvt build/pnr/final/cht.def"
command = "make slvt SLVT_DESIGN=build/pnr/final/cht.def"
says    = "against a limit of 35.0%: FAIL"

# Scan shift through every chain (scripts/scan_shift_sim.py, make scan-sim)
[[fault]]
name    = "scan_shift"
build   = "python3 tests/gen/plant_fault.py scan-cut build/pnr/final/cht.v"
command = "make scan-sim SCAN_NETLIST=build/pnr/final/cht.v SCAN_DIR=build/checks/scan_fault"
needs   = ["build/pnr/final/cht.v"]
says    = "bits wrong"

# Four-state run (make xcheck, tb/xcheck_tb.sv)
[[fault]]
name    = "xcheck"
patch   = "tests/cases/fault_xcheck_ack_reset.patch"
command = "make xcheck"
says    = "XCHECK reg_ack is x"

# Vectors against the reference model (tests/gen/make_cases.py --check)
[[fault]]
name    = "model_vectors"
build   = "python3 tests/gen/plant_fault.py vector tests/cases/workload/expect_mat.hex"
command = "python3 tests/gen/make_cases.py --check"
says    = "cases differ from the generator"

# Hand-off views: abstract against the netlist and the pin plan
# (flow/check_abstract.tcl), and against the final layout's pins
# (scripts/check_lef_pins.py)
[[fault]]
name    = "view_abstract_ports"
build   = "python3 tests/gen/plant_fault.py lef-pin-name build/views/cht.lef"
command = "make check-abstract"
needs   = ["build/views/cht.v", "build/views/cht.lef", "build/views/cht_ss.lib", "build/views/cht_ff.lib", "build/pnr/final/cht.def"]
says    = "has no pin"

[[fault]]
name    = "view_abstract_shapes"
build   = "python3 tests/gen/plant_fault.py lef-pin-move build/views/cht.lef"
command = "make check-abstract"
needs   = ["build/views/cht.v", "build/views/cht.lef", "build/views/cht_ss.lib", "build/views/cht_ff.lib", "build/pnr/final/cht.def"]
says    = "lef_pins: FAIL"

# Hand-off views: abstract against the pin table of release 2.0
# (scripts/compare_lef.py, tests/cases/cht_v2.0_pins.txt)
[[fault]]
name    = "view_abstract_release"
build   = "python3 tests/gen/plant_fault.py lef-pin-move build/views/cht.lef"
command = "make check-lef-reference"
says    = "compare_lef: FAIL"

# Hand-off views: names, sides, layers and order of the pins against release
# 1.1's pin table, positions left out (tests/cases/cht_v1.1_pins.txt)
[[fault]]
name    = "view_pin_order_release"
build   = "python3 tests/gen/plant_fault.py lef-pin-swap build/views/cht.lef"
command = "make check-lef-order"
says    = "west edge order differs"

# Hand-off views: arcs of every port (flow/check_liberty.tcl), and the fast
# model's delays below the slow one's (scripts/compare_liberty.py)
[[fault]]
name    = "view_liberty_arcs"
build   = "python3 tests/gen/plant_fault.py liberty-setup-arc build/views/cht_ss.lib"
command = "make check-liberty"
needs   = ["build/views/cht_ss.lib", "build/views/cht_ff.lib"]
says    = "has no setup arc"

[[fault]]
name    = "view_fast_model"
build   = "python3 tests/gen/plant_fault.py liberty-fast-as-slow build/views/cht_ss.lib build/views/cht_ff.lib"
command = "make check-liberty"
needs   = ["build/views/cht_ss.lib", "build/views/cht_ff.lib"]
says    = "liberty_corners: FAIL"

# Hand-off views: constraints read back in a plain session
# (scripts/check_view_sdc.tcl), held to the applied ones on the layout
# (flow/views_sdc.tcl, step compare), and converted only with a reason for
# every exception (scripts/views_sdc.py)
[[fault]]
name    = "view_sdc_names"
build   = "python3 tests/gen/plant_fault.py sdc-port-name build/views/cht_func_ss.sdc"
command = "make check-sdc-func_ss VIEW_SDC_CONTEXTS=model THREADS=4"
needs   = ["build/views/cht.v", "build/views/cht.lef", "build/views/cht_ss.lib", "build/views/cht_ff.lib", "build/pnr/final/cht.def", "build/views/cht_func_ss.sdc"]
says    = "view_sdc: func ss model: fault: read_sdc"

[[fault]]
name    = "view_sdc_numbers"
build   = "python3 tests/gen/plant_fault.py sdc-delay build/views/cht_func_ss.sdc"
command = "make check-sdc-func_ss VIEW_SDC_CONTEXTS=layout THREADS=4"
needs   = ["build/views/cht.v", "build/views/cht.lef", "build/views/cht_ss.lib", "build/views/cht_ff.lib", "build/pnr/final/cht.def", "build/views/cht_func_ss.sdc", "build/views/cht_ss.spef", "build/pnr/final/cht.odb"]
says    = "above the applied"

[[fault]]
name    = "view_sdc_reasons"
build   = "python3 tests/gen/plant_fault.py applied-exception build/views/sdc/cht_func_ss.applied.sdc"
command = "python3 scripts/views_sdc.py --mode func --corner ss --applied build/views/sdc/cht_func_ss.applied.sdc --arrivals build/views/sdc/cht_func_ss.arrivals --ports build/views/sdc/cht_func_ss.ports --source constraints/func.sdc --output build/views/sdc/cht_func_ss.converted.sdc"
says    = "no reason known for the exception"

# Pin order (scripts/check_floorplan.py against the written order in flow/settings.tcl)
[[fault]]
name    = "pin_order"
build   = "python3 tests/gen/swap_pin_buses.py build/pnr/detail_place/cht.def build/pnr/detail_place/cht.def"
command = "python3 scripts/check_floorplan.py build/pnr/detail_place/cht.def"
needs   = ["build/pnr/detail_place/cht.def"]
says    = "check_floorplan: FAIL  pin order west"
