# ==============================================================================
# finish.tcl: final checks, hand-off views, GDS and picture
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

load_stage_at_corners $routed_stage 1
set block [ord::get_db_block]
set final_dir $pnr_dir/final
file mkdir $final_dir

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_placement -verbose -report_file_name $final_dir/placement.rpt

drt::check_drc -output_file $final_dir/drc.rpt
set drc_count 0
set report [open $final_dir/drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr drc_count
  }
}
close $report
puts "finish: $drc_count routing rule violations"

# A signal net with two or more pins and no wire is unrouted
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "finish: [llength $unrouted] unrouted nets"
foreach name [lrange $unrouted 0 19] {
  puts "finish:   unrouted $name"
}

set fill_count 0
set tap_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    incr fill_count
  } elseif {$master eq $tap_master} {
    incr tap_count
  }
}
puts "finish: [llength [$block getInsts]] instances, $fill_count fillers, $tap_count taps"
report_design_area

# ------------------------------------------------------------------------------
# Database, DEF and netlists
# ------------------------------------------------------------------------------
write_db  $final_dir/$design.odb
write_def $final_dir/$design.def

# Logic netlist without supplies, fillers or taps; the physical one has all
write_verilog -remove_cells [concat $fill_cells $tap_master] $final_dir/$design.v
write_verilog -include_pwr_gnd $final_dir/${design}_power.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
set ::env(CHT_MERGE_DEF)      $final_dir/$design.def
set ::env(CHT_MERGE_TOP)      $design
set ::env(CHT_MERGE_GDS)      $final_dir/$design.gds
set ::env(CHT_MERGE_LYT)      $layer_map_file
set ::env(CHT_MERGE_LEFS)     [concat $tech_lef $cell_lefs $sram_lef]
set ::env(CHT_MERGE_CELL_GDS) $cell_gds_files
set python [setting_from_environment PYTHON_EXE python3]
exec $python [file join [file dirname [info script]] merge_gds.py] >& $final_dir/merge_gds.log
puts "finish: [exec tail -1 $final_dir/merge_gds.log]"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Drawn from the DEF in a session of its own, with no display
set ::env(CHT_PICTURE_DEF)  $final_dir/$design.def
set ::env(CHT_PICTURE_STEM) $final_dir/$design
set ::env(QT_QPA_PLATFORM)  offscreen
exec openroad -no_splash -exit [file join [file dirname [info script]] picture.tcl] \
  >& $final_dir/picture.log

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
source [file join [file dirname [info script]] .. scripts report_timing.tcl]
source [file join [file dirname [info script]] .. scripts clock_skew.tcl]
