# ==============================================================================
# views.tcl: hand-off views of the finished block, one corner
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

# The corner is ss or ff. Each corner runs in a session of its own, because
# with both loaded the fast model takes the slow clock-to-output delays.
set corner    [setting_from_environment CHT_VIEWS_CORNER ss]
set views_dir [setting_from_environment CHT_VIEWS_DIR    $build_dir/views]
set sdc_file  [setting_from_environment CHT_VIEWS_SDC    $views_dir/${design}_views.sdc]
file mkdir $views_dir

switch -- $corner {
  ss      { set corner_liberty_files $liberty_files }
  ff      { set corner_liberty_files $fast_liberty_files }
  default { error "views: corner $corner is neither ss nor ff" }
}

# ------------------------------------------------------------------------------
# Finished layout
# ------------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach liberty $corner_liberty_files {
  read_liberty $liberty
}
read_db $pnr_dir/final/$design.odb

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
set spef_file $views_dir/${design}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The port budgets are placed against the tree's mean arrival, which needs the
# parasitics first; the SPEF is read again because the loads of the constraints
# come after it.
set clock_tree_built 1
read_constraints
read_spef $spef_file

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------
# Both are the same at every corner, so the slow session writes them. Every
# routing layer in use is blocked over the die, and the M9 straps stay the
# block's supply pins.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_verilog -remove_cells [concat $fill_cells $tap_master] $views_dir/$design.v
}
