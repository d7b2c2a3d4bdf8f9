# ==============================================================================
# endpoint_slack.tcl: how the setup slack of the register inputs is spread
# ==============================================================================
# Runs on the final stage of the layout folder that flow/settings.tcl names
# (CHT_PNR_DIR), with wires extracted, and prints the number of register data
# inputs of clk whose setup slack at the slow corner is at least each step.
# The specification's distance bound for spare cells (section 13.3) rests on
# the share of register inputs that has 100 ps or more.
source [file join [file dirname [info script]] .. flow libraries.tcl]
load_stage_at_corners final 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set steps {0 50 100 150 200 300 400 600}
set counts [dict create]
foreach step $steps {
  dict set counts $step 0
}
set total 0
set unread 0
foreach cell [get_cells *] {
  if {![get_property $cell is_sequential] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "name == D"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double -strict $slack]} {
      incr unread
      continue
    }
    # Unconstrained inputs read as a huge slack, and are left out
    if {$slack > 1e6} {
      incr unread
      continue
    }
    incr total
    foreach step $steps {
      if {$slack >= $step} {
        dict incr counts $step
      }
    }
  }
}
puts "endpoint_slack: $total register data inputs timed, $unread without a setup slack"
foreach step $steps {
  set count [dict get $counts $step]
  puts [format "endpoint_slack: %5d ps or more: %6d (%.1f %%)" $step $count [expr {100.0 * $count / max($total, 1)}]]
}
