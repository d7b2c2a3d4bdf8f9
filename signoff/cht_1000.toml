# ----------------------------------------------------------------------------
# cht_1000.toml : sign-off configuration of the channel tracker's speed grade
# of 1,000 MHz (specification, section 15)
# ----------------------------------------------------------------------------
# The same design as cht.toml, with the core clock at 1.000 ns: design_1000.json
# (written from design.json by scripts/grade_design.py) gives clk's period, so
# the bench, gate simulation and mutants run at the grade's clock, and the
# functional constraints take the grade's period from CHT_CORE_PERIOD_PS. The
# grade's layout (release 3.0) is not built yet: until then only the function
# checks apply (signoff run signoff/cht_1000.toml --only
# lock,design,bench,coverage,mutants), and the files below do not exist.
include = ["signoff/cht_1000.limits.toml", "signoff/cht_design.toml"]
design  = "design_1000.json"
patience = 3

[files]
synth = "build/grade/synth/cht.v"
def   = "build/grade/pnr/final/cht.def"
gds   = "build/grade/pnr/final/cht.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CHT_CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
