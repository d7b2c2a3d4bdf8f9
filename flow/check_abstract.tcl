# ==============================================================================
# check_abstract.tcl: block abstract against the netlist and the pin plan
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set views_dir [setting_from_environment CHT_VIEWS_DIR $build_dir/views]
set faults    {}

read_lef $tech_lef
read_lef $views_dir/$design.lef

set master NULL
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq "NULL"} {
  error "abstract: no macro $design in $views_dir/$design.lef"
}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set def [open $pnr_dir/final/$design.def]
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> die_width die_height]} {
    break
  }
}
close $def
if {![info exists die_width]} {
  lappend faults "no die area in the final DEF"
} elseif {$die_width != $width || $die_height != $height} {
  lappend faults "size [expr {$width / $dbu}] x [expr {$height / $dbu}] um, die [expr {$die_width / 1000.0}] x [expr {$die_height / 1000.0}] um"
}

# ------------------------------------------------------------------------------
# Ports of the netlist
# ------------------------------------------------------------------------------
set netlist [open $views_dir/$design.v]
set ports [dict create]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $netlist
if {[dict size $ports] == 0} {
  error "abstract: no ports read from $views_dir/$design.v"
}

# ------------------------------------------------------------------------------
# Signal pins and their edges
# ------------------------------------------------------------------------------
set planned_edges [dict create]
foreach {edge name position} [pin_plan] {
  dict set planned_edges $name $edge
}
proc planned_edge {name} {
  if {[dict exists $::planned_edges $name]} {
    return [dict get $::planned_edges $name]
  }
  return none
}

set edge_counts [dict create west 0 east 0 north 0 south 0]
set supply_pins [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set kind [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    lappend faults "pin $name has no shape"
    continue
  }

  if {$kind in {POWER GROUND}} {
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    dict set supply_pins $name "$kind [llength $boxes] [join $layers ,]"
    if {$layers ne $strap_layers && $layers ne [lindex $strap_layers end]} {
      lappend faults "supply pin $name on $layers"
    }
    continue
  }

  if {![dict exists $ports $name]} {
    lappend faults "pin $name is not in the netlist"
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if {$direction ne [dict get $ports $name]} {
    lappend faults "pin $name is $direction, not [dict get $ports $name]"
  }

  set edges {}
  foreach box $boxes {
    if {[$box xMin] == 0}       { lappend edges west }
    if {[$box xMax] == $width}  { lappend edges east }
    if {[$box yMax] == $height} { lappend edges north }
    if {[$box yMin] == 0}       { lappend edges south }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    lappend faults "pin $name touches the edges {$edges}"
    continue
  }
  dict incr edge_counts $edges
  if {$edges ne [planned_edge $name]} {
    lappend faults "pin $name on the $edges edge, planned [planned_edge $name]"
  }
}

dict for {name direction} $ports {
  if {[$master findMTerm $name] eq "NULL"} {
    lappend faults "port $name has no pin"
  }
}
foreach name {VDD VSS} {
  if {![dict exists $supply_pins $name]} {
    lappend faults "no supply pin $name"
  }
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique -dictionary $blocked]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    lappend faults "no obstruction on $layer"
  }
}

puts "abstract: $design [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, [dict size $ports] signal pins ($edge_counts)"
dict for {name figures} $supply_pins {
  puts "abstract: supply $name: [lindex $figures 0], [lindex $figures 1] straps on [lindex $figures 2]"
}
puts "abstract: obstructions on [join $blocked { }]"
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "abstract: fault: $fault"
  }
  error "abstract: [llength $faults] faults"
}
puts "abstract: passes"
