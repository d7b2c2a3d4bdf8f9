# ==============================================================================
# eco3_paths.tcl: the worst paths through the cells of a fix
# ==============================================================================
# Loads a routed stage (CHT_STAGE, default route) of the layout folder that
# flow/settings.tcl names with both corners, extracts it, and writes into
# CHT_PATHS_DIR the worst setup path at SS and the worst hold path at FF
# through the outputs of the spares named in the map CHT_PATHS_MAP (column 3),
# for each clock that captures them, and the worst of the whole design.
source [file join [file dirname [info script]] .. flow libraries.tcl]
set stage   [setting_from_environment CHT_STAGE     route]
set out_dir [setting_from_environment CHT_PATHS_DIR build/eco3/checks/paths]
set map     [setting_from_environment CHT_PATHS_MAP build/eco3/pnr/edit/map.txt]
file mkdir $out_dir

load_stage_at_corners $stage 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set pins {}
set handle [open $map]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set inst [lindex $line 2]
  foreach pin {Y QN} {
    set found [get_pins -quiet $inst/$pin]
    if {[llength $found] > 0} {
      lappend pins {*}$found
    }
  }
}
close $handle
if {[llength $pins] == 0} {
  puts "eco3_paths: no output pin of the map's spares found"
  exit 1
}
puts "eco3_paths: [llength $pins] output pins of the fix"

set report $out_dir/fix_paths_$stage.rpt
set handle [open $report w]
close $handle
foreach clock {clk cfg_clk} {
  foreach {delay corner} {max slow min fast} {
    set paths [find_timing_paths -through $pins -to [get_clocks $clock] -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "eco3_paths: $clock $delay: no path through the fix"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "eco3_paths: %-7s %-5s worst slack through the fix %8.1f ps" $clock [expr {$delay eq "max" ? "setup" : "hold"}] [expr {$slack * 1.0}]]
    report_checks -through $pins -to [get_clocks $clock] -path_delay $delay -corner $corner \
      -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
  }
}
foreach {delay corner} {max slow min fast} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] 0]
  puts [format "eco3_paths: design %-5s worst slack %8.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] [expr {[get_property $path slack] * 1.0}]]
}
