# ==============================================================================
# clock_skew.tcl: skew and insertion delay of the clk tree at SS
# ==============================================================================

# Sourced at the end of the tree trial, or run alone on its database (the
# trial's stage folder, CHT_PNR_DIR), with the views that flow/settings.tcl names.
if {[llength [info commands ord::get_db_block]] == 0 || [ord::get_db_block] eq "NULL"} {
  source [file join [file dirname [info script]] .. flow libraries.tcl]
  load_stage cts_trial
  set_wire_rc -clock -layer $clock_wire_layer
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

set clock_name clk
set arrivals {}
foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
  lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set sram_pins {}
foreach cell [get_cells -filter "ref_name == $sram_master"] {
  set pin [get_pins -of_objects $cell -filter "name == clk"]
  lappend sram_pins [get_full_name $pin]
  lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

set valid [dict create]
foreach entry $arrivals {
  if {[string is double -strict [lindex $entry 1]]} {
    dict set valid {*}$entry
  }
}
set valid [lmap {name arrival} $valid {list $name $arrival}]
if {[llength $valid] == 0} {
  error "clock_skew: no clock arrivals found on $clock_name"
}
set sorted [lsort -real -index 1 $valid]
set earliest [lindex $sorted 0]
set latest   [lindex $sorted end]
set insertion_ps [expr {[lindex $latest 1]}]
set skew_ps      [expr {[lindex $latest 1] - [lindex $earliest 1]}]

puts [format "clock_skew: %d sinks of %s at the slow corner" [llength $valid] $clock_name]
puts [format "clock_skew: insertion delay  %6.1f ps (limit %d), at %s" $insertion_ps $insertion_limit_ps [lindex $latest 0]]
puts [format "clock_skew: earliest sink    %6.1f ps, at %s" [lindex $earliest 1] [lindex $earliest 0]]
puts [format "clock_skew: skew             %6.1f ps (limit %d)" $skew_ps $skew_limit_ps]
foreach entry $valid {
  if {[lindex $entry 0] in $sram_pins} {
    puts [format "clock_skew: SRAM clock       %6.1f ps, at %s" [lindex $entry 1] [lindex $entry 0]]
  }
}
report_clock_skew -setup -clock $clock_name
report_clock_latency -clocks $clock_name
