# ==============================================================================
# views_sdc.tcl: constraints of one mode and corner, as timed
# ==============================================================================

source [file join [file dirname [info script]] libraries.tcl]

# The mode is func or shift and the corner ss or ff, one pair a session. In the
# step apply, the session times the final layout as sign-off does and writes
# the constraints as they were applied, with the reference pin and clock
# arrivals of every port delay, for scripts/views_sdc.py to turn into plain
# numbers. In the step compare, it times the layout with those plain numbers
# and holds every port's slack to the applied one.
set step      [setting_from_environment CHT_VIEWS_STEP   apply]
set mode      [setting_from_environment CHT_VIEWS_MODE   func]
set corner    [setting_from_environment CHT_VIEWS_CORNER ss]
set views_dir [setting_from_environment CHT_VIEWS_DIR    $build_dir/views]
set stem      $views_dir/sdc/${design}_${mode}_$corner
file mkdir $views_dir/sdc

if {$mode ni {func shift}} {
  error "views_sdc: mode $mode is neither func nor shift"
}
if {$step ni {apply compare}} {
  error "views_sdc: step $step is neither apply nor compare"
}
switch -- $corner {
  ss      { set corner_liberty_files $liberty_files }
  ff      { set corner_liberty_files $fast_liberty_files }
  default { error "views_sdc: corner $corner is neither ss nor ff" }
}

# ------------------------------------------------------------------------------
# Final layout and its parasitics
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

# The port budgets follow the tree's mean arrival, which needs the parasitics
# before the constraints; the SPEF is read again because the loads come after it.
set spef_file $views_dir/${design}_$corner.spef
read_spef $spef_file
set clock_tree_built 1
if {$step eq "apply"} {
  set sdc_file constraints/$mode.sdc
} else {
  set sdc_file $views_dir/${design}_${mode}_$corner.sdc
}
read_constraints
read_spef $spef_file

# ------------------------------------------------------------------------------
# Plain numbers against the constraints as applied
# ------------------------------------------------------------------------------
# Both time the same layout, so only the clock reconvergence credit between a
# port register and the reference register may make the plain numbers more
# pessimistic. Ports that the applied constraints leave untimed (unread inputs,
# and in shift mode the ports of gated registers) and the clock pins are not
# compared.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

if {$step eq "compare"} {
  set faults {}
  set worst [dict create setup {0 none} hold {0 none}]
  set compared 0
  set file [open $stem.ports]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [llength $line] != 4} {
      continue
    }
    lassign $line name direction applied_setup applied_hold
    if {$name in {clk cfg_clk}} {
      continue
    }
    set port [get_ports $name]
    foreach {kind applied property} [list setup $applied_setup slack_max hold $applied_hold slack_min] {
      if {![finite $applied]} {
        continue
      }
      set slack [get_property $port $property]
      if {![finite $slack]} {
        lappend faults "port $name $kind slack $slack, applied $applied ps"
        continue
      }
      incr compared
      set difference [expr {$slack - $applied}]
      if {$difference > 0.5} {
        lappend faults [format "port %s %s slack %.1f ps, %.1f ps above the applied %.1f ps" \
          $name $kind $slack $difference $applied]
      }
      if {$difference < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $difference $name]
      }
    }
  }
  close $file
  if {$compared == 0} {
    lappend faults "no port slack compared with $stem.ports"
  }
  lassign [dict get $worst setup] setup_difference setup_port
  lassign [dict get $worst hold] hold_difference hold_port
  set label "views_sdc: ${design}_${mode}_$corner.sdc:"
  puts [format "%s %d port slacks against the applied constraints, at most %.1f ps lower in setup (%s), %.1f ps in hold (%s)" \
    $label $compared [expr {-$setup_difference}] $setup_port [expr {-$hold_difference}] $hold_port]
  foreach fault [lrange $faults 0 19] {
    puts "$label fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "$label FAIL ([llength $faults] faults)"
  }
  puts "$label PASS"
  exit 0
}

# ------------------------------------------------------------------------------
# Constraints as applied
# ------------------------------------------------------------------------------
write_sdc $stem.applied.sdc

set file [open $stem.applied.sdc]
set applied [read $file]
close $file
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $applied]]

set file [open $stem.arrivals w]
puts $file "# clock arrivals at the reference pins of $sdc_file, $corner, late and early, ps"
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> name
  set pin [get_pins $name]
  puts $file [format "%s %.3f %.3f" $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $file

# Direction and worst slack of every signal port, for the read-back comparison
set file [open $stem.ports w]
puts $file "# signal ports under $sdc_file, $corner: direction, worst setup and hold slack, ps"
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [get_ports [$bterm getName]]
  lappend port_lines [format "%s %s %s %s" [$bterm getName] [string tolower [$bterm getIoType]] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
puts $file [join [lsort $port_lines] "\n"]
close $file
puts "views_sdc: $mode $corner, [llength $references] reference pins, constraints in $stem.applied.sdc"
