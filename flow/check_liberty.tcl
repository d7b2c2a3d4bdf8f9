# ==============================================================================
# check_liberty.tcl: timing model of one corner against the netlist
# ==============================================================================

# Each corner's model is read in a session of its own: with both loaded, the
# timer takes the first library's clock tree delay at the second corner.
set corner    $::env(CHT_VIEWS_CORNER)
set views_dir $::env(CHT_VIEWS_DIR)
set design    cht
set faults    {}

read_liberty $views_dir/${design}_$corner.lib
set cell [lindex [get_lib_cells ${design}_$corner/$design] 0]
if {$cell eq ""} {
  error "liberty: no cell $design in ${design}_$corner.lib"
}

# ------------------------------------------------------------------------------
# Ports of the netlist
# ------------------------------------------------------------------------------
set netlist [open $views_dir/$design.v]
set ports [dict create]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction high low name]} {
    lappend declarations [string trim $line]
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
  error "liberty: no ports read from $views_dir/$design.v"
}

# ------------------------------------------------------------------------------
# Ports and directions
# ------------------------------------------------------------------------------
set model_ports [dict create]
foreach pin [get_lib_pins ${design}_$corner/$design/*] {
  if {[$pin is_bus] || [$pin is_pwr_gnd]} {
    continue
  }
  dict set model_ports [get_name $pin] [get_property $pin direction]
}
dict for {name direction} $ports {
  if {![dict exists $model_ports $name]} {
    lappend faults "port $name missing"
  } elseif {[dict get $model_ports $name] ne $direction} {
    lappend faults "port $name is [dict get $model_ports $name], not $direction"
  }
}
foreach name [dict keys $model_ports] {
  if {![dict exists $ports $name]} {
    lappend faults "port $name is not in the netlist"
  }
}

set clock_pins {}
foreach name {clk cfg_clk} {
  if {![get_property [get_lib_pins ${design}_$corner/$design/$name] is_register_clock]} {
    lappend faults "$name is no clock pin"
  }
  lappend clock_pins $name
}

# ------------------------------------------------------------------------------
# Arcs
# ------------------------------------------------------------------------------
set domain [dict create]
set arcs   [dict create]
foreach arc_set [$cell timing_arc_sets] {
  if {[$arc_set from] eq "NULL" || [$arc_set to] eq "NULL"} {
    continue
  }
  set role [$arc_set role]
  set from [get_name [$arc_set from]]
  set to   [get_name [$arc_set to]]
  switch -- $role {
    setup         { dict set arcs $to setup 1; dict set domain $to $from }
    hold          { dict set arcs $to hold 1;  dict set domain $to $from }
    "Reg Clk to Q" { dict set arcs $to output 1; dict set domain $to $from }
  }
}

# Inputs without an arc, and why:
#   scan_en              held at 0 by case analysis in the functional mode
#   reg_wdata[31:17]     no register field above bit 16, so the bits are unread
#   rst_n, cfg_rst_n     released through synchronizers; hold is a false path
set no_arcs {scan_en}
for {set bit 17} {$bit < 32} {incr bit} {
  lappend no_arcs "reg_wdata\[$bit\]"
}
set no_hold {rst_n cfg_rst_n}

set input_count  0
set output_count 0
dict for {name direction} $ports {
  if {$name in $clock_pins} {
    continue
  }
  if {$direction eq "output"} {
    incr output_count
    if {![dict exists $arcs $name output]} {
      lappend faults "output $name has no clock-to-output arc"
    }
    continue
  }
  incr input_count
  if {$name in $no_arcs} {
    if {[dict exists $arcs $name]} {
      lappend faults "input $name has an arc where none is expected"
    }
    continue
  }
  if {![dict exists $arcs $name setup]} {
    lappend faults "input $name has no setup arc"
  }
  if {$name ni $no_hold && ![dict exists $arcs $name hold]} {
    lappend faults "input $name has no hold arc"
  }
}
puts "liberty: $corner [dict size $ports] ports ($input_count data inputs, $output_count outputs, [llength $clock_pins] clocks), area [get_property $cell area] um2"

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
# The model is timed as the integrator reads it, inside a wrapper with every
# port at zero delay and load. With the clocks propagated through the model's
# clock tree, an output's late and early arrivals are its clock-to-output arcs
# and an input's setup and hold follow from its slacks.
set wrapper_file $views_dir/check_wrapper_$corner.v
set wrapper [open $wrapper_file w]
set names [lmap declaration $declarations {string trimright [lindex $declaration end] ";"}]
puts $wrapper "module check_wrapper ([join $names {, }]);"
foreach declaration $declarations {
  puts $wrapper "  $declaration"
}
puts $wrapper "  $design u_block ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $wrapper_file
link_design check_wrapper

set periods {clk 1136 cfg_clk 9090}
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]

dict for {name pin_clock} $domain {
  set port [get_ports $name]
  if {[dict get $ports $name] eq "output"} {
    set_output_delay 0 -clock $pin_clock $port
  } else {
    set_input_delay 0 -clock $pin_clock $port
  }
}

set figures {}
foreach clock [dict keys $periods] {
  set period [dict get $periods $clock]
  set late_output  {0 none}
  set early_output {1e9 none}
  set setup_input  {-1e9 none}
  set hold_input   {-1e9 none}
  dict for {name pin_clock} $domain {
    if {$pin_clock ne $clock} {
      continue
    }
    set port [get_ports $name]
    set slack_max [get_property $port slack_max]
    set slack_min [get_property $port slack_min]
    if {[dict get $ports $name] eq "output"} {
      set late  [expr {$period - $slack_max}]
      if {$late > [lindex $late_output 0]} {
        set late_output [list $late $name]
      }
      if {$slack_min < [lindex $early_output 0]} {
        set early_output [list $slack_min $name]
      }
    } else {
      if {[string is double -strict $slack_max] && [dict exists $arcs $name setup]} {
        set setup [expr {$period - $slack_max}]
        if {$setup > [lindex $setup_input 0]} {
          set setup_input [list $setup $name]
        }
      }
      if {[string is double -strict $slack_min] && [dict exists $arcs $name hold]} {
        set hold [expr {-$slack_min}]
        if {$hold > [lindex $hold_input 0]} {
          set hold_input [list $hold $name]
        }
      }
    }
  }
  foreach {figure value} [list clock_to_output_late $late_output clock_to_output_early $early_output \
                                setup $setup_input hold $hold_input] {
    lassign $value time port
    puts [format "liberty: %s %-8s %-22s %8.1f ps  %s" $corner $clock $figure $time $port]
    lappend figures "$clock $figure" $time
  }
}

set stall_setup [expr {1136 - [get_property [get_ports stall] slack_max]}]
puts [format "liberty: %s %-8s %-22s %8.1f ps  %s" $corner clk setup $stall_setup stall]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# The fast model is compared with the slow one's figures. Equal clock-to-output
# times mean that the fast view was written with the slow corner loaded.
set figure_file $views_dir/check_liberty_$corner.figures
set file [open $figure_file w]
puts $file $figures
close $file

if {$corner eq "ff"} {
  set file [open $views_dir/check_liberty_ss.figures]
  set slow [read $file]
  close $file
  dict for {key time} $figures {
    if {[lindex $key 1] ni {clock_to_output_late clock_to_output_early}} {
      continue
    }
    if {$time >= [dict get $slow $key]} {
      lappend faults "$key is $time ps at ff, not below [dict get $slow $key] ps at ss"
    }
  }
}

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "liberty: $corner fault: $fault"
  }
  error "liberty: $corner [llength $faults] faults"
}
puts "liberty: $corner model passes"
