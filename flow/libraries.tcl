# ==============================================================================
# libraries.tcl: technology, cell and SRAM views, slow corner
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

proc read_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::sram_lef
  foreach liberty $::liberty_files {
    read_liberty $liberty
  }
}

proc write_stage {stage} {
  set folder $::pnr_dir/$stage
  file mkdir $folder
  write_db  $folder/$::design.odb
  write_def $folder/$::design.def
}

proc load_stage {stage} {
  read_views
  read_db $::pnr_dir/$stage/$::design.odb
  read_constraints
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
}

# ------------------------------------------------------------------------------
# Checks that stop the flow
# ------------------------------------------------------------------------------
# A constraint whose query matches nothing only warns while the SDC is read,
# and leaves its ports or pins untimed; any warning of the read stops here.
proc read_constraints {} {
  tee -variable ::constraint_messages [list read_sdc $::sdc_file]
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $::constraint_messages]
  if {[llength $warnings] > 0} {
    error "constraints: [llength $warnings] warnings while reading $::sdc_file, first: [lindex $warnings 0]"
  }
}

proc check_constraints {} {
  tee -variable ::setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock}
  set lines [split [string trim $::setup_messages] "\n"]
  if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
    error "constraints: check_setup finds [lindex $lines 0] ([llength $lines] lines)"
  }
  puts "constraints: no unconstrained endpoint, no unclocked register"
}

# Each macro placed and fixed, inside the core, on the manufacturing grid and
# clear of every other macro
proc check_macros {} {
  set block  [ord::get_db_block]
  set tech   [ord::get_db_tech]
  set core   [$block getCoreArea]
  set grid   1
  if {[$tech hasManufacturingGrid]} {
    set grid [$tech getManufacturingGrid]
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "macros: [llength $faults] faults: [join [lrange $faults 0 4] {; }]"
  }
  puts "macros: [llength $macros] macros fixed inside the core, on grid, without overlap"
}

# Every supply pin of every instance on a supply net of its own kind
proc check_supply_pins {} {
  set checked 0
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr checked
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "supply: [llength $faults] of $checked supply pins off their net, first: [join [lrange $faults 0 2] {; }]"
  }
  puts "supply: all $checked supply pins on a net of their kind"
}

set_thread_count $thread_count
